`verilator_config
lint_off -rule UNUSEDPARAM -file "*sar_pkg.sv"
// The write slice (stream_slice) clears its valid flops synchronously and
// its running flag asynchronously from the processing reset, by design, and
// reads only its block tag bits when it has none; the design-wide lint
// waives both rules in the same way.
lint_off -rule SYNCASYNCNET -file "*sram_subsys.sv" -match "*rst_proc*"
lint_off -rule UNUSEDSIGNAL -file "*stream_slice.sv" -match "*'data'*"
