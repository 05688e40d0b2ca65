# Focuser build and test

PYTHON ?= python3
SEEDS  ?= 5 13 17 26
# the seed of the shipped bitstream
SHIP_SEED ?= 5

.PHONY: test synth pnr flight seeds signoff release model quality netlist full coverage eye config clean

# everything CI runs
test: config
	$(PYTHON) tests/run_all.py

# generated configuration package
config:
	$(PYTHON) scripts/gen_config.py --check

synth:
	flow/synth.sh

pnr:
	SEED=$(or $(SEED),$(SHIP_SEED)) flow/pnr.sh

# golden and update bitstreams and the update region file of one routed seed
flight:
	SEED=$(or $(SEED),$(SHIP_SEED)) flow/flight.sh

# four seeds side by side, one core each, every clock met on the shipping seed and one other
seeds: synth
	for seed in $(SEEDS); do SEED=$$seed flow/pnr.sh > build/pnr-seed$$seed.out 2>&1 & done; wait
	$(PYTHON) flow/timing_report.py $(SEEDS) --ship $(SHIP_SEED)

# routed hold and clock-crossing bounds of each seed, a missing seed fails
# six read capture FIFO groups in each of the two banks
READ_FIFO_GROUPS ?= 12
signoff:
	@status=0; \
	for seed in $(SEEDS); do \
	  dir=build/pnr/seed$$seed; \
	  echo "seed $$seed: hold check"; \
	  HOLD_REPORT=$$dir/hold.txt nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	    --json $$dir/routed.json --lpf constraints/focuser.lpf --run flow/hold_check.py > $$dir/hold.log 2>&1 || status=1; \
	  tail -n 1 $$dir/hold.txt; \
	  echo "seed $$seed: clock-crossing bounds"; \
	  CDC_REPORT=$$dir/cdc_routed.txt CDC_READ_FIFO_GROUPS=$(READ_FIFO_GROUPS) nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	    --json $$dir/routed.json --lpf constraints/focuser.lpf --run flow/cdc_routed.py > $$dir/cdc_routed.log 2>&1 || status=1; \
	  sed -n '/^read capture FIFO:/,/^$$/p' $$dir/cdc_routed.txt; \
	  tail -n 1 $$dir/cdc_routed.txt; \
	done; \
	exit $$status

quality:
	$(PYTHON) -m model.quality

# smoke scenario on the synthesized reduced netlist, about 45 minutes
netlist:
	tests/netlist/run

# two image blocks at full size in Verilator, about 3.5 hours, with a
# motion record every sweep and compensation on (MOTION=off sends the
# records for blocks without compensation, MOTION= sends none)
THREADS ?= 1
BLOCKS ?= 2
MOTION ?= on
full:
	THREADS=$(THREADS) tests/full/run --blocks $(BLOCKS) $(if $(MOTION),--motion $(MOTION))

# line coverage of the RTL by every top-level scenario
coverage:
	tests/coverage/run

model:
	$(MAKE) -C formal model

# the SRAM read eye at every point of its grid, four runs side by side
EYE_JOBS ?= 4
eye:
	tests/unit/sram/eye --jobs $(EYE_JOBS)

# every result of a release from one checkout, about six hours; the table
# of every piece is in build/release/summary.txt
release:
	flow/release.sh

clean:
	rm -rf build/*
