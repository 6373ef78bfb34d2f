// ============================================================================
// pvf_pll_model.v  behavioural clock multiplier for simulation
// ============================================================================

`timescale 1ns/1ps

module pvf_pll (
    input  wire       clk_ref,
    output reg        clk_out,
    output wire       lock,
    input  wire [5:0] pll_div,
    input  wire [1:0] pll_bw
);

    localparam integer SETTLE_PERIODS = 16;

    realtime ref_edge;
    realtime ref_period;
    realtime half_period;
    realtime next_toggle;
    integer  settled;
    reg      ref_seen;
    reg      lock_detect;

    initial begin
        clk_out     = 1'b0;
        lock_detect = 1'b0;
        ref_seen    = 1'b0;
        ref_edge    = 0.0;
        ref_period  = 0.0;
        half_period = 0.0;
        next_toggle = 0.0;
        settled     = 0;
    end

    // ------------------------------------------------------------------------
    // Reference period and lock
    // ------------------------------------------------------------------------

    wire settings_known = (^{pll_bw, pll_div} !== 1'bx) && (pll_div != 6'd0);

    always @(posedge clk_ref) begin
        if (ref_seen) begin
            ref_period = $realtime - ref_edge;
        end
        ref_edge = $realtime;
        ref_seen = 1'b1;
        if (settings_known && ref_period > 0.0) begin
            half_period = ref_period / (2.0 * pll_div);
            if (settled < SETTLE_PERIODS) begin
                settled = settled + 1;
            end
            if (settled == SETTLE_PERIODS) begin
                lock_detect = 1'b1;
            end
        end else begin
            half_period = 0.0;
            settled     = 0;
            lock_detect = 1'b0;
        end
    end

    // Any change of the settings drops lock at once and restarts the count.
    initial begin
        forever begin
            @(pll_div or pll_bw);
            settled     = 0;
            lock_detect = 1'b0;
        end
    end

    // The testbench can hold lock low through its package while the output
    // keeps running, to model a short loss of lock.
    assign lock = lock_detect & ~pvf_pll_tb_pkg::force_unlock;

    // ------------------------------------------------------------------------
    // Output clock
    // ------------------------------------------------------------------------

    // Toggle times are kept as absolute times, so rounding to the time
    // precision does not accumulate. The output stops and lock falls when
    // the reference has been missing for two periods.
    always begin
        if (half_period > 0.0) begin
            if (next_toggle + half_period < $realtime) begin
                next_toggle = $realtime;
            end
            next_toggle = next_toggle + half_period;
            #(next_toggle - $realtime);
            if ($realtime - ref_edge > 2.0 * ref_period) begin
                half_period = 0.0;
                settled     = 0;
                lock_detect = 1'b0;
                clk_out     = 1'b0;
            end else begin
                clk_out = ~clk_out;
            end
        end else begin
            #1.0;
        end
    end

endmodule
