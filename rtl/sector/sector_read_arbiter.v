// ============================================================================
// sector_read_arbiter.v  feature memory read port for both engines
// ============================================================================

module sector_read_arbiter (
    input  wire        clk,
    input  wire        rst,

    output wire        wgt_slot,
    input  wire        wgt_read,
    input  wire [6:0]  wgt_read_address,
    input  wire        wgt_bypass,
    output wire        wgt_word_valid,
    output wire [31:0] wgt_word,

    output wire        asc_slot,
    input  wire        asc_read,
    input  wire [6:0]  asc_read_address,
    output reg         asc_word_valid,
    output wire [44:0] asc_word,

    input  wire [31:0] in_fields,

    output wire        ram_read_enable,
    output wire [6:0]  ram_read_address,
    // The epoch and the zero bits are stored with the word but never read.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] ram_read_data
    // verilator lint_on UNUSEDSIGNAL
);

    // ------------------------------------------------------------------------
    // Slot alternation
    // ------------------------------------------------------------------------

    reg slot;

    always @(posedge clk) begin
        if (rst) begin
            slot <= 1'b0;
        end else begin
            slot <= ~slot;
        end
    end

    assign wgt_slot = ~slot;
    assign asc_slot = slot;

    assign ram_read_enable  = slot ? asc_read : wgt_read;
    assign ram_read_address = slot ? asc_read_address : wgt_read_address;

    // ------------------------------------------------------------------------
    // Returned words
    // ------------------------------------------------------------------------

    reg wgt_returned;

    always @(posedge clk) begin
        if (rst) begin
            wgt_returned   <= 1'b0;
            asc_word_valid <= 1'b0;
        end else begin
            wgt_returned   <= ~slot & wgt_read;
            asc_word_valid <= slot & asc_read;
        end
    end

    // Weight engine fields are {bin, f2, f1, f0}. The bypass hands over the
    // word in the input register in the clock it is written.
    wire [31:0] ram_fields = {ram_read_data[53:46], ram_read_data[44:21]};

    assign wgt_word_valid = wgt_bypass | wgt_returned;
    assign wgt_word       = wgt_bypass ? in_fields : ram_fields;

    assign asc_word = ram_read_data[44:0];

endmodule
