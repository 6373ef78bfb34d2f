// ============================================================================
// pvf_sync.v  two-stage synchronizer for one level signal
// ============================================================================

module pvf_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg stage_0;
    reg stage_1;

    always @(posedge clk) begin
        if (rst) begin
            stage_0 <= RESET_VALUE;
            stage_1 <= RESET_VALUE;
        end else begin
            stage_0 <= d;
            stage_1 <= stage_0;
        end
    end

    assign q = stage_1;

endmodule
