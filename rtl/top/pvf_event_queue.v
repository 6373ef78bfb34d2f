// ============================================================================
// pvf_event_queue.v  event records from the router to the vertex finder
// ============================================================================

// Four entries cover the events that can sit between the router and the
// argmax: one histogram in each of a partition's two memories and one in
// the convolution pipeline.

module pvf_event_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [19:0] push_record,
    input  wire        pop,
    output wire [19:0] head_record
);

    reg [19:0] entry [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_record;
        end
    end

    assign head_record = entry[read_pointer];

endmodule
