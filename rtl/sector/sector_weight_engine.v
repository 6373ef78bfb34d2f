// ============================================================================
// sector_weight_engine.v  3-8-1 track weight network
// ============================================================================

module sector_weight_engine #(
    parameter N_MAC = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [327:0] coef,
    input  wire         update_epoch,
    output wire         load,
    output reg          epoch,

    input  wire [2:0]   in_ptr,
    input  wire [6:0]   in_count,
    input  wire [27:0]  rec_count,
    input  wire [3:0]   rec_epoch,
    input  wire         cur_epoch_known,
    input  wire         in_valid,
    input  wire         in_last,
    input  wire         in_accept,
    input  wire         in_epoch,

    input  wire [2:0]   stream_ptr,
    input  wire         sweep_busy,

    input  wire         read_slot,
    output wire         read_request,
    output wire [6:0]   read_address,
    output wire         bypass,
    input  wire         word_valid,
    input  wire [31:0]  word,

    output wire [2:0]   event_ptr,
    output wire         update_valid,
    output wire         update_end,
    output wire         update_mem,
    output wire [7:0]   update_bin,
    output reg  [7:0]   weight
);

    // Layer 1 takes GROUP hidden nodes a clock on 3*GROUP multipliers and
    // layer 2 follows each group on GROUP more, so N_MAC = 4*GROUP. The
    // histogram request leaves DEPTH clocks after the issue and the weight
    // two clocks after the request.
    localparam PERIOD  = (N_MAC == 12) ? 3 : 4;
    localparam GROUP   = (N_MAC == 12) ? 3 : 2;
    localparam L1_MACS = 3 * GROUP;
    localparam DEPTH   = PERIOD + 3;

    localparam [1:0] LAST_PHASE = (N_MAC == 12) ? 2'd2 : 2'd3;

    // ------------------------------------------------------------------------
    // Event in progress
    // ------------------------------------------------------------------------

    reg  [2:0]  current_event;
    reg  [6:0]  fetch_count;
    reg         read_pending;
    reg         buffer_valid;
    reg  [31:0] buffer_word;

    wire       event_closed       = current_event != in_ptr;
    wire [6:0] closed_count       = rec_count[7*current_event[1:0] +: 7];
    wire [6:0] word_count         = event_closed ? closed_count : in_count;
    wire       all_fetched        = fetch_count == word_count;
    wire       stored_epoch_known = event_closed | cur_epoch_known;
    wire       epoch_known        = stored_epoch_known | in_valid | in_last;
    wire       event_epoch        = stored_epoch_known ? rec_epoch[current_event[1:0]] : in_epoch;

    // The memory of this event is free once the event two back has been
    // streamed and cleared.
    wire [2:0] streams_behind = current_event - stream_ptr;
    wire       memory_free    = ~sweep_busy & (streams_behind < 3'd2);
    wire       epoch_match    = epoch_known & (event_epoch == epoch);
    wire       ready          = memory_free & epoch_match;

    reg        l1_valid;
    reg  [1:0] l1_phase;
    wire       slot_free = ~l1_valid | (l1_phase == LAST_PHASE);

    assign event_ptr = current_event;

    // ------------------------------------------------------------------------
    // Word fetch and issue
    // ------------------------------------------------------------------------

    wire issue_buffer = ready & slot_free & buffer_valid;
    wire issue_direct = ready & slot_free & ~buffer_valid & word_valid;
    wire issue        = issue_buffer | issue_direct;

    wire [31:0] issue_word = buffer_valid ? buffer_word : word;

    assign bypass = ready & slot_free & in_accept & ~event_closed & all_fetched
                  & ~read_pending & ~buffer_valid;

    assign read_request = read_slot & ~read_pending & ~all_fetched
                        & (~buffer_valid | issue_buffer);
    assign read_address = {current_event[0], fetch_count[5:0]};

    wire issue_last = bypass       ? in_last
                    : buffer_valid ? event_closed & all_fetched & ~read_pending
                    :                event_closed & all_fetched;

    wire end_token = ready & event_closed & all_fetched & ~read_pending & ~buffer_valid;
    wire advance   = (issue & issue_last) | end_token;

    always @(posedge clk) begin
        if (rst) begin
            current_event <= 3'd0;
            fetch_count   <= 7'd0;
            read_pending  <= 1'b0;
        end else begin
            read_pending <= read_request;
            if (advance) begin
                current_event <= current_event + 3'd1;
                fetch_count   <= 7'd0;
            end else if (read_request | bypass) begin
                fetch_count <= fetch_count + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            buffer_valid <= 1'b0;
        end else if (word_valid & ~issue_direct) begin
            buffer_valid <= 1'b1;
        end else if (issue_buffer) begin
            buffer_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_valid & ~issue_direct) begin
            buffer_word <= word;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient epoch
    // ------------------------------------------------------------------------

    reg  product_valid;
    reg  sum_valid;
    reg  hidden_valid;
    reg  output_valid;
    wire pipeline_idle = ~l1_valid & ~product_valid & ~sum_valid & ~hidden_valid & ~output_valid;

    // A new epoch is taken only when the local synchronizer has seen the
    // update and the previous event has left the datapath.
    assign load = ~rst & epoch_known & (event_epoch != epoch)
                & (update_epoch == event_epoch) & pipeline_idle;

    always @(posedge clk) begin
        if (rst) begin
            epoch <= update_epoch;
        end else if (load) begin
            epoch <= event_epoch;
        end
    end

    // ------------------------------------------------------------------------
    // Track pipeline to the histogram
    // ------------------------------------------------------------------------

    reg [DEPTH:1] pipe_valid;
    reg [DEPTH:1] pipe_end;
    reg [DEPTH:1] pipe_mem;
    reg [7:0]     pipe_bin [1:DEPTH];

    integer k;

    always @(posedge clk) begin
        if (rst) begin
            pipe_valid <= {DEPTH{1'b0}};
            pipe_end   <= {DEPTH{1'b0}};
        end else begin
            pipe_valid <= {pipe_valid[DEPTH-1:1], issue};
            pipe_end   <= {pipe_end[DEPTH-1:1], advance};
        end
    end

    always @(posedge clk) begin
        pipe_mem    <= {pipe_mem[DEPTH-1:1], current_event[0]};
        pipe_bin[1] <= issue_word[31:24];
        for (k = 2; k <= DEPTH; k = k + 1) begin
            pipe_bin[k] <= pipe_bin[k-1];
        end
    end

    assign update_valid = pipe_valid[DEPTH];
    assign update_end   = pipe_end[DEPTH];
    assign update_mem   = pipe_mem[DEPTH];
    assign update_bin   = pipe_bin[DEPTH];

    // ------------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------------

    wire datapath_clk;

    pvf_clock_gate u_datapath_gate (
        .clk     (clk),
        .en      (issue | ~pipeline_idle),
        .test_en (scan_en),
        .gclk    (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // Stage valids and phases
    // ------------------------------------------------------------------------

    reg [1:0] product_phase;
    reg [1:0] sum_phase;
    reg [1:0] hidden_phase;
    reg [1:0] output_phase;

    always @(posedge clk) begin
        if (rst) begin
            l1_valid      <= 1'b0;
            l1_phase      <= 2'd0;
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            hidden_valid  <= 1'b0;
            output_valid  <= 1'b0;
        end else begin
            if (issue) begin
                l1_valid <= 1'b1;
                l1_phase <= 2'd0;
            end else if (l1_valid) begin
                l1_valid <= l1_phase != LAST_PHASE;
                l1_phase <= l1_phase + 2'd1;
            end
            product_valid <= l1_valid;
            sum_valid     <= product_valid;
            hidden_valid  <= sum_valid;
            output_valid  <= hidden_valid;
        end
    end

    always @(posedge clk) begin
        product_phase <= l1_phase;
        sum_phase     <= product_phase;
        hidden_phase  <= sum_phase;
        output_phase  <= hidden_phase;
    end

    // ------------------------------------------------------------------------
    // Layer 1 products
    // ------------------------------------------------------------------------

    reg [23:0] features;

    always @(posedge datapath_clk) begin
        if (issue) begin
            features <= issue_word[23:0];
        end
    end

    wire signed [15:0] product [0:L1_MACS-1];

    genvar m;
    genvar s;
    genvar g;

    // Coefficients are selected a clock ahead, so that every multiplier
    // takes both operands straight from registers.
    wire [1:0] next_l1_phase = slot_free ? 2'd0 : l1_phase + 2'd1;

    generate
        for (m = 0; m < L1_MACS; m = m + 1) begin : l1_mac
            wire [31:0] options;

            for (s = 0; s < 4; s = s + 1) begin : option
                if (s < PERIOD && GROUP * s + m / 3 < 8) begin : node
                    assign options[8*s +: 8] = coef[8*(3*(GROUP*s + m/3) + m%3) +: 8];
                end else begin : none
                    assign options[8*s +: 8] = 8'd0;
                end
            end

            reg  signed [7:0]  coefficient;
            wire signed [7:0]  feature = features[8*(m%3) +: 8];
            reg  signed [15:0] result;

            always @(posedge datapath_clk) begin
                coefficient <= options[8*next_l1_phase +: 8];
                result      <= feature * coefficient;
            end

            assign product[m] = result;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Layer 1 sums and ReLU
    // ------------------------------------------------------------------------

    wire [7:0] hidden [0:GROUP-1];

    generate
        for (g = 0; g < GROUP; g = g + 1) begin : l1_node
            wire [31:0] options;

            for (s = 0; s < 4; s = s + 1) begin : option
                if (s < PERIOD && GROUP * s + g < 8) begin : node
                    assign options[8*s +: 8] = coef[192 + 8*(GROUP*s + g) +: 8];
                end else begin : none
                    assign options[8*s +: 8] = 8'd0;
                end
            end

            wire signed [7:0]  bias_byte = options[8*product_phase +: 8];
            wire signed [16:0] bias      = {{3{bias_byte[7]}}, bias_byte, 6'd0};
            reg  signed [16:0] part_a;
            reg  signed [16:0] part_b;

            always @(posedge datapath_clk) begin
                part_a <= product[3*g] + product[3*g+1];
                part_b <= product[3*g+2] + bias;
            end

            // The six fraction bits only carry into the ReLU output.
            // verilator lint_off UNUSEDSIGNAL
            wire signed [17:0] total    = part_a + part_b;
            // verilator lint_on UNUSEDSIGNAL
            wire               overflow = |total[16:14];
            reg         [7:0]  relu;

            always @(posedge datapath_clk) begin
                if (total[17]) begin
                    relu <= 8'd0;
                end else if (overflow) begin
                    relu <= 8'd255;
                end else begin
                    relu <= total[13:6];
                end
            end

            assign hidden[g] = relu;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Layer 2 products
    // ------------------------------------------------------------------------

    wire signed [19:0] output_term [0:GROUP-1];

    generate
        for (g = 0; g < GROUP; g = g + 1) begin : l2_mac
            wire [31:0] options;

            for (s = 0; s < 4; s = s + 1) begin : option
                if (s < PERIOD && GROUP * s + g < 8) begin : node
                    assign options[8*s +: 8] = coef[256 + 8*(GROUP*s + g) +: 8];
                end else begin : none
                    assign options[8*s +: 8] = 8'd0;
                end
            end

            reg  signed [7:0]  coefficient;
            wire signed [8:0]  activation = {1'b0, hidden[g]};
            reg  signed [16:0] result;

            always @(posedge datapath_clk) begin
                coefficient <= options[8*sum_phase +: 8];
                result      <= activation * coefficient;
            end

            assign output_term[g] = {{3{result[16]}}, result};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output sum and ReLU
    // ------------------------------------------------------------------------

    wire signed [7:0]  output_bias_byte = coef[320 +: 8];
    wire signed [19:0] output_bias      = {{5{output_bias_byte[7]}}, output_bias_byte, 7'd0};
    reg  signed [19:0] running;
    reg  signed [19:0] accumulate;

    integer t;

    always @(*) begin
        accumulate = (output_phase == 2'd0) ? output_bias : running;
        for (t = 0; t < GROUP; t = t + 1) begin
            accumulate = accumulate + output_term[t];
        end
    end

    wire final_phase     = output_phase == LAST_PHASE;
    wire output_overflow = |accumulate[18:15];

    always @(posedge datapath_clk) begin
        if (output_valid) begin
            running <= accumulate;
        end
        if (output_valid & final_phase) begin
            if (accumulate[19]) begin
                weight <= 8'd0;
            end else if (output_overflow) begin
                weight <= 8'd255;
            end else begin
                weight <= accumulate[14:7];
            end
        end
    end

endmodule
