// ============================================================================
// pvf_clocking.v  clock muxes, reset synchronizers and reset distribution
// ============================================================================

module pvf_clocking (
    input  wire       clk_pll,
    input  wire       pll_lock,
    input  wire       clk_ring,
    input  wire       clk_scan,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       rst_n,
    input  wire       rst_ring_n,
    output wire       clk,
    output wire       clk_ring_int,
    output wire       clk_fwd_west,
    output wire       clk_fwd_east,
    output reg  [7:0] sector_rst_n,
    output reg  [7:0] sector_rst_ring_n,
    output reg  [7:0] sector_both_rst,
    output reg  [3:0] spine_rst,
    output reg        ring_rst,
    output wire       core_rst_ring,
    output reg        both_rst
);

    // ------------------------------------------------------------------------
    // Clock selection
    // ------------------------------------------------------------------------

    pvf_clock_mux u_clk_mux (
        .clk_func (clk_pll),
        .clk_test (clk_scan),
        .sel      (test_mode),
        .clk_out  (clk)
    );

    pvf_clock_mux u_clk_ring_mux (
        .clk_func (clk_ring),
        .clk_test (clk_scan),
        .sel      (test_mode),
        .clk_out  (clk_ring_int)
    );

    // ------------------------------------------------------------------------
    // Forwarded clocks
    // ------------------------------------------------------------------------

    pvf_clock_gate u_fwd_west_gate (
        .clk     (clk),
        .en      (1'b1),
        .test_en (scan_en),
        .gclk    (clk_fwd_west)
    );

    pvf_clock_gate u_fwd_east_gate (
        .clk     (clk),
        .en      (1'b1),
        .test_en (scan_en),
        .gclk    (clk_fwd_east)
    );

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    wire rst_port;
    wire lock_sync;

    pvf_reset_sync u_rst_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst         (rst_port)
    );

    pvf_sync u_lock_sync (
        .clk (clk),
        .rst (rst_port),
        .d   (pll_lock),
        .q   (lock_sync)
    );

    // The reset is held for 96 clocks after the last clock in which the port
    // reset or a lost lock was seen, so that every partition finishes its
    // 64-word zero sweep even after a short loss of lock.
    localparam [6:0] STRETCH_LAST = 7'd95;

    wire      reset_hold = rst_port | ~lock_sync;
    reg [6:0] stretch_count;
    reg       core_rst;

    always @(posedge clk) begin
        if (reset_hold) begin
            stretch_count <= 7'd0;
            core_rst      <= 1'b1;
        end else if (stretch_count != STRETCH_LAST) begin
            stretch_count <= stretch_count + 7'd1;
            core_rst      <= 1'b1;
        end else begin
            core_rst      <= 1'b0;
        end
    end

    always @(posedge clk) begin
        sector_rst_n <= {8{~core_rst}};
        spine_rst    <= {4{core_rst}};
    end

    // ------------------------------------------------------------------------
    // Ring reset
    // ------------------------------------------------------------------------

    wire ring_rst_port;
    wire rst_port_ring;

    pvf_reset_sync u_ring_rst_sync (
        .clk         (clk_ring_int),
        .rst_n_async (rst_ring_n),
        .rst         (ring_rst_port)
    );

    pvf_reset_sync u_core_port_ring_sync (
        .clk         (clk_ring_int),
        .rst_n_async (rst_n),
        .rst         (rst_port_ring)
    );

    pvf_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_rst_ring_sync (
        .clk (clk_ring_int),
        .rst (ring_rst_port),
        .d   (core_rst),
        .q   (core_rst_ring)
    );

    // Both resets together are decided here alone, from the two ports, for
    // the whole block: both_rst returns the top's update registers to their
    // defaults, and sector_both_rst, taken at the same edge from the same
    // inputs, carries the decision to each partition's update register.
    wire both_rst_port = ring_rst_port & rst_port_ring;

    always @(posedge clk_ring_int) begin
        sector_rst_ring_n <= {8{~ring_rst_port}};
        sector_both_rst   <= {8{both_rst_port}};
        ring_rst          <= ring_rst_port;
        both_rst          <= both_rst_port;
    end

endmodule
