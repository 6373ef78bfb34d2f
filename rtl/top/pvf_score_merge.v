// ============================================================================
// pvf_score_merge.v  score merge and result stream framing
// ============================================================================

module pvf_score_merge (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         epoch_sync,
    input  wire [7:0]   score_valid,
    input  wire [7:0]   score_last,
    input  wire [143:0] score_data,
    input  wire         vertex_release,
    input  wire [83:0]  vertex_word,
    output reg          res_valid,
    output reg          res_vertex,
    output reg          res_last,
    output reg  [3:0]   res_lane_valid,
    output reg  [83:0]  res_data,
    output reg          event_done,
    output reg          done_epoch
);

    // ------------------------------------------------------------------------
    // West and east pre-merge
    // ------------------------------------------------------------------------

    wire [1:0]  west_valid;
    wire [41:0] west_data;
    wire        west_end;
    wire [1:0]  east_valid;
    wire [41:0] east_data;
    wire        east_end;

    pvf_score_half #(
        .PART_0 (3'd0),
        .PART_1 (3'd1),
        .PART_2 (3'd4),
        .PART_3 (3'd5)
    ) u_west (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .score_valid ({score_valid[5], score_valid[4], score_valid[1], score_valid[0]}),
        .score_last  ({score_last[5], score_last[4], score_last[1], score_last[0]}),
        .score_data  ({score_data[18*5 +: 18], score_data[18*4 +: 18],
                       score_data[18*1 +: 18], score_data[18*0 +: 18]}),
        .lane_valid  (west_valid),
        .lane_data   (west_data),
        .half_end    (west_end)
    );

    pvf_score_half #(
        .PART_0 (3'd2),
        .PART_1 (3'd3),
        .PART_2 (3'd6),
        .PART_3 (3'd7)
    ) u_east (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .score_valid ({score_valid[7], score_valid[6], score_valid[3], score_valid[2]}),
        .score_last  ({score_last[7], score_last[6], score_last[3], score_last[2]}),
        .score_data  ({score_data[18*7 +: 18], score_data[18*6 +: 18],
                       score_data[18*3 +: 18], score_data[18*2 +: 18]}),
        .lane_valid  (east_valid),
        .lane_data   (east_data),
        .half_end    (east_end)
    );

    // ------------------------------------------------------------------------
    // Event framing
    // ------------------------------------------------------------------------

    // An event without accepted tracks ends on its vertex beat. Its
    // partitions still send score_last, which is taken without a beat so
    // that the next vertex waits for every partition to finish.
    reg west_ended;
    reg east_ended;
    reg event_silent;
    reg event_epoch;

    wire       event_empty = (vertex_word[74:65] == 10'd0);
    wire       end_now     = (west_end | west_ended) & (east_end | east_ended);
    wire       end_beat    = end_now & ~event_silent;
    wire [3:0] lanes       = {east_valid, west_valid};

    always @(posedge clk) begin
        if (rst) begin
            west_ended   <= 1'b0;
            east_ended   <= 1'b0;
            event_silent <= 1'b0;
            event_done   <= 1'b0;
            done_epoch   <= epoch_sync;
        end else begin
            west_ended <= ~end_now & (west_ended | west_end);
            east_ended <= ~end_now & (east_ended | east_end);
            if (vertex_release) begin
                event_silent <= event_empty;
            end else if (end_now) begin
                event_silent <= 1'b0;
            end
            event_done <= end_now;
            if (end_now) begin
                done_epoch <= event_epoch;
            end
        end
        if (vertex_release) begin
            event_epoch <= vertex_word[16];
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            res_valid      <= 1'b0;
            res_vertex     <= 1'b0;
            res_last       <= 1'b0;
            res_lane_valid <= 4'd0;
        end else if (vertex_release) begin
            res_valid      <= 1'b1;
            res_vertex     <= 1'b1;
            res_last       <= event_empty;
            res_lane_valid <= 4'd0;
        end else begin
            res_valid      <= (|lanes) | end_beat;
            res_vertex     <= 1'b0;
            res_last       <= end_beat;
            res_lane_valid <= lanes;
        end
    end

    wire res_clk;

    pvf_clock_gate u_res_gate (
        .clk     (clk),
        .en      (vertex_release | (|lanes)),
        .test_en (scan_en),
        .gclk    (res_clk)
    );

    always @(posedge res_clk) begin
        if (vertex_release) begin
            res_data <= vertex_word;
        end else begin
            res_data <= {east_data, west_data};
        end
    end

endmodule
