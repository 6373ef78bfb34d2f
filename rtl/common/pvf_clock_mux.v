// ============================================================================
// pvf_clock_mux.v  static clock select for the scan bypass
// ============================================================================

// sel is test_mode, which is static in every mode, so no glitch-free
// switching is needed.

module pvf_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire sel,
    output wire clk_out
);

    assign clk_out = sel ? clk_test : clk_func;

endmodule
