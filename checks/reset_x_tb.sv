// ============================================================================
// reset_x_tb.sv  control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real    REF_PERIOD  = 24.9507;
    localparam real    RING_PERIOD = 20.0;
    localparam real    CORE_PERIOD = 0.9241;
    localparam real    RESET_NS    = 1000.0;
    localparam real    RUN_NS      = 1500.0;

    reg clk_ref  = 1'b0;
    reg clk_ring = 1'b0;
    reg clk      = 1'b0;
    reg rst_n      = 1'b0;
    reg rst_ring_n = 1'b0;

    always #(REF_PERIOD / 2.0)  clk_ref  = ~clk_ref;
    always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
    always #(CORE_PERIOD / 2.0) clk      = ~clk;

    // ------------------------------------------------------------------------
    // Design with idle inputs
    // ------------------------------------------------------------------------

`ifdef LEVEL_TOP
    wire        clk_fwd_west;
    wire        clk_fwd_east;
    wire        res_valid;
    wire        res_vertex;
    wire        res_last;
    wire [3:0]  res_lane_valid;
    wire [83:0] res_data;
    wire        ring_out;
    wire [8:0]  scan_out;

    pvf_top dut (
        .trk_valid      (1'b0),
        .trk_last       (1'b0),
        .trk_data       (96'd0),
        .clk_fwd_west   (clk_fwd_west),
        .res_valid      (res_valid),
        .res_vertex     (res_vertex),
        .res_last       (res_last),
        .res_lane_valid (res_lane_valid),
        .res_data       (res_data),
        .clk_fwd_east   (clk_fwd_east),
        .ring_in        (1'b0),
        .ring_shift     (1'b0),
        .ring_update    (1'b0),
        .ring_out       (ring_out),
        .scan_in        (9'd0),
        .scan_out       (scan_out),
        .rst_n          (rst_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .clk_ring       (clk_ring),
        .clk_scan       (1'b0),
        .clk_ref        (clk_ref)
    );

    // The core clock comes from the PLL, so the outputs are read half a
    // forwarded clock after each rising edge.
    wire sample_clock = clk_fwd_east;

    `define SECTOR_SIGNALS(k) \
        {dut.u_sector_``k.rst_n, dut.u_sector_``k.rst_ring_n, \
         dut.u_sector_``k.trk_valid, dut.u_sector_``k.trk_last, \
         dut.u_sector_``k.hist_start, dut.u_sector_``k.vtx_valid, \
         dut.u_sector_``k.ring_shift, dut.u_sector_``k.ring_update, \
         dut.u_sector_``k.ring_both_rst, \
         dut.u_sector_``k.hist_ready, dut.u_sector_``k.hist_valid, \
         dut.u_sector_``k.score_valid, dut.u_sector_``k.score_last, \
         dut.u_sector_``k.ring_in, dut.u_sector_``k.ring_out}

    localparam int SIGNALS = 10 + 8 * 15;
    wire [SIGNALS-1:0] control = {
        res_valid, res_vertex, res_last, res_lane_valid, ring_out,
        clk_fwd_west, clk_fwd_east,
        `SECTOR_SIGNALS(0), `SECTOR_SIGNALS(1), `SECTOR_SIGNALS(2), `SECTOR_SIGNALS(3),
        `SECTOR_SIGNALS(4), `SECTOR_SIGNALS(5), `SECTOR_SIGNALS(6), `SECTOR_SIGNALS(7)
    };

    function automatic string signal_name(int index);
        string ports [9] = '{"res_valid", "res_vertex", "res_last", "res_lane_valid[3]",
                             "res_lane_valid[2]", "res_lane_valid[1]", "res_lane_valid[0]",
                             "ring_out", "clk_fwd_west"};
        string sector [15] = '{"rst_n", "rst_ring_n", "trk_valid", "trk_last", "hist_start",
                               "vtx_valid", "ring_shift", "ring_update", "ring_both_rst", "hist_ready",
                               "hist_valid", "score_valid", "score_last", "ring_in", "ring_out"};
        int from_top = SIGNALS - 1 - index;
        if (from_top < 9) begin
            return ports[from_top];
        end
        if (from_top == 9) begin
            return "clk_fwd_east";
        end
        from_top -= 10;
        return $sformatf("u_sector_%0d.%s", from_top / 15, sector[from_top % 15]);
    endfunction
`else
    wire        hist_ready;
    wire        hist_valid;
    wire [63:0] hist_data;
    wire        score_valid;
    wire        score_last;
    wire [17:0] score_data;
    wire        ring_out;
    wire [3:0]  scan_out;

    pvf_sector dut (
        .clk         (clk),
        .clk_ring    (clk_ring),
        .rst_n       (rst_n),
        .rst_ring_n  (rst_ring_n),
        .trk_valid   (1'b0),
        .trk_last    (1'b0),
        .trk_data    (64'd0),
        .hist_ready  (hist_ready),
        .hist_start  (1'b0),
        .hist_valid  (hist_valid),
        .hist_data   (hist_data),
        .vtx_valid   (1'b0),
        .vtx_bin     (8'd0),
        .vtx_epoch   (1'b0),
        .score_valid (score_valid),
        .score_last  (score_last),
        .score_data  (score_data),
        .ring_in     (1'b0),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        // both resets together, as the top decides them from its ports
        .ring_both_rst (~rst_n & ~rst_ring_n),
        .ring_out    (ring_out),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (4'd0),
        .scan_out    (scan_out)
    );

    wire sample_clock = clk;

    localparam int SIGNALS = 5;
    wire [SIGNALS-1:0] control = {hist_ready, hist_valid, score_valid, score_last, ring_out};

    function automatic string signal_name(int index);
        string names [SIGNALS] = '{"hist_ready", "hist_valid", "score_valid", "score_last", "ring_out"};
        return names[SIGNALS - 1 - index];
    endfunction
`endif

    // ------------------------------------------------------------------------
    // Reset, release and judgement
    // ------------------------------------------------------------------------

    int  unknown [SIGNALS];
    real first   [SIGNALS];
    int  samples = 0;
    bit  judging = 1'b0;

    always @(negedge sample_clock) begin
        if (judging) begin
            samples++;
            for (int index = 0; index < SIGNALS; index++) begin
                if ($isunknown(control[index])) begin
                    if (unknown[index] == 0) begin
                        first[index] = $realtime;
                    end
                    unknown[index]++;
                end
            end
        end
    end

    // Both resets are held with every clock running, then the last half of
    // the reset and the idle run after the release are judged.
    initial begin
        automatic int failures = 0;

        #(RESET_NS / 2.0);
        judging = 1'b1;
        #(RESET_NS / 2.0);
        rst_n      = 1'b1;
        rst_ring_n = 1'b1;
        #(RUN_NS);
        judging = 1'b0;

        for (int index = SIGNALS - 1; index >= 0; index--) begin
            if (unknown[index] != 0) begin
                $display("FAIL  %s unknown in %0d of %0d samples, first at %.3f ns",
                         signal_name(index), unknown[index], samples, first[index]);
                failures++;
            end
        end
        if (samples < 100) begin
            $display("FAIL  only %0d samples, the core clock did not run", samples);
            failures++;
        end
        $display("reset X: %0d of %0d control signals unknown after reset, %0d samples",
                 failures, SIGNALS, samples);
        if (failures != 0) begin
            $error("control signals unknown after reset");
        end
        $finish;
    end

endmodule
