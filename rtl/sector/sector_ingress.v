// ============================================================================
// sector_ingress.v  track capture, event records and feature memory write
// ============================================================================

module sector_ingress (
    input  wire        clk,
    input  wire        rst,

    input  wire        trk_valid,
    input  wire        trk_last,
    input  wire [63:0] trk_data,

    input  wire [2:0]  asc_ptr,
    input  wire [6:0]  asc_read_count,

    output reg         in_valid,
    output reg         in_last,
    output wire [31:0] in_fields,
    output wire        in_epoch,
    output wire        in_accept,

    output wire        ram_write_enable,
    output wire [6:0]  ram_write_address,
    output wire [63:0] ram_write_data,

    output reg  [2:0]  in_ptr,
    output reg  [6:0]  in_count,
    output wire [27:0] rec_count,
    output wire [3:0]  rec_epoch,
    output reg         cur_epoch_known,
    output reg  [7:0]  guard_gray
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_last  <= 1'b0;
        end else begin
            in_valid <= trk_valid;
            in_last  <= trk_last;
        end
    end

    reg [63:0] in_word;

    always @(posedge clk) begin
        in_word <= trk_data;
    end

    // Weight engine fields are {bin, f2, f1, f0}
    assign in_fields = {in_word[53:46], in_word[44:21]};
    assign in_epoch  = in_word[45];

    // ------------------------------------------------------------------------
    // Overwrite guard
    // ------------------------------------------------------------------------

    // The event two back shares this half. Its word at the current count is
    // still unread unless the association has already fetched it.
    wire [1:0] older_slot     = in_ptr[1:0] - 2'd2;
    wire [2:0] events_behind  = in_ptr - asc_ptr;
    wire [6:0] older_count    = rec_count[7*older_slot +: 7];
    wire       older_live     = events_behind >= 3'd2;
    wire       older_scoring  = events_behind == 3'd2;
    wire       older_holds    = in_count < older_count;
    wire       older_fetched  = older_scoring & (in_count < asc_read_count);
    wire       older_unread   = older_live & older_holds & ~older_fetched;
    wire       half_full      = in_count[6];
    wire       guard_hit      = half_full | older_unread;

    assign in_accept = in_valid & ~guard_hit;

    // ------------------------------------------------------------------------
    // Feature memory write
    // ------------------------------------------------------------------------

    assign ram_write_enable  = in_accept;
    assign ram_write_address = {in_ptr[0], in_count[5:0]};
    assign ram_write_data    = in_word;

    // ------------------------------------------------------------------------
    // Event count and pointer
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            in_ptr          <= 3'd0;
            in_count        <= 7'd0;
            cur_epoch_known <= 1'b0;
        end else if (in_last) begin
            in_ptr          <= in_ptr + 3'd1;
            in_count        <= 7'd0;
            cur_epoch_known <= 1'b0;
        end else begin
            if (in_accept) begin
                in_count <= in_count + 7'd1;
            end
            if (in_valid) begin
                cur_epoch_known <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event records
    // ------------------------------------------------------------------------

    reg  [6:0] record_count [0:3];
    reg        record_epoch [0:3];
    wire [6:0] final_count  = in_count + {6'd0, in_accept};

    integer r;

    always @(posedge clk) begin
        if (rst) begin
            for (r = 0; r < 4; r = r + 1) begin
                record_count[r] <= 7'd0;
                record_epoch[r] <= 1'b0;
            end
        end else begin
            if (in_valid | in_last) begin
                record_epoch[in_ptr[1:0]] <= in_epoch;
            end
            if (in_last) begin
                record_count[in_ptr[1:0]] <= final_count;
            end
        end
    end

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : record_flat
            assign rec_count[7*e +: 7] = record_count[e];
            assign rec_epoch[e]        = record_epoch[e];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Guard drop count
    // ------------------------------------------------------------------------

    reg  [7:0] guard_count;
    wire [7:0] guard_count_next = guard_count + 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            guard_count <= 8'd0;
            guard_gray  <= 8'd0;
        end else if (in_valid & guard_hit) begin
            guard_count <= guard_count_next;
            guard_gray  <= guard_count_next ^ (guard_count_next >> 1);
        end
    end

endmodule
