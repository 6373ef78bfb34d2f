// ============================================================================
// pvf_tb.sv  self-checking top-level testbench of Ushba-PVF
// ============================================================================

module pvf_tb;

    import pvf_tb_pkg::*;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk_ref     = 1'b0;
    logic        clk_ring    = 1'b0;
    logic        clk_scan    = 1'b0;
    logic        rst_n       = 1'b0;
    logic        rst_ring_n  = 1'b0;
    logic        test_mode   = 1'b0;
    logic        scan_en     = 1'b0;
    logic [8:0]  scan_in     = 9'h000;
    logic        trk_valid   = 1'b0;
    logic        trk_last    = 1'b0;
    logic [95:0] trk_data    = 96'h0;
    logic        ring_in     = 1'b0;
    logic        ring_shift  = 1'b0;
    logic        ring_update = 1'b0;

    wire         clk_fwd_west;
    wire         clk_fwd_east;
    wire         res_valid;
    wire         res_vertex;
    wire         res_last;
    wire [3:0]   res_lane_valid;
    wire [83:0]  res_data;
    wire         ring_out;
    wire [8:0]   scan_out;

    pvf_top dut (
        .clk_ref        (clk_ref),
        .clk_ring       (clk_ring),
        .clk_scan       (clk_scan),
        .rst_n          (rst_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .trk_valid      (trk_valid),
        .trk_last       (trk_last),
        .trk_data       (trk_data),
        .clk_fwd_west   (clk_fwd_west),
        .res_valid      (res_valid),
        .res_vertex     (res_vertex),
        .res_last       (res_last),
        .res_lane_valid (res_lane_valid),
        .res_data       (res_data),
        .clk_fwd_east   (clk_fwd_east),
        .ring_in        (ring_in),
        .ring_shift     (ring_shift),
        .ring_update    (ring_update),
        .ring_out       (ring_out)
    );

    // ========================================================================
    // Run settings
    // ========================================================================

    string test_name   = "";
    int    seed        = 1;
    real   ref_ns      = 24.951;
    real   ring_ns     = 4.0;
    real   scan_ns     = 10.0;
    real   clk_ns      = 24.951 / 27.0;
    real   lock_ns     = 2000.0;
    real   reset_ns    = 100.0;
    real   watchdog_ns = 2.0e6;

    // clocks of clk for a reset to reach every register, and for the
    // stretched core reset to end after its cause has gone
    localparam int RESET_GRAY  = 16;
    localparam int STRETCH_MIN = 90;
    localparam int STRETCH_MAX = 170;

    // ========================================================================
    // Reporting
    // ========================================================================

    int errors = 0;
    int cycle  = 0;

    function automatic void error(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns, clock %0d: %s", $realtime, cycle, message);
        if (errors == 20) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // A stimulus that the specification leaves undecided is a fault of the
    // run, not of the design, so it is reported apart.
    function automatic void bench_error(input string message);
        error({"testbench sequence: ", message});
    endfunction

    function automatic void expect_field(input string name, input int unsigned actual, input int unsigned wanted);
        if (actual != wanted)
            error($sformatf("status %s reads %0d, expected %0d", name, actual, wanted));
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================

    bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

    function automatic int unsigned random_word();
        return random_next(random_state);
    endfunction

    function automatic int random_range(input int low, input int high);
        return random_between(random_state, low, high);
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    task automatic run_clocks();
        fork
            forever begin
                #(ref_ns / 2.0);
                clk_ref = ~clk_ref;
            end
            begin
                #(ring_ns * random_range(1, 97) / 100.0);
                forever begin
                    #(ring_ns / 2.0);
                    clk_ring = ~clk_ring;
                end
            end
            begin
                #(scan_ns * random_range(1, 97) / 100.0);
                forever begin
                    #(scan_ns / 2.0);
                    clk_scan = ~clk_scan;
                end
            end
        join_none
    endtask

    always @(posedge clk_fwd_west)
        cycle <= cycle + 1;

    // A wait on $realtime never wakes, so the time left is waited instead.
    task automatic wait_until(input real moment);
        if ($realtime < moment)
            #(moment - $realtime);
    endtask

    task automatic clocks_of_clk(input int count);
        repeat (count)
            @(posedge clk_fwd_west);
    endtask

    // ========================================================================
    // Configuration model
    // ========================================================================

    localparam int PENDING_NO      = 0;
    localparam int PENDING_YES     = 1;
    localparam int PENDING_UNKNOWN = 2;

    localparam int UPDATE_ACCEPTED        = 0;
    localparam int UPDATE_REFUSED_RESET   = 1;
    localparam int UPDATE_REFUSED_PENDING = 2;
    localparam int UPDATE_UNCLEAR         = 3;

    ring_t    shift_model         = '0;
    ring_t    epoch_set [2]       = '{default: '0};
    bit [7:0] pll_model           = 8'h00;
    bit       ring_epoch_model    = 1'b0;
    bit       coef_refused_model  = 1'b0;
    bit       pll_refused_model   = 1'b0;
    bit       pll_refused_known   = 1'b1;
    int       pending_state       = 0;
    real      pending_settle_time = 0.0;
    real      lock_ready_time     = 0.0;
    real      ring_ready_time     = 0.0;
    int       last_update         = 0;
    bit       units_epoch         = 1'b0;
    int       spill_events        = 0;
    int       drop_tracks         = 0;
    bit       counts_known        = 1'b1;
    int       guard_drops [PARTITIONS] = '{default: 0};
    bit       guard_known         = 1'b1;

    // ========================================================================
    // Core model
    // ========================================================================

    localparam int CORE_RUN      = 0;
    localparam int CORE_ENTERING = 1;
    localparam int CORE_RESET    = 2;
    localparam int CORE_LEAVING  = 3;

    bit        core_epoch          = 1'b0;
    bit        epoch_crossing      = 1'b0;
    real       crossing_start      = 0.0;
    real       crossing_end        = 0.0;
    int        event_number        = 0;
    bit        discard_pending     = 1'b1;
    bit        reset_episode       = 1'b1;
    int        reset_begin_cycle   = 0;
    int        reset_release_cycle = -1;
    real       reset_begin_time    = 0.0;
    real       reset_release_time  = -1.0;
    int        flush_cycle         = -1;

    bit        event_open          = 1'b0;
    bit        event_epoch         = 1'b0;
    track_t    event_tracks [$];

    int        events_processed    = 0;
    int        events_discarded    = 0;
    longint    tracks_total        = 0;
    longint    weights_nonzero     = 0;
    longint    scores_total        = 0;
    longint    scores_nonzero      = 0;
    longint    flags_set           = 0;
    vertex_t   last_vertex_model   = '0;

    function automatic int core_phase(input int at);
        if (!reset_episode)
            return CORE_RUN;
        if (at < reset_begin_cycle + RESET_GRAY)
            return CORE_ENTERING;
        if (reset_release_cycle < 0 || at < reset_release_cycle + STRETCH_MIN)
            return CORE_RESET;
        if (at <= reset_release_cycle + STRETCH_MAX)
            return CORE_LEAVING;
        return CORE_RUN;
    endfunction

    // 1 when the ring domain surely sees the core in reset, 0 when surely
    // not, -1 in between
    function automatic int core_reset_seen(input real at);
        bit settled_in;
        if (!reset_episode)
            return 0;
        settled_in = (at >= reset_begin_time + RESET_GRAY * clk_ns + 3.0 * ring_ns);
        if (reset_release_time < 0.0 || at < reset_release_time + STRETCH_MIN * clk_ns)
            return settled_in ? 1 : -1;
        if (at > reset_release_time + STRETCH_MAX * clk_ns + 4.0 * ring_ns)
            return 0;
        return -1;
    endfunction

    function automatic bit router_epoch(input bit strict);
        if (epoch_crossing) begin
            if ($realtime > crossing_end) begin
                core_epoch     = ring_epoch_model;
                epoch_crossing = 1'b0;
            end else if ($realtime >= crossing_start && strict) begin
                bench_error("an event starts while an accepted update crosses into the core");
            end
        end
        return core_epoch;
    endfunction

    // ------------------------------------------------------------------------
    // Model events
    // ------------------------------------------------------------------------

    function automatic void model_defaults();
        shift_model         = default_ring();
        epoch_set[0]        = default_ring();
        epoch_set[1]        = default_ring();
        pll_model           = pll_settings(default_ring());
        ring_epoch_model    = 1'b0;
        coef_refused_model  = 1'b0;
        pll_refused_model   = 1'b0;
        pll_refused_known   = 1'b1;
        pending_state       = PENDING_NO;
        pending_settle_time = 0.0;
        units_epoch         = 1'b0;
        core_epoch          = 1'b0;
        epoch_crossing      = 1'b0;
        spill_events        = 0;
        drop_tracks         = 0;
        counts_known        = 1'b1;
        guard_drops         = '{default: 0};
        guard_known         = 1'b1;
    endfunction

    function automatic void model_core_reset_begin();
        reset_episode       = 1'b1;
        reset_begin_cycle   = cycle;
        reset_begin_time    = $realtime;
        reset_release_cycle = -1;
        reset_release_time  = -1.0;
        flush_cycle         = cycle + RESET_GRAY;
        discard_pending     = 1'b1;
        event_number        = 0;
        if (spill_events != 0 || drop_tracks != 0)
            counts_known = 1'b0;
        if (guard_drops.sum() != 0)
            guard_known = 1'b0;
    endfunction

    function automatic void model_core_reset_release();
        reset_release_cycle = cycle;
        reset_release_time  = $realtime;
        core_epoch          = ring_epoch_model;
        epoch_crossing      = 1'b0;
        units_epoch         = ring_epoch_model;
    endfunction

    function automatic void model_ring_reset();
        shift_model        = default_ring();
        coef_refused_model = 1'b0;
        pll_refused_model  = 1'b0;
        pll_refused_known  = 1'b1;
        if (pending_state == PENDING_YES)
            pending_state = PENDING_UNKNOWN;
        if (spill_events != 0 || drop_tracks != 0)
            counts_known = 1'b0;
        if (guard_drops.sum() != 0)
            guard_known = 1'b0;
    endfunction

    function automatic void model_update(input real at);
        int       seen;
        bit [7:0] wanted;
        seen   = core_reset_seen(at);
        wanted = pll_settings(shift_model);
        if (seen < 0) begin
            bench_error("ring_update while the core reset may be ending");
            last_update = UPDATE_UNCLEAR;
            return;
        end

        // core in reset: PLL settings taken, coefficients refused
        if (seen == 1) begin
            coef_refused_model = 1'b1;
            pll_refused_model  = 1'b0;
            pll_refused_known  = 1'b1;
            if (wanted != pll_model) begin
                pll_model       = wanted;
                lock_ready_time = at + lock_ns;
            end
            last_update = UPDATE_REFUSED_RESET;
            return;
        end

        // core running: PLL settings never change
        if (wanted != pll_model) begin
            pll_refused_model = 1'b1;
            pll_refused_known = 1'b1;
        end else if (pll_refused_model) begin
            pll_refused_known = 1'b0;
        end

        if (pending_state == PENDING_UNKNOWN || (pending_state == PENDING_NO && at < pending_settle_time)) begin
            bench_error("ring_update while the previous update may still be pending");
            last_update = UPDATE_UNCLEAR;
            return;
        end
        if (pending_state == PENDING_YES) begin
            coef_refused_model = 1'b1;
            last_update        = UPDATE_REFUSED_PENDING;
            return;
        end
        ring_epoch_model            = ~ring_epoch_model;
        epoch_set[ring_epoch_model] = shift_model;
        coef_refused_model          = 1'b0;
        pending_state               = PENDING_YES;
        epoch_crossing              = 1'b1;
        crossing_start              = at;
        crossing_end                = at + 3.0 * ring_ns + 12.0 * clk_ns;
        last_update                 = UPDATE_ACCEPTED;
    endfunction

    // ========================================================================
    // Expected results
    // ========================================================================

    vertex_t   expect_vertex [$];
    int        expect_cycle  [$];
    int        expect_count  [$];
    lane_t     expect_lanes  [$];
    int        expect_spares [$];
    lane_t     expect_spare  [$];

    // case replay: results of the reference model
    bit        case_mode   = 1'b0;
    string     case_name   = "";
    vertex_t   case_vertex [$];
    bit [36:0] case_scores [$];
    int        case_events = 0;

    function automatic void compare_with_case(input vertex_t vertex, ref lane_t lanes[$], ref lane_t chosen[$], output vertex_t chosen_vertex);
        lane_t     model_lanes [$];
        bit [36:0] entry;
        chosen.delete();
        chosen_vertex = vertex;
        if (case_events >= case_vertex.size()) begin
            error($sformatf("case %s: the model lists %0d events, the stimulus makes more", case_name, case_vertex.size()));
            chosen = lanes;
            return;
        end
        while (case_scores.size() != 0 && int'(case_scores[0][36:21]) == case_events) begin
            entry = case_scores.pop_front();
            model_lanes.push_back(entry[20:0]);
        end
        chosen_vertex = case_vertex[case_events];
        chosen        = model_lanes;
        if (chosen_vertex != vertex)
            error($sformatf("case %s event %0d: scoreboard and model disagree on the vertex, model %s, scoreboard %s",
                            case_name, case_events, vertex_text(chosen_vertex), vertex_text(vertex)));
        if (model_lanes.size() != lanes.size()) begin
            error($sformatf("case %s event %0d: scoreboard and model disagree, model %0d scores, scoreboard %0d",
                            case_name, case_events, model_lanes.size(), lanes.size()));
        end else begin
            for (int k = 0; k < lanes.size(); k++)
                if (model_lanes[k] != lanes[k]) begin
                    error($sformatf("case %s event %0d: scoreboard and model disagree, model %s, scoreboard %s",
                                    case_name, case_events, lane_text(model_lanes[k]), lane_text(lanes[k])));
                    break;
                end
        end
        case_events++;
    endfunction

    function automatic void finish_event(input int at);
        vertex_t vertex;
        vertex_t chosen_vertex;
        lane_t   lanes  [$];
        lane_t   chosen [$];
        lane_t   spare  [$];
        int      dropped;
        int      nonzero;
        int      guarded [PARTITIONS];
        int      spare_weight;
        evaluate_event(epoch_set[event_epoch], event_tracks, event_number, event_epoch, vertex, lanes, dropped, nonzero,
                       guarded, spare, spare_weight);
        foreach (guarded[part])
            guard_drops[part] += guarded[part];
        if (spare_weight != 0)
            bench_error($sformatf("event %0d: %0d tracks that the guard may drop have a weight", event_number, spare_weight));
        tracks_total    += vertex[74:65];
        weights_nonzero += nonzero;
        foreach (lanes[k]) begin
            scores_total++;
            if (lanes[k][8:1] != 0)
                scores_nonzero++;
            if (lanes[k][0])
                flags_set++;
        end
        if (case_mode) begin
            compare_with_case(vertex, lanes, chosen, chosen_vertex);
        end else begin
            chosen        = lanes;
            chosen_vertex = vertex;
        end
        expect_vertex.push_back(chosen_vertex);
        expect_cycle.push_back(at);
        expect_count.push_back(chosen.size());
        foreach (chosen[k])
            expect_lanes.push_back(chosen[k]);
        expect_spares.push_back(spare.size());
        foreach (spare[k])
            expect_spare.push_back(spare[k]);
        last_vertex_model = vertex;
        event_number      = (event_number + 1) % 32768;
        units_epoch       = event_epoch;
        if (vertex[82:75] != 8'h00)
            spill_events++;
        drop_tracks += dropped;
        events_processed++;
    endfunction

    // Every word is seen here in the clock in which it is at the west pins.
    function automatic void observe_slot(input slot_t slot, input int at);
        int phase;
        if (!slot[96] && !slot[97])
            return;
        phase = core_phase(at);
        if (phase == CORE_RESET) begin
            event_open = 1'b0;
            event_tracks.delete();
            return;
        end
        if (phase == CORE_LEAVING) begin
            if (slot[97])
                bench_error("trk_last while the stretched core reset may be ending");
            event_open = 1'b1;
            event_tracks.delete();
            return;
        end
        if (!event_open) begin
            event_open  = 1'b1;
            event_epoch = router_epoch(phase == CORE_RUN && !discard_pending);
            event_tracks.delete();
        end
        if (slot[96])
            event_tracks.push_back({slot[99:98], slot[47:0]});
        if (!slot[97])
            return;
        event_open = 1'b0;
        if (phase == CORE_ENTERING)
            return;
        if (discard_pending) begin
            discard_pending = 1'b0;
            events_discarded++;
            return;
        end
        finish_event(at);
    endfunction

    // ========================================================================
    // Track driver
    // ========================================================================

    slot_t slot_queue [$];
    int    slots_sent = 0;
    bit    idle_noise = 1'b0;

    function automatic slot_t idle_slot();
        slot_t slot;
        slot = '0;
        if (idle_noise)
            slot[95:0] = {random_word(), random_word(), random_word()};
        return slot;
    endfunction

    // trk_* leave on the rising edge of the forwarded clock, as from the link
    // receiver. The pop stands alone under its own if, because Verilator
    // 5.046 returns zero for the last entry when the pop is one arm of an
    // if-else or ?:.
    always @(posedge clk_fwd_west) begin : drive
        slot_t slot;
        bit    waiting;
        waiting = (slot_queue.size() != 0);
        slot    = idle_slot();
        if (waiting)
            slot = slot_queue.pop_front();
        trk_valid <= slot[96];
        trk_last  <= slot[97];
        trk_data  <= slot[95:0];
        observe_slot(slot, cycle);
        slots_sent++;
    end

    task automatic wait_slot(input int index);
        wait (slots_sent > index);
        #(clk_ns / 3.0);
    endtask

    task automatic wait_queue();
        wait (slot_queue.size() == 0);
        #(clk_ns / 3.0);
    endtask

    // ========================================================================
    // Result monitor
    // ========================================================================

    bit      monitor_on     = 1'b0;
    bit      in_event       = 1'b0;
    lane_t   open_lanes     [int];
    lane_t   open_spare     [int];
    int      spare_total    [PARTITIONS];
    int      spare_seen     [PARTITIONS];
    vertex_t open_vertex    = '0;
    int      open_cycle     = 0;
    int      open_number    = 0;
    int      events_checked = 0;
    int      done_cycle     [$];
    int      vertex_latency [$];
    int      result_latency [$];

    function automatic void flush_results();
        expect_vertex.delete();
        expect_cycle.delete();
        expect_count.delete();
        expect_lanes.delete();
        expect_spares.delete();
        expect_spare.delete();
        open_lanes.delete();
        open_spare.delete();
        in_event = 1'b0;
    endfunction

    function automatic void complete_event(input int at);
        if (open_lanes.size() != 0) begin
            foreach (open_lanes[index]) begin
                error($sformatf("event %0d: res_last with %0d scores missing, first %s",
                                open_number, open_lanes.size(), lane_text(open_lanes[index])));
                break;
            end
        end
        open_lanes.delete();
        open_spare.delete();
        foreach (spare_total[part])
            guard_drops[part] += spare_total[part] - spare_seen[part];
        in_event = 1'b0;
        events_checked++;
        done_cycle.push_back(at);
        result_latency.push_back(at - 1 - open_cycle);
        if (pending_state != PENDING_NO && open_vertex[16] == ring_epoch_model) begin
            pending_state       = PENDING_NO;
            pending_settle_time = $realtime + 4.0 * ring_ns + 20.0 * clk_ns;
        end
    endfunction

    function automatic void check_lane(input lane_t lane);
        int index;
        index = int'(lane[17:9]);
        if (open_spare.exists(index)) begin
            if (open_spare[index] != lane)
                error($sformatf("event %0d track %0d: score mismatch, got %s, expected %s",
                                open_number, index, lane_text(lane), lane_text(open_spare[index])));
            open_spare.delete(index);
            spare_seen[lane[20:18]]++;
            if (spare_seen[lane[20:18]] > 1)
                error($sformatf("event %0d: partition %0d scored %0d tracks that met unread words, at most 1 may pass the guard",
                                open_number, lane[20:18], spare_seen[lane[20:18]]));
            return;
        end
        if (!open_lanes.exists(index)) begin
            error($sformatf("event %0d: unexpected or repeated score, %s", open_number, lane_text(lane)));
            return;
        end
        if (open_lanes[index] != lane)
            error($sformatf("event %0d track %0d: score mismatch, got %s, expected %s",
                            open_number, index, lane_text(lane), lane_text(open_lanes[index])));
        open_lanes.delete(index);
    endfunction

    function automatic void check_vertex(input vertex_t vertex, input bit last, input int at);
        lane_t lane;
        if (in_event) begin
            error($sformatf("vertex beat before the res_last of event %0d", open_number));
            open_lanes.delete();
            open_spare.delete();
            in_event = 1'b0;
        end
        if (expect_vertex.size() == 0) begin
            error({"unexpected vertex beat, ", vertex_text(vertex)});
            return;
        end
        open_vertex = expect_vertex.pop_front();
        open_cycle  = expect_cycle.pop_front();
        open_number = int'(open_vertex[14:0]);
        for (int k = expect_count.pop_front(); k > 0; k--) begin
            lane = expect_lanes.pop_front();
            open_lanes[int'(lane[17:9])] = lane;
        end
        spare_total = '{default: 0};
        spare_seen  = '{default: 0};
        for (int k = expect_spares.pop_front(); k > 0; k--) begin
            lane = expect_spare.pop_front();
            open_spare[int'(lane[17:9])] = lane;
            spare_total[lane[20:18]]++;
        end
        if (vertex != open_vertex)
            error($sformatf("vertex mismatch, got %s, expected %s", vertex_text(vertex), vertex_text(open_vertex)));
        vertex_latency.push_back(at - 1 - open_cycle);
        in_event = 1'b1;
        if (last) begin
            if (open_vertex[74:65] != 0)
                error($sformatf("event %0d: res_last on the vertex beat of an event with tracks", open_number));
            complete_event(at);
        end
    endfunction

    function automatic void check_beat(input int at);
        if ($isunknown({res_valid, res_vertex, res_last, res_lane_valid})) begin
            error("result stream controls are unknown after reset");
            return;
        end
        if (!res_valid) begin
            if (res_vertex || res_last || res_lane_valid != 4'b0000)
                error("idle beat with res_vertex, res_last or a lane valid");
            return;
        end
        if ($isunknown(res_data)) begin
            error("res_data is unknown on a valid beat");
            return;
        end
        if (res_vertex) begin
            if (res_lane_valid != 4'b0000)
                error("vertex beat with a lane valid");
            check_vertex(res_data, res_last, at);
            return;
        end
        if (!in_event) begin
            error("score or end beat outside an event");
            return;
        end
        for (int lane = 0; lane < 4; lane++)
            if (res_lane_valid[lane])
                check_lane(res_data[21 * lane +: 21]);
        if (res_lane_valid == 4'b0000 && !res_last)
            error("end beat without res_last");
        if (res_last)
            complete_event(at);
    endfunction

    // res_* are taken on the rising edge of the forwarded clock, as by the
    // next stage.
    always @(posedge clk_fwd_east) begin
        if (flush_cycle >= 0 && cycle >= flush_cycle) begin
            flush_results();
            flush_cycle = -1;
        end
        if (monitor_on)
            check_beat(cycle);
    end

    task automatic wait_results(input int limit);
        int start;
        start = cycle;
        while ((expect_vertex.size() != 0 || in_event) && cycle < start + limit)
            @(posedge clk_fwd_east);
        if (expect_vertex.size() != 0 || in_event)
            error($sformatf("time-out: %0d events still expected after %0d clocks", expect_vertex.size() + in_event, limit));
    endtask

    // ========================================================================
    // Ring access
    // ========================================================================

    bit    ring_busy          = 1'b0;
    bit    background_running = 1'b0;
    ring_t background_image   = '0;
    ring_t background_read    = '0;
    real   update_time        = 0.0;
    event  update_sampled;

    // The first bit shifted ends in the last place of partition 7. After the
    // m-th shift ring_out shows the bit that stood m places before the end,
    // so the old contents come out last place first.
    task automatic ring_transfer(input ring_t image, input int pad, input int update_at, output ring_t contents);
        if (ring_busy)
            bench_error("two ring accesses overlap");
        ring_busy = 1'b1;
        contents  = '0;
        @(negedge clk_ring);
        if (pad == 0 && $realtime < ring_ready_time)
            bench_error("ring access during the ring reset");
        for (int n = 0; n < pad + RING_BITS; n++) begin
            if (n >= 1 && n <= RING_BITS) begin
                if ($isunknown(ring_out))
                    error("ring_out is unknown while shifting");
                contents[RING_BITS - n] = ring_out;
            end
            ring_shift  = 1'b1;
            ring_in     = (n < pad) ? 1'(random_word()) : image[RING_BITS - 1 - (n - pad)];
            ring_update = (n == update_at);
            @(negedge clk_ring);
        end
        contents[0] = ring_out;
        ring_shift  = 1'b0;
        ring_in     = 1'b0;
        ring_update = 1'b0;
        shift_model = image;
        ring_busy   = 1'b0;
    endtask

    task automatic ring_load(input ring_t image);
        ring_t unused;
        ring_transfer(image, 0, -1, unused);
    endtask

    task automatic ring_load_background(input ring_t image);
        background_image   = image;
        background_running = 1'b1;
        fork
            begin
                ring_transfer(background_image, 0, -1, background_read);
                background_running = 1'b0;
            end
        join_none
    endtask

    // The first pad bits may fall in the tail of the ring reset. Only the
    // last RING_BITS bits need to land, so the image comes out the same.
    task automatic ring_load_padded_background(input ring_t image);
        background_image   = image;
        background_running = 1'b1;
        fork
            begin
                ring_transfer(background_image, 8, -1, background_read);
                background_running = 1'b0;
            end
        join_none
    endtask

    task automatic wait_ring_idle();
        wait (!background_running && !ring_busy);
    endtask

    task automatic ring_update_pulse(input int wanted);
        if (ring_busy)
            bench_error("two ring accesses overlap");
        ring_busy = 1'b1;
        @(negedge clk_ring);
        if ($realtime < ring_ready_time)
            bench_error("ring_update during the ring reset");
        ring_update = 1'b1;
        @(posedge clk_ring);
        update_time = $realtime;
        model_update(update_time);
        -> update_sampled;
        @(negedge clk_ring);
        ring_update = 1'b0;
        repeat (2)
            @(negedge clk_ring);
        ring_busy = 1'b0;
        if (wanted >= 0 && last_update != wanted)
            bench_error($sformatf("ring_update outcome %0d, the run meant %0d", last_update, wanted));
    endtask

    // ------------------------------------------------------------------------
    // Status read back
    // ------------------------------------------------------------------------

    task automatic check_status(input ring_t status, input bit check_lock);
        int base;
        if (check_lock)
            expect_field("pll_lock", status[PLL_LOCK], 1);
        expect_field("coef_refused", status[COEF_REFUSED], coef_refused_model);
        if (pll_refused_known)
            expect_field("pll_refused", status[PLL_REFUSED], pll_refused_model);
        expect_field("ring_epoch", status[RING_EPOCH], ring_epoch_model);
        expect_field("kern_epoch", status[KERN_EPOCH], units_epoch);
        if (counts_known) begin
            expect_field("spill_count", field(status, SPILL_COUNT, 8), gray(spill_events));
            expect_field("drop_count", field(status, DROP_COUNT, 8), gray(drop_tracks));
        end
        for (int part = 0; part < PARTITIONS; part++) begin
            base = segment(part);
            expect_field($sformatf("wgt_epoch of partition %0d", part), status[base + WGT_EPOCH], units_epoch);
            expect_field($sformatf("asc_epoch of partition %0d", part), status[base + ASC_EPOCH], units_epoch);
            if (guard_known)
                expect_field($sformatf("guard_count of partition %0d", part), field(status, base + GUARD_COUNT, 8),
                             gray(guard_drops[part]));
        end
    endtask

    task automatic read_status(input ring_t image, input bit check_lock);
        ring_t status;
        ring_transfer(image, 0, -1, status);
        check_status(status, check_lock);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic wait_core_ready();
        wait (reset_release_cycle >= 0 && cycle >= reset_release_cycle + STRETCH_MAX + 8);
        #(5.0 * ring_ns);
    endtask

    task automatic core_reset(input real length);
        rst_n = 1'b0;
        model_core_reset_begin();
        #(length);
        rst_n = 1'b1;
        model_core_reset_release();
    endtask

    task automatic ring_reset(input real length);
        rst_ring_n = 1'b0;
        model_ring_reset();
        #(length);
        rst_ring_n      = 1'b1;
        ring_ready_time = $realtime + 8.0 * ring_ns;
    endtask

    task automatic assert_both_resets();
        rst_n      = 1'b0;
        rst_ring_n = 1'b0;
        model_core_reset_begin();
        model_ring_reset();
        if (pll_model != pll_settings(default_ring()))
            lock_ready_time = $realtime + lock_ns;
        model_defaults();
    endtask

    task automatic both_resets(input real length);
        assert_both_resets();
        #(length);
        rst_n           = 1'b1;
        rst_ring_n      = 1'b1;
        ring_ready_time = $realtime + 8.0 * ring_ns;
        model_core_reset_release();
    endtask

    task automatic unlock_for(input int clocks);
        pvf_pll_tb_pkg::force_unlock = 1'b1;
        model_core_reset_begin();
        clocks_of_clk(clocks);
        #(clk_ns / 3.0);
        pvf_pll_tb_pkg::force_unlock = 1'b0;
        model_core_reset_release();
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    slot_t frame [$];

    function automatic void frame_open(input int length);
        frame.delete();
        for (int n = 0; n < length; n++)
            frame.push_back(idle_slot());
    endfunction

    function automatic int clamp_z0(input int z0);
        return (z0 < -2048) ? -2048 : (z0 > 2047) ? 2047 : z0;
    endfunction

    function automatic int z0_in_bin(input int bin);
        return (bin - 128) * 16 + random_range(0, 15);
    endfunction

    function automatic slot_t track_slot(input int sector, input int z0);
        slot_t slot;
        slot         = '0;
        slot[96]     = 1'b1;
        slot[95:48]  = {random_word(), random_word()};
        slot[47:24]  = random_word();
        slot[23:12]  = {3'(sector), 9'(random_word())};
        slot[11:0]   = 12'(z0);
        return slot;
    endfunction

    function automatic void frame_put(input int offset, input slot_t slot);
        frame[offset] = slot;
    endfunction

    function automatic void frame_end(input int offset);
        frame[offset][97] = 1'b1;
    endfunction

    // tracks around one vertex over a flat background
    function automatic void frame_uniform(input int first, input int tracks);
        int centre;
        int z0;
        centre = random_range(-1900, 1900);
        for (int t = 0; t < tracks; t++) begin
            z0 = (random_range(0, 99) < 35) ? clamp_z0(centre + random_range(-40, 40)) : random_range(-2048, 2047);
            frame_put(first + t, track_slot(random_range(0, 7), z0));
        end
        frame_end(first + ((tracks > 0) ? tracks - 1 : 0));
    endfunction

    function automatic int frame_queue();
        int mark;
        mark = slots_sent + slot_queue.size();
        foreach (frame[n])
            slot_queue.push_back(frame[n]);
        return mark;
    endfunction

    function automatic int queue_uniform(input int tracks);
        frame_open(FRAME);
        frame_uniform(0, tracks);
        return frame_queue();
    endfunction

    function automatic int queue_idle(input int clocks);
        frame_open(clocks);
        return frame_queue();
    endfunction

    function automatic int queue_lone_last();
        slot_t slot;
        slot     = idle_slot();
        slot[97] = 1'b1;
        slot_queue.push_back(slot);
        return slots_sent + slot_queue.size() - 1;
    endfunction

    // ========================================================================
    // Bring-up
    // ========================================================================

    // Both resets are held on entry. The order is the one that the cases
    // assume: ring reset released, core reset released after lock, ring
    // loaded, one accepted update, then a lone trk_last that the router
    // discards.
    task automatic bring_up(input ring_t image, input bit early_core_release);
        #(reset_ns);
        rst_ring_n      = 1'b1;
        ring_ready_time = $realtime + 8.0 * ring_ns;
        if (early_core_release)
            rst_n = 1'b1;

        // the core stays in reset until lock, whenever rst_n rises
        wait_until(lock_ready_time);
        rst_n = 1'b1;
        model_core_reset_release();
        clocks_of_clk(20);
        monitor_on = 1'b1;
        wait_core_ready();
        ring_load(image);
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(60);
        void'(queue_lone_last());
        void'(queue_idle(FRAME));
        wait_queue();
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    localparam int WORKLOAD_EVENTS = 24;
    localparam int STEADY_FROM     = 4;

    task automatic run_workload();
        int span;
        int spacing;
        bring_up(random_ring(random_state, 1), 1'b0);
        repeat (WORKLOAD_EVENTS)
            void'(queue_uniform(468));
        wait_queue();
        wait_results(4000);
        if (done_cycle.size() != WORKLOAD_EVENTS) begin
            error($sformatf("workload: %0d of %0d events completed", done_cycle.size(), WORKLOAD_EVENTS));
            return;
        end
        span    = done_cycle[WORKLOAD_EVENTS - 1] - done_cycle[STEADY_FROM];
        spacing = (span + (WORKLOAD_EVENTS - 1 - STEADY_FROM) / 2) / (WORKLOAD_EVENTS - 1 - STEADY_FROM);
        $display("FIGURE event_cycles %0d", spacing);
        if (spacing > 487)
            error($sformatf("workload: events complete every %0d clocks, more than 487", spacing));
        if (spill_events == 0)
            error("workload: no event spilled, the stimulus is not at full load");
        if (drop_tracks != 0)
            error($sformatf("workload: %0d tracks dropped at 468 tracks an event", drop_tracks));
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================

    // 64 tracks in partitions 0 to 3 and 53 in the others, dealt in turn so
    // that no engine is behind when the last track arrives
    function automatic void frame_latency();
        int wanted [PARTITIONS];
        int offset;
        int centre;
        for (int part = 0; part < PARTITIONS; part++)
            wanted[part] = (part < 4) ? 64 : 53;
        offset = 0;
        centre = random_range(-1500, 1500);
        while (offset < 468) begin
            for (int part = 0; part < PARTITIONS; part++) begin
                if (wanted[part] == 0)
                    continue;
                frame_put(offset, track_slot(part, clamp_z0(centre + random_range(-300, 300))));
                wanted[part]--;
                offset++;
            end
        end
        frame_end(467);
    endfunction

    task automatic run_latency();
        int worst_vertex;
        int worst_result;
        bring_up(random_ring(random_state, 1), 1'b0);
        repeat (2) begin
            frame_open(FRAME);
            frame_latency();
            void'(frame_queue());
            void'(queue_idle(2 * FRAME));
        end
        wait_queue();
        wait_results(2000);
        worst_vertex = 0;
        worst_result = 0;
        foreach (vertex_latency[k])
            if (vertex_latency[k] > worst_vertex)
                worst_vertex = vertex_latency[k];
        foreach (result_latency[k])
            if (result_latency[k] > worst_result)
                worst_result = result_latency[k];
        if (vertex_latency.size() != 2 || result_latency.size() != 2)
            error("latency: not every event completed");
        $display("FIGURE vertex_latency_cycles %0d", worst_vertex);
        $display("FIGURE result_latency_cycles %0d", worst_result);
    endtask

    // ========================================================================
    // Run: cases
    // ========================================================================

    ring_t case_ring = '0;
    slot_t case_tracks [$];

    // The cases are read from the tests folder beside the testbench's own
    // folder, so that a patched copy of both replays its own cases.
    function automatic string case_root();
        string file;
        int    slashes;
        file    = `__FILE__;
        slashes = 0;
        for (int k = file.len() - 1; k >= 0; k--) begin
            if (file[k] == "/")
                slashes++;
            if (slashes == 2)
                return {file.substr(0, k), "tests/cases/"};
        end
        return "tests/cases/";
    endfunction

    task automatic read_case(input string name, output bit ok);
        int        file;
        int        count;
        int        value;
        bit [99:0] line;
        bit [87:0] vertex_line;
        bit [39:0] score_line;
        string     folder;

        ok     = 1'b0;
        folder = {case_root(), name, "/"};
        case_vertex.delete();
        case_scores.delete();
        case_tracks.delete();

        // ring.bin
        file = $fopen({folder, "ring.bin"}, "r");
        if (file == 0) begin
            error($sformatf("case %s: %sring.bin cannot be read", name, folder));
            return;
        end
        count = 0;
        while (!$feof(file) && count <= RING_BITS) begin
            if ($fscanf(file, "%d\n", value) != 1)
                break;
            if (value != 0 && value != 1) begin
                error($sformatf("case %s: ring.bin line %0d is not 0 or 1", name, count));
                $fclose(file);
                return;
            end
            if (count < RING_BITS)
                case_ring[RING_BITS - 1 - count] = value[0];
            count++;
        end
        $fclose(file);
        if (count != RING_BITS) begin
            error($sformatf("case %s: ring.bin holds %0d bits, not %0d", name, count, RING_BITS));
            return;
        end

        // tracks.hex
        file = $fopen({folder, "tracks.hex"}, "r");
        if (file == 0) begin
            error($sformatf("case %s: %stracks.hex cannot be read", name, folder));
            return;
        end
        line = '0;
        while (!$feof(file)) begin
            if ($fscanf(file, "%h\n", line) != 1)
                break;
            if (line[99])
                break;
            case_tracks.push_back(line[97:0]);
        end
        $fclose(file);
        if (!line[99]) begin
            error($sformatf("case %s: tracks.hex has no end line", name));
            return;
        end

        // vertex.hex
        file = $fopen({folder, "vertex.hex"}, "r");
        if (file == 0) begin
            error($sformatf("case %s: %svertex.hex cannot be read", name, folder));
            return;
        end
        vertex_line = '0;
        while (!$feof(file)) begin
            if ($fscanf(file, "%h\n", vertex_line) != 1)
                break;
            if (vertex_line[87:84] == 4'hF)
                break;
            case_vertex.push_back(vertex_line[83:0]);
        end
        $fclose(file);
        if (vertex_line[87:84] != 4'hF) begin
            error($sformatf("case %s: vertex.hex has no end line", name));
            return;
        end

        // scores.hex
        file = $fopen({folder, "scores.hex"}, "r");
        if (file == 0) begin
            error($sformatf("case %s: %sscores.hex cannot be read", name, folder));
            return;
        end
        score_line = '0;
        while (!$feof(file)) begin
            if ($fscanf(file, "%h\n", score_line) != 1)
                break;
            if (score_line[39])
                break;
            case_scores.push_back(score_line[36:0]);
        end
        $fclose(file);
        if (!score_line[39]) begin
            error($sformatf("case %s: scores.hex has no end line", name));
            return;
        end
        ok = 1'b1;
    endtask

    task automatic run_cases();
        string names [$];
        string list;
        int    start;
        bit    ok;
        bit    first;

        list = "directed,random,distance_limit";
        void'($value$plusargs("cases=%s", list));
        start = 0;
        for (int k = 0; k <= list.len(); k++) begin
            if (k == list.len() || list[k] == ",") begin
                if (k > start)
                    names.push_back(list.substr(start, k - 1));
                start = k + 1;
            end
        end
        if (names.size() == 0)
            error("cases: no case named");

        first = 1'b1;
        foreach (names[n]) begin
            case_name = names[n];
            read_case(case_name, ok);
            if (!ok)
                continue;
            if (!first) begin
                assert_both_resets();
                #(2.0 * reset_ns);
            end
            first     = 1'b0;
            case_mode = 1'b0;
            bring_up(case_ring, 1'b0);
            case_mode   = 1'b1;
            case_events = 0;
            foreach (case_tracks[k])
                slot_queue.push_back(case_tracks[k]);
            wait_queue();
            wait_results(20000);
            if (case_events != case_vertex.size())
                error($sformatf("case %s: the model lists %0d events, the stimulus made %0d",
                                case_name, case_vertex.size(), case_events));
            if (case_scores.size() != 0)
                error($sformatf("case %s: %0d model scores belong to no event", case_name, case_scores.size()));
            $display("case %s: %0d events replayed, %0d clocks", case_name, case_events, case_tracks.size());
            case_mode = 1'b0;
        end
    endtask

    // ========================================================================
    // Run: directed
    // ========================================================================

    // update between two events, the second one starting at least 180 clocks
    // after the first one's trk_last
    task automatic update_after(input int mark);
        wait_ring_idle();
        wait_slot(mark);
        ring_update_pulse(UPDATE_ACCEPTED);
        if (slot_queue.size() == 0)
            void'(queue_idle(200));
    endtask

    task automatic run_directed();
        ring_t flat;
        ring_t zero;
        ring_t mixed;
        int    mark;
        int    z0;

        idle_noise = 1'b1;
        flat = flat_ring(random_state, 2);
        set_byte(flat, KERN_0, 3);
        set_byte(flat, KERN_1, 5);
        set_byte(flat, KERN_2, 3);
        set_field(flat, PEAK_MIN, 16, 40);
        bring_up(flat, 1'b0);

        zero = flat_ring(random_state, -1);
        set_field(zero, PEAK_MIN, 16, 0);
        ring_load_background(zero);

        // tie between distant bins goes to the lower one
        frame_open(FRAME);
        for (int t = 0; t < 60; t++)
            frame_put(t, track_slot(random_range(0, 7), z0_in_bin((t % 2 == 0) ? 200 : 40)));
        frame_end(59);
        void'(frame_queue());

        // tie between neighbouring bins with a symmetric kernel
        frame_open(FRAME);
        for (int t = 0; t < 40; t++)
            frame_put(2 * t, track_slot(random_range(0, 7), z0_in_bin((t < 20) ? 101 : 100)));
        frame_end(79);
        void'(frame_queue());

        // vertex at the lowest bin, tracks at both ends of the range
        frame_open(FRAME);
        for (int t = 0; t < 30; t++)
            frame_put(t, track_slot(t % 8, (t == 0) ? -2048 : z0_in_bin(0)));
        for (int t = 30; t < 50; t++)
            frame_put(t, track_slot(t % 8, (t == 30) ? 2047 : z0_in_bin(255)));
        frame_end(49);
        void'(frame_queue());

        // vertex at the highest bin
        frame_open(FRAME);
        for (int t = 0; t < 40; t++)
            frame_put(t, track_slot(random_range(0, 7), (t < 10) ? z0_in_bin(0) : (t == 39) ? 2047 : z0_in_bin(255)));
        frame_end(39);
        void'(frame_queue());

        // vertex at z0 = 0 with tracks on both sides of zero
        frame_open(FRAME);
        for (int t = 0; t < 48; t++) begin
            z0 = (t < 28) ? random_range(0, 15) : random_range(-16, -1);
            frame_put(t, track_slot(random_range(0, 7), z0));
        end
        frame_put(48, track_slot(3, -1));
        frame_put(49, track_slot(4, 0));
        frame_end(49);
        void'(frame_queue());

        // 64 tracks of one partition in one bin, back to back
        frame_open(FRAME);
        for (int t = 0; t < 64; t++)
            frame_put(t, track_slot(5, 100));
        for (int t = 64; t < 104; t++)
            frame_put(t, track_slot(1, (t % 2 == 0) ? -300 : -290));
        frame_end(103);
        void'(frame_queue());

        // empty events, one after a full event
        void'(queue_uniform(468));
        frame_open(FRAME);
        frame_end(0);
        void'(frame_queue());
        frame_open(FRAME);
        frame_end(485);
        mark = frame_queue();

        // one sector only, spilling into four partitions
        frame_open(FRAME);
        for (int t = 0; t < 200; t++)
            frame_put(t, track_slot(6, random_range(-2048, 2047)));
        frame_end(199);
        mark = frame_queue();
        update_after(mark + 199);

        // all weights zero: all-zero histogram and an empty event
        frame_open(FRAME);
        for (int t = 0; t < 100; t++)
            frame_put(t, track_slot(random_range(0, 7), random_range(-2048, 2047)));
        frame_end(99);
        void'(frame_queue());
        frame_open(FRAME);
        frame_end(10);
        void'(frame_queue());
        wait_queue();
        wait_results(3000);

        mixed = random_ring(random_state, 1);
        ring_load(mixed);
        frame_open(FRAME);
        frame_uniform(0, 50);
        mark = frame_queue();
        update_after(mark + 49);

        // equal words across the ping-pong with the engine behind at trk_last
        frame_open(FRAME);
        frame_uniform(0, 300);
        frame[299][97] = 1'b0;
        for (int t = 474; t < FRAME; t++)
            frame_put(t, track_slot(2, random_range(0, 63)));
        frame_end(485);
        void'(frame_queue());
        frame_open(FRAME);
        for (int t = 0; t < 12; t++)
            frame_put(t, track_slot(2, random_range(0, 63)));
        for (int t = 12; t < 212; t++)
            frame_put(t, track_slot(random_range(0, 7), random_range(-2048, 2047)));
        frame_end(211);
        void'(frame_queue());
        void'(queue_idle(FRAME));

        // more than 512 tracks, outside the frame rule, then idle frames
        frame_open(530 + 2 * FRAME);
        for (int t = 0; t < 530; t++)
            frame_put(t, track_slot(random_range(0, 7), random_range(-2048, 2047)));
        frame_end(529);
        void'(frame_queue());
        void'(queue_uniform(468));
        void'(queue_uniform(200));
        wait_queue();
        wait_results(3000);
        if (drop_tracks != 18)
            error($sformatf("directed: the scoreboard dropped %0d tracks, the run meant 18", drop_tracks));
    endtask

    // ========================================================================
    // Run: burst
    // ========================================================================

    task automatic run_burst();
        ring_t mixed;
        ring_t guarded;
        mixed      = random_ring(random_state, 1);
        idle_noise = 1'b1;
        bring_up(mixed, 1'b0);

        // a full event with one partition at 64, closed 80 clocks before a
        // short one
        frame_open(FRAME);
        frame_uniform(0, 468);
        for (int t = 0; t < 64; t++)
            frame[7 * t][23:21] = 3'd2;
        void'(frame_queue());
        frame_open(FRAME);
        for (int t = 0; t < 10; t++)
            frame_put(6 * t, track_slot(random_range(0, 7), random_range(-2048, 2047)));
        frame_end(54);
        void'(frame_queue());
        void'(queue_idle(2 * FRAME));

        // worst burst: 64 tracks of one partition in the last 64 clocks of a
        // frame, then full events that fill the same partition first
        frame_open(FRAME);
        for (int t = FRAME - 64; t < FRAME; t++)
            frame_put(t, track_slot(3, random_range(-300, 300)));
        frame_end(FRAME - 1);
        void'(frame_queue());
        frame_open(FRAME);
        frame_uniform(0, 468);
        for (int t = 0; t < 64; t++)
            frame[t][23:21] = 3'd3;
        void'(frame_queue());
        frame_open(FRAME);
        frame_uniform(0, 468);
        for (int t = 0; t < 64; t++)
            frame[t][23:21] = 3'd3;
        void'(frame_queue());
        void'(queue_uniform(468));
        void'(queue_uniform(20));
        wait_queue();
        wait_results(3000);

        // guard_count must stay zero in every partition
        guarded = guard_ring();
        read_status(guarded, 1'b1);

        // traffic outside the frame rule that meets unread words
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(100);
        guard_rounds(guarded);
    endtask

    // ------------------------------------------------------------------------
    // Overwrite guard
    // ------------------------------------------------------------------------

    localparam int GUARD_ROUNDS = 40;
    localparam int GUARD_TRACKS = 40;

    // Weights follow f0 alone and are zero for f0 of 5 or less, so that a
    // track whose fate at the guard is open adds nothing to the histogram.
    function automatic ring_t guard_ring();
        ring_t ring;
        int    base;
        ring = random_ring(random_state, 1);
        for (int part = 0; part < PARTITIONS; part++) begin
            base = segment(part);
            for (int j = 0; j < 8; j++) begin
                for (int i = 0; i < 3; i++)
                    set_byte(ring, base + WGT_W1 + 8 * (3 * j + i), (i == 0) ? 12 : 0);
                set_byte(ring, base + WGT_B1 + 8 * j, 0);
                set_byte(ring, base + WGT_W2 + 8 * j, 16);
            end
            set_byte(ring, base + WGT_B2, 0);
        end
        return ring;
    endfunction

    // Each round sends its events back to back and ends within 57 clocks of
    // its first trk_last, before that event's histogram stream can have
    // ended. No vertex has been broadcast by then, so each association
    // engine holds at most the first word of that event.
    //
    // Even rounds send Z with a track in every partition, then A, a lone
    // trk_last B, and C in A's half of the feature memory. No word of A has
    // been read, so the guard drops every track of C where A has a track.
    // Odd rounds leave out Z, and the guard may pass one such track of C in
    // each partition, so those tracks get a weight of zero and an optional
    // score.
    task automatic guard_rounds(input ring_t image);
        slot_t    slot;
        bit [7:0] holding;
        int       heavy;
        int       offset;
        int       sector;
        int       first_last;
        int       tracks;
        int       swap;
        int       order [PARTITIONS];

        for (int round = 0; round < GUARD_ROUNDS; round++) begin
            heavy   = (round / 2) % PARTITIONS;
            holding = 8'(random_word()) | (8'd1 << heavy);
            frame_open(FRAME);
            offset = 0;

            // event Z
            if (round % 2 == 0) begin
                foreach (order[part])
                    order[part] = part;
                for (int k = PARTITIONS - 1; k > 0; k--) begin
                    swap = random_range(0, k);
                    {order[k], order[swap]} = {order[swap], order[k]};
                end
                for (int t = 0; t < PARTITIONS; t++)
                    frame_put(t, track_slot(order[t], random_range(-2048, 2047)));
                frame_end(PARTITIONS - 1);
                offset = PARTITIONS;
            end
            first_last = (round % 2 == 0) ? PARTITIONS - 1 : -1;

            // event A, with two tracks or more where one of C may pass
            for (int part = 0; part < PARTITIONS; part++) begin
                if (!holding[part])
                    continue;
                tracks = (round % 2 == 0) ? random_range(1, 2) : random_range(2, 3);
                for (int n = 0; n < tracks; n++) begin
                    frame_put(offset, track_slot(part, random_range(-2048, 2047)));
                    offset++;
                end
            end
            frame_end(offset - 1);
            if (first_last < 0)
                first_last = offset - 1;

            // event B
            frame_end(offset);
            offset++;

            // event C, mostly in one partition so that its count climbs fast
            for (int t = 0; t < GUARD_TRACKS; t++) begin
                sector = (random_range(0, 9) < 8) ? heavy : random_range(0, 7);
                slot   = track_slot(sector, random_range(-2048, 2047));
                if (holding[sector] && round % 2 == 0) begin
                    slot[98] = 1'b1;
                end else if (holding[sector]) begin
                    slot[99]    = 1'b1;
                    slot[31:24] = 8'(random_range(-128, 5));
                end
                frame_put(offset + t, slot);
            end
            frame_end(offset + GUARD_TRACKS - 1);
            if (offset + GUARD_TRACKS - 1 - first_last > 57)
                bench_error("guard: the round ends too late");
            void'(frame_queue());
            void'(queue_idle(FRAME));

            if (round % 10 == 9) begin
                wait_queue();
                wait_results(3000);
                read_status(image, 1'b1);
            end
        end
        $display("guard drops by partition: %p", guard_drops);
        foreach (guard_drops[part])
            if (guard_drops[part] < 128)
                bench_error($sformatf("guard: partition %0d reached only %0d drops", part, guard_drops[part]));
    endtask

    // ========================================================================
    // Run: epoch
    // ========================================================================

    task automatic run_epoch();
        ring_t first_set;
        ring_t second_set;
        ring_t third_set;
        ring_t displaced;
        ring_t status;
        int    mark;

        first_set  = random_ring(random_state, 1);
        second_set = random_ring(random_state, 1);
        third_set  = random_ring(random_state, 1);
        bring_up(first_set, 1'b0);
        ring_load(second_set);

        // update between two events in flight
        void'(queue_uniform(300));
        void'(queue_uniform(300));
        mark = queue_uniform(300);
        void'(queue_uniform(300));
        void'(queue_uniform(300));
        update_after(mark + 299);
        wait_queue();
        wait_results(3000);

        // a status read between the update and the first event shifts other
        // bits through every segment, and a ring_update during the shift is
        // ignored
        ring_load(third_set);
        ring_update_pulse(UPDATE_ACCEPTED);
        displaced = random_ring(random_state, 1);
        ring_transfer(displaced, 0, 3000, status);
        check_status(status, 1'b1);

        // a second update before an event of the new epoch has ended
        ring_update_pulse(UPDATE_REFUSED_PENDING);
        void'(queue_uniform(468));
        void'(queue_uniform(468));
        void'(queue_uniform(100));
        wait_queue();
        wait_results(3000);
        displaced = random_ring(random_state, 1);
        read_status(displaced, 1'b1);

        // Accepted again once the epoch has been used. Every unit must still
        // report the old epoch until the first event of the new one.
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(100);
        displaced = random_ring(random_state, 1);
        read_status(displaced, 1'b1);
        void'(queue_uniform(468));
        void'(queue_uniform(300));
        wait_queue();
        wait_results(3000);

        // an accepted update followed at once by a shift: every segment must
        // take it, and the events after it use the new set
        second_set = random_ring(random_state, 1);
        ring_load(second_set);
        clocks_of_clk(100);
        @(negedge clk_ring);
        ring_update = 1'b1;
        @(posedge clk_ring);
        model_update($realtime);
        @(negedge clk_ring);
        ring_update = 1'b0;
        ring_shift  = 1'b1;
        ring_in     = second_set[RING_BITS - 1];
        @(negedge clk_ring);
        ring_shift  = 1'b0;
        clocks_of_clk(100);
        void'(queue_uniform(100));
        void'(queue_uniform(100));
        wait_queue();
        wait_results(3000);
    endtask

    // ========================================================================
    // Run: bringup
    // ========================================================================

    task automatic run_bringup();
        ring_t settings;
        ring_t later;

        // PLL settings and coefficients while the core reset is held
        settings = random_ring(random_state, 2);
        #(reset_ns);
        rst_ring_n      = 1'b1;
        ring_ready_time = $realtime + 8.0 * ring_ns;
        #(10.0 * ring_ns);
        ring_load(settings);
        ring_update_pulse(UPDATE_REFUSED_RESET);
        read_status(settings, 1'b0);

        // core out of reset after lock, then the same image accepted
        wait_until(lock_ready_time);
        rst_n = 1'b1;
        model_core_reset_release();
        clocks_of_clk(20);
        monitor_on = 1'b1;
        wait_core_ready();
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(60);
        void'(queue_lone_last());
        void'(queue_idle(FRAME));
        repeat (4)
            void'(queue_uniform(300));
        wait_queue();
        wait_results(3000);

        // a PLL change in traffic is refused, the coefficients are taken
        later = random_ring(random_state, 1);
        read_status(later, 1'b1);
        ring_update_pulse(UPDATE_ACCEPTED);
        if (!pll_refused_model)
            bench_error("the PLL settings were meant to differ");
        clocks_of_clk(100);
        repeat (3)
            void'(queue_uniform(468));
        wait_queue();
        wait_results(3000);
        read_status(later, 1'b1);
    endtask

    // ========================================================================
    // Run: core_reset
    // ========================================================================

    task automatic run_core_reset();
        int mark;
        idle_noise = 1'b1;
        bring_up(random_ring(random_state, 1), 1'b0);

        // reset in mid-event, with the previous event's scores in flight
        void'(queue_uniform(468));
        frame_open(FRAME);
        frame_uniform(0, 450);
        mark = frame_queue();
        void'(queue_uniform(468));
        void'(queue_uniform(300));
        wait_slot(mark + 100);
        core_reset(reset_ns);
        wait_queue();
        wait_results(3000);

        // Accesses in the first clock after the reset and 60 clocks later
        // fall in the stretched reset and are ignored. The next trk_last is
        // discarded, and an event follows it at once.
        clocks_of_clk(50);
        core_reset(reset_ns);
        void'(queue_lone_last());
        void'(queue_idle(59));
        void'(queue_lone_last());
        void'(queue_idle(139));
        void'(queue_lone_last());
        frame_open(FRAME);
        frame_uniform(0, 300);
        void'(frame_queue());
        void'(queue_uniform(468));
        wait_queue();
        wait_results(3000);

        // an event that starts in the first clock after the reset is the
        // partial one
        clocks_of_clk(50);
        core_reset(reset_ns);
        frame_open(FRAME);
        frame_uniform(0, 300);
        void'(frame_queue());
        void'(queue_uniform(468));
        void'(queue_uniform(100));
        wait_queue();
        wait_results(3000);
    endtask

    // ========================================================================
    // Run: both_resets
    // ========================================================================

    task automatic run_both_resets();
        ring_t mixed;
        int    mark;

        // both resets at their minimum length from power-up
        idle_noise = 1'b1;
        mixed      = random_ring(random_state, 1);
        bring_up(mixed, 1'b1);
        void'(queue_uniform(468));
        void'(queue_uniform(300));

        // loss of lock for 20 clocks in mid-event with rst_n high
        frame_open(FRAME);
        frame_uniform(0, 450);
        mark = frame_queue();
        void'(queue_uniform(468));
        void'(queue_uniform(468));
        wait_slot(mark + 100);
        unlock_for(20);
        wait_queue();
        wait_results(3000);

        // both resets in mid-event return every setting to its default
        frame_open(FRAME);
        frame_uniform(0, 300);
        mark = frame_queue();
        wait_slot(mark + 150);
        both_resets(reset_ns);
        ring_load_padded_background(random_ring(random_state, 1));
        frame_open(FRAME);
        frame_uniform(0, 300);
        void'(frame_queue());
        void'(queue_uniform(468));
        void'(queue_uniform(200));
        wait_queue();
        wait_results(3000);
        if (last_vertex_model[16] != 1'b0)
            bench_error("events after both resets were meant to run in epoch 0");

        // Ring reset alone while every partition status is zero, and a read
        // with ring_shift sampled at the sixth edge after the release, the
        // first one after the five ring clocks that the reset needs.
        wait_ring_idle();
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        model_ring_reset();
        #(reset_ns);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (5)
            @(posedge clk_ring);
        ring_ready_time = $realtime;
        read_status(random_ring(random_state, 1), 1'b0);

        // new coefficients accepted after the padded load
        wait_ring_idle();
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(100);
        void'(queue_uniform(468));
        void'(queue_uniform(100));
        wait_queue();
        wait_results(3000);
    endtask

    // ========================================================================
    // Run: ring_reset
    // ========================================================================

    task automatic run_ring_reset();
        ring_t settings;
        ring_t later;
        int    mark;

        // non-default PLL settings, so that a lost setting shows as lost lock
        idle_noise = 1'b1;
        settings   = random_ring(random_state, 2);
        #(reset_ns);
        rst_ring_n      = 1'b1;
        ring_ready_time = $realtime + 8.0 * ring_ns;
        #(10.0 * ring_ns);
        ring_load(settings);
        ring_update_pulse(UPDATE_REFUSED_RESET);
        wait_until(lock_ready_time);
        rst_n = 1'b1;
        model_core_reset_release();
        clocks_of_clk(20);
        monitor_on = 1'b1;
        wait_core_ready();
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(60);
        void'(queue_lone_last());
        void'(queue_idle(FRAME));
        void'(queue_uniform(468));
        void'(queue_uniform(468));

        // ring reset alone in mid-traffic, then a load from its first clock
        mark = queue_uniform(468);
        void'(queue_uniform(468));
        void'(queue_uniform(300));
        wait_slot(mark + 200);
        later = random_ring(random_state, 2);
        ring_reset(reset_ns);
        ring_load_padded_background(later);
        wait_queue();
        wait_results(3000);
        wait_ring_idle();
        ring_update_pulse(UPDATE_ACCEPTED);
        ring_update_pulse(UPDATE_REFUSED_PENDING);

        // ring reset between the weight and the association loads of the new
        // epoch's first event
        clocks_of_clk(100);
        frame_open(FRAME);
        frame_uniform(0, 300);
        mark = frame_queue();
        void'(queue_uniform(468));
        void'(queue_uniform(468));
        wait_slot(mark + 150);
        ring_reset(reset_ns);
        wait_queue();
        wait_results(3000);
        read_status(default_ring(), 1'b1);

        // test mode with the core held in reset
        test_mode_ring();
    endtask

    // ------------------------------------------------------------------------
    // Ring in test mode
    // ------------------------------------------------------------------------

    // In test mode clk_ring is clk_scan, so ring_out may change only after a
    // rising edge of clk_scan. It is sampled a quarter and three quarters of
    // a period after each rising edge, and both samples must agree. The
    // configuration bits read back are the defaults of both resets.
    task automatic test_mode_ring();
        ring_t contents;
        ring_t expected;
        logic  early;
        int    base;

        assert_both_resets();
        #(reset_ns);
        test_mode = 1'b1;
        #(reset_ns);
        rst_ring_n = 1'b1;
        repeat (10)
            @(posedge clk_scan);

        contents = '0;
        for (int n = 0; n <= RING_BITS; n++) begin
            #(scan_ns / 4.0);
            early = ring_out;
            if ($isunknown(early))
                error("ring_out is unknown in test mode");
            if (n >= 1)
                contents[RING_BITS - n] = early;
            ring_shift = (n < RING_BITS);
            ring_in    = 1'b0;
            #(scan_ns / 2.0);
            if (ring_out !== early)
                error($sformatf("test mode: ring_out changed between rising edges of clk_scan at shift %0d", n));
            @(posedge clk_scan);
        end
        ring_shift = 1'b0;

        // configuration fields
        expected = default_ring();
        for (int position = PLL_DIV; position < TOP_BITS; position++)
            if (contents[position] != expected[position])
                error($sformatf("test mode: top segment bit %0d reads %0d, expected %0d",
                                position, contents[position], expected[position]));
        for (int part = 0; part < PARTITIONS; part++) begin
            base = segment(part);
            for (int position = WGT_W1; position < SEGMENT_BITS; position++)
                if (contents[base + position] != expected[base + position])
                    error($sformatf("test mode: partition %0d bit %0d reads %0d, expected %0d",
                                    part, position, contents[base + position], expected[base + position]));
        end
    endtask

    // ========================================================================
    // Run: update_reset
    // ========================================================================

    localparam int SWEEP_CLOCKS = 24;

    // Core reset started d clocks after the ring_update sampling edge, for
    // every d across the crossing into the core. Updates alternate between a
    // fresh random set and the ring reset defaults, so that a unit left on
    // the previous set shows in the scores.
    task automatic run_update_reset();
        int delay;
        idle_noise = 1'b1;
        bring_up(random_ring(random_state, 1), 1'b0);
        void'(queue_uniform(60));
        wait_queue();
        wait_results(3000);

        for (delay = 0; delay < SWEEP_CLOCKS; delay++) begin
            if (delay % 2 == 0) begin
                ring_load(random_ring(random_state, 1));
            end else begin
                ring_reset(reset_ns);
                wait_until(ring_ready_time);
            end
            fork
                ring_update_pulse(UPDATE_ACCEPTED);
            join_none
            @(update_sampled);
            clocks_of_clk(delay);
            #(clk_ns / 3.0);
            core_reset(reset_ns);
            wait_core_ready();
            wait_ring_idle();
            void'(queue_lone_last());
            void'(queue_uniform(60));
            wait_queue();
            wait_results(3000);
            if (last_vertex_model[16] != ring_epoch_model)
                bench_error("the event after the reset was meant to run in the new epoch");
        end
    endtask

    // ========================================================================
    // Run: ring_reset_held
    // ========================================================================

    // A ring reset alone that lands while the core reset is still held, by a
    // relock or by the stretch after rst_n. The ports never overlap, so every
    // update register keeps its set and every partition stays on the top's
    // epoch. The events on the kept set and after the next accepted update
    // show both.
    task automatic run_ring_reset_held();
        ring_t loaded;
        ring_t relock;
        real   release_time;
        real   delay;

        idle_noise = 1'b1;

        // relock after a PLL settings change, rst_n high
        $display("ring_reset_held: ring reset 60 ns after rst_n rises, lock low");
        loaded = random_ring(random_state, 1);
        bring_up(loaded, 1'b0);
        held_events(2, 1'b1);
        relock = loaded;
        set_field(relock, PLL_DIV, 6, 26);
        rst_n = 1'b0;
        model_core_reset_begin();
        ring_load(relock);
        ring_update_pulse(UPDATE_REFUSED_RESET);
        rst_n        = 1'b1;
        release_time = $realtime;
        wait_until(release_time + 60.0);
        ring_reset(reset_ns);

        // The core leaves reset after lock, which the model only bounds.
        wait_until(lock_ready_time);
        model_core_reset_release();
        held_reset_tail();

        // in the stretch after rst_n
        assert_both_resets();
        #(2.0 * reset_ns);
        delay = 1.0 * random_range(10, 30);
        $display("ring_reset_held: ring reset %0.0f ns after rst_n rises", delay);
        bring_up(random_ring(random_state, 1), 1'b0);
        held_events(2, 1'b1);
        core_reset(reset_ns);
        #(delay);
        ring_reset(reset_ns);
        held_reset_tail();

        // early in the stretch, with the epoch back at 0
        assert_both_resets();
        #(2.0 * reset_ns);
        delay = 1.0 * random_range(5, 12);
        $display("ring_reset_held: ring reset %0.0f ns after rst_n rises, epoch 0", delay);
        bring_up(random_ring(random_state, 1), 1'b0);
        held_events(1, 1'b1);
        clocks_of_clk(100);
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(100);
        held_events(1, 1'b0);
        core_reset(reset_ns);
        #(delay);
        ring_reset(reset_ns);
        held_reset_tail();
    endtask

    task automatic held_events(input int count, input bit epoch);
        repeat (count)
            void'(queue_uniform(300));
        wait_queue();
        wait_results(3000);
        if (last_vertex_model[16] != epoch)
            bench_error($sformatf("ring_reset_held: the events were meant to run in epoch %0d", epoch));
    endtask

    // Empty event and three events on the kept set, then a new set whose
    // events must come out within 2,000 clocks of their trk_last. The new
    // set keeps the PLL settings, so that only the coefficients change.
    task automatic held_reset_tail();
        ring_t later;
        wait_core_ready();
        void'(queue_lone_last());
        void'(queue_idle(FRAME));
        repeat (3)
            void'(queue_uniform(300));
        wait_queue();
        wait_results(3000);

        later = random_ring(random_state, 1);
        set_field(later, PLL_DIV, 8, pll_model);
        ring_load(later);
        ring_update_pulse(UPDATE_ACCEPTED);
        clocks_of_clk(100);
        void'(queue_uniform(300));
        void'(queue_uniform(100));
        wait_queue();
        wait_results(2000);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic finish_run();
        wait_queue();
        wait_results(4000);
        clocks_of_clk(200);
        if (expect_vertex.size() != 0 || in_event)
            error("results still expected at the end of the run");
        if (events_checked == 0)
            error("no event was checked");
        $display("%0d events checked, %0d discarded by the router; %0d of %0d weights and %0d of %0d scores non-zero, %0d flags set",
                 events_checked, events_discarded, weights_nonzero, tracks_total, scores_nonzero, scores_total, flags_set);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        // +period_ns gives the first clock of the level that runs the bench
        // (clk_ref at the top, clk in the partition), so the reference period
        // is taken from +ref_ns only.
        void'($value$plusargs("ref_ns=%f", ref_ns));
        // The workload gives the activity for power, which wants every clock at
        // or below its specified rate.
        ring_ns = (test_name == "latency" || test_name == "workload") ? 20.0 : 4.0;
        void'($value$plusargs("ring_ns=%f", ring_ns));
        void'($value$plusargs("lock_ns=%f", lock_ns));
        clk_ns          = ref_ns / 27.0;
        random_state    = random_state ^ {32'(seed), ~32'(seed)};
        repeat (4)
            void'(random_word());
        lock_ready_time = lock_ns;
        ring_ready_time = 0.0;
        model_defaults();
        model_core_reset_begin();
        $display("run %s, seed %0d, clk_ref %0.3f ns, clk_ring %0.3f ns", test_name, seed, ref_ns, ring_ns);

        run_clocks();
        fork
            begin
                #(watchdog_ns);
                error($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
                $display("BENCH FAIL: watchdog");
                $finish;
            end
        join_none

        case (test_name)
            "workload":        run_workload();
            "latency":         run_latency();
            "cases":           run_cases();
            "directed":        run_directed();
            "burst":           run_burst();
            "epoch":           run_epoch();
            "bringup":         run_bringup();
            "core_reset":      run_core_reset();
            "both_resets":     run_both_resets();
            "ring_reset":      run_ring_reset();
            "update_reset":    run_update_reset();
            "ring_reset_held": run_ring_reset_held();
            default:           error({"unknown run +test=", test_name});
        endcase
        finish_run();
    end

endmodule
