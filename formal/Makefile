# Murphi models, run with make model

RUMUR ?= rumur
CC ?= cc

.PHONY: model bank_protocol bank_protocol_mutants

model: bank_protocol bank_pipeline record_queue

PROTOCOL_BUILD ?= ../build/ctrl/formal
PROTOCOL_THREADS ?= 4

# bank_protocol: sequencer, capture, writer, bank controllers and engines
bank_protocol:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(PROTOCOL_BUILD)
	$(RUMUR) --threads $(PROTOCOL_THREADS) --deadlock-detection stuck --output $(PROTOCOL_BUILD)/bank_protocol.c bank_protocol.m
	$(CC) -O2 -mcx16 -o $(PROTOCOL_BUILD)/bank_protocol $(PROTOCOL_BUILD)/bank_protocol.c -lpthread
	timeout 1200 $(PROTOCOL_BUILD)/bank_protocol > $(PROTOCOL_BUILD)/bank_protocol.log; status=$$?; \
	  tail -n 8 $(PROTOCOL_BUILD)/bank_protocol.log; \
	  grep -q "No error found" $(PROTOCOL_BUILD)/bank_protocol.log && [ $$status -eq 0 ]

# bank_protocol_mutants: each rule switched off must give a counterexample
bank_protocol_mutants:
	@mkdir -p $(PROTOCOL_BUILD)
	@for rule in CLEAR_ACCEPT_ON_VOID IGNORE_STALE_CAP_DONE REFUSE_STALE_COMMIT FREE_PARTS_ON_VOID DRAIN_BEFORE_SRAM_UP; do \
	  sed "s/^  $$rule: true;/  $$rule: false;/" bank_protocol.m > $(PROTOCOL_BUILD)/mutant_$$rule.m; \
	  $(RUMUR) --threads $(PROTOCOL_THREADS) --deadlock-detection stuck --output $(PROTOCOL_BUILD)/mutant_$$rule.c \
	    $(PROTOCOL_BUILD)/mutant_$$rule.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $(PROTOCOL_BUILD)/mutant_$$rule $(PROTOCOL_BUILD)/mutant_$$rule.c -lpthread || exit 1; \
	  timeout 1200 $(PROTOCOL_BUILD)/mutant_$$rule > $(PROTOCOL_BUILD)/mutant_$$rule.log; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || \
	     ! grep -q -E 'failed|deadlock|Deadlock' $(PROTOCOL_BUILD)/mutant_$$rule.log; then \
	    echo "$$rule off: no counterexample (exit $$status)"; exit 1; \
	  else \
	    echo "$$rule off: $$(grep -m1 -E 'failed|deadlock|Deadlock' $(PROTOCOL_BUILD)/mutant_$$rule.log)"; \
	  fi; \
	done

# bank_protocol_planted: each fault rule switched off breaks the property
# named after it (captured: a block whose boundary found capture ready is
# captured; held: no bank is held past the first boundary after the fault).
# The release 1.1 rule, which names the last armed block, breaks both, so it
# is planted once more with the first property off.
PROTOCOL_PLANTS = FAULT_NAMES_SAMPLES:captured KEEP_ARM:captured DECIDE_AT_BOUNDARY:captured \
                  REPORT_BOTH:held FAULT_NAMES_SAMPLES,CHECK_CAPTURED:held
PROPERTY_captured = block whose boundary found capture ready not captured
PROPERTY_held     = bank held past the first boundary after the fault

.PHONY: bank_protocol_planted

bank_protocol_planted:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(PROTOCOL_BUILD)
	@for plant in $(PROTOCOL_PLANTS); do \
	  rules=$${plant%%:*}; property=$${plant##*:}; name=$$(echo $$rules | tr , _); \
	  case $$property in captured) expected='$(PROPERTY_captured)';; held) expected='$(PROPERTY_held)';; esac; \
	  cp bank_protocol.m $(PROTOCOL_BUILD)/planted_$$name.m; \
	  for rule in $$(echo $$rules | tr , ' '); do \
	    sed -i "s/^  $$rule: true;/  $$rule: false;/" $(PROTOCOL_BUILD)/planted_$$name.m; \
	    if ! grep -q "^  $$rule: false;" $(PROTOCOL_BUILD)/planted_$$name.m; then echo "$$rule: pattern missing"; exit 1; fi; \
	  done; \
	  $(RUMUR) --threads $(PROTOCOL_THREADS) --deadlock-detection stuck --output $(PROTOCOL_BUILD)/planted_$$name.c \
	    $(PROTOCOL_BUILD)/planted_$$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $(PROTOCOL_BUILD)/planted_$$name $(PROTOCOL_BUILD)/planted_$$name.c -lpthread || exit 1; \
	  timeout 1200 $(PROTOCOL_BUILD)/planted_$$name > $(PROTOCOL_BUILD)/planted_$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "failed.*$$expected" $(PROTOCOL_BUILD)/planted_$$name.log; then \
	    echo "$$rules off: caught, $$expected"; \
	  else \
	    echo "$$rules off: not caught by '$$expected' (exit $$status, $$(grep -m1 -E 'failed|deadlock|No error' $(PROTOCOL_BUILD)/planted_$$name.log | sed 's/^[[:space:]]*//'))"; \
	    exit 1; \
	  fi; \
	done

