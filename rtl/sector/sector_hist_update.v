// ============================================================================
// sector_hist_update.v  histogram read-modify-write and zero sweep
// ============================================================================

module sector_hist_update (
    input  wire        clk,
    input  wire        rst,

    input  wire        request_valid,
    input  wire        request_end,
    input  wire        request_mem,
    input  wire [7:0]  request_bin,
    input  wire [7:0]  weight,

    input  wire        readout_read,
    input  wire        readout_mem,
    input  wire [5:0]  readout_address,
    input  wire        readout_clear,
    input  wire        readout_clear_mem,
    input  wire [5:0]  readout_clear_address,

    output wire        ram0_read_enable,
    output wire [5:0]  ram0_read_address,
    input  wire [63:0] ram0_read_data,
    output wire        ram0_write_enable,
    output wire [5:0]  ram0_write_address,
    output wire [63:0] ram0_write_data,
    output wire [63:0] ram0_write_mask,

    output wire        ram1_read_enable,
    output wire [5:0]  ram1_read_address,
    input  wire [63:0] ram1_read_data,
    output wire        ram1_write_enable,
    output wire [5:0]  ram1_write_address,
    output wire [63:0] ram1_write_data,
    output wire [63:0] ram1_write_mask,

    output wire        event_done,
    output wire        sweep_busy
);

    // ------------------------------------------------------------------------
    // Zero sweep
    // ------------------------------------------------------------------------

    // One word of each memory is cleared in every reset clock, so any reset
    // of 65 clocks or more clears both. When the reset is shorter the sweep
    // goes on after it until 64 words have been written. The first reset
    // clock takes the else branch while rst_prev is still unknown, so the
    // counter also starts clean from power-up in a four-state simulation.
    reg       rst_prev;
    reg [5:0] sweep_address;
    reg [6:0] sweep_count;

    always @(posedge clk) begin
        rst_prev <= rst;
    end

    wire sweep_done  = sweep_count[6];
    wire sweep_write = rst_prev | (~rst & ~sweep_done);

    always @(posedge clk) begin
        if (rst_prev) begin
            sweep_address <= sweep_address + 6'd1;
            if (~sweep_done) begin
                sweep_count <= sweep_count + 7'd1;
            end
        end else if (rst) begin
            sweep_address <= 6'd0;
            sweep_count   <= 7'd0;
        end else if (~sweep_done) begin
            sweep_address <= sweep_address + 6'd1;
            sweep_count   <= sweep_count + 7'd1;
        end
    end

    assign sweep_busy = rst | ~sweep_done;

    // ------------------------------------------------------------------------
    // Stage D
    // ------------------------------------------------------------------------

    reg       d_valid;
    reg       d_end;
    reg       d_mem;
    reg [7:0] d_bin;

    reg        m_valid;
    reg        m_end;
    reg        m_mem;
    reg [7:0]  m_bin;
    reg [15:0] m_stored;
    reg        m_from_x;
    reg        m_from_hold_1;
    reg        m_from_hold_2;

    reg        x_valid;
    reg        x_end;
    reg        x_mem;
    reg [7:0]  x_bin;
    reg [15:0] x_value;

    reg        hold_1_valid;
    reg        hold_1_mem;
    reg [7:0]  hold_1_bin;
    reg [15:0] hold_1_value;
    reg [15:0] hold_2_value;

    always @(posedge clk) begin
        if (rst) begin
            d_valid <= 1'b0;
            d_end   <= 1'b0;
        end else begin
            d_valid <= request_valid;
            d_end   <= request_end;
        end
    end

    always @(posedge clk) begin
        d_mem <= request_mem;
        d_bin <= request_bin;
    end

    wire [63:0] d_word   = d_mem ? ram1_read_data : ram0_read_data;
    wire [15:0] d_stored = d_word[16*d_bin[1:0] +: 16];

    // The request reads in stage R, the bin leaves the memory in D, the weight
    // is added in M and the bin is written in X. A read sees only writes of
    // earlier clocks, so an update of the same memory and bin up to three
    // clocks ahead is forwarded instead. Each compare names the register that
    // will hold the older result when this update reaches M.
    wire match_m      = m_valid & (m_mem == d_mem) & (m_bin == d_bin);
    wire match_x      = x_valid & (x_mem == d_mem) & (x_bin == d_bin);
    wire match_hold_1 = hold_1_valid & (hold_1_mem == d_mem) & (hold_1_bin == d_bin);

    // ------------------------------------------------------------------------
    // Stage M
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
            m_end   <= 1'b0;
        end else begin
            m_valid <= d_valid;
            m_end   <= d_end;
        end
    end

    always @(posedge clk) begin
        m_mem         <= d_mem;
        m_bin         <= d_bin;
        m_stored      <= d_stored;
        m_from_x      <= match_m;
        m_from_hold_1 <= match_x;
        m_from_hold_2 <= match_hold_1;
    end

    wire [15:0] m_old = m_from_x      ? x_value
                      : m_from_hold_1 ? hold_1_value
                      : m_from_hold_2 ? hold_2_value
                      :                 m_stored;

    wire [15:0] m_sum = m_old + {8'd0, weight};

    // ------------------------------------------------------------------------
    // Stage X and hold registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            x_valid      <= 1'b0;
            x_end        <= 1'b0;
            hold_1_valid <= 1'b0;
        end else begin
            x_valid      <= m_valid;
            x_end        <= m_end;
            hold_1_valid <= x_valid;
        end
    end

    always @(posedge clk) begin
        x_mem        <= m_mem;
        x_bin        <= m_bin;
        x_value      <= m_sum;
        hold_1_mem   <= x_mem;
        hold_1_bin   <= x_bin;
        hold_1_value <= x_value;
        hold_2_value <= hold_1_value;
    end

    assign event_done = x_end;

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------

    wire [63:0] lane_mask = {48'd0, 16'hFFFF} << (16 * x_bin[1:0]);
    wire [63:0] bin_data  = {4{x_value}};

    wire readout_0 = readout_read & ~readout_mem;
    wire readout_1 = readout_read & readout_mem;
    wire clear_0   = readout_clear & ~readout_clear_mem;
    wire clear_1   = readout_clear & readout_clear_mem;
    wire zero_0    = sweep_write | clear_0;
    wire zero_1    = sweep_write | clear_1;
    wire update_0  = x_valid & ~x_mem;
    wire update_1  = x_valid & x_mem;

    assign ram0_read_enable   = readout_0 | (request_valid & ~request_mem);
    assign ram0_read_address  = readout_0 ? readout_address : request_bin[7:2];
    assign ram0_write_enable  = zero_0 | update_0;
    assign ram0_write_address = sweep_write ? sweep_address
                              : clear_0     ? readout_clear_address
                              :               x_bin[7:2];
    assign ram0_write_data    = zero_0 ? 64'd0 : bin_data;
    assign ram0_write_mask    = zero_0 ? {64{1'b1}} : lane_mask;

    assign ram1_read_enable   = readout_1 | (request_valid & request_mem);
    assign ram1_read_address  = readout_1 ? readout_address : request_bin[7:2];
    assign ram1_write_enable  = zero_1 | update_1;
    assign ram1_write_address = sweep_write ? sweep_address
                              : clear_1     ? readout_clear_address
                              :               x_bin[7:2];
    assign ram1_write_data    = zero_1 ? 64'd0 : bin_data;
    assign ram1_write_mask    = zero_1 ? {64{1'b1}} : lane_mask;

endmodule
