// ============================================================================
// lint.vlt : Verilator lint waivers of the weight generator
// ============================================================================

`verilator_config

// Rounding shifts drop the low bits, and sums modulo 2^n drop the carry out.
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_reciprocal.sv" -match "*'error_biased'*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_reciprocal.sv" -match "*'total'*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_sinr.sv" -match "*'biased'*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_*.sv" -match "*'majority'*"

// The package serves every unit.
lint_off -rule UNUSEDPARAM -file "*/irc_pkg.sv"

// The kit cell stand-ins share one file.
lint_off -rule DECLFILENAME -file "*/tb_cells.sv"