PIPELINE_BUILD ?= ../build/sram/formal
PIPELINE_THREADS ?= 2

.PHONY: bank_pipeline bank_pipeline_planted

# bank_pipeline: one bank controller, cycle by cycle, at 2 x 2 and at 2 x 4
bank_pipeline:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(PIPELINE_BUILD)
	sed -e 's/^  SAMPLES   : 2;/  SAMPLES   : 4;/' -e 's/^  WORDS     : 4; /  WORDS     : 8; /' \
	    -e 's/_DEPTH *: 2;/_DEPTH : 3;/' bank_pipeline.m > $(PIPELINE_BUILD)/bank_pipeline_wide.m
	@for size in bank_pipeline.m $(PIPELINE_BUILD)/bank_pipeline_wide.m; do \
	  name=$$(basename $$size .m); \
	  $(RUMUR) --threads $(PIPELINE_THREADS) --output $(PIPELINE_BUILD)/$$name.c $$size || exit 1; \
	  $(CC) -O2 -mcx16 -o $(PIPELINE_BUILD)/$$name $(PIPELINE_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout 1200 $(PIPELINE_BUILD)/$$name > $(PIPELINE_BUILD)/$$name.log; status=$$?; \
	  echo "$$name: $$(grep -m1 'states,' $(PIPELINE_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  grep -q "No error found" $(PIPELINE_BUILD)/$$name.log && [ $$status -eq 0 ] || { tail -n 20 $(PIPELINE_BUILD)/$$name.log; exit 1; }; \
	done

# bank_pipeline_planted: each planted fault must give a counterexample
PLANT_turnaround = s/    idle := true;/    idle := false;/
PLANT_credits    = s/ \& credits > 0 \& / \& /
PLANT_drain      = s/(mine = 0 \& other > 0) | //
PLANT_barrier    = s/    return write_done;/    return writes_sent = WORDS;/
PLANT_abort      = s/  if up \& draining \& credits = RETURN_DEPTH \& (!mark_sent | write_done) then/  if up \& draining then/
PLANT_latency    = s/        trained := count - BASE;/        trained := 0;/
PLANT_gap        = s/^  GAP       : 5;/  GAP       : 1;/
PLANT_clear      = s/    train := T_CLEAR;/    train := T_GAP;/
PLANT_flush      = s/^  FLUSH     : true;/  FLUSH     : false;/
PLANT_CAUGHT     = failed|violated|deadlock|overflow|out of range
# the training plants must fail the training check itself
PLANT_TRAINING   = training read not in the window

bank_pipeline_planted:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(PIPELINE_BUILD)
	@for p in turnaround credits drain barrier abort latency gap clear flush; do \
	  case $$p in \
	    turnaround) expr='$(PLANT_turnaround)';; credits) expr='$(PLANT_credits)';; \
	    drain) expr='$(PLANT_drain)';; barrier) expr='$(PLANT_barrier)';; abort) expr='$(PLANT_abort)';; \
	    latency) expr='$(PLANT_latency)';; gap) expr='$(PLANT_gap)';; \
	    clear) expr='$(PLANT_clear)';; flush) expr='$(PLANT_flush)';; \
	  esac; \
	  case $$p in gap|clear) caught='$(PLANT_TRAINING)';; *) caught='$(PLANT_CAUGHT)';; esac; \
	  sed "$$expr" bank_pipeline.m > $(PIPELINE_BUILD)/planted_$$p.m; \
	  if cmp -s bank_pipeline.m $(PIPELINE_BUILD)/planted_$$p.m; then echo "planted $$p: pattern missing"; exit 1; fi; \
	  $(RUMUR) --threads $(PIPELINE_THREADS) --output $(PIPELINE_BUILD)/planted_$$p.c $(PIPELINE_BUILD)/planted_$$p.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $(PIPELINE_BUILD)/planted_$$p $(PIPELINE_BUILD)/planted_$$p.c -lpthread || exit 1; \
	  timeout 1200 $(PIPELINE_BUILD)/planted_$$p > $(PIPELINE_BUILD)/planted_$$p.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || \
	     ! grep -q -E "$$caught" $(PIPELINE_BUILD)/planted_$$p.log; then \
	    echo "planted $$p: not caught by '$$caught' (exit $$status, $$(grep -m1 -E '$(PLANT_CAUGHT)|No error' $(PIPELINE_BUILD)/planted_$$p.log | sed 's/^[[:space:]]*//'))"; exit 1; \
	  else \
	    echo "planted $$p: caught, $$(grep -m1 -E "$$caught" $(PIPELINE_BUILD)/planted_$$p.log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done

