// ============================================================================
// pvf_top.v  Ushba-PVF top level with spine, PLL and partitions
// ============================================================================

module pvf_top (
    input  wire        trk_valid,
    input  wire        trk_last,
    input  wire [95:0] trk_data,
    output wire        clk_fwd_west,
    output wire        res_valid,
    output wire        res_vertex,
    output wire        res_last,
    output wire [3:0]  res_lane_valid,
    output wire [83:0] res_data,
    output wire        clk_fwd_east,
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    output wire        ring_out,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [8:0]  scan_out,
    input  wire        rst_n,
    input  wire        rst_ring_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        clk_ring,
    input  wire        clk_scan,
    input  wire        clk_ref
);

    // ------------------------------------------------------------------------
    // Clock multiplier
    // ------------------------------------------------------------------------

    wire       pll_clk;
    wire       pll_lock;
    wire [5:0] pll_div;
    wire [1:0] pll_bw;

    pvf_pll u_pll (
        .clk_ref (clk_ref),
        .clk_out (pll_clk),
        .lock    (pll_lock),
        .pll_div (pll_div),
        .pll_bw  (pll_bw)
    );

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire       clk;
    wire       clk_ring_int;
    wire [7:0] sector_rst_n;
    wire [7:0] sector_rst_ring_n;
    wire [7:0] sector_both_rst;
    wire [3:0] spine_rst;
    wire       ring_rst;
    wire       core_rst_ring;
    wire       both_rst;

    pvf_clocking u_clocking (
        .clk_pll           (pll_clk),
        .pll_lock          (pll_lock),
        .clk_ring          (clk_ring),
        .clk_scan          (clk_scan),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .rst_n             (rst_n),
        .rst_ring_n        (rst_ring_n),
        .clk               (clk),
        .clk_ring_int      (clk_ring_int),
        .clk_fwd_west      (clk_fwd_west),
        .clk_fwd_east      (clk_fwd_east),
        .sector_rst_n      (sector_rst_n),
        .sector_rst_ring_n (sector_rst_ring_n),
        .sector_both_rst   (sector_both_rst),
        .spine_rst         (spine_rst),
        .ring_rst          (ring_rst),
        .core_rst_ring     (core_rst_ring),
        .both_rst          (both_rst)
    );

    // ------------------------------------------------------------------------
    // Track router
    // ------------------------------------------------------------------------

    wire        ring_epoch;
    wire        epoch_sync;
    wire [53:0] west_trk_data;
    wire [3:0]  west_trk_valid;
    wire        west_trk_last;
    wire [53:0] east_trk_data;
    wire [3:0]  east_trk_valid;
    wire        east_trk_last;
    wire        record_push;
    wire [19:0] record;
    wire [7:0]  spill_count;
    wire [7:0]  drop_count;

    pvf_track_router u_track_router (
        .clk         (clk),
        .rst         (spine_rst[0]),
        .trk_valid   (trk_valid),
        .trk_last    (trk_last),
        .trk_data    (trk_data),
        .ring_epoch  (ring_epoch),
        .epoch_sync  (epoch_sync),
        .west_data   (west_trk_data),
        .west_valid  (west_trk_valid),
        .west_last   (west_trk_last),
        .east_data   (east_trk_data),
        .east_valid  (east_trk_valid),
        .east_last   (east_trk_last),
        .record_push (record_push),
        .record      (record),
        .spill_count (spill_count),
        .drop_count  (drop_count)
    );

    wire [7:0] sector_trk_valid = {east_trk_valid[3], east_trk_valid[2],
                                   west_trk_valid[3], west_trk_valid[2],
                                   east_trk_valid[1], east_trk_valid[0],
                                   west_trk_valid[1], west_trk_valid[0]};

    wire        record_pop;
    wire [19:0] head_record;

    pvf_event_queue u_event_queue (
        .clk         (clk),
        .rst         (spine_rst[0]),
        .push        (record_push),
        .push_record (record),
        .pop         (record_pop),
        .head_record (head_record)
    );

    // ------------------------------------------------------------------------
    // Histogram sum
    // ------------------------------------------------------------------------

    wire [7:0]   hist_ready;
    wire [7:0]   hist_valid;
    wire [511:0] hist_data;
    wire         hist_start_west;
    wire         hist_start_east;
    wire         stream_start;
    wire         sum_valid;
    wire [5:0]   sum_word;
    wire [71:0]  sum_data;
    wire         vertex_release;

    pvf_hist_sum u_hist_sum (
        .clk             (clk),
        .rst             (spine_rst[1]),
        .hist_ready      (hist_ready),
        .hist_valid      (hist_valid),
        .hist_data       (hist_data),
        .vertex_release  (vertex_release),
        .hist_start_west (hist_start_west),
        .hist_start_east (hist_start_east),
        .stream_start    (stream_start),
        .sum_valid       (sum_valid),
        .sum_word        (sum_word),
        .sum_data        (sum_data)
    );

    // ------------------------------------------------------------------------
    // Vertex finder
    // ------------------------------------------------------------------------

    wire [39:0] kern_update;
    wire        kern_epoch;
    wire        event_done;
    wire        done_epoch;
    wire [83:0] vertex_word;
    wire        vtx_valid_west;
    wire [7:0]  vtx_bin_west;
    wire        vtx_epoch_west;
    wire        vtx_valid_east;
    wire [7:0]  vtx_bin_east;
    wire        vtx_epoch_east;

    pvf_vertex_find u_vertex_find (
        .clk            (clk),
        .rst            (spine_rst[2]),
        .scan_en        (scan_en),
        .epoch_sync     (epoch_sync),
        .kern_update    (kern_update),
        .stream_start   (stream_start),
        .sum_valid      (sum_valid),
        .sum_word       (sum_word),
        .sum_data       (sum_data),
        .head_record    (head_record),
        .record_pop     (record_pop),
        .event_done     (event_done),
        .vertex_release (vertex_release),
        .vertex_word    (vertex_word),
        .kern_epoch     (kern_epoch),
        .vtx_valid_west (vtx_valid_west),
        .vtx_bin_west   (vtx_bin_west),
        .vtx_epoch_west (vtx_epoch_west),
        .vtx_valid_east (vtx_valid_east),
        .vtx_bin_east   (vtx_bin_east),
        .vtx_epoch_east (vtx_epoch_east)
    );

    // ------------------------------------------------------------------------
    // Score merge
    // ------------------------------------------------------------------------

    wire [7:0]   score_valid;
    wire [7:0]   score_last;
    wire [143:0] score_data;

    pvf_score_merge u_score_merge (
        .clk            (clk),
        .rst            (spine_rst[3]),
        .scan_en        (scan_en),
        .epoch_sync     (epoch_sync),
        .score_valid    (score_valid),
        .score_last     (score_last),
        .score_data     (score_data),
        .vertex_release (vertex_release),
        .vertex_word    (vertex_word),
        .res_valid      (res_valid),
        .res_vertex     (res_vertex),
        .res_last       (res_last),
        .res_lane_valid (res_lane_valid),
        .res_data       (res_data),
        .event_done     (event_done),
        .done_epoch     (done_epoch)
    );

    // ------------------------------------------------------------------------
    // Top ring segment
    // ------------------------------------------------------------------------

    wire [8:0] ring_link;
    wire       ring_shift_int;
    wire       ring_update_int;

    pvf_top_ring u_top_ring (
        .clk_ring      (clk_ring_int),
        .rst           (ring_rst),
        .both_rst      (both_rst),
        .core_rst_ring (core_rst_ring),
        .ring_in       (ring_in),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .pll_lock      (pll_lock),
        .kern_epoch    (kern_epoch),
        .done_epoch    (done_epoch),
        .spill_count   (spill_count),
        .drop_count    (drop_count),
        .ring_epoch    (ring_epoch),
        .kern_update   (kern_update),
        .pll_div       (pll_div),
        .pll_bw        (pll_bw),
        .segment_out   (ring_link[0]),
        .shift_out     (ring_shift_int),
        .update_out    (ring_update_int)
    );

    assign ring_out = ring_link[8];

    // ------------------------------------------------------------------------
    // Sector partitions
    // ------------------------------------------------------------------------

    // Scan chain p runs through the four chains of partition p in turn.
    // The spine chain 8 is stitched by the flow, so its RTL output is tied.
    wire [3:0] chain_0;
    wire [3:0] chain_1;
    wire [3:0] chain_2;
    wire [3:0] chain_3;
    wire [3:0] chain_4;
    wire [3:0] chain_5;
    wire [3:0] chain_6;
    wire [3:0] chain_7;

    pvf_sector u_sector_0 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[0]),
        .rst_ring_n  (sector_rst_ring_n[0]),
        .trk_valid   (sector_trk_valid[0]),
        .trk_last    (west_trk_last),
        .trk_data    ({10'd0, west_trk_data}),
        .hist_ready  (hist_ready[0]),
        .hist_start  (hist_start_west),
        .hist_valid  (hist_valid[0]),
        .hist_data   (hist_data[64*0 +: 64]),
        .vtx_valid   (vtx_valid_west),
        .vtx_bin     (vtx_bin_west),
        .vtx_epoch   (vtx_epoch_west),
        .score_valid (score_valid[0]),
        .score_last  (score_last[0]),
        .score_data  (score_data[18*0 +: 18]),
        .ring_in     (ring_link[0]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[0]),
        .ring_out    (ring_link[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_0[2:0], scan_in[0]}),
        .scan_out    (chain_0)
    );

    pvf_sector u_sector_1 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[1]),
        .rst_ring_n  (sector_rst_ring_n[1]),
        .trk_valid   (sector_trk_valid[1]),
        .trk_last    (west_trk_last),
        .trk_data    ({10'd0, west_trk_data}),
        .hist_ready  (hist_ready[1]),
        .hist_start  (hist_start_west),
        .hist_valid  (hist_valid[1]),
        .hist_data   (hist_data[64*1 +: 64]),
        .vtx_valid   (vtx_valid_west),
        .vtx_bin     (vtx_bin_west),
        .vtx_epoch   (vtx_epoch_west),
        .score_valid (score_valid[1]),
        .score_last  (score_last[1]),
        .score_data  (score_data[18*1 +: 18]),
        .ring_in     (ring_link[1]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[1]),
        .ring_out    (ring_link[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_1[2:0], scan_in[1]}),
        .scan_out    (chain_1)
    );

    pvf_sector u_sector_2 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[2]),
        .rst_ring_n  (sector_rst_ring_n[2]),
        .trk_valid   (sector_trk_valid[2]),
        .trk_last    (east_trk_last),
        .trk_data    ({10'd0, east_trk_data}),
        .hist_ready  (hist_ready[2]),
        .hist_start  (hist_start_east),
        .hist_valid  (hist_valid[2]),
        .hist_data   (hist_data[64*2 +: 64]),
        .vtx_valid   (vtx_valid_east),
        .vtx_bin     (vtx_bin_east),
        .vtx_epoch   (vtx_epoch_east),
        .score_valid (score_valid[2]),
        .score_last  (score_last[2]),
        .score_data  (score_data[18*2 +: 18]),
        .ring_in     (ring_link[2]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[2]),
        .ring_out    (ring_link[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_2[2:0], scan_in[2]}),
        .scan_out    (chain_2)
    );

    pvf_sector u_sector_3 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[3]),
        .rst_ring_n  (sector_rst_ring_n[3]),
        .trk_valid   (sector_trk_valid[3]),
        .trk_last    (east_trk_last),
        .trk_data    ({10'd0, east_trk_data}),
        .hist_ready  (hist_ready[3]),
        .hist_start  (hist_start_east),
        .hist_valid  (hist_valid[3]),
        .hist_data   (hist_data[64*3 +: 64]),
        .vtx_valid   (vtx_valid_east),
        .vtx_bin     (vtx_bin_east),
        .vtx_epoch   (vtx_epoch_east),
        .score_valid (score_valid[3]),
        .score_last  (score_last[3]),
        .score_data  (score_data[18*3 +: 18]),
        .ring_in     (ring_link[3]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[3]),
        .ring_out    (ring_link[4]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_3[2:0], scan_in[3]}),
        .scan_out    (chain_3)
    );

    pvf_sector u_sector_4 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[4]),
        .rst_ring_n  (sector_rst_ring_n[4]),
        .trk_valid   (sector_trk_valid[4]),
        .trk_last    (west_trk_last),
        .trk_data    ({10'd0, west_trk_data}),
        .hist_ready  (hist_ready[4]),
        .hist_start  (hist_start_west),
        .hist_valid  (hist_valid[4]),
        .hist_data   (hist_data[64*4 +: 64]),
        .vtx_valid   (vtx_valid_west),
        .vtx_bin     (vtx_bin_west),
        .vtx_epoch   (vtx_epoch_west),
        .score_valid (score_valid[4]),
        .score_last  (score_last[4]),
        .score_data  (score_data[18*4 +: 18]),
        .ring_in     (ring_link[4]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[4]),
        .ring_out    (ring_link[5]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_4[2:0], scan_in[4]}),
        .scan_out    (chain_4)
    );

    pvf_sector u_sector_5 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[5]),
        .rst_ring_n  (sector_rst_ring_n[5]),
        .trk_valid   (sector_trk_valid[5]),
        .trk_last    (west_trk_last),
        .trk_data    ({10'd0, west_trk_data}),
        .hist_ready  (hist_ready[5]),
        .hist_start  (hist_start_west),
        .hist_valid  (hist_valid[5]),
        .hist_data   (hist_data[64*5 +: 64]),
        .vtx_valid   (vtx_valid_west),
        .vtx_bin     (vtx_bin_west),
        .vtx_epoch   (vtx_epoch_west),
        .score_valid (score_valid[5]),
        .score_last  (score_last[5]),
        .score_data  (score_data[18*5 +: 18]),
        .ring_in     (ring_link[5]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[5]),
        .ring_out    (ring_link[6]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_5[2:0], scan_in[5]}),
        .scan_out    (chain_5)
    );

    pvf_sector u_sector_6 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[6]),
        .rst_ring_n  (sector_rst_ring_n[6]),
        .trk_valid   (sector_trk_valid[6]),
        .trk_last    (east_trk_last),
        .trk_data    ({10'd0, east_trk_data}),
        .hist_ready  (hist_ready[6]),
        .hist_start  (hist_start_east),
        .hist_valid  (hist_valid[6]),
        .hist_data   (hist_data[64*6 +: 64]),
        .vtx_valid   (vtx_valid_east),
        .vtx_bin     (vtx_bin_east),
        .vtx_epoch   (vtx_epoch_east),
        .score_valid (score_valid[6]),
        .score_last  (score_last[6]),
        .score_data  (score_data[18*6 +: 18]),
        .ring_in     (ring_link[6]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[6]),
        .ring_out    (ring_link[7]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_6[2:0], scan_in[6]}),
        .scan_out    (chain_6)
    );

    pvf_sector u_sector_7 (
        .clk         (clk),
        .clk_ring    (clk_ring_int),
        .rst_n       (sector_rst_n[7]),
        .rst_ring_n  (sector_rst_ring_n[7]),
        .trk_valid   (sector_trk_valid[7]),
        .trk_last    (east_trk_last),
        .trk_data    ({10'd0, east_trk_data}),
        .hist_ready  (hist_ready[7]),
        .hist_start  (hist_start_east),
        .hist_valid  (hist_valid[7]),
        .hist_data   (hist_data[64*7 +: 64]),
        .vtx_valid   (vtx_valid_east),
        .vtx_bin     (vtx_bin_east),
        .vtx_epoch   (vtx_epoch_east),
        .score_valid (score_valid[7]),
        .score_last  (score_last[7]),
        .score_data  (score_data[18*7 +: 18]),
        .ring_in     (ring_link[7]),
        .ring_shift  (ring_shift_int),
        .ring_update (ring_update_int),
        .ring_both_rst (sector_both_rst[7]),
        .ring_out    (ring_link[8]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     ({chain_7[2:0], scan_in[7]}),
        .scan_out    (chain_7)
    );

    assign scan_out = {1'b0, chain_7[3], chain_6[3], chain_5[3], chain_4[3],
                       chain_3[3], chain_2[3], chain_1[3], chain_0[3]};

endmodule
