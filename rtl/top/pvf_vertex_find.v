// ============================================================================
// pvf_vertex_find.v  kernel convolution, argmax and vertex broadcast
// ============================================================================

module pvf_vertex_find (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        epoch_sync,
    input  wire [39:0] kern_update,
    input  wire        stream_start,
    input  wire        sum_valid,
    input  wire [5:0]  sum_word,
    input  wire [71:0] sum_data,
    input  wire [19:0] head_record,
    output wire        record_pop,
    input  wire        event_done,
    output wire        vertex_release,
    output reg  [83:0] vertex_word,
    output reg         kern_epoch,
    output reg         vtx_valid_west,
    output reg  [7:0]  vtx_bin_west,
    output reg         vtx_epoch_west,
    output reg         vtx_valid_east,
    output reg  [7:0]  vtx_bin_east,
    output reg         vtx_epoch_east
);

    // ------------------------------------------------------------------------
    // Kernel shadow bank
    // ------------------------------------------------------------------------

    wire head_epoch = head_record[19];
    wire kern_load  = rst | (stream_start & (head_epoch != kern_epoch));
    wire kern_clk;

    pvf_clock_gate u_kern_gate (
        .clk     (clk),
        .en      (kern_load),
        .test_en (scan_en),
        .gclk    (kern_clk)
    );

    reg [39:0] kern_bank;

    always @(posedge kern_clk) begin
        kern_bank <= kern_update;
    end

    always @(posedge clk) begin
        if (rst) begin
            kern_epoch <= epoch_sync;
        end else if (kern_load) begin
            kern_epoch <= head_epoch;
        end
    end

    wire [7:0]  kern_0   = kern_bank[7:0];
    wire [7:0]  kern_1   = kern_bank[15:8];
    wire [7:0]  kern_2   = kern_bank[23:16];
    wire [15:0] peak_min = kern_bank[39:24];

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // Each product kern x S is kept as two 8 x 9 halves {high, low}, which
    // the sum stage adds with the others, so no stage holds a full 8 x 18
    // multiply.
    reg        a_valid;
    reg        a_first;
    reg        a_last;
    reg [5:0]  a_word;
    reg [33:0] a_p0 [0:3];
    reg [33:0] a_p1 [0:3];
    reg [33:0] a_p2 [0:3];

    integer lane;

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= sum_valid;
        end
        a_first <= (sum_word == 6'd0);
        a_last  <= (sum_word == 6'd63);
        a_word  <= sum_word;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            a_p0[lane] <= {{9'd0, kern_0} * {8'd0, sum_data[18*lane + 9 +: 9]},
                           {9'd0, kern_0} * {8'd0, sum_data[18*lane +: 9]}};
            a_p1[lane] <= {{9'd0, kern_1} * {8'd0, sum_data[18*lane + 9 +: 9]},
                           {9'd0, kern_1} * {8'd0, sum_data[18*lane +: 9]}};
            a_p2[lane] <= {{9'd0, kern_2} * {8'd0, sum_data[18*lane + 9 +: 9]},
                           {9'd0, kern_2} * {8'd0, sum_data[18*lane +: 9]}};
        end
    end

    function [27:0] product_sum;
        input [33:0] term_a;
        input [33:0] term_b;
        input [33:0] term_c;
        begin
            product_sum = {11'd0, term_a[16:0]} + {2'd0, term_a[33:17], 9'd0}
                        + {11'd0, term_b[16:0]} + {2'd0, term_b[33:17], 9'd0}
                        + {11'd0, term_c[16:0]} + {2'd0, term_c[33:17], 9'd0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Convolution sums
    // ------------------------------------------------------------------------

    // Word w gives the sums of bins 4w-1 to 4w+2, because bin 4w+3 needs the
    // first bin of the next word. The last word also gives bin 255, whose
    // upper neighbour is zero, so no flush clock is needed.
    reg [33:0] prev_p0_2;
    reg [33:0] prev_p0_3;
    reg [33:0] prev_p1_3;

    always @(posedge clk) begin
        if (stream_start) begin
            prev_p0_2 <= 34'd0;
            prev_p0_3 <= 34'd0;
            prev_p1_3 <= 34'd0;
        end else if (a_valid) begin
            prev_p0_2 <= a_p0[2];
            prev_p0_3 <= a_p0[3];
            prev_p1_3 <= a_p1[3];
        end
    end

    reg        b_valid;
    reg        b_first;
    reg        b_last;
    reg [5:0]  b_word;
    reg [27:0] b_conv_0;
    reg [27:0] b_conv_1;
    reg [27:0] b_conv_2;
    reg [27:0] b_conv_3;
    reg [27:0] b_conv_extra;

    // Bin -1 of the first word is forced to zero at bin 0, where it can never
    // win against the real bin 0.
    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
        end
        b_first <= a_first;
        b_last  <= a_last;
        b_word  <= a_word;
        if (a_first) begin
            b_conv_0 <= 28'd0;
        end else begin
            b_conv_0 <= product_sum(prev_p0_2, prev_p1_3, a_p2[0]);
        end
        b_conv_1 <= product_sum(prev_p0_3, a_p1[0], a_p2[1]);
        b_conv_2 <= product_sum(a_p0[0], a_p1[1], a_p2[2]);
        b_conv_3 <= product_sum(a_p0[1], a_p1[2], a_p2[3]);
        if (a_last) begin
            b_conv_extra <= product_sum(a_p0[2], a_p1[3], 34'd0);
        end else begin
            b_conv_extra <= 28'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Argmax
    // ------------------------------------------------------------------------

    // Candidates are compared in bin order and an equal value never replaces
    // a lower bin.
    wire [7:0] bin_0     = b_first ? 8'd0 : {b_word, 2'b00} - 8'd1;
    wire [7:0] bin_1     = {b_word, 2'b00};
    wire [7:0] bin_2     = {b_word, 2'b01};
    wire [7:0] bin_3     = {b_word, 2'b10};
    wire [7:0] bin_extra = {b_word, 2'b11};

    wire keep_0 = b_conv_0 >= b_conv_1;
    wire keep_2 = (b_conv_2 >= b_conv_3) & (b_conv_2 >= b_conv_extra);
    wire keep_3 = b_conv_3 >= b_conv_extra;

    reg        c_valid;
    reg        c_last;
    reg [27:0] c_value_0;
    reg [7:0]  c_bin_0;
    reg [27:0] c_value_1;
    reg [7:0]  c_bin_1;

    always @(posedge clk) begin
        if (rst) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= b_valid;
        end
        c_last <= b_last;
        if (keep_0) begin
            c_value_0 <= b_conv_0;
            c_bin_0   <= bin_0;
        end else begin
            c_value_0 <= b_conv_1;
            c_bin_0   <= bin_1;
        end
        if (keep_2) begin
            c_value_1 <= b_conv_2;
            c_bin_1   <= bin_2;
        end else if (keep_3) begin
            c_value_1 <= b_conv_3;
            c_bin_1   <= bin_3;
        end else begin
            c_value_1 <= b_conv_extra;
            c_bin_1   <= bin_extra;
        end
    end

    reg [27:0] best_value;
    reg [7:0]  best_bin;
    reg        best_done;

    wire above_0 = c_value_0 > best_value;
    wire above_1 = c_value_1 > best_value;
    wire first_0 = c_value_0 >= c_value_1;

    always @(posedge clk) begin
        if (rst) begin
            best_done <= 1'b0;
        end else begin
            best_done <= c_valid & c_last;
        end
        if (stream_start) begin
            best_value <= 28'd0;
            best_bin   <= 8'd0;
        end else if (c_valid & (above_0 | above_1)) begin
            if (first_0) begin
                best_value <= c_value_0;
                best_bin   <= c_bin_0;
            end else begin
                best_value <= c_value_1;
                best_bin   <= c_bin_1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Vertex word
    // ------------------------------------------------------------------------

    reg [14:0] event_number;
    reg        vertex_held;
    reg        previous_done;

    wire        found = best_value >= {12'd0, peak_min};
    wire [11:0] vz0   = {~best_bin[7], best_bin[6:0], 4'b1000};

    assign record_pop     = best_done;
    assign vertex_release = vertex_held & previous_done;

    always @(posedge clk) begin
        if (rst) begin
            event_number  <= 15'd0;
            vertex_held   <= 1'b0;
            previous_done <= 1'b1;
        end else begin
            if (best_done) begin
                event_number <= event_number + 15'd1;
                vertex_held  <= 1'b1;
            end else if (vertex_release) begin
                vertex_held <= 1'b0;
            end
            if (vertex_release) begin
                previous_done <= 1'b0;
            end else if (event_done) begin
                previous_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (best_done) begin
            vertex_word <= {head_record[18:0], best_value, vz0, best_bin,
                            head_record[19], found, event_number};
        end
    end

    // ------------------------------------------------------------------------
    // Vertex broadcast
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            vtx_valid_west <= 1'b0;
            vtx_valid_east <= 1'b0;
        end else begin
            vtx_valid_west <= vertex_release;
            vtx_valid_east <= vertex_release;
        end
        vtx_bin_west   <= vertex_word[24:17];
        vtx_epoch_west <= vertex_word[16];
        vtx_bin_east   <= vertex_word[24:17];
        vtx_epoch_east <= vertex_word[16];
    end

endmodule
