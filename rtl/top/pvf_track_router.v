// ============================================================================
// pvf_track_router.v  track ingress, sector routing and spine track bus
// ============================================================================

module pvf_track_router (
    input  wire        clk,
    input  wire        rst,
    input  wire        trk_valid,
    input  wire        trk_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0] trk_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ring_epoch,
    output wire        epoch_sync,
    output reg  [53:0] west_data,
    output reg  [3:0]  west_valid,
    output reg         west_last,
    output reg  [53:0] east_data,
    output reg  [3:0]  east_valid,
    output reg         east_last,
    output reg         record_push,
    output reg  [19:0] record,
    output reg  [7:0]  spill_count,
    output reg  [7:0]  drop_count
);

    // ------------------------------------------------------------------------
    // Ingress registers
    // ------------------------------------------------------------------------

    reg        in_valid;
    reg        in_last;
    reg [11:0] in_z0;
    reg [2:0]  in_sector;
    reg [23:0] in_features;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_last  <= 1'b0;
        end else begin
            in_valid <= trk_valid;
            in_last  <= trk_last;
        end
        in_z0       <= trk_data[11:0];
        in_sector   <= trk_data[23:21];
        in_features <= trk_data[47:24];
    end

    // ------------------------------------------------------------------------
    // Epoch
    // ------------------------------------------------------------------------

    // The ring epoch is synchronized without a reset, because the router must
    // follow the true ring epoch while the core is held in reset.
    pvf_sync u_epoch_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (ring_epoch),
        .q   (epoch_sync)
    );

    reg  discard;
    reg  event_open;
    reg  held_epoch;

    wire take        = in_valid & ~discard;
    wire event_end   = in_last & ~discard;
    wire word_seen   = take | event_end;
    wire event_epoch = event_open ? held_epoch : epoch_sync;

    always @(posedge clk) begin
        if (rst) begin
            discard    <= 1'b1;
            event_open <= 1'b0;
            held_epoch <= epoch_sync;
        end else begin
            if (in_last) begin
                discard <= 1'b0;
            end
            if (event_end) begin
                event_open <= 1'b0;
            end else if (take) begin
                event_open <= 1'b1;
            end
            if (word_seen) begin
                held_epoch <= event_epoch;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partition select
    // ------------------------------------------------------------------------

    reg  [6:0] part_count [0:7];
    wire [7:0] full;

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_full
            assign full[part] = part_count[part][6];
        end
    endgenerate

    // Rotate the free flags so that the track's own sector is bit 0, take the
    // lowest free one, and rotate the choice back.
    wire [7:0] free         = ~full;
    wire [7:0] right_1      = in_sector[0] ? {free[0], free[7:1]} : free;
    wire [7:0] right_2      = in_sector[1] ? {right_1[1:0], right_1[7:2]} : right_1;
    wire [7:0] free_rotated = in_sector[2] ? {right_2[3:0], right_2[7:4]} : right_2;
    wire [7:0] first_free   = free_rotated & (~free_rotated + 8'd1);
    wire [7:0] left_1       = in_sector[0] ? {first_free[6:0], first_free[7]} : first_free;
    wire [7:0] left_2       = in_sector[1] ? {left_1[5:0], left_1[7:6]} : left_1;
    wire [7:0] dest_hot     = in_sector[2] ? {left_2[3:0], left_2[7:4]} : left_2;

    wire [7:0] dest      = take ? dest_hot : 8'd0;
    wire       accepted  = take & ~(&full);
    wire       drop_now  = take & (&full);
    wire       spill_now = accepted & ~free_rotated[0];

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------

    reg [9:0] accepted_count;
    reg [7:0] event_spill;
    reg       event_drop;

    wire [7:0] sector_hot  = 8'd1 << in_sector;
    wire [9:0] count_next  = accepted_count + {9'd0, accepted};
    wire [7:0] spill_next  = event_spill | (spill_now ? sector_hot : 8'd0);
    wire       drop_next   = event_drop | drop_now;

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (rst | event_end) begin
                part_count[index] <= 7'd0;
            end else if (dest[index]) begin
                part_count[index] <= part_count[index] + 7'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst | event_end) begin
            accepted_count <= 10'd0;
            event_spill    <= 8'd0;
            event_drop     <= 1'b0;
        end else begin
            accepted_count <= count_next;
            event_spill    <= spill_next;
            event_drop     <= drop_next;
        end
    end

    // ------------------------------------------------------------------------
    // Event record
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            record_push <= 1'b0;
        end else begin
            record_push <= event_end;
        end
        record <= {event_epoch, drop_next, spill_next, count_next};
    end

    // ------------------------------------------------------------------------
    // Status counts
    // ------------------------------------------------------------------------

    // Each count is kept in binary and registered as Gray code, so that the
    // ring can synchronize it bit by bit.
    reg [7:0] spill_total;
    reg [7:0] drop_total;

    wire [7:0] spill_total_next = spill_total + {7'd0, event_end & (|spill_next)};
    wire [7:0] drop_total_next  = drop_total + {7'd0, drop_now};

    always @(posedge clk) begin
        if (rst) begin
            spill_total <= 8'd0;
            drop_total  <= 8'd0;
            spill_count <= 8'd0;
            drop_count  <= 8'd0;
        end else begin
            spill_total <= spill_total_next;
            drop_total  <= drop_total_next;
            spill_count <= spill_total_next ^ (spill_total_next >> 1);
            drop_count  <= drop_total_next ^ (drop_total_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Feature word
    // ------------------------------------------------------------------------

    wire [7:0]  bin     = {~in_z0[11], in_z0[10:4]};
    wire [53:0] feature = {bin, event_epoch, in_features, in_z0, accepted_count[8:0]};

    reg [53:0] route_data;
    reg [7:0]  route_valid;
    reg        route_last;

    always @(posedge clk) begin
        if (rst) begin
            route_valid <= 8'd0;
            route_last  <= 1'b0;
        end else begin
            route_valid <= dest;
            route_last  <= event_end;
        end
        route_data <= feature;
    end

    // ------------------------------------------------------------------------
    // Spine track bus
    // ------------------------------------------------------------------------

    // Columns 0 and 1 (partitions 0, 1, 4, 5) take the bus one clock before
    // columns 2 and 3.
    reg [3:0] pass_valid;

    always @(posedge clk) begin
        if (rst) begin
            west_valid <= 4'd0;
            west_last  <= 1'b0;
            pass_valid <= 4'd0;
            east_valid <= 4'd0;
            east_last  <= 1'b0;
        end else begin
            west_valid <= {route_valid[5], route_valid[4], route_valid[1], route_valid[0]};
            west_last  <= route_last;
            pass_valid <= {route_valid[7], route_valid[6], route_valid[3], route_valid[2]};
            east_valid <= pass_valid;
            east_last  <= west_last;
        end
        west_data <= route_data;
        east_data <= west_data;
    end

endmodule
