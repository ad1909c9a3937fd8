// ============================================================================
// lint.vlt    Lint waivers for the unit run of the control registers
// ============================================================================

`verilator_config

// The other units read the rest of the package
lint_off -rule UNUSEDPARAM -file "*/hanley_ref_pkg.sv"
