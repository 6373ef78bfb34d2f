// ============================================================================
// pvf_pll_tb_pkg.sv  testbench controls read by the PLL model
// ============================================================================

package pvf_pll_tb_pkg;

    // Lock reads low while this is set, with the clock still running.
    bit force_unlock = 1'b0;

endpackage
