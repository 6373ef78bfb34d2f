// ============================================================================
// pvf_reset_sync.v  reset synchronizer, asynchronous port to synchronous
// ============================================================================

// The kit has no scan flop with an asynchronous clear, so the port is sampled
// by a plain two-stage synchronizer and the result is a synchronous reset.
// rst is high while the domain is held in reset.

module pvf_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst
);

    reg stage_0;
    reg stage_1;

    always @(posedge clk) begin
        stage_0 <= rst_n_async;
        stage_1 <= stage_0;
    end

    assign rst = ~stage_1;

endmodule
