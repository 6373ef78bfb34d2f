// ============================================================================
// scan_shift_tb.sv  shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real    SCAN_PERIOD = 10.0;
    localparam integer PATTERN     = 256;

    function automatic int longest();
        automatic int result = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > result) begin
                result = LENGTH[chain];
            end
        end
        return result;
    endfunction

    localparam int CYCLES = longest() + PATTERN;

    reg              clk_scan = 1'b0;
    reg [CHAINS-1:0] scan_in  = '0;
    wire [CHAINS-1:0] scan_out;

    always #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

`ifdef LEVEL_TOP
    pvf_top dut (
        .trk_valid   (1'b0),
        .trk_last    (1'b0),
        .trk_data    (96'd0),
        .ring_in     (1'b0),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .rst_n       (1'b1),
        .rst_ring_n  (1'b1),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .clk_ring    (1'b0),
        .clk_scan    (clk_scan),
        .clk_ref     (1'b0)
    );
`else
    // Both clock ports take the scan clock, as the top's clock muxes give
    // them in shift.
    pvf_sector dut (
        .clk         (clk_scan),
        .clk_ring    (clk_scan),
        .rst_n       (1'b1),
        .rst_ring_n  (1'b1),
        .trk_valid   (1'b0),
        .trk_last    (1'b0),
        .trk_data    (64'd0),
        .hist_start  (1'b0),
        .vtx_valid   (1'b0),
        .vtx_bin     (8'd0),
        .vtx_epoch   (1'b0),
        .ring_in     (1'b0),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .ring_both_rst (1'b0),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    bit   sent     [CHAINS][CYCLES];
    logic received [CHAINS][CYCLES];

    // Each output is read 1 ns after the falling edge, because a lockup
    // latch at the end of a chain opens on that edge. The next input bit is
    // set then too.
    initial begin
        automatic int failures = 0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk_scan);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
                sent[chain][cycle]     = $urandom_range(1, 0);
                scan_in[chain]         = sent[chain][cycle];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int wrong = 0;
            automatic int first = -1;
            if (LENGTH[chain] == 0) begin
                $display("FAIL  chain %0d: no traced length, not shifted", chain);
                failures++;
                continue;
            end
            for (int cycle = 0; cycle + LENGTH[chain] < CYCLES; cycle++) begin
                if (received[chain][cycle + LENGTH[chain]] !== (sent[chain][cycle] ^ INVERT[chain])) begin
                    wrong++;
                    if (first < 0) begin
                        first = cycle;
                    end
                end
            end
            if (wrong == 0) begin
                $display("PASS  chain %0d: %0d bits out after %0d clocks, %0s",
                         chain, CYCLES - LENGTH[chain], LENGTH[chain],
                         INVERT[chain] ? "inverted" : "not inverted");
            end else begin
                $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d clocks, first sent in cycle %0d (received %b)",
                         chain, wrong, CYCLES - LENGTH[chain], LENGTH[chain], first,
                         received[chain][first + LENGTH[chain]]);
                failures++;
            end
        end

        $display("scan shift: %0d of %0d chains failed", failures, CHAINS);
        if (failures != 0) begin
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
