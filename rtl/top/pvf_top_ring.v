// ============================================================================
// pvf_top_ring.v  top configuration ring segment and update control
// ============================================================================

module pvf_top_ring (
    input  wire        clk_ring,
    input  wire        rst,
    input  wire        both_rst,
    input  wire        core_rst_ring,
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire        pll_lock,
    input  wire        kern_epoch,
    input  wire        done_epoch,
    input  wire [7:0]  spill_count,
    input  wire [7:0]  drop_count,
    output reg         ring_epoch,
    output reg  [39:0] kern_update,
    output wire [5:0]  pll_div,
    output wire [1:0]  pll_bw,
    output wire        segment_out,
    output reg         shift_out,
    output reg         update_out
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg in_bit;
    reg update_in;

    always @(posedge clk_ring) begin
        if (rst) begin
            in_bit    <= 1'b0;
            shift_out <= 1'b0;
            update_in <= 1'b0;
        end else begin
            in_bit    <= ring_in;
            shift_out <= ring_shift;
            update_in <= ring_update;
        end
    end

    // ------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------

    wire       lock_sync;
    wire       kern_epoch_sync;
    wire       done_epoch_sync;
    wire [7:0] spill_sync;
    wire [7:0] drop_sync;

    pvf_sync u_lock_sync (
        .clk (clk_ring),
        .rst (rst),
        .d   (pll_lock),
        .q   (lock_sync)
    );

    pvf_sync u_kern_epoch_sync (
        .clk (clk_ring),
        .rst (rst),
        .d   (kern_epoch),
        .q   (kern_epoch_sync)
    );

    // Not reset, so that the pending test is right in the first clock after
    // a ring reset.
    pvf_sync u_done_epoch_sync (
        .clk (clk_ring),
        .rst (1'b0),
        .d   (done_epoch),
        .q   (done_epoch_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_count_sync
            pvf_sync u_spill_sync (
                .clk (clk_ring),
                .rst (rst),
                .d   (spill_count[bit_index]),
                .q   (spill_sync[bit_index])
            );
            pvf_sync u_drop_sync (
                .clk (clk_ring),
                .rst (rst),
                .d   (drop_count[bit_index]),
                .q   (drop_sync[bit_index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Update acceptance
    // ------------------------------------------------------------------------

    reg [7:0]  pll_settings;
    reg        coef_refused;
    reg        pll_refused;
    reg        pll_load;
    reg [68:0] segment;

    // An accepted update still in its register counts as pending, so that a
    // second pulse one clock later is refused.
    wire pending     = (ring_epoch != done_epoch_sync) | update_out;
    wire request     = update_in & ~shift_out;
    wire pll_changed = segment[28:21] != pll_settings;
    wire coef_accept = request & ~core_rst_ring & ~pending;
    wire coef_refuse = request & (core_rst_ring | pending);
    wire pll_accept  = request & core_rst_ring;
    wire pll_refuse  = request & ~core_rst_ring & pll_changed;

    always @(posedge clk_ring) begin
        if (rst) begin
            update_out   <= 1'b0;
            pll_load     <= 1'b0;
            coef_refused <= 1'b0;
            pll_refused  <= 1'b0;
        end else begin
            update_out <= coef_accept;
            pll_load   <= pll_accept;
            if (coef_refuse) begin
                coef_refused <= 1'b1;
            end else if (coef_accept) begin
                coef_refused <= 1'b0;
            end
            if (pll_refuse) begin
                pll_refused <= 1'b1;
            end else if (pll_accept) begin
                pll_refused <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update registers
    // ------------------------------------------------------------------------

    localparam [39:0] KERN_DEFAULT = {16'd1, 8'd1, 8'd2, 8'd1};
    localparam [7:0]  PLL_DEFAULT  = {2'd1, 6'd27};

    always @(posedge clk_ring) begin
        if (both_rst) begin
            ring_epoch   <= 1'b0;
            kern_update  <= KERN_DEFAULT;
            pll_settings <= PLL_DEFAULT;
        end else begin
            if (update_out) begin
                ring_epoch  <= ~ring_epoch;
                kern_update <= segment[68:29];
            end
            if (pll_load) begin
                pll_settings <= segment[28:21];
            end
        end
    end

    assign pll_div = pll_settings[5:0];
    assign pll_bw  = pll_settings[7:6];

    // ------------------------------------------------------------------------
    // Shift segment
    // ------------------------------------------------------------------------

    localparam [68:0] SEGMENT_DEFAULT = {KERN_DEFAULT, PLL_DEFAULT, 21'd0};

    wire [20:0] status = {drop_sync, spill_sync, kern_epoch_sync, ring_epoch,
                          pll_refused, coef_refused, lock_sync};

    always @(posedge clk_ring) begin
        if (rst) begin
            segment <= SEGMENT_DEFAULT;
        end else if (shift_out) begin
            segment <= {segment[67:0], in_bit};
        end else begin
            segment[20:0] <= status;
        end
    end

    assign segment_out = segment[68];

endmodule
