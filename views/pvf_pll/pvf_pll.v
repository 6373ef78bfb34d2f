// ============================================================================
// pvf_pll.v  clock multiplier netlist view, ports only
// ============================================================================

module pvf_pll (
    input  wire       clk_ref,
    output wire       clk_out,
    output wire       lock,
    input  wire [5:0] pll_div,
    input  wire [1:0] pll_bw
);

endmodule
