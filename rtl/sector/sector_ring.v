// ============================================================================
// sector_ring.v  ring segment, update register and shadow banks
// ============================================================================

module sector_ring (
    input  wire         clk,
    input  wire         clk_ring,
    input  wire         rst_core,
    input  wire         rst_ring_n,
    input  wire         scan_en,

    input  wire         ring_in,
    input  wire         ring_shift,
    input  wire         ring_update,
    input  wire         ring_both_rst,
    output wire         ring_out,

    input  wire         wgt_load,
    input  wire         asc_load,
    input  wire         wgt_epoch,
    input  wire         asc_epoch,
    input  wire [7:0]   guard_gray,

    output reg  [327:0] wgt_coef,
    output reg  [399:0] asc_coef,
    output wire         update_epoch
);

    // Defaults: wgt_b2 = 1, score_min = 128, every other field 0
    localparam [727:0] CONFIG_DEFAULT = {8'd128, 392'd0, 8'd1, 320'd0};

    // ------------------------------------------------------------------------
    // Ring domain resets
    // ------------------------------------------------------------------------

    reg rst_ring;
    reg both_rst;

    // Both resets together are the top's decision, taken from its ports and
    // registered here once, as the ring reset is.
    always @(posedge clk_ring) begin
        rst_ring <= ~rst_ring_n;
        both_rst <= ring_both_rst;
    end

    // ------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------

    wire [9:0] status_core = {guard_gray, asc_epoch, wgt_epoch};
    wire [9:0] status_ring;

    genvar b;

    generate
        for (b = 0; b < 10; b = b + 1) begin : status_sync
            pvf_sync u_sync (
                .clk (clk_ring),
                .rst (rst_ring),
                .d   (status_core[b]),
                .q   (status_ring[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shift register
    // ------------------------------------------------------------------------

    // Bits [9:0] are status and capture while ring_shift is low. Bits
    // [737:10] are configuration and sit on a clock that runs only to shift
    // or reset.
    reg [9:0]   status_bits;
    reg [727:0] config_bits;

    always @(posedge clk_ring) begin
        if (rst_ring) begin
            status_bits <= 10'd0;
        end else if (ring_shift) begin
            status_bits <= {status_bits[8:0], ring_in};
        end else begin
            status_bits <= status_ring;
        end
    end

    wire config_clk;

    pvf_clock_gate u_config_gate (
        .clk     (clk_ring),
        .en      (rst_ring | ring_shift),
        .test_en (scan_en),
        .gclk    (config_clk)
    );

    always @(posedge config_clk) begin
        if (rst_ring) begin
            config_bits <= CONFIG_DEFAULT;
        end else begin
            config_bits <= {config_bits[726:0], status_bits[9]};
        end
    end

    assign ring_out = config_bits[727];

    // ------------------------------------------------------------------------
    // Update register
    // ------------------------------------------------------------------------

    // A ring reset alone leaves this register alone. The toggle tells the core
    // that an update has been taken. The top has already refused a pulse that
    // came with a shift, and its accepted pulse can arrive together with the
    // first shift after it, so ring_shift must not gate it here. The register
    // then samples the segment before that shift moves it.
    wire accept = ring_update & ~rst_ring;

    wire update_clk;

    pvf_clock_gate u_update_gate (
        .clk     (clk_ring),
        .en      (both_rst | accept),
        .test_en (scan_en),
        .gclk    (update_clk)
    );

    reg [727:0] update_bits;
    reg         update_toggle;

    always @(posedge update_clk) begin
        if (both_rst) begin
            update_bits   <= CONFIG_DEFAULT;
            update_toggle <= 1'b0;
        end else begin
            update_bits   <= config_bits;
            update_toggle <= ~update_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    pvf_sync u_update_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (update_toggle),
        .q   (update_epoch)
    );

    // The update register is stable whenever a bank loads. Loads are enabled
    // only after update_epoch has followed the toggle, and in core reset,
    // when coefficient updates are refused.
    wire wgt_clk;
    wire asc_clk;

    pvf_clock_gate u_wgt_gate (
        .clk     (clk),
        .en      (rst_core | wgt_load),
        .test_en (scan_en),
        .gclk    (wgt_clk)
    );

    pvf_clock_gate u_asc_gate (
        .clk     (clk),
        .en      (rst_core | asc_load),
        .test_en (scan_en),
        .gclk    (asc_clk)
    );

    always @(posedge wgt_clk) begin
        wgt_coef <= update_bits[327:0];
    end

    always @(posedge asc_clk) begin
        asc_coef <= update_bits[727:328];
    end

endmodule
