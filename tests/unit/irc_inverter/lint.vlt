// ============================================================================
// lint.vlt : Verilator waivers of the inverter lint run
// ============================================================================

`verilator_config

// shared package, used in part by every unit
lint_off -rule UNUSEDPARAM -file "*/irc_pkg.sv"

// cell model named after the library cell
lint_off -rule DECLFILENAME -file "*/icg_model.sv"

// adders whose result is taken in part: rounding and guard bits
lint_off -rule UNUSEDSIGNAL -file "*/irc_inverter_reciprocal.sv" -match "*error_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_inverter_reciprocal.sv" -match "*newton*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_inverter_fma.sv" -match "*sum_less_*"
lint_off -rule UNUSEDSIGNAL -file "*/irc_inverter_fma.sv" -match "*shifted_*"
