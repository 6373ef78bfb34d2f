// ============================================================================
// pvf_score_half.v  four score streams merged onto two lanes
// ============================================================================

module pvf_score_half #(
    parameter [2:0] PART_0 = 3'd0,
    parameter [2:0] PART_1 = 3'd1,
    parameter [2:0] PART_2 = 3'd4,
    parameter [2:0] PART_3 = 3'd5
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [3:0]  score_valid,
    input  wire [3:0]  score_last,
    input  wire [71:0] score_data,
    output reg  [1:0]  lane_valid,
    output reg  [41:0] lane_data,
    output reg         half_end
);

    // ------------------------------------------------------------------------
    // Pending scores
    // ------------------------------------------------------------------------

    // A stream sends at most one score in three clocks and every pending
    // score leaves within two, so a new score never meets an old one.
    reg [3:0]  pending;
    reg [71:0] pending_data;
    reg [3:0]  last_seen;

    wire [3:0] grant_first  = pending & (~pending + 4'd1);
    wire [3:0] pending_rest = pending & ~grant_first;
    wire [3:0] grant_second = pending_rest & (~pending_rest + 4'd1);
    wire [3:0] left_over    = pending_rest & ~grant_second;
    wire       end_now      = (&last_seen) & ~(|left_over);

    integer source;

    always @(posedge clk) begin
        if (rst) begin
            pending   <= 4'd0;
            last_seen <= 4'd0;
        end else begin
            pending   <= score_valid | left_over;
            last_seen <= end_now ? 4'd0 : (last_seen | score_last);
        end
        for (source = 0; source < 4; source = source + 1) begin
            if (score_valid[source]) begin
                pending_data[18*source +: 18] <= score_data[18*source +: 18];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [20:0] tagged_0 = {PART_0, pending_data[17:0]};
    wire [20:0] tagged_1 = {PART_1, pending_data[35:18]};
    wire [20:0] tagged_2 = {PART_2, pending_data[53:36]};
    wire [20:0] tagged_3 = {PART_3, pending_data[71:54]};

    wire [20:0] pick_first  = ({21{grant_first[0]}}  & tagged_0)
                            | ({21{grant_first[1]}}  & tagged_1)
                            | ({21{grant_first[2]}}  & tagged_2)
                            | ({21{grant_first[3]}}  & tagged_3);
    wire [20:0] pick_second = ({21{grant_second[0]}} & tagged_0)
                            | ({21{grant_second[1]}} & tagged_1)
                            | ({21{grant_second[2]}} & tagged_2)
                            | ({21{grant_second[3]}} & tagged_3);

    wire lane_clk;

    pvf_clock_gate u_lane_gate (
        .clk     (clk),
        .en      (|pending),
        .test_en (scan_en),
        .gclk    (lane_clk)
    );

    always @(posedge lane_clk) begin
        lane_data <= {pick_second, pick_first};
    end

    always @(posedge clk) begin
        if (rst) begin
            lane_valid <= 2'b00;
            half_end   <= 1'b0;
        end else begin
            lane_valid <= {|grant_second, |grant_first};
            half_end   <= end_now;
        end
    end

endmodule
