// ============================================================================
// lint.vlt : Verilator lint waivers of the weight generator
// ============================================================================

`verilator_config

// Rounding shifts drop the low bits and the modulo-2^27 error drops the top.
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_reciprocal.sv" -match "*'check_high'*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_reciprocal.sv" -match "*'error_biased'*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_reciprocal.sv" -match "*'total'*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_weights_sinr.sv" -match "*'biased'*"

// The package serves every unit.
lint_off -rule UNUSEDPARAM -file "*/irc_pkg.sv"
