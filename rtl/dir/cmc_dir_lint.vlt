// ============================================================================
// cmc_dir_lint.vlt: lint waivers for the directory partition
// ============================================================================

`verilator_config

// The shared package defines fields that only the slice uses
lint_off -rule UNUSEDPARAM -file "*/cmc_pkg.sv"
