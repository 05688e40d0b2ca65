# Full-design synthesis for LFE5U-85F

yosys -import

set top    $::env(TOP)
set out    $::env(OUT_DIR)
set params [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : ""}]
set files [exec sh -c "ls rtl/pkg/sar_pkg.sv rtl/pkg/focuser_config_pkg.sv; find rtl -name '*.sv' ! -path 'rtl/pkg/*' | sort"]

# read the device cells, then elaborate
set cells [file join [file dirname [exec which yosys]] .. share yosys ecp5 cells_bb.v]
read_slang -D SYNTHESIS -Wno-unconnected-output-port -v $cells -v flow/cells_io_bb.v {*}$files --top $top {*}$params
hierarchy -check -top $top

# Keep the flops behind kept wires apart, one cell a bit. opt_merge
# otherwise folds copies that were made on purpose, such as the per-unit
# reset releases and the SRAM enable fan-out, back into one flop with the
# fan-out of them all.
yosys proc
simplemap {w:*} {a:keep} %i {%ci1:+[Q]} {t:$*dff*} %i
setattr -set keep 1 {w:*} {a:keep} %i {%ci1:+[Q]} {t:$_*DFF*} %i

# map to the device
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -o $out/utilization.txt stat

# gate-level netlist for simulation
# Split multi-bit wires into single bits first. Verilator otherwise sees a
# wide wire whose bits feed one another through cells as a combinational
# loop, and evaluates it again and again in every step.
if {[info exists ::env(NETLIST)]} {
  splitnets
  write_verilog -noattr $out/$top.v
}
