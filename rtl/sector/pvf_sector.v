// ============================================================================
// pvf_sector.v  sector partition of the vertex finder
// ============================================================================

module pvf_sector #(
    parameter N_MAC = 12
) (
    input  wire        clk,
    input  wire        clk_ring,
    input  wire        rst_n,
    input  wire        rst_ring_n,

    input  wire        trk_valid,
    input  wire        trk_last,
    input  wire [63:0] trk_data,

    output wire        hist_ready,
    input  wire        hist_start,
    output wire        hist_valid,
    output wire [63:0] hist_data,

    input  wire        vtx_valid,
    input  wire [7:0]  vtx_bin,
    input  wire        vtx_epoch,

    output wire        score_valid,
    output wire        score_last,
    output wire [17:0] score_data,

    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire        ring_both_rst,
    output wire        ring_out,

    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]  scan_out
);

    // Scan chains are stitched by the flow.
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    reg rst;

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    wire          in_valid;
    wire          in_last;
    wire [31:0]   in_fields;
    wire          in_epoch;
    wire          in_accept;
    wire [2:0]    in_ptr;
    wire [6:0]    in_count;
    wire [27:0]   rec_count;
    wire [3:0]    rec_epoch;
    wire          cur_epoch_known;
    wire [7:0]    guard_gray;

    wire          feature_write_enable;
    wire [6:0]    feature_write_address;
    wire [63:0]   feature_write_data;
    wire          feature_read_enable;
    wire [6:0]    feature_read_address;
    wire [63:0]   feature_read_data;

    wire          wgt_slot;
    wire          wgt_read;
    wire [6:0]    wgt_read_address;
    wire          wgt_bypass;
    wire          wgt_word_valid;
    wire [31:0]   wgt_word;
    wire [2:0]    wgt_ptr;
    wire          wgt_load;
    wire          wgt_epoch;
    wire [327:0]  wgt_coef;

    wire          asc_slot;
    wire          asc_read;
    wire [6:0]    asc_read_address;
    wire          asc_word_valid;
    wire [44:0]   asc_word;
    wire [2:0]    asc_ptr;
    wire [6:0]    asc_read_count;
    wire          asc_load;
    wire          asc_epoch;
    wire [399:0]  asc_coef;

    wire          update_epoch;

    wire          update_valid;
    wire          update_end;
    wire          update_mem;
    wire [7:0]    update_bin;
    wire [7:0]    weight;

    wire          event_done;
    wire          sweep_busy;
    wire [2:0]    stream_ptr;
    wire          readout_read;
    wire          readout_mem;
    wire [5:0]    readout_address;
    wire          readout_clear;
    wire          readout_clear_mem;
    wire [5:0]    readout_clear_address;

    wire          hist_0_read_enable;
    wire [5:0]    hist_0_read_address;
    wire [63:0]   hist_0_read_data;
    wire          hist_0_write_enable;
    wire [5:0]    hist_0_write_address;
    wire [63:0]   hist_0_write_data;
    wire [63:0]   hist_0_write_mask;
    wire          hist_1_read_enable;
    wire [5:0]    hist_1_read_address;
    wire [63:0]   hist_1_read_data;
    wire          hist_1_write_enable;
    wire [5:0]    hist_1_write_address;
    wire [63:0]   hist_1_write_data;
    wire [63:0]   hist_1_write_mask;

    wire          asc_score_valid;
    wire          asc_score_end;
    wire [8:0]    asc_score_index;
    wire          asc_score_veto;
    wire [7:0]    asc_score;

    // ------------------------------------------------------------------------
    // Track ingress and feature memory
    // ------------------------------------------------------------------------

    sector_ingress u_ingress (
        .clk               (clk),
        .rst               (rst),
        .trk_valid         (trk_valid),
        .trk_last          (trk_last),
        .trk_data          (trk_data),
        .asc_ptr           (asc_ptr),
        .asc_read_count    (asc_read_count),
        .in_valid          (in_valid),
        .in_last           (in_last),
        .in_fields         (in_fields),
        .in_epoch          (in_epoch),
        .in_accept         (in_accept),
        .ram_write_enable  (feature_write_enable),
        .ram_write_address (feature_write_address),
        .ram_write_data    (feature_write_data),
        .in_ptr            (in_ptr),
        .in_count          (in_count),
        .rec_count         (rec_count),
        .rec_epoch         (rec_epoch),
        .cur_epoch_known   (cur_epoch_known),
        .guard_gray        (guard_gray)
    );

    pvf_ram_128x64 u_feature_ram (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (feature_read_enable),
        .read_address  (feature_read_address),
        .read_data     (feature_read_data),
        .write_enable  (feature_write_enable),
        .write_address (feature_write_address),
        .write_data    (feature_write_data),
        .write_mask    ({64{1'b1}})
    );

    sector_read_arbiter u_read_arbiter (
        .clk              (clk),
        .rst              (rst),
        .wgt_slot         (wgt_slot),
        .wgt_read         (wgt_read),
        .wgt_read_address (wgt_read_address),
        .wgt_bypass       (wgt_bypass),
        .wgt_word_valid   (wgt_word_valid),
        .wgt_word         (wgt_word),
        .asc_slot         (asc_slot),
        .asc_read         (asc_read),
        .asc_read_address (asc_read_address),
        .asc_word_valid   (asc_word_valid),
        .asc_word         (asc_word),
        .in_fields        (in_fields),
        .ram_read_enable  (feature_read_enable),
        .ram_read_address (feature_read_address),
        .ram_read_data    (feature_read_data)
    );

    // ------------------------------------------------------------------------
    // Weight and histogram
    // ------------------------------------------------------------------------

    sector_weight_engine #(
        .N_MAC (N_MAC)
    ) u_weight_engine (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .coef            (wgt_coef),
        .update_epoch    (update_epoch),
        .load            (wgt_load),
        .epoch           (wgt_epoch),
        .in_ptr          (in_ptr),
        .in_count        (in_count),
        .rec_count       (rec_count),
        .rec_epoch       (rec_epoch),
        .cur_epoch_known (cur_epoch_known),
        .in_valid        (in_valid),
        .in_last         (in_last),
        .in_accept       (in_accept),
        .in_epoch        (in_epoch),
        .stream_ptr      (stream_ptr),
        .sweep_busy      (sweep_busy),
        .read_slot       (wgt_slot),
        .read_request    (wgt_read),
        .read_address    (wgt_read_address),
        .bypass          (wgt_bypass),
        .word_valid      (wgt_word_valid),
        .word            (wgt_word),
        .event_ptr       (wgt_ptr),
        .update_valid    (update_valid),
        .update_end      (update_end),
        .update_mem      (update_mem),
        .update_bin      (update_bin),
        .weight          (weight)
    );

    sector_hist_update u_hist_update (
        .clk                   (clk),
        .rst                   (rst),
        .request_valid         (update_valid),
        .request_end           (update_end),
        .request_mem           (update_mem),
        .request_bin           (update_bin),
        .weight                (weight),
        .readout_read          (readout_read),
        .readout_mem           (readout_mem),
        .readout_address       (readout_address),
        .readout_clear         (readout_clear),
        .readout_clear_mem     (readout_clear_mem),
        .readout_clear_address (readout_clear_address),
        .ram0_read_enable      (hist_0_read_enable),
        .ram0_read_address     (hist_0_read_address),
        .ram0_read_data        (hist_0_read_data),
        .ram0_write_enable     (hist_0_write_enable),
        .ram0_write_address    (hist_0_write_address),
        .ram0_write_data       (hist_0_write_data),
        .ram0_write_mask       (hist_0_write_mask),
        .ram1_read_enable      (hist_1_read_enable),
        .ram1_read_address     (hist_1_read_address),
        .ram1_read_data        (hist_1_read_data),
        .ram1_write_enable     (hist_1_write_enable),
        .ram1_write_address    (hist_1_write_address),
        .ram1_write_data       (hist_1_write_data),
        .ram1_write_mask       (hist_1_write_mask),
        .event_done            (event_done),
        .sweep_busy            (sweep_busy)
    );

    pvf_ram_64x64 u_hist_ram_0 (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (hist_0_read_enable),
        .read_address  (hist_0_read_address),
        .read_data     (hist_0_read_data),
        .write_enable  (hist_0_write_enable),
        .write_address (hist_0_write_address),
        .write_data    (hist_0_write_data),
        .write_mask    (hist_0_write_mask)
    );

    pvf_ram_64x64 u_hist_ram_1 (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (hist_1_read_enable),
        .read_address  (hist_1_read_address),
        .read_data     (hist_1_read_data),
        .write_enable  (hist_1_write_enable),
        .write_address (hist_1_write_address),
        .write_data    (hist_1_write_data),
        .write_mask    (hist_1_write_mask)
    );

    sector_hist_readout u_hist_readout (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hist_start     (hist_start),
        .hist_ready     (hist_ready),
        .hist_valid     (hist_valid),
        .hist_data      (hist_data),
        .event_done     (event_done),
        .sweep_busy     (sweep_busy),
        .read           (readout_read),
        .read_mem       (readout_mem),
        .read_address   (readout_address),
        .clear          (readout_clear),
        .clear_mem      (readout_clear_mem),
        .clear_address  (readout_clear_address),
        .ram0_read_data (hist_0_read_data),
        .ram1_read_data (hist_1_read_data),
        .stream_ptr     (stream_ptr)
    );

    // ------------------------------------------------------------------------
    // Association and scores
    // ------------------------------------------------------------------------

    sector_assoc_engine #(
        .N_MAC (N_MAC)
    ) u_assoc_engine (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .vtx_valid    (vtx_valid),
        .vtx_bin      (vtx_bin),
        .vtx_epoch    (vtx_epoch),
        .coef         (asc_coef[391:0]),
        .update_epoch (update_epoch),
        .load         (asc_load),
        .epoch        (asc_epoch),
        .rec_count    (rec_count),
        .weight_ptr   (wgt_ptr),
        .read_slot    (asc_slot),
        .read_request (asc_read),
        .read_address (asc_read_address),
        .word_valid   (asc_word_valid),
        .word         (asc_word),
        .event_ptr    (asc_ptr),
        .read_count   (asc_read_count),
        .score_valid  (asc_score_valid),
        .score_end    (asc_score_end),
        .score_index  (asc_score_index),
        .score        (asc_score),
        .score_veto   (asc_score_veto)
    );

    sector_score_out u_score_out (
        .clk         (clk),
        .rst         (rst),
        .score_min   (asc_coef[399:392]),
        .in_valid    (asc_score_valid),
        .in_end      (asc_score_end),
        .in_index    (asc_score_index),
        .in_score    (asc_score),
        .in_veto     (asc_score_veto),
        .score_valid (score_valid),
        .score_last  (score_last),
        .score_data  (score_data)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    sector_ring u_ring (
        .clk          (clk),
        .clk_ring     (clk_ring),
        .rst_core     (rst),
        .rst_ring_n   (rst_ring_n),
        .scan_en      (scan_en),
        .ring_in      (ring_in),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_both_rst (ring_both_rst),
        .ring_out     (ring_out),
        .wgt_load     (wgt_load),
        .asc_load     (asc_load),
        .wgt_epoch    (wgt_epoch),
        .asc_epoch    (asc_epoch),
        .guard_gray   (guard_gray),
        .wgt_coef     (wgt_coef),
        .asc_coef     (asc_coef),
        .update_epoch (update_epoch)
    );

endmodule
