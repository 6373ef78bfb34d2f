// ============================================================================
// sector_hist_readout.v  histogram stream with clear behind the read
// ============================================================================

module sector_hist_readout (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        hist_start,
    output reg         hist_ready,
    output reg         hist_valid,
    output reg  [63:0] hist_data,

    input  wire        event_done,
    input  wire        sweep_busy,

    output wire        read,
    output wire        read_mem,
    output wire [5:0]  read_address,
    output reg         clear,
    output wire        clear_mem,
    output reg  [5:0]  clear_address,
    input  wire [63:0] ram0_read_data,
    input  wire [63:0] ram1_read_data,

    output reg  [2:0]  stream_ptr
);

    // ------------------------------------------------------------------------
    // Stream control
    // ------------------------------------------------------------------------

    reg       start;
    reg       reading;
    reg [5:0] read_word;
    reg [2:0] done_ptr;

    wire streaming = start | reading | clear;
    wire last_word = clear & (clear_address == 6'd63);

    always @(posedge clk) begin
        if (rst) begin
            start <= 1'b0;
        end else begin
            start <= hist_start & hist_ready;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reading   <= 1'b0;
            read_word <= 6'd0;
        end else if (start | reading) begin
            reading   <= read_word != 6'd63;
            read_word <= read_word + 6'd1;
        end
    end

    assign read         = start | reading;
    assign read_mem     = stream_ptr[0];
    assign read_address = read_word;

    // ------------------------------------------------------------------------
    // Clear behind the read
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            clear <= 1'b0;
        end else begin
            clear <= read;
        end
    end

    always @(posedge clk) begin
        clear_address <= read_address;
    end

    assign clear_mem = stream_ptr[0];

    // ------------------------------------------------------------------------
    // Event pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            done_ptr   <= 3'd0;
            stream_ptr <= 3'd0;
        end else begin
            if (event_done) begin
                done_ptr <= done_ptr + 3'd1;
            end
            if (last_word) begin
                stream_ptr <= stream_ptr + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready and output registers
    // ------------------------------------------------------------------------

    // hist_start from the pin goes straight into the ready register so that
    // ready falls in the clock after the start pulse. event_done is taken
    // directly to save a clock on the vertex path.
    wire complete   = (done_ptr != stream_ptr) | event_done;
    wire ready_hold = ~sweep_busy & ~streaming & complete;

    always @(posedge clk) begin
        if (rst) begin
            hist_ready <= 1'b0;
            hist_valid <= 1'b0;
        end else begin
            hist_ready <= ready_hold & ~hist_start;
            hist_valid <= clear;
        end
    end

    wire data_clk;

    pvf_clock_gate u_data_gate (
        .clk     (clk),
        .en      (clear),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        hist_data <= stream_ptr[0] ? ram1_read_data : ram0_read_data;
    end

endmodule
