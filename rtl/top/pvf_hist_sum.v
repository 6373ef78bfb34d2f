// ============================================================================
// pvf_hist_sum.v  histogram stream start and eight-way bin sum
// ============================================================================

module pvf_hist_sum (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   hist_ready,
    input  wire [7:0]   hist_valid,
    input  wire [511:0] hist_data,
    input  wire         vertex_release,
    output reg          hist_start_west,
    output reg          hist_start_east,
    output reg          stream_start,
    output reg          sum_valid,
    output reg  [5:0]   sum_word,
    output reg  [71:0]  sum_data
);

    // ------------------------------------------------------------------------
    // Ready and start
    // ------------------------------------------------------------------------

    reg [7:0] ready_in;
    reg       ready_west;
    reg       ready_east;
    reg       stream_busy;

    // A new stream waits until the vertex of the previous one has been
    // broadcast, so the vertex finder never holds more than one vertex.
    wire start_now = ready_west & ready_east & ~stream_busy;

    always @(posedge clk) begin
        if (rst) begin
            ready_in        <= 8'd0;
            ready_west      <= 1'b0;
            ready_east      <= 1'b0;
            stream_busy     <= 1'b0;
            hist_start_west <= 1'b0;
            hist_start_east <= 1'b0;
            stream_start    <= 1'b0;
        end else begin
            ready_in        <= hist_ready;
            ready_west      <= ready_in[0] & ready_in[1] & ready_in[4] & ready_in[5];
            ready_east      <= ready_in[2] & ready_in[3] & ready_in[6] & ready_in[7];
            hist_start_west <= start_now;
            hist_start_east <= start_now;
            stream_start    <= start_now;
            if (start_now) begin
                stream_busy <= 1'b1;
            end else if (vertex_release) begin
                stream_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg [7:0]   valid_in;
    reg [511:0] data_in;

    always @(posedge clk) begin
        if (rst) begin
            valid_in <= 8'd0;
        end else begin
            valid_in <= hist_valid;
        end
        data_in <= hist_data;
    end

    // ------------------------------------------------------------------------
    // Half sums
    // ------------------------------------------------------------------------

    reg        valid_west;
    reg        valid_east;
    reg [71:0] sum_west;
    reg [71:0] sum_east;

    integer bin;

    always @(posedge clk) begin
        if (rst) begin
            valid_west <= 1'b0;
            valid_east <= 1'b0;
        end else begin
            valid_west <= valid_in[0] & valid_in[1] & valid_in[4] & valid_in[5];
            valid_east <= valid_in[2] & valid_in[3] & valid_in[6] & valid_in[7];
        end
        for (bin = 0; bin < 4; bin = bin + 1) begin
            sum_west[18*bin +: 18] <= {2'b00, data_in[64*0 + 16*bin +: 16]}
                                    + {2'b00, data_in[64*1 + 16*bin +: 16]}
                                    + {2'b00, data_in[64*4 + 16*bin +: 16]}
                                    + {2'b00, data_in[64*5 + 16*bin +: 16]};
            sum_east[18*bin +: 18] <= {2'b00, data_in[64*2 + 16*bin +: 16]}
                                    + {2'b00, data_in[64*3 + 16*bin +: 16]}
                                    + {2'b00, data_in[64*6 + 16*bin +: 16]}
                                    + {2'b00, data_in[64*7 + 16*bin +: 16]};
        end
    end

    // ------------------------------------------------------------------------
    // Final sum
    // ------------------------------------------------------------------------

    // The final adder is placed east of the PLL. Eight partition sums stay
    // below 2^17, so the 18-bit result never wraps.
    reg [5:0] word_count;

    integer lane;

    always @(posedge clk) begin
        if (rst) begin
            sum_valid  <= 1'b0;
            word_count <= 6'd0;
        end else begin
            sum_valid <= valid_west & valid_east;
            if (start_now) begin
                word_count <= 6'd0;
            end else if (valid_west & valid_east) begin
                word_count <= word_count + 6'd1;
            end
        end
        sum_word <= word_count;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            sum_data[18*lane +: 18] <= sum_west[18*lane +: 18] + sum_east[18*lane +: 18];
        end
    end

endmodule