QUEUE_BUILD ?= ../build/mc/formal
QUEUE_THREADS ?= 4
# the faulty sender at a smaller size: three blocks, two queue places, three records
QUEUE_FAULTY = -e 's/^  GOOD: true;/  GOOD: false;/' -e 's/^  NB: 4; /  NB: 3; /' \
               -e 's/^  Q: 3; /  Q: 2; /' -e 's/^  MAX_BAD: 4; /  MAX_BAD: 3; /'

.PHONY: record_queue record_queue_planted

# record_queue: the motion record queue with a good sender and with any sender
record_queue:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(QUEUE_BUILD)
	cp record_queue.m $(QUEUE_BUILD)/record_queue_good.m
	sed $(QUEUE_FAULTY) record_queue.m > $(QUEUE_BUILD)/record_queue_faulty.m
	@if cmp -s record_queue.m $(QUEUE_BUILD)/record_queue_faulty.m; then echo "faulty sender: pattern missing"; exit 1; fi
	@for name in record_queue_good record_queue_faulty; do \
	  $(RUMUR) --threads $(QUEUE_THREADS) --deadlock-detection stuck --output $(QUEUE_BUILD)/$$name.c \
	    $(QUEUE_BUILD)/$$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $(QUEUE_BUILD)/$$name $(QUEUE_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout 1200 $(QUEUE_BUILD)/$$name > $(QUEUE_BUILD)/$$name.log; status=$$?; \
	  echo "$$name: $$(grep -m1 'states,' $(QUEUE_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  grep -q "No error found" $(QUEUE_BUILD)/$$name.log && [ $$status -eq 0 ] || { tail -n 20 $(QUEUE_BUILD)/$$name.log; exit 1; }; \
	done

# record_queue_planted: each rule switched off gives a counterexample with
# the good sender or with any sender
record_queue_planted:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(QUEUE_BUILD)
	@for rule in DROP_VOIDED DROP_OLD DROP_DUPLICATE VOID_ON_MISS; do \
	  caught=""; \
	  for mode in good faulty; do \
	    if [ $$mode = good ]; then sed "s/^  $$rule: true;/  $$rule: false;/" record_queue.m; \
	    else sed "s/^  $$rule: true;/  $$rule: false;/" record_queue.m | sed $(QUEUE_FAULTY); fi \
	      > $(QUEUE_BUILD)/planted_$${rule}_$$mode.m; \
	    if ! grep -q "^  $$rule: false;" $(QUEUE_BUILD)/planted_$${rule}_$$mode.m; then echo "$$rule: pattern missing"; exit 1; fi; \
	    $(RUMUR) --threads $(QUEUE_THREADS) --deadlock-detection stuck --output $(QUEUE_BUILD)/planted_$${rule}_$$mode.c \
	      $(QUEUE_BUILD)/planted_$${rule}_$$mode.m || exit 1; \
	    $(CC) -O2 -mcx16 -o $(QUEUE_BUILD)/planted_$${rule}_$$mode $(QUEUE_BUILD)/planted_$${rule}_$$mode.c -lpthread || exit 1; \
	    timeout 1200 $(QUEUE_BUILD)/planted_$${rule}_$$mode > $(QUEUE_BUILD)/planted_$${rule}_$$mode.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && [ $$status -ne 124 ] && \
	       grep -q -E 'failed|deadlock' $(QUEUE_BUILD)/planted_$${rule}_$$mode.log; then \
	      caught="$$caught $$mode: $$(grep -m1 -E 'failed|deadlock' $(QUEUE_BUILD)/planted_$${rule}_$$mode.log | sed 's/^[[:space:]]*//')"; \
	    fi; \
	  done; \
	  if [ -z "$$caught" ]; then echo "$$rule off: no counterexample"; exit 1; fi; \
	  echo "$$rule off:$$caught"; \
	done
