`verilator_config
lint_off -rule UNUSEDPARAM -file "*sar_pkg.sv"
