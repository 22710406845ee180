// ============================================================================
// raglan_einj_tb.sv : self-checking testbench of raglan_einj
// ============================================================================
`timescale 1ns/1ps

// NUM_SLOTS is the slot count that CONFIG must read and that the model
// applies. It is not passed to the block, because the bench also runs on
// netlists, which have no parameters. A build at another count therefore
// also changes the block's default.
module raglan_einj_tb #(
    parameter int NUM_SLOTS = 4
);

    import einj_model::*;
    import einj_stimulus::*;

    // ========================================================================
    // Clocks, resets and the block
    // ========================================================================
    real          core_period_ns = 1.0;
    real          ring_period_ns = 10.0;
    logic         core_clk       = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         core_rst_n     = 1'b0;
    logic         ring_rst_n     = 1'b0;

    logic [511:0] in_data        = '0;
    logic [15:0]  in_valid       = '0;
    logic [511:0] out_data;
    logic [15:0]  out_valid;
    logic [7:0]   ring_in_data   = '0;
    logic         ring_in_valid  = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic [2:0]   ring_node_id   = '0;
    logic         test_mode      = 1'b0;
    logic [15:0]  scan_out;

    raglan_einj dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .in_data        (in_data),
        .in_valid       (in_valid),
        .out_data       (out_data),
        .out_valid      (out_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_node_id   (ring_node_id),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (16'h0000),
        .scan_out       (scan_out)
    );

    // core_paused stops the core clock low, to let ring requests time out
    bit           core_paused    = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 1.0;
        forever begin
            #(core_period_ns / 2.0);
            if (!core_paused || core_clk)
                core_clk = ~core_clk;
        end
    end

    // the ring clock runs on its own phase so that no edge meets a core edge
    initial begin
        #(3.3);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Bench state
    // ========================================================================
    string          test_name;
    longint         seed;
    einj_random     random;
    einj_reference  model;
    lane_source     source [LANES];
    longint         core_cycle;
    longint         ring_cycle;
    longint         watchdog_cycles;
    int             errors;
    int             max_errors;
    event           core_done;
    event           ring_done;

    // east pins
    int             cut_window;
    int             bare_window;
    longint         words_checked;
    longint         payload_bits;
    bit             measure_on;
    longint         measure_cycles;
    int             latency_min;
    int             latency_max;
    logic [511:0]   probe_data [$];
    longint         probe_cycle [$];
    longint         last_released_word;

    // ring
    ring_frame      tx_queue [$];
    ring_frame      tx_frame;
    int             tx_index;
    int             tx_idle;
    ring_frame      inflight [$];
    int             frame_count;
    bit             sent_valid [256];
    ring_frame      sent_frame [256];
    int             sent_index [256];
    longint         core_at_ring [256];
    bit             core_low_at_ring [256];
    bit             ring_low_at_ring [256];
    longint         ring_release_cycle;
    int             edges_after_ring;
    int             edges_after_core;
    int             handshakes;
    int             next_row;

    // table contents before a write that the model performed, by frame
    logic [63:0]    table_before [int];
    bit             known_before [int];

    // frames queued back to back and waited for together
    bit             burst_on;
    int             burst_depth;
    ring_frame      burst_frames [$];
    logic [31:0]    burst_want [$];
    bit             burst_check [$];

    // ========================================================================
    // Reporting
    // ========================================================================
    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL: [%s] core cycle %0d, ring cycle %0d: %s", test_name, core_cycle, ring_cycle, text);
        if (errors >= max_errors) begin
            $display("BENCH FAIL: [%s] stopped after %0d errors", test_name, errors);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        $display("[%s] %0d: %s", test_name, core_cycle, text);
    endfunction

    function automatic void drain_problems();
        while (model.problems.size() > 0)
            fail({"bench stimulus: ", model.problems.pop_front()});
        while (model.notes.size() > 0)
            note(model.notes.pop_front());
    endfunction

    // ========================================================================
    // East pins against the model
    // ========================================================================
    function automatic string lane_differences(logic [511:0] want, logic [15:0] want_valid);
        string text = "";
        int    shown = 0;
        if (out_valid != want_valid)
            text = $sformatf(" out_valid %04h, expected %04h;", out_valid, want_valid);
        for (int n = 0; n < LANES && shown < 4; n++)
            if (out_data[32*n +: 32] !== want[32*n +: 32]) begin
                text = {text, $sformatf(" lane %0d %08h, expected %08h (xor %08h);", n,
                        out_data[32*n +: 32], want[32*n +: 32], out_data[32*n +: 32] ^ want[32*n +: 32])};
                shown++;
            end
        return text;
    endfunction

    function automatic void check_east();
        expect_t e;
        bit      new_match;
        bit      old_match;
        bit      bare_match;

        // flops start from any value until the first reset has acted
        if (core_cycle <= 4)
            return;
        e = model.expected(core_cycle);
        new_match  = (out_valid === e.valid) && (out_data === e.data || e.loose);
        old_match  = (out_valid === e.old_valid) && (out_data === e.old_data);
        bare_match = e.bare && (out_valid === 16'hFFFF) && (out_data === e.bare_data);

        // A word released as alignment is lost may leave with its events
        // and carries cleared, and every later released word likewise.
        if (e.window && cut_window != e.window_id && bare_window == e.window_id && e.bare)
            old_match = 0;
        if (e.window && cut_window != e.window_id && !old_match && bare_match) begin
            if (bare_window != e.window_id)
                note($sformatf("released word leaves without its events as alignment is lost (window %0d)", e.window_id));
            bare_window = e.window_id;
        end else if (e.window && cut_window != e.window_id) begin
            if (old_match)
                ;
            else if (new_match) begin
                cut_window = e.window_id;
                note($sformatf("east pins changed state (window %0d), last released word %0d",
                               e.window_id, last_released_word));
            end else
                fail($sformatf("east pins in a state change (window %0d) match neither state; against the new:%s against the old:%s",
                               e.window_id, lane_differences(e.data, e.valid), lane_differences(e.old_data, e.old_valid)));
        end else if (!new_match) begin
            if (e.word >= 0)
                fail($sformatf("released word %0d (last lane presented at cycle %0d, latency %0d):%s",
                               e.word, e.source_cycle, LATENCY, lane_differences(e.data, e.valid)));
            else
                fail($sformatf("east pins:%s", lane_differences(e.data, e.valid)));
        end
        if (e.window && cut_window == e.window_id && !new_match && old_match)
            fail($sformatf("east pins went back to the old state:%s", lane_differences(e.data, e.valid)));
        if (!test_mode && scan_out !== 16'h0000)
            fail($sformatf("scan_out %04h while test_mode is low", scan_out));
        if ($isunknown(out_valid))
            fail($sformatf("out_valid %04h is unknown", out_valid));
        for (int l = 0; l < LANES; l++)
            if (out_valid[l] !== 1'b1 && out_data[32*l +: 32] !== 32'h0) begin
                fail($sformatf("east lane %0d data %08h while not valid", l, out_data[32*l +: 32]));
                break;
            end

        if (e.loose && e.word >= 0 && out_valid === 16'hFFFF) begin
            string text = model.loose_check(e.word, out_data ^ e.bare_data);
            if (text != "")
                fail($sformatf("released word %0d in overload: %s", e.word, text));
        end

        if (e.word >= 0 && new_match) begin
            words_checked++;
            last_released_word = e.word;
        end

        // latency seen at the pins: the word is looked up by its data
        if (e.word >= 0) begin
            probe_data.push_back(e.data);
            probe_cycle.push_back(e.source_cycle);
        end
        if (out_valid === 16'hFFFF && probe_data.size() > 0) begin
            for (int i = 0; i < probe_data.size() && i < 4; i++)
                if (probe_data[i] === out_data) begin
                    int latency = int'(core_cycle - probe_cycle[i]);
                    if (latency < latency_min)
                        latency_min = latency;
                    if (latency > latency_max)
                        latency_max = latency;
                    for (int k = 0; k <= i; k++) begin
                        void'(probe_data.pop_front());
                        void'(probe_cycle.pop_front());
                    end
                    break;
                end
        end
        while (probe_data.size() > 16) begin
            void'(probe_data.pop_front());
            void'(probe_cycle.pop_front());
        end

        if (measure_on) begin
            measure_cycles++;
            for (int l = 0; l < LANES; l++)
                if (out_valid[l])
                    payload_bits += 32;
        end
    endfunction

    // ========================================================================
    // Core cycle: check the east pins, drive the west pins, step the model
    // ========================================================================
    function automatic void core_tick();
        logic [511:0] data;
        logic [15:0]  valid;
        bit           word_valid;
        logic [31:0]  word;

        core_cycle++;
        if (core_cycle > watchdog_cycles) begin
            $display("BENCH FAIL: [%s] watchdog at core cycle %0d", test_name, core_cycle);
            $finish;
        end
        if (!core_rst_n)
            model.reset_seen(core_cycle);
        check_east();

        data  = '0;
        valid = '0;
        for (int l = 0; l < LANES; l++) begin
            if (source[l] == null)
                continue;
            source[l].next(word_valid, word);
            valid[l]         = word_valid;
            data[32*l +: 32] = word;
        end
        in_data  = data;
        in_valid = valid;
        model.step(core_cycle, data, valid, !core_rst_n);
        drain_problems();
    endfunction

    always @(negedge core_clk) begin
        core_tick();
        -> core_done;
    end

    // ========================================================================
    // Ring cycle: check the ring output, drive the ring input
    // ========================================================================
    function automatic bit core_low_between(longint first, longint last);
        for (longint t = first; t <= last; t++)
            if (t >= 0 && t <= ring_cycle && core_low_at_ring[t % 256])
                return 1;
        return 0;
    endfunction

    function automatic bit core_low_all(longint first, longint last);
        for (longint t = first; t <= last; t++)
            if (t < 0 || t > ring_cycle || !core_low_at_ring[t % 256])
                return 0;
        return 1;
    endfunction

    // the core side performs a request from the frame's ninth cycle
    function automatic void ring_request(ring_frame f);
        logic [7:0]  status;
        logic [31:0] read_data;
        bit          exact;
        bit          from_history;
        longint      q;
        q = f.start + 9;
        f.request_core_cycle = core_cycle;
        if (core_low_all(q - 3, q)) begin
            f.expect_status = STATUS_IN_RESET;
            return;
        end
        if (core_low_between(q - 7, q)) begin
            f.deferred = 1;
            return;
        end
        table_save(f);
        model.access(f.write, f.address, f.data, status, read_data, exact, from_history);
        f.expect_status  = status;
        f.expect_data    = read_data;
        f.expect_exact   = exact;
        f.expect_history = from_history;
    endfunction

    // table row or entry that a write changes, or -1
    function automatic int table_slot(ring_frame f);
        if (!f.write)
            return -1;
        if (f.address >= REG_PATTERN && f.address < REG_PATTERN + 16'h0800 && f.address[0])
            return (f.address - REG_PATTERN) / 2;
        if (f.address >= REG_SCHEDULE && f.address < REG_SCHEDULE + 16'h0100)
            return 1024 + f.address - REG_SCHEDULE;
        return -1;
    endfunction

    function automatic void table_save(ring_frame f);
        int slot = table_slot(f);
        if (slot < 0)
            return;
        if (slot >= 1024) begin
            table_before[f.id] = {32'h0, model.schedule[slot - 1024]};
            known_before[f.id] = model.schedule_known[slot - 1024];
        end else begin
            table_before[f.id] = model.pattern[slot / 256][slot % 256];
            known_before[f.id] = model.pattern_known[slot / 256][slot % 256];
        end
    endfunction

    // IN_RESET: the write that the model performed did not happen
    function automatic void table_undo(ring_frame f);
        int slot = table_slot(f);
        if (slot < 0 || !table_before.exists(f.id))
            return;
        if (slot >= 1024) begin
            model.schedule[slot - 1024]       = table_before[f.id][31:0];
            model.schedule_known[slot - 1024] = known_before[f.id];
        end else begin
            model.pattern[slot / 256][slot % 256]       = table_before[f.id];
            model.pattern_known[slot / 256][slot % 256] = known_before[f.id];
        end
    endfunction

    function automatic void check_read_data(ring_frame f, longint from_cycle, longint to_cycle);
        string seen;
        if (f.expect_exact && f.seen_data() !== f.expect_data)
            fail($sformatf("read of %04h returned %08h, expected %08h", f.address, f.seen_data(), f.expect_data));
        if (f.expect_history &&
            !model.register_held(f.address, f.seen_data(), from_cycle, to_cycle, seen))
            fail($sformatf("read of %04h returned %08h; the register held%s between cycles %0d and %0d",
                           f.address, f.seen_data(), seen, from_cycle, to_cycle));
    endfunction

    function automatic void check_response(ring_frame f);
        logic [7:0]  status;
        logic [31:0] read_data;
        bit          exact;
        bit          from_history;
        longint      from_cycle;
        longint      to_cycle;
        if (!f.own || f.custom || f.cut)
            return;
        status     = f.seen[7];
        from_cycle = core_at_ring[(f.start + 8) % 256] - SAMPLE_SLACK;
        to_cycle   = core_at_ring[(f.start + 15) % 256] + SAMPLE_SLACK;
        if (status != STATUS_IN_RESET)
            handshakes++;

        if (f.deferred) begin
            if (status == STATUS_IN_RESET)
                return;
            if (status != STATUS_OK) begin
                fail($sformatf("frame %0d to %04h near a core reset: status %02h, expected OK or IN_RESET",
                               f.id, f.address, status));
                return;
            end
            // performed after the reset: it counts now
            model.access(f.write, f.address, f.data, status, read_data, exact, from_history);
            f.expect_data    = read_data;
            f.expect_exact   = exact;
            f.expect_history = from_history;
            if (!f.write)
                check_read_data(f, from_cycle, core_cycle);
            return;
        end

        if (status != f.expect_status &&
            !(status == STATUS_IN_RESET && core_low_between(f.start + 9, f.start + 15))) begin
            fail($sformatf("frame %0d %s %04h data %08h: status %02h, expected %02h",
                           f.id, f.write ? "write" : "read", f.address, f.data, status, f.expect_status));
            return;
        end
        // a core reset dropped the request, so the tables must read as before
        if (status == STATUS_IN_RESET && status != f.expect_status)
            table_undo(f);
        table_before.delete(f.id);
        known_before.delete(f.id);
        if (status == STATUS_OK && !f.write)
            check_read_data(f, from_cycle, to_cycle);
    endfunction

    function automatic void ring_check_output();
        longint     s;
        ring_frame  f;
        int         index;
        bit         want_valid;
        s = ring_cycle - RING_DELAY;
        if (ring_cycle <= 3)
            return;

        if (ring_out_valid !== 1'b1 && ring_out_data !== 8'h00) begin
            fail($sformatf("ring output valid %b data %02h", ring_out_valid, ring_out_data));
            return;
        end

        // ring reset: output low from two cycles after the reset is seen
        if (ring_low_at_ring[ring_cycle % 256] && ring_low_at_ring[(ring_cycle - 1) % 256] &&
            ring_low_at_ring[(ring_cycle - 2) % 256]) begin
            if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
                fail($sformatf("ring output valid %b data %02h during ring reset", ring_out_valid, ring_out_data));
            return;
        end
        // nothing to forward
        if (s < 0 || !sent_valid[s % 256]) begin
            if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
                fail($sformatf("ring output valid %b data %02h where nothing was forwarded",
                               ring_out_valid, ring_out_data));
            return;
        end

        // a frame cut by a ring reset may leave only until the reset has
        // cleared the output, and never whole
        f     = sent_frame[s % 256];
        index = sent_index[s % 256];
        if (f.cut) begin
            if (ring_out_valid === 1'b1 && !recent_ring_fall())
                fail($sformatf("frame %0d cut by a ring reset: byte %0d left after the reset", f.id, index));
            if (ring_out_valid === 1'b1) begin
                f.seen[index]       = ring_out_data;
                f.seen_valid[index] = 1;
                if (index == 7 && f.seen_valid[0] && f.seen_valid[1] && f.seen_valid[2] && f.seen_valid[3] &&
                    f.seen_valid[4] && f.seen_valid[5] && f.seen_valid[6])
                    fail($sformatf("frame %0d cut by a ring reset left the node whole", f.id));
            end
            return;
        end
        want_valid = f.forward;
        if (ring_out_valid !== want_valid) begin
            if (f.reported)
                return;
            f.reported = 1;
            fail($sformatf("frame %0d (%0d bytes, byte 0 %02h, address %04h, in at ring cycle %0d, %0d cycles after the last ring reset) byte %0d: ring output valid %b, expected %b (delay %0d)",
                           f.id, f.bytes.size(), f.bytes[0], f.address, f.start, f.start - ring_release_cycle,
                           index, ring_out_valid, want_valid, RING_DELAY));
            return;
        end
        if (!want_valid) begin
            if (ring_out_data !== 8'h00)
                fail($sformatf("ring output data %02h while not valid", ring_out_data));
            return;
        end
        f.seen[index]       = ring_out_data;
        f.seen_valid[index] = 1;
        if ((!f.own || index < 3) && ring_out_data !== f.bytes[index])
            fail($sformatf("frame %0d byte %0d left as %02h, arrived as %02h",
                           f.id, index, ring_out_data, f.bytes[index]));
        if (index == 7) begin
            f.done = 1;
            if (f.own && f.seen_valid[3] && f.seen_valid[4] && f.seen_valid[5] && f.seen_valid[6] &&
                (f.seen[7] inside {STATUS_BAD_ADDRESS, STATUS_REFUSED, STATUS_IN_RESET, STATUS_TIMEOUT} ||
                 (f.seen[7] == STATUS_OK && f.write)) &&
                f.seen_data() !== {f.bytes[3], f.bytes[4], f.bytes[5], f.bytes[6]})
                fail($sformatf("frame %0d to %04h status %02h changed its data bytes to %08h from %08h",
                               f.id, f.address, f.seen[7], f.seen_data(),
                               {f.bytes[3], f.bytes[4], f.bytes[5], f.bytes[6]}));
            check_response(f);
        end
    endfunction

    // ring_rst_n is low, and fell less than three ring cycles ago because
    // the output is already checked low after that
    function automatic bit recent_ring_fall();
        return ring_low_at_ring[ring_cycle % 256];
    endfunction

    function automatic void ring_tick();
        bit         valid;
        logic [7:0] data;

        ring_cycle++;
        core_at_ring[ring_cycle % 256]     = core_cycle;
        core_low_at_ring[ring_cycle % 256] = !core_rst_n;
        ring_low_at_ring[ring_cycle % 256] = !ring_rst_n;
        if (ring_rst_n && ring_low_at_ring[(ring_cycle - 1) % 256])
            ring_release_cycle = ring_cycle;

        // a ring reset cuts every frame still inside the node
        if (!ring_rst_n) begin
            foreach (inflight[i])
                if (inflight[i].start + 19 > ring_cycle)
                    inflight[i].cut = 1;
            handshakes = 0;
        end

        ring_check_output();

        // requests from complete frames
        foreach (inflight[i])
            if (inflight[i].own && !inflight[i].custom && !inflight[i].cut &&
                inflight[i].start + 9 == ring_cycle)
                ring_request(inflight[i]);

        // next byte in
        valid = 0;
        data  = '0;
        if (tx_frame == null && tx_queue.size() > 0 && tx_idle >= 1 && ring_cycle >= tx_queue[0].not_before) begin
            tx_frame       = tx_queue.pop_front();
            tx_index       = 0;
            tx_frame.start = ring_cycle;
            tx_frame.sent  = 1;
            inflight.push_back(tx_frame);
        end
        if (tx_frame != null) begin
            valid = 1;
            data  = tx_frame.bytes[tx_index];
            if (!ring_rst_n)
                tx_frame.cut = 1;
            sent_valid[ring_cycle % 256] = tx_frame.forward || tx_frame.cut;
            sent_frame[ring_cycle % 256] = tx_frame;
            sent_index[ring_cycle % 256] = tx_index;
            tx_index++;
            if (tx_index == tx_frame.bytes.size())
                tx_frame = null;
            tx_idle = 0;
        end else begin
            sent_valid[ring_cycle % 256] = 0;
            sent_frame[ring_cycle % 256] = null;
            tx_idle++;
        end
        ring_in_valid = valid;
        ring_in_data  = data;

        while (inflight.size() > 0 && (inflight[0].done || inflight[0].start + 30 < ring_cycle))
            void'(inflight.pop_front());
    endfunction

    always @(negedge ring_clk) begin
        ring_tick();
        -> ring_done;
    end

    // ring_clk rising edges since each reset pin rose
    always @(posedge ring_clk) begin
        edges_after_ring = ring_rst_n ? edges_after_ring + 1 : 0;
        edges_after_core = core_rst_n ? edges_after_core + 1 : 0;
    end

    // First ring cycle in which a frame may start after the resets: its
    // first byte must be sampled at the fourth edge after ring_rst_n rose
    // and at the second after core_rst_n rose. Called just after a ring cycle.
    function automatic longint first_frame_cycle();
        int ahead = 1;
        if (3 - edges_after_ring > ahead)
            ahead = 3 - edges_after_ring;
        if (1 - edges_after_core > ahead)
            ahead = 1 - edges_after_core;
        return ring_cycle + ahead;
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================
    task automatic wait_core(int cycles);
        repeat (cycles) @(core_done);
    endtask

    task automatic wait_ring(int cycles);
        repeat (cycles) @(ring_done);
    endtask

    task automatic wait_state(block_state_t state, int limit, string what);
        int waited = 0;
        while (model.state != state) begin
            @(core_done);
            waited++;
            if (waited > limit) begin
                fail($sformatf("model never reached %s (%s)", state.name(), what));
                return;
            end
        end
    endtask

    task automatic wait_active(int limit);
        int waited = 0;
        while (model.current == null || !model.current.active) begin
            @(core_done);
            waited++;
            if (waited > limit) begin
                fail("injection never became active in the model");
                return;
            end
        end
    endtask

    // ========================================================================
    // Ring accesses
    // ========================================================================
    function automatic ring_frame new_frame(logic [3:0] command, logic [2:0] node, logic [15:0] address,
                                            logic [31:0] data);
        ring_frame f;
        f = new(frame_count++);
        f.make(command, node, address, data, 8'(random.below(256)));
        f.forward = 1;
        f.own     = (command == COMMAND_READ || command == COMMAND_WRITE) && node == ring_node_id;
        return f;
    endfunction

    task automatic send_frame(ring_frame f);
        tx_queue.push_back(f);
    endtask

    task automatic finish_frame(ring_frame f);
        int waited = 0;
        int limit  = 2000 + 10 * tx_queue.size();
        while (!f.done && !(f.sent && f.start + 24 < ring_cycle)) begin
            @(ring_done);
            waited++;
            if (waited > limit) begin
                fail($sformatf("frame %0d to %04h never left the node", f.id, f.address));
                return;
            end
        end
        if (f.own && f.forward && !f.cut && !f.done && !f.reported)
            fail($sformatf("frame %0d to %04h did not come back", f.id, f.address));
    endtask

    // In a burst an access returns once its frame is queued, and its
    // read data is checked against the model only.
    task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic [7:0] status);
        ring_frame f;
        f = new_frame(write ? COMMAND_WRITE : COMMAND_READ, ring_node_id, address, data);
        send_frame(f);
        if (burst_on) begin
            burst_frames.push_back(f);
            burst_want.push_back('0);
            burst_check.push_back(0);
            read_data = '0;
            status    = '0;
            return;
        end
        finish_frame(f);
        read_data = f.seen_data();
        status    = f.seen[7];
    endtask

    // Frames of a burst leave nine ring cycles apart, which the node takes
    // in order, so a burst saves the idle ring cycles between accesses.
    function automatic void burst_begin();
        burst_on = 1;
        burst_depth++;
    endfunction

    task automatic burst_end();
        burst_depth--;
        if (burst_depth > 0)
            return;
        burst_on = 0;
        foreach (burst_frames[i]) begin
            finish_frame(burst_frames[i]);
            if (burst_check[i] && burst_frames[i].seen_data() !== burst_want[i])
                fail($sformatf("register %04h reads %08h, expected %08h", burst_frames[i].address,
                               burst_frames[i].seen_data(), burst_want[i]));
        end
        burst_frames.delete();
        burst_want.delete();
        burst_check.delete();
    endtask

    task automatic reg_read(logic [15:0] address, output logic [31:0] value);
        logic [7:0] status;
        reg_access(0, address, random.word(), value, status);
    endtask

    task automatic reg_write(logic [15:0] address, logic [31:0] value);
        logic [31:0] unused;
        logic [7:0]  status;
        reg_access(1, address, value, unused, status);
    endtask

    task automatic reg_expect(logic [15:0] address, logic [31:0] want);
        logic [31:0] value;
        reg_read(address, value);
        if (burst_on) begin
            burst_want[$]  = want;
            burst_check[$] = 1;
        end else if (value !== want)
            fail($sformatf("register %04h reads %08h, expected %08h", address, value, want));
    endtask

    // every table row and entry written so far, as many as asked
    task automatic read_tables(int most);
        logic [31:0] value;
        int          count = 0;
        burst_begin();
        for (int r = 0; r < 256; r++)
            for (int b = 0; b < 4; b++)
                if (model.pattern_known[b][r] && count < most) begin
                    reg_read(16'(REG_PATTERN + 512 * b + 2 * r), value);
                    reg_read(16'(REG_PATTERN + 512 * b + 2 * r + 1), value);
                    count++;
                end
        for (int e = 0; e < 256; e++)
            if (model.schedule_known[e] && count < most) begin
                reg_read(16'(REG_SCHEDULE + e), value);
                count++;
            end
        burst_end();
    endtask

    task automatic read_all_registers();
        logic [31:0] value;
        burst_begin();
        for (int a = 0; a <= REG_LAST; a++)
            if (model.register_exists(a))
                reg_read(16'(a), value);
        burst_end();
    endtask


    // one more read when needed so that the handshake count has the parity asked for
    task automatic handshake_parity(bit odd);
        logic [31:0] value;
        if ((handshakes % 2) != odd)
            reg_read(REG_ID, value);
    endtask

    // ========================================================================
    // Tables
    // ========================================================================
    function automatic logic [20:0] event_field(int position, logic [9:0] value, bit last);
        return {last, value, 10'(position)};
    endfunction

    task automatic load_pattern(int first_row, int positions [$], logic [9:0] values [$]);
        logic [63:0] rows [int];
        int          row;
        int          bank;
        int          slot;
        int          key;
        ring_frame   last;
        for (int e = 0; e < positions.size(); e++) begin
            row  = (first_row + e / model.num_slots) % 256;
            bank = e % 4;
            slot = (e / 4) % (model.num_slots / 4);
            key  = 4 * row + bank;
            if (!rows.exists(key))
                rows[key] = '0;
            rows[key][21*slot +: 21] = event_field(positions[e], values[e], e == positions.size() - 1);
        end
        // frames back to back, nine ring cycles apart
        foreach (rows[k]) begin
            last = new_frame(COMMAND_WRITE, ring_node_id, 16'(REG_PATTERN + 512 * (k % 4) + 2 * (k / 4)),
                             rows[k][31:0]);
            send_frame(last);
            last = new_frame(COMMAND_WRITE, ring_node_id, 16'(REG_PATTERN + 512 * (k % 4) + 2 * (k / 4) + 1),
                             rows[k][63:32]);
            send_frame(last);
        end
        if (last != null && burst_on) begin
            burst_frames.push_back(last);
            burst_want.push_back('0);
            burst_check.push_back(0);
        end else if (last != null)
            finish_frame(last);
    endtask

    // patterns take whole row sets, as many as their events need
    task automatic add_pattern(int positions [$], logic [9:0] values [$], output int row);
        row       = next_row;
        next_row += (positions.size() + model.num_slots - 1) / model.num_slots;
        load_pattern(row, positions, values);
    endtask

    function automatic logic [31:0] schedule_entry(int pattern_row, bit none, int count, int next);
        return {8'(next), 3'b000, 12'(count), none, 8'(pattern_row)};
    endfunction

    task automatic load_schedule(int entry, int pattern_row, bit none, int count, int next);
        reg_write(16'(REG_SCHEDULE + entry), schedule_entry(pattern_row, none, count, next));
    endtask

    function automatic logic [9:0] nonzero_value();
        logic [9:0] value;
        do
            value = 10'(random.below(1024));
        while (value == 0);
        return value;
    endfunction

    function automatic bit near_used(bit [SYMBOLS/4-1:0] used, int s);
        for (int d = -3; d <= 3; d++)
            if (s + d >= 0 && s + d < SYMBOLS / 8 && used[s + d])
                return 1;
        return 0;
    endfunction

    // Ascending positions whose lane symbols are at least four apart, so
    // that a pattern has at most one due event in any word at either
    // interleave and every word fits in four slots.
    function automatic void random_positions(int count, ref int positions [$]);
        bit [SYMBOLS/4-1:0] used;
        int s;
        int tries;
        used = '0;
        positions.delete();
        for (int i = 0; i < count; i++) begin
            tries = 0;
            do begin
                s = random.below(SYMBOLS / 8);
                tries++;
            end while (near_used(used, s) && tries < 1000);
            used[s] = 1;
        end
        // symbol s of 16/W lanes holds positions (16/W)s .. (16/W)s + 16/W - 1
        for (int i = 0; i < SYMBOLS / 8; i++)
            if (used[i])
                positions.push_back(8 * i + random.below(8));
    endfunction

    function automatic void random_values(int count, ref logic [9:0] values [$]);
        values.delete();
        for (int i = 0; i < count; i++)
            values.push_back(nonzero_value());
    endfunction

    // ========================================================================
    // Lanes
    // ========================================================================
    // west lane l carries PCS lane permutation[l] with its own offset and lead
    task automatic setup_lanes(bit shuffle, int offsets [LANES], int leads [LANES], int cadence);
        int permutation [LANES];
        int pick;
        int swap;
        for (int l = 0; l < LANES; l++)
            permutation[l] = l;
        if (shuffle)
            for (int l = LANES - 1; l > 0; l--) begin
                pick              = random.below(l + 1);
                swap              = permutation[l];
                permutation[l]    = permutation[pick];
                permutation[pick] = swap;
            end
        for (int l = 0; l < LANES; l++) begin
            source[l]            = new(permutation[l], offsets[l], seed * 64 + l);
            source[l].word_index = 100 + leads[l];
            source[l].cadence    = cadence;
        end
        note($sformatf("lanes: pcs %p offsets %p leads %p cadence %0d", permutation, offsets, leads, cadence));
    endtask

    function automatic int west_of(int pcs);
        for (int l = 0; l < LANES; l++)
            if (source[l].pcs_lane == pcs)
                return l;
        return -1;
    endfunction

    task automatic run_lanes(bit on);
        for (int l = 0; l < LANES; l++)
            source[l].running = on;
    endtask

    task automatic stall_all(bit on);
        for (int l = 0; l < LANES; l++)
            source[l].stall = on;
    endtask

    task automatic set_cadence(int cadence);
        for (int l = 0; l < LANES; l++)
            source[l].cadence = cadence;
    endtask

    task automatic set_period(int period);
        for (int l = 0; l < LANES; l++)
            source[l].period = period;
    endtask

    // In a cycle this many words ahead, every full-rate lane is at least
    // margin words from a marker word and all lanes are in one AM period,
    // so that lanes searching from then on lock in order of arrival.
    function automatic bit markers_clear(int ahead, int margin);
        longint index;
        longint position;
        longint marker_word;
        marker_word = -1;
        for (int l = 0; l < LANES; l++) begin
            if (source[l] == null)
                continue;
            index    = source[l].word_index + (source[l].running ? ahead : 0);
            position = source[l].marker_position(index);
            if (position < margin || source[l].spacing(index) - position < margin)
                return 0;
            if (marker_word >= 0 && index - position != marker_word)
                return 0;
            marker_word = index - position;
        end
        return 1;
    endfunction

    task automatic wait_markers_clear(int ahead, int margin);
        int waited = 0;
        while (!markers_clear(ahead, margin)) begin
            @(core_done);
            waited++;
            if (waited > 4000) begin
                fail("no marker-free slot found for a reset");
                return;
            end
        end
    endtask

    // stall every lane while CTRL is written, so that the write meets a known word
    task automatic write_ctrl_quiet(logic [31:0] value);
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, value);
        wait_core(4);
        stall_all(0);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    task automatic reset_both(int length_ns);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(length_ns);
        @(ring_done);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_ring(2);
    endtask

    // core reset of the minimum length, released at a ring cycle boundary
    task automatic core_reset_pulse();
        @(ring_done);
        core_rst_n = 1'b0;
        wait_ring(5);
        core_rst_n = 1'b1;
    endtask

    task automatic ring_reset_pulse();
        @(ring_done);
        ring_rst_n = 1'b0;
        wait_ring(5);
        ring_rst_n = 1'b1;
    endtask

    // ========================================================================
    // Common start of every run
    // ========================================================================
    task automatic start_run(int node, int offsets [LANES], int leads [LANES], bit shuffle, int cadence);
        ring_frame f;
        ring_node_id = 3'(node);
        setup_lanes(shuffle, offsets, leads, cadence);
        reset_both(60);
        wait_core(20);

        // slot count of the build
        f = new_frame(COMMAND_READ, ring_node_id, REG_CONFIG, 32'h0);
        f.custom = 1;
        send_frame(f);
        finish_frame(f);
        handshakes++;
        if (f.seen[7] != STATUS_OK || f.seen_data() != 32'(NUM_SLOTS))
            fail($sformatf("CONFIG read: status %02h value %08h, expected %0d slots", f.seen[7], f.seen_data(),
                           NUM_SLOTS));
        note($sformatf("%0d slots", model.num_slots));
    endtask

    function automatic void random_offsets(ref int offsets [LANES]);
        for (int l = 0; l < LANES; l++)
            offsets[l] = random.below(32);
    endfunction

    // The last-arriving lane leads the others by at least three words, so
    // that no other marker word is near its lock decision.
    function automatic void random_leads(int most, ref int leads [LANES]);
        int last;
        for (int l = 0; l < LANES; l++)
            leads[l] = 3 + random.below(most - 2);
        last        = random.below(LANES);
        leads[last] = 0;
    endfunction

    function automatic int last_of(int leads [LANES]);
        for (int l = 0; l < LANES; l++)
            if (leads[l] == 0)
                return l;
        return 0;
    endfunction

    function automatic int last_lane();
        int lane = 0;
        for (int l = 0; l < LANES; l++)
            if (source[l].word_index < source[lane].word_index)
                lane = l;
        return lane;
    endfunction

    task automatic align_lanes();
        run_lanes(1);
        wait_state(BLOCK_ALIGNED, 6000, "first alignment");
        note("aligned");
    endtask

    task automatic check_counters(longint applied_low, longint over_want, longint late_want);
        logic [31:0] applied;
        logic [31:0] over;
        logic [31:0] late;
        ring_frame   f [3];

        stall_all(1);
        wait_core(16);
        f[0] = new_frame(COMMAND_READ, ring_node_id, REG_APPLIED, random.word());
        f[1] = new_frame(COMMAND_READ, ring_node_id, REG_OVER_SLOTS, random.word());
        f[2] = new_frame(COMMAND_READ, ring_node_id, REG_LATE, random.word());
        foreach (f[i])
            send_frame(f[i]);
        foreach (f[i])
            finish_frame(f[i]);
        applied = f[0].seen_data();
        over    = f[1].seen_data();
        late    = f[2].seen_data();
        stall_all(0);
        note($sformatf("APPLIED %0d OVER_SLOTS %0d LATE %0d", applied, over, late));
        if (applied < applied_low)
            fail($sformatf("APPLIED %0d, expected at least %0d", applied, applied_low));
        if (over_want >= 0 && over != over_want)
            fail($sformatf("OVER_SLOTS %0d, expected %0d", over, over_want));
        if (late_want >= 0 && late != late_want)
            fail($sformatf("LATE %0d, expected %0d", late, late_want));
    endtask

    // ========================================================================
    // Shared set-ups
    // ========================================================================
    // two-way schedule with a pattern on every codeword of both ways
    task automatic load_random_two_way(int first_entry);
        int         positions [$];
        logic [9:0] values [$];
        int         row_a;
        int         row_b;
        int         row_c;
        burst_begin();
        random_positions(6, positions);
        random_values(6, values);
        add_pattern(positions, values, row_a);
        random_positions(5, positions);
        random_values(5, values);
        add_pattern(positions, values, row_b);
        random_positions(4, positions);
        random_values(4, values);
        add_pattern(positions, values, row_c);
        load_schedule(first_entry,     row_a, 0, 3, first_entry + 1);
        load_schedule(first_entry + 1, row_c, 0, 2, first_entry);
        load_schedule(first_entry + 2, row_b, 0, 0, first_entry + 2);
        reg_write(REG_SCHED_START, {16'h0000, 8'(first_entry + 2), 8'(first_entry)});
        burst_end();
    endtask

    // ========================================================================
    // workload: every lane at full rate, two-way injection on every codeword
    // ========================================================================
    task automatic test_workload();
        int     offsets [LANES];
        int     leads [LANES];
        real    gbps;

        random_offsets(offsets);
        random_leads(40, leads);
        start_run(1, offsets, leads, 1, 0);
        run_lanes(1);
        load_random_two_way(0);
        wait_state(BLOCK_ALIGNED, 6000, "alignment");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(64);

        latency_min    = 1000;
        latency_max    = 0;
        payload_bits   = 0;
        measure_cycles = 0;
        measure_on     = 1;
        wait_core(5000);
        measure_on     = 0;

        check_counters(1, 0, 0);
        read_all_registers();

        gbps = real'(payload_bits) / (real'(measure_cycles) * core_period_ns);
        note($sformatf("%0d payload bits in %0d cycles, latency %0d to %0d cycles",
                       payload_bits, measure_cycles, latency_min, latency_max));
        if (gbps < 425.0)
            fail($sformatf("east payload rate %.1f Gb/s is below 425", gbps));
        if (latency_max != LATENCY || latency_min != LATENCY)
            fail($sformatf("latency %0d to %0d cycles, specified %0d", latency_min, latency_max, LATENCY));
        $display("FIGURE gbps %.1f", gbps);
        $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    // ========================================================================
    // skew: lane rate with gaps, skew to 120 ns, the 124-word limit and 125
    // ========================================================================
    function automatic int leading_lane();
        int most = -1;
        int lane = 0;
        for (int l = 0; l < LANES; l++)
            if (model.current.queue[l].size() > most) begin
                most = model.current.queue[l].size();
                lane = l;
            end
        return lane;
    endfunction

    task automatic hold_others(int leader, int cycles);
        for (int l = 0; l < LANES; l++)
            if (l != leader)
                source[l].hold += cycles;
    endtask

    task automatic test_skew();
        int          offsets [LANES];
        int          leads [LANES];
        int          leader;
        int          lead;
        logic [31:0] value;

        random_offsets(offsets);
        random_leads(90, leads);
        leads[(last_of(leads) + 1 + random.below(LANES - 1)) % LANES] = 100;
        start_run(2, offsets, leads, 1, 6);
        run_lanes(1);
        load_random_two_way(20);
        wait_state(BLOCK_ALIGNED, 8000, "alignment at lane rate");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(3000);
        reg_read(REG_MAX_LEAD, value);
        note($sformatf("MAX_LEAD %0d at lane rate", value));
        check_counters(1, 0, 0);

        // full rate, then the leading lane at exactly 124 words
        set_cadence(0);
        wait_core(40);
        leader = leading_lane();
        lead   = model.current.lead();
        note($sformatf("lane %0d leads by %0d words at full rate", leader, lead));
        hold_others(leader, LEAD_LIMIT - lead);
        wait_core(LEAD_LIMIT - lead + 40);
        if (model.current.lead() != LEAD_LIMIT)
            fail($sformatf("bench could not set a lead of %0d (model %0d)", LEAD_LIMIT, model.current.lead()));
        wait_core(600);
        reg_expect(REG_ERRORS, 32'h0);
        reg_expect(REG_MAX_LEAD, LEAD_LIMIT);
        reg_expect(REG_STATUS, 32'h7);

        // one more word of lead while every lane is clear of its markers
        while (!(source[leader].words_since_marker() >= 150 && source[leader].words_since_marker() <= 170))
            @(core_done);
        hold_others(leader, 1);
        wait_core(4);
        if (!model.error_skew)
            fail("bench could not reach a lead of 125 words");
        source[leader].hold += 6;
        wait_core(20);
        wait_state(BLOCK_ALIGNED, 2000, "realignment after the skew error");
        note("realigned after the skew error");
        wait_core(800);
        reg_expect(REG_ERRORS, 32'h1);
        reg_read(REG_MAX_LEAD, value);
        reg_write(REG_ERRORS, 32'h1);
        reg_expect(REG_ERRORS, 32'h0);
        wait_active(1000);
        wait_core(1200);
        check_counters(1, 0, 0);

        // leading lanes that lock after the lagging lane
        generation_start(92, 1);
        foreach (errored_lags[i])
            generation_start(errored_lags[i], 0);
    endtask

    // ========================================================================
    // Leading lanes that lock last, just after a marker generation that
    // the lagging lane has still to receive
    // ========================================================================
    int          errored_lags [3] = '{5, 31, 60};
    int          aligning_entries;
    logic [15:0] previous_out_valid;

    // at full rate only the entry into aligning takes every out_valid bit low
    always @(negedge core_clk) begin
        if (previous_out_valid === 16'hFFFF && out_valid === 16'h0000)
            aligning_entries++;
        previous_out_valid = out_valid;
    end

    // With by_reset, both resets are released while the lanes run, between
    // the leading lanes' first markers and the lagging lane's, so the
    // leading lanes lock on their second and third. Otherwise one leading
    // lane loses its first two markers to bit errors and locks on its third
    // and fourth. Every lane must still start at one marker generation.
    task automatic generation_start(int lag, bit by_reset);
        int offsets [LANES];
        int leads [LANES];
        int lagging;
        int errored;

        run_lanes(0);
        wait_core(20);
        random_offsets(offsets);
        lagging = random.below(LANES);
        errored = (lagging + 1 + random.below(LANES - 1)) % LANES;
        for (int l = 0; l < LANES; l++)
            leads[l] = lag;
        leads[lagging] = 0;
        setup_lanes(1, offsets, leads, 0);
        note($sformatf("lane %0d lags by %0d words, %s", lagging, lag,
                       by_reset ? "resets released while the lanes run" : $sformatf("lane %0d misses two markers", errored)));

        // the leading lanes' first marker word is 155 - lag words ahead
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        if (by_reset) begin
            run_lanes(1);
            wait_core(155 - lag / 2);
            @(ring_done);
        end else begin
            source[errored].miss_markers = 2;
            wait_core(60);
        end
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_ring(2);
        aligning_entries = 0;
        run_lanes(1);

        wait_state(BLOCK_ALIGNED, 3000, "alignment at one marker generation");
        wait_core(3 * MIN_AM_PERIOD);
        reg_expect(REG_ERRORS, 32'h0);
        reg_expect(REG_STATUS, 32'h1);
        if (aligning_entries != 1)
            fail($sformatf("block entered aligning %0d times, expected once", aligning_entries));
    endtask

    // ========================================================================
    // relock: last lane at offsets 17, 31 and 0 with forced relocks
    // ========================================================================
    task automatic test_relock();
        int          offsets [LANES];
        int          leads [LANES];
        int          last;
        int          targets [3] = '{17, 31, 0};
        logic [31:0] value;

        random_offsets(offsets);
        last = random.below(LANES);
        for (int l = 0; l < LANES; l++)
            leads[l] = 20 + random.below(40);
        leads[last]   = 0;
        offsets[last] = 0;
        start_run(4, offsets, leads, 1, 6);
        run_lanes(1);
        load_random_two_way(40);
        wait_state(BLOCK_ALIGNED, 8000, "alignment");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        latency_min = 1000;
        latency_max = 0;
        wait_core(600);
        note($sformatf("last lane %0d at offset %0d: latency %0d to %0d cycles", last,
                       source[last].offset, latency_min, latency_max));

        foreach (targets[t]) begin
            source[last].break_markers = 1;
            wait_state(BLOCK_UNLOCKED, 4000, "loss of lock on the last lane");
            source[last].offset        = targets[t];
            source[last].break_markers = 0;
            wait_state(BLOCK_ALIGNED, 4000, "relock");
            latency_min = 1000;
            latency_max = 0;
            wait_active(2000);
            wait_core(400);
            reg_read(REG_AM_OFFSET + 16'(last / 4), value);
            note($sformatf("last lane %0d at offset %0d: latency %0d to %0d cycles, AM_OFFSET word %08h",
                           last, targets[t], latency_min, latency_max, value));
            if (latency_min != LATENCY || latency_max != LATENCY)
                fail($sformatf("latency %0d to %0d cycles after relock at offset %0d",
                               latency_min, latency_max, targets[t]));
        end
        check_counters(1, 0, 0);

        // two missing markers in a row on every lane keep lock, also
        // twice with one marker between
        for (int round = 0; round < 2; round++) begin
            for (int l = 0; l < LANES; l++)
                source[l].miss_markers = 2;
            wait_core(4 * MIN_AM_PERIOD);
            reg_expect(REG_LOCK, 32'h0000_FFFF);
            reg_expect(REG_STATUS, 32'h7);
        end
        check_counters(1, 0, 0);

        lane_map_rounds(32, 3);
    endtask

    // Every west lane takes every lane number, every AM offset and a spread
    // of leads, each after a core reset, while one way's codewords carry an
    // error on every lane symbol. In the short rounds that follow, every lane
    // but the last leads by three to five words, so that every lane also has
    // words released from the deep end of the window. The wider leads reach
    // it only where the idle words happen to fall.
    task automatic lane_map_rounds(int rounds, int short_rounds);
        int          dense_two;
        int          dense_four;
        int          last;
        int          lead;
        int          way;
        longint      base;
        logic [31:0] start;
        logic [31:0] value;

        // The lanes stop for the table loads, which take about 25,000
        // cycles of ring time, because a stopped data path simulates faster.
        stop_injection();
        run_lanes(0);
        burst_begin();
        load_dense(0, dense_two);
        load_dense(1, dense_four);
        load_schedule(100, dense_two, 0, 0, 100);
        load_schedule(101, dense_four, 0, 0, 101);
        load_schedule(102, 0, 1, 0, 102);
        burst_end();
        for (int r = 0; r < rounds + short_rounds; r++) begin
            // lanes stopped and placed 40 to 80 words before a marker
            run_lanes(0);
            wait_core(40);
            base = 0;
            for (int l = 0; l < LANES; l++)
                if (source[l].word_index > base)
                    base = source[l].word_index;
            base = (base / MIN_AM_PERIOD + 2) * MIN_AM_PERIOD - 80;
            last = r % LANES;
            for (int l = 0; l < LANES; l++) begin
                if (l == last)
                    lead = 0;
                else if (r < rounds)
                    lead = 3 + (5 * l + 3 * r) % 38;
                else
                    lead = 3 + (l + r) % 3;
                source[l].set_lane((l + r) % LANES);
                source[l].offset       = (5 * l + 11 * r) % 32;
                source[l].word_index   = base + lead;
                source[l].miss_markers = 0;
            end
            core_reset_pulse();

            // Two-way with way 0 or 1 dense, or four-way with one way dense.
            // Both writes are performed while the lanes are still locking.
            way = (r % 4 < 2) ? r % 4 : ((r / 4) + 2 * (r % 4 - 2)) % 4;
            start = 32'h6666_6666;
            start[8*way +: 8] = (r % 4 < 2) ? 8'd100 : 8'd101;
            run_lanes(1);
            burst_begin();
            reg_write(REG_SCHED_START, start);
            reg_write(REG_CTRL, (r % 4 < 2) ? 32'h1 : 32'h3);
            burst_end();
            if (model.state != BLOCK_UNLOCKED || !model.enable)
                fail("bench: lane map registers written after the lanes locked");
            wait_state(BLOCK_ALIGNED, 6000, "alignment after a new lane map");
            wait_active(2000);
            burst_begin();
            reg_read(16'(REG_LANE_ID + r % 2), value);
            reg_read(16'(REG_AM_OFFSET + r % 4), value);
            wait_core(120);
            burst_end();
        end
        check_counters(1, 0, 0);
    endtask

    // ========================================================================
    // interleave: pooled slots at two-way and four-way, group boundaries
    // ========================================================================
    task automatic load_span(int first, int last, output int row);
        int         positions [$];
        logic [9:0] values [$];
        for (int p = first; p <= last; p++)
            positions.push_back(p);
        random_values(positions.size(), values);
        add_pattern(positions, values, row);
    endtask

    task automatic load_list(int positions [$], output int row);
        logic [9:0] values [$];
        random_values(positions.size(), values);
        add_pattern(positions, values, row);
    endtask

    // one event on every lane symbol of a codeword, so that every word
    // has three or four due events of the way
    task automatic load_dense(bit four, output int row, input int symbols = SYMBOLS);
        int positions [$];
        int lanes = four ? 4 : 8;
        for (int s = 0; s < symbols / lanes; s++)
            positions.push_back(lanes * s + s % lanes);
        load_list(positions, row);
    endtask

    task automatic clear_counters();
        burst_begin();
        reg_write(REG_APPLIED, 0);
        reg_write(REG_OVER_SLOTS, 0);
        reg_write(REG_LATE, 0);
        burst_end();
    endtask

    task automatic stop_injection();
        write_ctrl_quiet({30'b0, model.four_way, 1'b0});
        wait_core(300);
        if (model.busy())
            fail("injection still busy in the model after a stop");
    endtask

    task automatic test_interleave();
        int          offsets [LANES];
        int          leads [LANES];
        longint      over;
        int          ns;
        int          full_word;
        int          codeword_end;
        int          codeword_start;
        int          boundary;
        int          burst;
        int          four_way_word;
        int          sparse;
        int          invalid_middle;
        int          invalid_only;
        int          invalid_last;
        int          same_symbol;
        int          order_end;
        int          order_start;
        longint      planned;
        logic [31:0] applied;
        logic [31:0] dropped;
        logic [31:0] late;
        logic [7:0]  status;
        logic [9:0]  values [$];

        random_offsets(offsets);
        random_leads(30, leads);
        start_run(5, offsets, leads, 1, 0);
        run_lanes(1);

        // Row 0 fills every slot in one word (lane symbols 26 and 27 of a
        // group that starts at bit 0). Rows 1 and 2 end and start a codeword
        // in one word, which with row 3 on way 1 also fills every slot.
        ns = model.num_slots;
        burst_begin();
        load_span(208, 208 + ns - 1, full_word);
        load_span(SYMBOLS - (ns - 1) / 2, SYMBOLS - 1, codeword_end);
        load_span(0, (ns - 2) / 2 - 1, codeword_start);
        load_list('{3, 540}, boundary);
        load_list('{208, 209, 210, 211, 212, 213, 214, 215, 216, 217, 218, 219, 220, 221, 222, 223,
                    232, 256, 288, 312, 336, 360, 384, 416}, burst);
        load_span(104, 104 + (ns < 8 ? ns : 8) - 1, four_way_word);
        load_list('{200, 300}, sparse);

        // two-way: way 0 cycles full word, codeword end, codeword start and none; way 1 {3, 540}
        load_schedule(0, full_word, 0, 1, 1);
        load_schedule(1, codeword_end, 0, 1, 2);
        load_schedule(2, codeword_start, 0, 1, 3);
        load_schedule(3, 0, 1, 1, 0);
        load_schedule(4, boundary, 0, 0, 4);
        reg_write(REG_SCHED_START, 32'h0000_0400);
        burst_end();
        wait_state(BLOCK_ALIGNED, 6000, "alignment");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        check_counters(1, 0, 0);
        note("two-way pooled slots and group boundaries done");

        // two-way burst of 16 in one word, then one a word
        stop_injection();
        clear_counters();
        burst_begin();
        load_schedule(5, burst, 0, 1, 6);
        load_schedule(6, 0, 1, 3, 5);
        load_schedule(7, 0, 1, 0, 7);
        reg_write(REG_SCHED_START, 32'h0000_0705);
        burst_end();
        model.allow_crowded = 1;
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        stop_injection();
        model.allow_crowded = 0;
        over = model.over_slots;
        if (over == 0 || over % (16 - ns) != 0)
            fail($sformatf("bench: burst words dropped %0d events in the model", over));
        check_counters(1, over, 0);
        note($sformatf("two-way burst: %0d events over the slots", over));

        // four-way: way 0 cycles codeword end, codeword start, full word; way 1 {3, 540}; ways 2 and 3 {200, 300}
        clear_counters();
        burst_begin();
        load_schedule(8, codeword_end, 0, 1, 9);
        load_schedule(9, codeword_start, 0, 1, 10);
        load_schedule(10, four_way_word, 0, 1, 8);
        load_schedule(11, sparse, 0, 0, 11);
        reg_write(REG_SCHED_START, 32'h0B0B_0408);
        burst_end();
        write_ctrl_quiet(32'h0000_0003);
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        check_counters(1, 0, 0);
        note("four-way pooled slots and group boundaries done");

        // chains of entries of one codeword each, most without errors
        stop_injection();
        clear_counters();
        burst_begin();
        load_schedule(16, 0, 1, 1, 17);
        load_schedule(17, 0, 1, 1, 18);
        load_schedule(18, sparse, 0, 1, 19);
        load_schedule(19, 0, 1, 1, 16);
        load_schedule(20, 0, 1, 1, 21);
        load_schedule(21, boundary, 0, 1, 20);
        reg_write(REG_SCHED_START, 32'h1511_1410);
        burst_end();
        write_ctrl_quiet(32'h0000_0003);
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        check_counters(1, 0, 0);
        note("four-way chains of single codewords done");

        // An invalid position ends its pattern, also across a row set, and
        // two events on one symbol both take effect. Way 1 has only an
        // invalid event.
        stop_injection();
        clear_counters();
        burst_begin();
        load_list('{5, 100, 700, 710, 720, 800}, invalid_middle);
        load_list('{1000}, invalid_only);
        values = '{10'h001, 10'h0F0, 10'h155, 10'h2AA, 10'h3C3, 10'h00F};
        add_pattern('{40, 40, 41, 300, 300, 301}, values, same_symbol);
        load_list('{11, 37, 600}, invalid_last);
        load_schedule(12, invalid_middle, 0, 1, 13);
        load_schedule(13, same_symbol, 0, 2, 15);
        load_schedule(14, invalid_only, 0, 0, 14);
        load_schedule(15, invalid_last, 0, 1, 12);
        reg_write(REG_SCHED_START, 32'h0000_0E0C);
        burst_end();
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        check_counters(1, 0, 0);
        note("invalid positions and events on one symbol done");

        // Overload: both ways carry an error on every lane symbol, twice the
        // slots and twice the row sets that one read a cycle gives. Some
        // events must then be late, and none is counted twice.
        stop_injection();
        clear_counters();
        stall_all(1);
        burst_begin();
        load_dense(0, order_end);
        load_schedule(27, order_end, 0, 0, 27);
        reg_write(REG_SCHED_START, 32'h0000_1B1B);
        burst_end();
        stall_all(0);
        model.allow_crowded  = 1;
        model.loose_begin();
        model.counts_open    = 1;
        planned              = model.planned_events;
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        stop_injection();
        planned = model.planned_events - planned;
        wait_core(40);
        model.loose         = 0;
        model.allow_crowded = 0;
        read_again(REG_APPLIED, applied, status);
        read_again(REG_OVER_SLOTS, dropped, status);
        read_again(REG_LATE, late, status);
        note($sformatf("overload: %0d events planned, APPLIED %0d OVER_SLOTS %0d LATE %0d",
                       planned, applied, dropped, late));
        if (late == 0 || applied == 0 || longint'(applied) + dropped + late > planned)
            fail($sformatf("overload of %0d events: APPLIED %0d OVER_SLOTS %0d LATE %0d", planned, applied, dropped, late));
        if (applied != model.loose_applied)
            fail($sformatf("overload: APPLIED %0d, but %0d events seen whole at the east pins", applied, model.loose_applied));
        clear_counters();
        model.applied       = 0;
        model.applied_extra = 0;
        model.applied_short = 0;
        model.over_slots    = 0;
        model.over_extra    = 0;
        model.over_short    = 0;
        model.late          = 0;
        model.counts_open   = 0;
        check_counters(0, 0, 0);

        // Within a way the end of codeword 1 comes before the start of
        // codeword 2 in word 42, so the slots go to positions 540 to 543.
        stop_injection();
        clear_counters();
        burst_begin();
        load_span(540, 543, order_end);
        load_span(0, 7, order_start);
        load_schedule(22, 0, 1, 1, 23);
        load_schedule(23, order_end, 0, 1, 24);
        load_schedule(24, order_start, 0, 1, 25);
        load_schedule(25, 0, 1, 9, 22);
        load_schedule(26, 0, 1, 0, 26);
        reg_write(REG_SCHED_START, 32'h0000_1A16);
        burst_end();
        model.allow_crowded = 1;
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        stop_injection();
        model.allow_crowded = 0;
        over = model.over_slots;
        if (ns < 12 && (over == 0 || over % (12 - ns) != 0))
            fail($sformatf("bench: words across the codeword boundary dropped %0d events in the model", over));
        check_counters(1, over, 0);
        note($sformatf("stream order within a way: %0d events over the slots", over));
    endtask

    // ========================================================================
    // late_bound: the read bound of the interface specification, section 3.3
    // ========================================================================
    // Every way alternates a codeword with 8 x NUM_SLOTS events at its last
    // positions and one with as many at its first positions. That is 10
    // reads a codeword with the two lost cycles, 40 of 42 at four-way and
    // 20 of 21 at two-way, so no event may be late. The east pins are
    // checked against the model, which applies the first NUM_SLOTS due
    // events of each word in ascending way and stream order.
    task automatic late_bound_run(bit four, string what);
        logic [15:0] address [3] = '{REG_APPLIED, REG_OVER_SLOTS, REG_LATE};
        logic [31:0] count [3];
        logic [31:0] applied;
        logic [31:0] over;
        logic [31:0] late;
        logic [7:0]  status;

        model.allow_crowded = 1;
        write_ctrl_quiet({30'b0, four, 1'b1});
        wait_active(2000);
        wait_core(3 * MIN_AM_PERIOD);
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        foreach (address[i]) begin
            read_again(address[i], count[i], status);
            if (status != STATUS_OK)
                fail($sformatf("%s: read of %04h status %02h", what, address[i], status));
        end
        applied = count[0];
        over    = count[1];
        late    = count[2];
        note($sformatf("%s: APPLIED %0d OVER_SLOTS %0d LATE %0d, the rule gives %0d, %0d and 0",
                       what, applied, over, late, model.applied, model.over_slots));
        if (applied != model.applied || over != model.over_slots || late != 0)
            fail($sformatf("%s: APPLIED %0d OVER_SLOTS %0d LATE %0d, expected %0d, %0d and 0",
                           what, applied, over, late, model.applied, model.over_slots));
    endtask

    task automatic test_late_bound();
        int offsets [LANES];
        int leads [LANES];
        int events;
        int row_end;
        int row_start;

        for (int l = 0; l < LANES; l++)
            offsets[l] = 0;
        random_leads(10, leads);
        start_run(6, offsets, leads, 1, 0);
        run_lanes(1);

        events = 8 * model.num_slots;
        burst_begin();
        load_span(SYMBOLS - events, SYMBOLS - 1, row_end);
        load_span(0, events - 1, row_start);
        load_schedule(0, row_end, 0, 1, 1);
        load_schedule(1, row_start, 0, 1, 0);
        reg_write(REG_SCHED_START, 32'h0000_0000);
        burst_end();
        wait_state(BLOCK_ALIGNED, 6000, "alignment");

        late_bound_run(1, "four-way");
        late_bound_run(0, "four-way and two-way");

        // further cases, four-way and then two-way
        for (int index = 0; index < 3; index++)
            for (int k = 0; k < 2; k++)
                late_case_run(index, k == 0);
    endtask

    // ========================================================================
    // late_bound: further loads at the bound
    // ========================================================================
    // A way's codeword has its events on every lane symbol at its end or at
    // its start, or in groups of NUM_SLOTS on adjacent lane symbols, spread
    // evenly over the codeword and offset from way to way. A way without
    // reads gets NONE entries.
    typedef enum int {
        SHAPE_END,
        SHAPE_START,
        SHAPE_SPREAD
    } shape_t;

    typedef struct {
        int     reads;
        shape_t first;
        shape_t second;
    } way_load_t;

    function automatic void late_case(int index, bit four, output string name, output way_load_t load [4]);
        foreach (load[w])
            load[w] = '{0, SHAPE_END, SHAPE_END};
        case (index)
            // Way 0 alone takes 40 reads a codeword at four-way and 19 at
            // two-way, and the other ways none. With its 2 lost cycles that
            // is 42 of 42 or 21 of 21 words.
            0: begin
                name    = "one way";
                load[0] = '{four ? 40 : 19, SHAPE_END, SHAPE_START};
            end

            // Every way takes 8 reads a codeword, 4 x 10 = 40 of 42 words at
            // four-way and 2 x 10 = 20 of 21 at two-way. Equal ways cannot
            // make up exactly 42 or 21.
            1: begin
                name = "spread";
                for (int w = 0; w < (four ? 4 : 2); w++)
                    load[w] = '{8, SHAPE_SPREAD, SHAPE_SPREAD};
            end

            // At four-way the ways take 16, 10, 4 and 4 reads, 18 + 12 + 6 + 6
            // = 42 of 42 words. At two-way they take 13 and 4, 15 + 6 = 21 of 21.
            default: begin
                name = "uneven";
                if (four) begin
                    load[0] = '{16, SHAPE_END, SHAPE_START};
                    load[1] = '{10, SHAPE_START, SHAPE_START};
                    load[2] = '{4, SHAPE_END, SHAPE_END};
                    load[3] = '{4, SHAPE_START, SHAPE_END};
                end else begin
                    load[0] = '{13, SHAPE_END, SHAPE_START};
                    load[1] = '{4, SHAPE_START, SHAPE_START};
                end
            end
        endcase
    endfunction

    // reads x NUM_SLOTS ascending positions of one codeword of a way
    function automatic void shape_positions(shape_t shape, int reads, int way, bit four, ref int positions [$]);
        int events  = reads * model.num_slots;
        int lanes   = four ? 4 : 8;
        int symbols = SYMBOLS / lanes;
        int stagger = symbols / (reads * (four ? 4 : 2));
        positions.delete();
        case (shape)
            SHAPE_END:
                for (int p = SYMBOLS - events; p < SYMBOLS; p++)
                    positions.push_back(p);
            SHAPE_START:
                for (int p = 0; p < events; p++)
                    positions.push_back(p);
            default:
                for (int group = 0; group < reads; group++)
                    for (int e = 0; e < model.num_slots; e++)
                        positions.push_back(lanes * (group * symbols / reads + way * stagger) + e);
        endcase
    endfunction

    // Way w alternates entries 2w and 2w + 1, one codeword each. Each case
    // starts from cleared counters, so its figures are its own.
    task automatic late_case_run(int index, bit four);
        way_load_t load [4];
        string     name;
        shape_t    shape;
        int        positions [$];
        int        rows [2];

        late_case(index, four, name, load);
        clear_counters();
        next_row = 0;
        burst_begin();
        for (int w = 0; w < 4; w++) begin
            rows = '{0, 0};
            for (int half = 0; half < 2; half++) begin
                shape = half ? load[w].second : load[w].first;
                if (load[w].reads > 0 && (half == 0 || shape != load[w].first)) begin
                    shape_positions(shape, load[w].reads, w, four, positions);
                    load_list(positions, rows[half]);
                end else
                    rows[half] = rows[0];
                load_schedule(2 * w + half, rows[half], load[w].reads == 0, 1, 2 * w + 1 - half);
            end
        end
        reg_write(REG_SCHED_START, 32'h0604_0200);
        burst_end();
        if (four)
            name = {name, ", four-way"};
        else
            name = {name, ", two-way"};
        late_bound_run(four, name);
    endtask

    // ========================================================================
    // table_rows: stored events moved up and row sets split across rows
    // ========================================================================
    // Event clusters sit on every fourth two-way lane symbol, so that no
    // word holds two clusters at either interleave. Way 0 opens each
    // codeword with four clusters of four events, and then takes the
    // clusters in turn as one, four and three events. At four slots that
    // splits every later four-event word over two row sets and brings every
    // three-event word in one row set. Way 1 has one event in each
    // three-event word. Its pattern is short, so it is read right after way
    // 0's first row sets, and way 0's three events then move it up. The
    // three entries of a way rotate the roles over the clusters.
    localparam int CLUSTERS = 17;
    localparam int OPENING  = 4;

    function automatic void cluster_positions(int variant, ref int low [$], ref int high [$]);
        int base;
        int skip;
        low.delete();
        high.delete();
        for (int m = 0; m < CLUSTERS; m++) begin
            base = 32 * m + 4 * random.below(2);
            if (m < OPENING) begin
                for (int k = 0; k < 4; k++)
                    low.push_back(base + k);
                continue;
            end
            if (m < OPENING + variant)
                continue;
            case ((m - OPENING - variant) % 3)
                0: low.push_back(base + random.below(4));
                1: for (int k = 0; k < 4; k++)
                       low.push_back(base + k);
                default: begin
                    skip = random.below(4);
                    for (int k = 0; k < 4; k++)
                        if (k != skip)
                            low.push_back(base + k);
                    high.push_back(base + random.below(4));
                end
            endcase
        end
    endfunction

    // Counters of a run within the load bound, read after its stop. After a
    // loss of alignment APPLIED and OVER_SLOTS are judged only within the
    // model's range, because section 3.4 does not say whether the events of
    // words cleared by the loss are counted.
    task automatic rule_counters(string what);
        logic [15:0] address [3] = '{REG_APPLIED, REG_OVER_SLOTS, REG_LATE};
        logic [31:0] count [3];
        logic [7:0]  status;
        longint      applied_low;
        longint      applied_high;
        longint      over_low;
        longint      over_high;

        foreach (address[i]) begin
            read_again(address[i], count[i], status);
            if (status != STATUS_OK)
                fail($sformatf("%s: read of %04h status %02h", what, address[i], status));
        end
        applied_low  = model.applied - model.applied_short;
        applied_high = model.applied + model.applied_extra;
        over_low     = model.over_slots - model.over_short;
        over_high    = model.over_slots + model.over_extra;
        if (applied_low == applied_high && over_low == over_high) begin
            note($sformatf("%s: APPLIED %0d OVER_SLOTS %0d LATE %0d, the rule gives %0d, %0d and 0",
                           what, count[0], count[1], count[2], model.applied, model.over_slots));
        end else begin
            note($sformatf("%s: APPLIED %0d OVER_SLOTS %0d LATE %0d, the rule gives %0d to %0d, %0d to %0d and 0",
                           what, count[0], count[1], count[2], applied_low, applied_high, over_low, over_high));
            note($sformatf("%s: counts of the events cleared by the loss of alignment not judged", what));
        end
        if (count[0] < applied_low || count[0] > applied_high || count[1] < over_low || count[1] > over_high ||
            count[2] != 0)
            fail($sformatf("%s: APPLIED %0d OVER_SLOTS %0d LATE %0d, expected %0d to %0d, %0d to %0d and 0",
                           what, count[0], count[1], count[2], applied_low, applied_high, over_low, over_high));
    endtask

    task automatic table_rows_run(bit four, int periods, string what);
        clear_counters();
        model.allow_crowded = 1;
        write_ctrl_quiet({30'b0, four, 1'b1});
        wait_active(2000);
        wait_core(periods * MIN_AM_PERIOD);
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        rule_counters(what);
    endtask

    // The enable is written with the lanes stalled START_WORDS + 2 to
    // START_WORDS + 6 words before an AM word, close to the least that the
    // start rule allows, so that the slot table has little time to fill
    // before the run starts there.
    task automatic start_soon(bit four, output longint ahead);
        ring_frame f;
        int        waited;

        for (int attempt = 0; attempt < 8; attempt++) begin
            do begin
                @(core_done);
                ahead = model.current.period_base + model.current.period - model.current.released;
            end while (ahead < START_WORDS + 2 || ahead > START_WORDS + 6);
            stall_all(1);
            wait_core(16);
            ahead = model.current.period_base + model.current.period - model.current.released;
            if (ahead >= START_WORDS + 2)
                break;
            stall_all(0);
        end
        if (ahead < START_WORDS + 2)
            fail($sformatf("bench: lanes stalled %0d words before an AM word, at least %0d wanted", ahead,
                           START_WORDS + 2));

        f = new_frame(COMMAND_WRITE, ring_node_id, REG_CTRL, {30'b0, four, 1'b1});
        send_frame(f);
        waited = 0;
        while (!model.enable && waited < 2000) begin
            @(core_done);
            waited++;
        end

        // The model takes the write as the ring side raises it, a few cycles
        // before the core sees it.
        wait_core(8);
        stall_all(0);
        finish_frame(f);
    endtask

    task automatic test_table_rows();
        int          offsets [LANES];
        int          leads [LANES];
        int          ns;
        int          low [$];
        int          high [$];
        logic [9:0]  values [$];
        int          row_low [3];
        int          row_high [3];
        int          row_end;
        int          row_start;
        longint      ahead;
        longint      planned;
        logic [31:0] applied;
        logic [31:0] over;
        logic [31:0] late;
        logic [7:0]  status;

        random_offsets(offsets);
        random_leads(10, leads);
        start_run(3, offsets, leads, 1, 0);
        run_lanes(1);

        // Entries 0 to 2 belong to way 0 and 3 to 5 to way 1, over five
        // codewords. Way 1's values, which are the ones moved up, walk a one
        // through the ten bits in its first two entries and a zero in the
        // third. Entry 6 has no errors. Entries 7 and 8 carry 10 row sets at
        // the end of a codeword and one at its start, and entry 9 the first
        // for 24 codewords only.
        ns = model.num_slots;
        burst_begin();
        for (int v = 0; v < 3; v++) begin
            cluster_positions(v, low, high);
            random_values(low.size(), values);
            add_pattern(low, values, row_low[v]);
            values.delete();
            foreach (high[i])
                values.push_back(v < 2 ? 10'(1) << ((i + 3 * v) % 10) : ~(10'(1) << ((i + 3 * v) % 10)));
            add_pattern(high, values, row_high[v]);
        end
        load_span(SYMBOLS - 10 * ns, SYMBOLS - 1, row_end);
        load_span(0, ns - 1, row_start);
        for (int v = 0; v < 3; v++) begin
            load_schedule(v, row_low[v], 0, v < 2 ? 2 : 1, (v + 1) % 3);
            load_schedule(3 + v, row_high[v], 0, v < 2 ? 2 : 1, 3 + (v + 1) % 3);
        end
        load_schedule(6, 0, 1, 0, 6);
        load_schedule(7, row_end, 0, 0, 7);
        load_schedule(8, row_start, 0, 0, 8);
        load_schedule(9, row_end, 0, 24, 6);
        reg_write(REG_SCHED_START, 32'h0606_0300);
        burst_end();
        wait_state(BLOCK_ALIGNED, 6000, "alignment");

        // The AM period moves the rows of a group by 2 table rows at
        // four-way and by 8 at two-way, so every row index takes each role.
        table_rows_run(1, 24, "rows, four-way");
        table_rows_run(0, 16, "rows, two-way");

        // Ways 0 to 2 take entry 7 and way 3 entry 8, 39 of 42 words a group
        // with the lost cycles. Way 3's events are due in the first word of
        // a group and the others' in its last words, so way 3 must be read
        // first although the others have more to read.
        clear_counters();
        reg_write(REG_SCHED_START, 32'h0807_0707);
        model.allow_crowded = 1;
        start_soon(1, ahead);
        note($sformatf("enable seen with %0d words left before the AM word", ahead));
        wait_active(2000);
        wait_core(2 * MIN_AM_PERIOD);
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        rule_counters("early start");

        // Overload at two-way, 24 row sets a group against 21 words. A way
        // whose codeword is still open when the tracker passes it drops the
        // rest, and the codewords of entry 6 then receive no errors.
        clear_counters();
        reg_write(REG_SCHED_START, 32'h0606_0909);
        model.allow_crowded = 1;
        model.loose_begin();
        model.counts_open   = 1;
        planned             = model.planned_events;
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(4 * MIN_AM_PERIOD);
        stop_injection();
        planned = model.planned_events - planned;
        wait_core(40);
        model.loose         = 0;
        model.allow_crowded = 0;
        read_again(REG_APPLIED, applied, status);
        read_again(REG_OVER_SLOTS, over, status);
        read_again(REG_LATE, late, status);
        note($sformatf("overload: %0d events planned, APPLIED %0d OVER_SLOTS %0d LATE %0d",
                       planned, applied, over, late));
        if (longint'(applied) + over + late > planned)
            fail($sformatf("overload of %0d events: APPLIED %0d OVER_SLOTS %0d LATE %0d", planned, applied, over, late));
        if (applied != model.loose_applied)
            fail($sformatf("overload: APPLIED %0d, but %0d events seen whole at the east pins", applied, model.loose_applied));
        model.counts_open = 0;
    endtask

    // ========================================================================
    // cut_group: AM periods that cut the last group to less than a word
    // ========================================================================
    // The spacing is written while injection is idle and every lane is
    // clear of its markers, so the lanes and the group map take it from the
    // same AM word.
    task automatic change_period(int period);
        wait_markers_clear(0, 40);
        stall_all(1);
        wait_core(16);
        reg_write(REG_AM_PERIOD, period);
        for (int l = 0; l < LANES; l++)
            source[l].change_period(period);
        wait_core(4);
        stall_all(0);
    endtask

    // Pattern A covers every group of a period but the last whole one,
    // which takes pattern B, and the cut group takes a NONE entry, so every
    // period repeats the same codewords. Ways 0 and 1 follow entries 0 to
    // 2 and ways 2 and 3 entries 3 to 5. The run holds ENABLE for three AM
    // periods and stops in the middle of the fourth.
    task automatic cut_group_run(bit four, int period, int rows [4]);
        int     group_bits = 340 * (four ? 4 : 2);
        int     groups     = 32 * period / group_bits;
        int     cut_bits   = 32 * period % group_bits;
        longint first;
        longint discarded;
        string  what;

        what = four ? "four-way" : "two-way";
        if (cut_bits > 0)
            what = $sformatf("%s, AM_PERIOD %0d, %0d whole groups and a cut group of %0d bits", what, period, groups,
                             cut_bits);
        else
            what = $sformatf("%s, AM_PERIOD %0d, %0d whole groups", what, period, groups);
        burst_begin();
        for (int chain = 0; chain < 2; chain++) begin
            load_schedule(3 * chain, rows[2 * chain], 0, groups - 1, 3 * chain + 1);
            load_schedule(3 * chain + 1, rows[2 * chain + 1], 0, 1, 3 * chain + (cut_bits > 0 ? 2 : 0));
            load_schedule(3 * chain + 2, 0, 1, 1, 3 * chain);
        end
        reg_write(REG_SCHED_START, 32'h0303_0000);
        burst_end();
        change_period(period);
        clear_counters();

        discarded           = model.cut_discarded;
        model.allow_crowded = 1;
        write_ctrl_quiet({30'b0, four, 1'b1});
        wait_active(2 * period + 200);
        first = model.current.period_base;
        while (model.current.released < first + 3 * period + 120)
            @(core_done);
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        note($sformatf("%s: %0d events due in cutting AM words discarded", what, model.cut_discarded - discarded));
        rule_counters(what);
    endtask

    task automatic test_cut_group();
        int offsets [LANES];
        int leads [LANES];
        int rows [4];

        for (int l = 0; l < LANES; l++)
            offsets[l] = 0;
        random_leads(10, leads);
        start_run(5, offsets, leads, 1, 0);
        run_lanes(1);

        // A has events at both ends of the codeword and a few between, so
        // a word that ends one group and starts the next holds both ends
        burst_begin();
        for (int chain = 0; chain < 2; chain++) begin
            load_list('{0, 1, 2, 3, 4, 5, 6, 7, 100, 271, 402, 536, 537, 538, 539, 540, 541, 542, 543},
                      rows[2 * chain]);
            load_list('{2, 9, 150, 151, 536, 537, 538, 539, 540, 541, 542, 543}, rows[2 * chain + 1]);
        end
        burst_end();
        model.allow_cut_groups = 1;
        wait_state(BLOCK_ALIGNED, 6000, "alignment");

        // Cut groups of 8 to 24 bits that start inside a word, then a
        // period of whole groups and one whose cut group spans three words
        cut_group_run(1, 383, rows);
        cut_group_run(1, 298, rows);
        cut_group_run(1, 468, rows);
        cut_group_run(1, 340, rows);
        cut_group_run(0, 277, rows);
        cut_group_run(0, 404, rows);
        cut_group_run(0, 319, rows);
        cut_group_run(0, 300, rows);
    endtask

    // ========================================================================
    // row_order: overloaded words on every table row
    // ========================================================================
    // Each busy way follows one pattern of clusters, each of
    // NUM_SLOTS / busy + 1 events from the start of one lane symbol, so the
    // busy ways bring more than NUM_SLOTS events to a cluster. A row takes
    // the events of a higher way after those of a lower one, and where a
    // cluster is not a whole number of row sets, some rows take the events
    // of one way from two row sets. Only the row's merge order then decides
    // which events are applied. Clusters are at least four lane symbols
    // apart and as many as the load bound allows (reads and lost cycles of
    // 20 of 21 words at two-way, 40 of 42 at four-way, up to 21 of 21 with
    // way 0 alone). Each AM period moves a group's rows by 8 table rows at
    // two-way and by 2 at four-way, so 8 and 4 periods put overloaded words
    // on every row index.
    task automatic cluster_pattern(bit four, int busy, output int row);
        int         ways  = four ? 4 : 2;
        int         lanes = 16 / ways;
        int         spots = SYMBOLS / lanes / 4;
        int         size  = model.num_slots / busy + 1;
        int         words = four ? 42 : 21;
        int         count = 0;
        int         reads;
        int         positions [$];
        logic [9:0] values [$];
        bit         used [1024];
        logic [9:0] value;

        for (int h = 1; h <= spots; h++) begin
            reads = (h * size + model.num_slots - 1) / model.num_slots;
            if (busy * (reads + 2) <= words)
                count = h;
        end

        foreach (used[i])
            used[i] = 0;
        for (int i = 0; i < count; i++)
            for (int k = 0; k < size; k++) begin
                positions.push_back(lanes * 4 * (i * spots / count) + k);
                do
                    value = nonzero_value();
                while (used[value]);
                used[value] = 1;
                values.push_back(value);
            end
        add_pattern(positions, values, row);
        note($sformatf("%0d-way, %0d ways busy: %0d clusters of %0d events a way", ways, busy, count, size));
    endtask

    task automatic test_row_order();
        int offsets [LANES];
        int leads [LANES];
        int row_two;
        int row_four;
        int row_one;

        random_offsets(offsets);
        random_leads(10, leads);
        start_run(7, offsets, leads, 1, 0);
        run_lanes(1);

        next_row = 0;
        burst_begin();
        cluster_pattern(0, 2, row_two);
        cluster_pattern(1, 4, row_four);
        cluster_pattern(0, 1, row_one);
        load_schedule(0, row_two, 0, 0, 0);
        load_schedule(1, row_four, 0, 0, 1);
        load_schedule(2, row_one, 0, 0, 2);
        load_schedule(3, 0, 1, 0, 3);
        reg_write(REG_SCHED_START, 32'h0000_0000);
        burst_end();
        wait_state(BLOCK_ALIGNED, 6000, "alignment");

        table_rows_run(0, 8, "row order, two-way");
        reg_write(REG_SCHED_START, 32'h0101_0101);
        table_rows_run(1, 4, "row order, four-way");

        // Way 1 idle. At 4 slots every fourth cluster of five reaches its
        // row as two events and then three, and the three must go behind
        // both stored events of their own way. At 8 and 12 slots a cluster
        // takes two lane symbols.
        reg_write(REG_SCHED_START, 32'h0000_0302);
        table_rows_run(0, 8, "row order, two-way, way 0 alone");
    endtask

    // ========================================================================
    // am_period_window: AM_PERIOD written between a lane marker and its AM word
    // ========================================================================
    // Latest marker word of each west lane at the pins, and the model's
    // latest AM word release
    longint marker_cycle [LANES];
    longint index_seen [LANES];
    longint am_release_cycle;
    longint am_base_seen = -1;
    event   markers_done;

    always @(core_done) begin
        for (int l = 0; l < LANES; l++) begin
            if (source[l] == null)
                continue;
            if (source[l].word_index != index_seen[l] && source[l].marker_position(source[l].word_index - 1) == 0)
                marker_cycle[l] = core_cycle;
            index_seen[l] = source[l].word_index;
        end
        if (model != null && model.current != null && model.current.period_base != am_base_seen) begin
            am_base_seen     = model.current.period_base;
            am_release_cycle = core_cycle;
        end
        -> markers_done;
    end

    // The register takes the write as the ring side raises the request. A
    // lane keeps the old spacing for marker k when that marker word was at
    // the pins two or more cycles earlier, so the landing is set to the last
    // such cycle.
    localparam int WRITE_LANDS = -2;

    // Table 7 gives a lane that has passed marker k when the write lands the
    // new spacing from marker k + 1, and any other lane from marker k. The
    // sources follow that, lane by lane. With every lane past marker k the
    // model is told once it has released AM word k and its lanes have
    // checked their markers, so the tracker also keeps the old spacing up to
    // marker k + 1. Otherwise it is told as the write lands. Lanes split
    // between the two spacings give a released word that is an AM word on
    // some lanes only, so SKEW is set and the block aligns again, and the
    // run then restarts by the start rule and is followed for two periods.
    task automatic window_write(int old_period, int new_period, int ahead, string lanes);
        ring_frame   f;
        longint      reference;
        longint      landing;
        longint      am_word;
        longint      prior_release;
        longint      am_release;
        longint      first_marker;
        longint      last_marker;
        int          passed;
        int          errors_before;
        logic [31:0] value [3];
        logic [7:0]  status;
        logic [31:0] read_data;
        bit          exact;
        bit          from_history;
        string       what;
        align_context run_context;

        if (model.busy())
            stop_injection();
        change_period(old_period);
        clear_counters();
        reg_write(REG_ERRORS, 32'h3);
        model.allow_crowded = 1;
        write_ctrl_quiet(32'h0000_0003);
        wait_active(2 * old_period + 200);
        while (model.current.released < model.current.period_base + 60)
            @(markers_done);
        errors_before = errors;

        // request raised with the lanes at full rate from 50 cycles before
        while (words_to_am() != ahead + 50)
            @(markers_done);
        stall_all(1);
        am_word       = model.current.released + ahead + 50;
        prior_release = am_release_cycle;
        f = new_frame(COMMAND_WRITE, ring_node_id, REG_AM_PERIOD, new_period);
        f.custom     = 1;
        f.not_before = ring_cycle + 2;
        send_frame(f);
        while (f.start < 0)
            @(ring_done);
        reference = core_at_ring[f.start % 256] + 90;
        landing   = reference + WRITE_LANDS;
        if (core_cycle >= reference - 50)
            fail($sformatf("bench: AM_PERIOD request raised at cycle %0d, too soon to set the phase", reference));
        while (core_cycle < reference - 50)
            @(markers_done);
        stall_all(0);

        // spacing of each source from the landing
        while (core_cycle < landing)
            @(markers_done);
        passed = 0;
        for (int l = 0; l < LANES; l++) begin
            if (marker_cycle[l] > prior_release)
                passed++;
            source[l].change_period(new_period);
        end
        if (passed != LANES)
            model.access(1, REG_AM_PERIOD, new_period, status, read_data, exact, from_history);

        // AM word k
        while (model.current.period_base < am_word)
            @(markers_done);
        am_release   = am_release_cycle;
        first_marker = marker_cycle[0];
        last_marker  = marker_cycle[0];
        for (int l = 1; l < LANES; l++) begin
            if (marker_cycle[l] < first_marker)
                first_marker = marker_cycle[l];
            if (marker_cycle[l] > last_marker)
                last_marker = marker_cycle[l];
        end
        if (passed == LANES) begin
            while (core_cycle < last_marker + 3)
                @(markers_done);
            model.access(1, REG_AM_PERIOD, new_period, status, read_data, exact, from_history);
        end
        what = $sformatf("%s, AM_PERIOD %0d to %0d landing at cycle %0d", lanes, old_period, new_period, landing);
        note($sformatf("%s: %0d cycles after the first lane's marker k, %0d after the last, %0d before the model releases AM word %0d, %0d lanes past marker k",
                       what, landing - first_marker, landing - last_marker, am_release - landing, am_word, passed));
        if (passed != LANES && passed != 0)
            note($sformatf("%s: lanes split between the two spacings", what));

        // three periods on, or two after a realignment, then a stop
        run_context = model.current;
        while (model.current == run_context && model.current.released < am_word + old_period + 2 * new_period + 60)
            @(markers_done);
        if (model.current != run_context) begin
            if (passed == LANES || passed == 0)
                fail($sformatf("%s: alignment lost with every lane on one spacing", what));
            note($sformatf("%s: realigning after the skew error", what));
            wait_active(4 * new_period + 400);
            am_word = model.current == null ? 0 : model.current.period_base;
            while (model.current != null && model.current.released < am_word + 2 * new_period + 60)
                @(markers_done);
        end else if (passed != LANES && passed != 0)
            fail($sformatf("%s: the model kept alignment with the lanes split", what));
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        rule_counters(what);
        reg_read(REG_ERRORS, value[0]);
        reg_read(REG_STATUS, value[1]);
        reg_read(REG_LOCK, value[2]);
        note($sformatf("%s: ERRORS %08h STATUS %08h LOCK %04h, model SKEW %0d, %0d bench errors", what, value[0],
                       value[1], value[2][15:0], model.error_skew, errors - errors_before));
    endtask

    task automatic test_am_period_window();
        int offsets [LANES];
        int leads [LANES];
        int row;

        max_errors      = 4000;
        watchdog_cycles = 3000000;
        random_offsets(offsets);
        for (int l = 0; l < LANES; l++)
            leads[l] = 0;
        start_run(1, offsets, leads, 1, 0);
        run_lanes(1);

        // events at both ends of every codeword and a few between, on every way
        burst_begin();
        load_list('{0, 1, 2, 3, 100, 271, 402, 540, 541, 542, 543}, row);
        load_schedule(0, row, 0, 0, 0);
        reg_write(REG_SCHED_START, 32'h0000_0000);
        reg_write(REG_CTRL, 32'h0000_0002);
        burst_end();
        model.allow_cut_groups = 1;
        wait_state(BLOCK_ALIGNED, 6000, "alignment");

        // aligned lanes, from seven cycles after the marker words to five before
        for (int ahead = -8; ahead <= 4; ahead++)
            window_write(340, 255, ahead, "aligned lanes");
        for (int ahead = -8; ahead <= 4; ahead++)
            window_write(383, 340, ahead, "aligned lanes");
    endtask

    // Even lanes lead by 118 words. The lanes are started again after a
    // trial that splits them, because their markers then lie on two grids
    // and change_period finds no slot clear of every marker. The tables
    // keep their contents through the core reset.
    task automatic skewed_lanes();
        int offsets [LANES];
        int leads [LANES];

        random_offsets(offsets);
        for (int l = 0; l < LANES; l++)
            leads[l] = (l % 2 == 0) ? 118 : 0;
        start_run(1, offsets, leads, 1, 0);
        run_lanes(1);
        reg_write(REG_CTRL, 32'h0000_0002);
        wait_state(BLOCK_ALIGNED, 6000, "alignment");
    endtask

    task automatic skewed_write(int old_period, int new_period, int ahead);
        window_write(old_period, new_period, ahead, "skewed lanes");
        if (model.error_skew)
            skewed_lanes();
    endtask

    task automatic test_am_period_skewed();
        int row;

        max_errors      = 4000;
        watchdog_cycles = 3000000;
        skewed_lanes();
        burst_begin();
        load_list('{0, 1, 2, 3, 100, 271, 402, 540, 541, 542, 543}, row);
        load_schedule(0, row, 0, 0, 0);
        reg_write(REG_SCHED_START, 32'h0000_0000);
        burst_end();
        model.allow_cut_groups = 1;

        // every lane past marker k, then the leading lanes only, which
        // splits the lanes between the two spacings at both changes
        for (int ahead = -6; ahead <= -3; ahead++)
            skewed_write(383, 340, ahead);
        for (int ahead = -6; ahead <= -3; ahead++)
            skewed_write(340, 255, ahead);
        skewed_write(340, 255, 60);
        window_write(383, 340, 60, "skewed lanes");
    endtask
    // ========================================================================
    // first_group: fill time of the start rule at the load bound
    // ========================================================================
    // The rule counts released words from the cycle after the core sees the
    // enable, which the pins do not show. The bench measures it once as the
    // enable lead, the cycle relative to the ring side's request after which
    // the rule counts the words that the model releases. The clocks keep a
    // fixed phase, so the figure holds for every write of the run.
    int enable_lead;

    function automatic longint words_to_am();
        return model.current.period_base + model.current.period - model.current.released;
    endfunction

    // CTRL write whose request the ring side raises with exactly words
    // words left before the next AM word, every lane at full rate from 50
    // cycles before. The lanes are stalled before that to set the phase,
    // which costs no fill time because nothing is enabled yet. With tell
    // set, the model takes the write at cycle after relative to the ring
    // side's request.
    task automatic enable_at(logic [31:0] value, int words, bit tell, int after, output longint am_word);
        ring_frame   f;
        longint      reference;
        logic [7:0]  status;
        logic [31:0] read_data;
        bit          exact;
        bit          from_history;

        while (words_to_am() != words + 50)
            @(core_done);
        stall_all(1);
        am_word = model.current.released + words + 50;

        f = new_frame(COMMAND_WRITE, ring_node_id, REG_CTRL, value);
        f.custom     = 1;
        f.not_before = ring_cycle + 2;
        send_frame(f);
        while (f.start < 0)
            @(ring_done);
        reference = core_at_ring[f.start % 256] + 90;
        if (core_cycle >= reference - 50)
            fail($sformatf("bench: CTRL request raised at cycle %0d, too soon to set the phase", reference));
        while (core_cycle < reference - 50)
            @(core_done);
        stall_all(0);

        if (tell) begin
            while (core_cycle < reference + after)
                @(core_done);
            model.access(1, REG_CTRL, value, status, read_data, exact, from_history);
        end
        finish_frame(f);
        if (f.seen[7] != STATUS_OK)
            fail($sformatf("CTRL write of %08h: status %02h", value, f.seen[7]));
        else
            handshakes++;
    endtask

    // With every codeword NONE, the enable is swept upward over the
    // boundary of the rule, and STATUS.ACTIVE read after the aimed AM word
    // shows whether the run started there. The model is never told, and
    // its pins and counters do not change.
    task automatic measure_enable_lead(bit four);
        ring_frame   f;
        longint      am_word;
        logic [31:0] value;
        logic [7:0]  status;
        int          first_start = 1000;

        for (int words = START_WORDS - 12; words <= START_WORDS + 24; words++) begin
            enable_at({30'b0, four, 1'b1}, words, 0, 0, am_word);
            while (model.current.released < am_word + 20)
                @(core_done);
            read_again(REG_STATUS, value, status);

            f = new_frame(COMMAND_WRITE, ring_node_id, REG_CTRL, {30'b0, four, 1'b0});
            f.custom = 1;
            send_frame(f);
            finish_frame(f);
            if (f.seen[7] == STATUS_OK)
                handshakes++;
            wait_core(300);

            note($sformatf("enable raised %0d words before AM word %0d: STATUS %08h", words, am_word, value));
            if (status != STATUS_OK)
                fail($sformatf("STATUS read status %02h", status));
            if (value[1] && first_start == 1000)
                first_start = words;
            else if (!value[1] && first_start != 1000)
                fail($sformatf("no start at %0d words after a start at %0d", words, first_start));
            if (first_start != 1000 && words == first_start + 2)
                break;
        end
        if (first_start == 1000 || first_start == START_WORDS - 12)
            fail("bench: the enable sweep did not cross the start rule");
        enable_lead = first_start - START_WORDS;
        note($sformatf("the rule counts the words released from cycle %0d after the ring side's enable request",
                       enable_lead));
    endtask

    // Three groups from the aimed AM word, then a stop and the counters
    task automatic first_group_run(bit four, int ahead);
        longint am_word;
        string  what;

        what = four ? "four-way" : "two-way";
        clear_counters();
        model.allow_crowded = 1;
        enable_at({30'b0, four, 1'b1}, ahead + enable_lead, 1, enable_lead, am_word);
        wait_active(2000);
        what = $sformatf("%s, enable seen %0d words before AM word %0d", what, ahead, am_word);
        if (model.current.period_base != am_word)
            fail($sformatf("%s: the run started at word %0d", what, model.current.period_base));
        while (model.current.released < am_word + (four ? 128 : 64))
            @(core_done);
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        rule_counters(what);
    endtask

    // ENABLE is cleared and set again with the lanes stalled and the next
    // word in the given group, so the stop cannot end between the writes
    // and the STATUS read between them shows BUSY. The run must start again
    // at the first AM word that comes at least START_WORDS words after the
    // end of the stop, periods AM periods after the one that it stopped in.
    task automatic restart_run(bit four, int group, int periods);
        longint base;
        longint target;
        longint end_word;
        longint restart;
        int     waited;
        string  what;

        clear_counters();
        model.allow_crowded = 1;
        write_ctrl_quiet({30'b0, four, 1'b1});
        wait_active(2000);
        base   = model.current.period_base;
        target = base + 340 * (four ? 4 : 2) * group / 32 + 1;
        while (model.current.released != target)
            @(core_done);

        // stop and start again while busy
        stall_all(1);
        wait_core(16);
        burst_begin();
        reg_write(REG_CTRL, {30'b0, four, 1'b0});
        reg_expect(REG_STATUS, 32'h7);
        reg_write(REG_CTRL, {30'b0, four, 1'b1});
        burst_end();
        end_word = model.current.stop_end_word;
        restart  = base + periods * model.current.period;
        what     = four ? "four-way" : "two-way";
        what     = $sformatf("%s, enable again in the stop of group %0d, which ends %0d words before AM word %0d",
                             what, group, base + model.current.period - end_word, base + model.current.period);
        wait_core(4);
        stall_all(0);

        // restart word
        waited = 0;
        while ((model.current.stopping || !model.current.active) && waited < 3 * model.current.period) begin
            @(core_done);
            waited++;
        end
        if (!model.current.active || model.current.stopping)
            fail($sformatf("%s: injection never started again in the model", what));
        else if (model.current.period_base != restart)
            fail($sformatf("%s: the run started again at word %0d, expected %0d", what, model.current.period_base,
                           restart));
        while (model.current.released < restart + (four ? 128 : 64))
            @(core_done);
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        rule_counters($sformatf("%s, restart at word %0d", what, restart));
    endtask

    // Every way repeats 8 x NUM_SLOTS events from position 0, 8 reads and 2
    // lost cycles a codeword: 40 of 42 words at four-way and 20 of 21 at
    // two-way, all of them read for group 0 before its first word is due.
    task automatic test_first_group();
        int     offsets [LANES];
        int     leads [LANES];
        int     row;
        int     last;
        longint start_word;

        for (int l = 0; l < LANES; l++)
            offsets[l] = 0;
        random_leads(10, leads);
        start_run(4, offsets, leads, 1, 0);
        run_lanes(1);

        burst_begin();
        load_span(0, 8 * model.num_slots - 1, row);
        load_schedule(0, row, 0, 0, 0);
        load_schedule(1, 0, 1, 0, 1);
        reg_write(REG_SCHED_START, 32'h0101_0101);
        reg_write(REG_CTRL, 32'h0000_0002);
        burst_end();
        wait_state(BLOCK_ALIGNED, 6000, "alignment");
        measure_enable_lead(1);
        reg_write(REG_SCHED_START, 32'h0000_0000);

        for (int k = 0; k <= 8; k++)
            first_group_run(1, START_WORDS + k);
        for (int k = 0; k <= 8; k++)
            first_group_run(0, START_WORDS + k);

        // A realignment with ENABLE still set starts the run again by the
        // same rule. The counters are cleared with the lanes stalled after
        // the realignment, because the loss leaves them open.
        model.allow_crowded = 1;
        write_ctrl_quiet(32'h0000_0003);
        wait_active(2000);
        last = last_lane();
        while (source[last].words_since_marker() != 100)
            @(core_done);
        source[last].break_markers = 1;
        wait_state(BLOCK_UNLOCKED, 4000, "loss of lock");
        source[last].break_markers = 0;
        wait_state(BLOCK_ALIGNED, 4000, "realignment");
        stall_all(1);
        wait_core(16);
        clear_counters();
        stall_all(0);
        wait_active(2000);
        start_word = model.current.period_base;
        while (model.current.released < start_word + 128)
            @(core_done);
        stop_injection();
        model.allow_crowded = 0;
        wait_core(40);
        rule_counters($sformatf("four-way, restart at word %0d after realignment", start_word));

        // ENABLE cleared and set again while BUSY. The stops of group 4 at
        // four-way and group 8 at two-way end 41 and 63 words before the
        // next AM word, so the run skips it, and those of groups 3 and 7 end
        // 84 words before it, so the run starts there.
        restart_run(1, 4, 2);
        restart_run(1, 3, 1);
        restart_run(0, 8, 2);
        restart_run(0, 7, 1);
    endtask

    // ========================================================================
    // group_length: a group read only once all of its rows fit the table
    // ========================================================================
    // Every way takes one event at position 541 in every codeword, due in
    // the last words of its group. At four-way that word is 127 table rows
    // after the first word of the group two before, so a read that takes
    // the wrong length for the group places the event in a row still in
    // use. The lanes are slowed to one valid cycle in every few, so the
    // fill runs far ahead of the release.
    task automatic set_valid_every(int every);
        for (int l = 0; l < LANES; l++) begin
            source[l].valid_every = every;
            source[l].valid_phase = 0;
        end
    endtask

    // At a slow valid rate the stop can take a whole group and two words
    // more, so the model is waited for. STATUS must then read aligned and
    // idle.
    task automatic stop_and_wait(string what);
        int waited = 0;
        write_ctrl_quiet({30'b0, model.four_way, 1'b0});
        while (model.busy() && waited < 20000) begin
            @(core_done);
            waited++;
        end
        if (model.busy())
            fail($sformatf("%s: injection still busy in the model after a stop", what));
        wait_core(40);
        reg_expect(REG_STATUS, 32'h0000_0001);
    endtask

    // both resets, then the spacing, the pattern and the schedule
    task automatic group_length_setup(int period);
        int offsets [LANES];
        int leads [LANES];

        for (int l = 0; l < LANES; l++) begin
            offsets[l] = 0;
            leads[l]   = 0;
        end
        start_run(7, offsets, leads, 0, 0);
        if (period != MIN_AM_PERIOD) begin
            reg_write(REG_AM_PERIOD, period);
            set_period(period);
        end
        burst_begin();
        load_pattern(60, '{541}, '{10'h127});
        load_schedule(5, 60, 0, 0, 5);
        reg_write(REG_SCHED_START, 32'h0505_0505);
        burst_end();
        run_lanes(1);
        wait_state(BLOCK_ALIGNED, 4 * period + 4000, "alignment");
    endtask

    // about 510 words of two-way injection at full rate
    task automatic two_way_first();
        longint first;

        set_valid_every(0);
        write_ctrl_quiet(32'h0000_0001);
        first = model.current.released;
        while (model.current.released < first + 510)
            @(core_done);
        stop_and_wait("two-way run");
    endtask

    // FOUR_WAY set while idle, then the lanes slowed and a four-way run
    // from its first AM word to the AM word after it. With aim set, the
    // enable is written START_WORDS + 6 words before an AM word, so the run
    // starts there.
    task automatic four_way_run(int every, bit aim, string what);
        longint base;
        int     limit;

        write_ctrl_quiet(32'h0000_0002);
        set_valid_every(every);
        clear_counters();
        if (aim)
            while (words_to_am() != START_WORDS + 6)
                @(core_done);
        write_ctrl_quiet(32'h0000_0003);
        limit = (2 * model.current.period + START_WORDS) * every + 2000;
        wait_active(limit);
        base = model.current.period_base;
        what = $sformatf("%s, four-way from AM word %0d, lanes valid one cycle in %0d", what, base, every);
        while (model.current.released < base + model.current.period + 2)
            @(core_done);
        stop_and_wait(what);
        rule_counters(what);
    endtask

    // The first case is a power-up only when this run comes first in the
    // simulation. Every later case starts from a core reset.
    task automatic test_group_length();
        int cadences [3] = '{5, 6, 10};
        int periods [4]  = '{300, 301, 383, 424};

        // four-way from power-up
        group_length_setup(MIN_AM_PERIOD);
        four_way_run(8, 0, "from power-up");

        // two-way at full rate, then four-way with the lanes slowed
        group_length_setup(MIN_AM_PERIOD);
        two_way_first();
        four_way_run(8, 0, "after a two-way run");
        foreach (cadences[i]) begin
            two_way_first();
            four_way_run(cadences[i], 1, "after a two-way run");
        end

        // spacings that cut the last group of a period
        model.allow_cut_groups = 1;
        foreach (periods[i]) begin
            group_length_setup(periods[i]);
            two_way_first();
            four_way_run(8, 1, $sformatf("after a two-way run, AM_PERIOD %0d", periods[i]));
        end
        model.allow_cut_groups = 0;
    endtask

    // ========================================================================
    // offsets: AM offsets differing between lanes, carries two words on
    // ========================================================================
    task automatic test_offsets();
        int          offsets [LANES];
        int          leads [LANES];
        int          positions [$];
        logic [9:0]  values [$];
        int          row_zero;
        int          row_one;
        int          row_sweep;
        longint      cut_word;
        longint      cut_seen;
        longint      cut_period;
        longint      seen_start;
        logic [31:0] value;
        ring_frame   f;

        random_offsets(offsets);
        random_leads(60, leads);
        start_run(6, offsets, leads, 1, 0);
        source[west_of(0)].offset = 31;
        source[west_of(2)].offset = 0;
        note($sformatf("PCS lane 0 on west lane %0d at offset 31, PCS lane 2 on west lane %0d at offset 0",
                       west_of(0), west_of(2)));

        // way 0: positions 8 and 9 with random others; way 1 random
        positions = '{8, 9, 77, 150, 333, 501};
        random_values(positions.size(), values);
        add_pattern(positions, values, row_zero);
        random_positions(6, positions);
        random_values(6, values);
        add_pattern(positions, values, row_one);
        load_schedule(0, row_zero, 0, 0, 0);
        load_schedule(1, row_one, 0, 0, 1);
        reg_write(REG_SCHED_START, 32'h0000_0100);

        // AM spacing of 340 words, sixteen two-way groups
        reg_write(REG_AM_PERIOD, 340);
        set_period(340);
        run_lanes(1);
        wait_state(BLOCK_ALIGNED, 8000, "alignment at AM_PERIOD 340");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(2 * 340);
        check_counters(1, 0, 0);

        // the same offsets at four-way, ways 2 and 3 without errors
        stop_injection();
        load_schedule(2, 0, 1, 0, 2);
        reg_write(REG_SCHED_START, 32'h0202_0100);
        write_ctrl_quiet(32'h0000_0003);
        wait_active(2000);
        wait_core(2 * 340);
        check_counters(1, 0, 0);
        read_all_registers();

        // AM spacing changed to 255 while locked and injecting: every lane
        // takes it from its next expected marker, so alignment holds
        wait_markers_clear(0, 40);
        stall_all(1);
        wait_core(16);
        reg_write(REG_AM_PERIOD, MIN_AM_PERIOD);
        for (int l = 0; l < LANES; l++)
            source[l].change_period(MIN_AM_PERIOD);
        wait_core(4);
        stall_all(0);
        wait_core(4 * MIN_AM_PERIOD);
        reg_expect(REG_STATUS, 32'h7);
        reg_expect(REG_ERRORS, 32'h0);
        check_counters(1, 0, 0);

        // An AM spacing of 256 words cuts the last group of every period
        // short. Events at positions 32 and above never fall in the cut
        // group or in the AM word that cuts it.
        stop_injection();
        clear_counters();
        random_values(7, values);
        add_pattern('{32, 47, 160, 301, 302, 488, 543}, values, row_zero);
        random_positions(6, positions);
        while (positions[0] < 32)
            void'(positions.pop_front());
        random_values(positions.size(), values);
        add_pattern(positions, values, row_one);
        load_schedule(3, row_zero, 0, 0, 3);
        load_schedule(4, row_one, 0, 0, 4);
        reg_write(REG_SCHED_START, 32'h0403_0403);
        model.allow_cut_groups = 1;
        wait_markers_clear(0, 40);
        stall_all(1);
        wait_core(16);
        reg_write(REG_AM_PERIOD, MIN_AM_PERIOD + 1);
        for (int l = 0; l < LANES; l++)
            source[l].change_period(MIN_AM_PERIOD + 1);
        reg_write(REG_CTRL, 32'h0000_0001);
        wait_core(4);
        stall_all(0);
        wait_core(3 * MIN_AM_PERIOD);
        check_counters(1, 0, -1);
        while (!(model.current.released - model.current.period_base inside {[5:200]}))
            @(core_done);
        stop_injection();
        write_ctrl_quiet(32'h0000_0003);
        wait_core(3 * MIN_AM_PERIOD);
        check_counters(1, 0, -1);
        reg_expect(REG_STATUS, 32'h7);
        reg_expect(REG_ERRORS, 32'h0);

        // Events on the first four lane symbols of a codeword. In the cut
        // group they are due in the last word before the AM word and are
        // applied with their carries into it. In group 0 after a cutting
        // AM word they are due in that AM word and are discarded. A stop
        // seen just before a cutting AM word ends with the cut group.
        stop_injection();
        clear_counters();
        cut_seen = model.cut_discarded;
        random_values(3, values);
        add_pattern('{0, 31, 300}, values, row_zero);
        random_values(3, values);
        add_pattern('{9, 20, 501}, values, row_one);
        load_schedule(5, row_zero, 0, 0, 5);
        load_schedule(6, row_one, 0, 0, 6);
        reg_write(REG_SCHED_START, 32'h0605_0605);
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(3 * (MIN_AM_PERIOD + 1));
        check_counters(1, 0, -1);
        while (model.current.released != model.current.period_base + model.current.period)
            @(core_done);
        cut_period = model.current.period_index;
        stop_injection();
        if (model.current.stop_period != cut_period)
            fail("bench: the stop before the cutting AM word did not end with the cut group");
        write_ctrl_quiet(32'h0000_0003);
        wait_active(2000);
        wait_core(3 * (MIN_AM_PERIOD + 1));
        check_counters(1, 0, -1);
        note($sformatf("%0d events due in cutting AM words discarded", model.cut_discarded - cut_seen));
        if (model.cut_discarded - cut_seen < 8)
            fail("bench: too few events due in cutting AM words");

        // Disable swept over the release of an AM word that cuts a group
        // short, from late to early, because the cycle in which the core
        // sees a write is not stated. Way 0 starts group 0 after that AM at
        // queue place 22. A disable seen from the AM word on ends the run
        // after group 0, and the block ends it at the cut when the disable
        // is seen before, so group 0 must arrive whole or not at all. The
        // sweep ends at the first try without it, and the try before that
        // met the AM word.
        stop_injection();
        clear_counters();
        values = '{10'h2C1, 10'h0B7, 10'h35A, 10'h1E4, 10'h0F9, 10'h3A6, 10'h14D, 10'h272, 10'h09E};
        add_pattern('{16, 100, 200, 300, 350, 400, 450, 500, 540}, values, row_sweep);
        load_schedule(30, row_sweep, 0, 6, 31);
        load_schedule(31, 0, 1, 1, 30);
        load_schedule(32, 0, 1, 0, 32);
        reg_write(REG_SCHED_START, 32'h2020_201E);
        model.loose_begin();
        model.counts_open = 1;
        write_ctrl_quiet(32'h0000_0003);
        for (int k = -6; k <= 12; k++) begin
            wait_active(3 * MIN_AM_PERIOD);
            cut_word = model.current.period_base + model.current.period;
            while (model.current.released != cut_word)
                @(core_done);
            stall_all(1);
            f = new_frame(COMMAND_WRITE, ring_node_id, REG_CTRL, 32'h0000_0002);
            f.not_before = ring_cycle + 2;
            send_frame(f);
            while (f.start < 0)
                @(ring_done);
            while (core_cycle < core_at_ring[f.start % 256] + 90 + k)
                @(core_done);
            stall_all(0);
            while (model.current.released <= cut_word)
                @(core_done);
            wait_core(LATENCY + 1);
            seen_start = model.loose_applied;
            finish_frame(f);
            while (model.current.released < cut_word + 50)
                @(core_done);
            wait_core(LATENCY + 4);
            note($sformatf("disable at offset %0d: %0d events of group 0 seen", k, model.loose_applied - seen_start));
            if (model.loose_applied == seen_start) begin
                if (k == -6)
                    fail("disable sweep began after the AM word");
                break;
            end
            if (model.loose_applied - seen_start != 9)
                fail($sformatf("disable at offset %0d: %0d events of group 0 seen, expected none or 9",
                               k, model.loose_applied - seen_start));
            if (k == 12)
                fail("disable sweep never reached the word before the AM word");
            write_ctrl_quiet(32'h0000_0003);
        end
        stop_injection();
        model.loose = 0;
        reg_read(REG_APPLIED, value);
        if (value != model.loose_applied)
            fail($sformatf("APPLIED %0d, but %0d events seen whole at the east pins", value, model.loose_applied));
        reg_expect(REG_OVER_SLOTS, 32'h0);
        model.counts_open = 0;
        clear_counters();
        model.applied       = 0;
        model.applied_extra = 0;
        model.applied_short = 0;
    endtask

    // ========================================================================
    // stop: loss of lock after carried events, disable in mid-group
    // ========================================================================
    task automatic test_stop();
        int          offsets [LANES];
        int          leads [LANES];
        int          last;
        int          carry_symbols [$] = '{3, 6, 9, 12, 15, 19, 22, 25, 28, 31, 35, 38, 41, 44, 47, 67};
        int          positions [$];
        logic [9:0]  values [$];
        logic [31:0] value;
        longint      target;
        longint      end_word;
        longint      start_word;
        int          row_dense;
        int          row_carry;
        int          row_other;
        int          row_three;

        random_offsets(offsets);
        last = random.below(LANES);
        for (int l = 0; l < LANES; l++)
            leads[l] = 10 + random.below(30);
        leads[last] = 0;
        start_run(7, offsets, leads, 1, 0);
        source[west_of(5)].offset = 1;

        // PCS lane 5 is way 1; at offset 1 these symbols of group 0 end at bits 23 to 31
        positions.delete();
        foreach (carry_symbols[i])
            positions.push_back(8 * carry_symbols[i] + 2);
        random_values(positions.size(), values);
        add_pattern(positions, values, row_carry);
        load_list('{100, 200, 300}, row_other);
        load_schedule(0, row_other, 0, 0, 0);
        load_schedule(1, row_carry, 0, 0, 1);
        reg_write(REG_SCHED_START, 32'h0000_0100);
        run_lanes(1);
        wait_state(BLOCK_ALIGNED, 6000, "alignment");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(MIN_AM_PERIOD);

        // loss of lock on the last lane: its third missing marker is an AM word
        while (source[last].words_since_marker() != 100)
            @(core_done);
        source[last].break_markers = 1;
        wait_state(BLOCK_UNLOCKED, 4000, "loss of lock");
        source[last].break_markers = 0;
        note($sformatf("lock lost; the last released word before it was %0d", last_released_word));
        wait_state(BLOCK_ALIGNED, 4000, "relock");
        wait_active(2000);
        wait_core(MIN_AM_PERIOD);

        // disable with the next word in the middle of group 0
        target = (model.current.released / MIN_AM_PERIOD + 1) * MIN_AM_PERIOD + 8;
        while (model.current.released != target)
            @(core_done);
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, 32'h0);
        reg_expect(REG_STATUS, 32'h7);
        reg_write(REG_SCHEDULE + 16'd200, 32'h1234_5678);
        reg_read(REG_PATTERN + 16'd2, value);
        reg_write(REG_SCHED_START, 32'h0);
        reg_expect(REG_CTRL, 32'h0);
        stall_all(0);
        wait_core(400);
        reg_expect(REG_STATUS, 32'h1);
        reg_write(REG_SCHEDULE + 16'd200, 32'h1234_5678);
        reg_expect(REG_SCHEDULE + 16'd200, 32'h1234_5678);

        // cleared and set again while busy
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        target = (model.current.released / MIN_AM_PERIOD + 1) * MIN_AM_PERIOD + 50;
        while (model.current.released != target)
            @(core_done);
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_CTRL, 32'h1);
        reg_expect(REG_STATUS, 32'h7);
        stall_all(0);
        wait_core(2 * MIN_AM_PERIOD);
        check_counters(1, 0, 0);

        // BUSY and the table refusal last until the second word released
        // after the stopping group's last word
        target = (model.current.released / MIN_AM_PERIOD + 1) * MIN_AM_PERIOD + 100;
        while (model.current.released != target)
            @(core_done);
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, 32'h0);
        end_word = model.current.stop_end_word;
        note($sformatf("stop from word %0d ends at word %0d", target, end_word));
        stall_all(0);
        while (model.current.released != end_word)
            @(core_done);
        stall_all(1);
        wait_core(16);
        reg_read(REG_STATUS, value);
        if ((value & 32'hD) != 32'h5)
            fail($sformatf("STATUS %08h after the first word released after the stopping group, expected BUSY", value));
        reg_read(REG_SCHEDULE + 16'd200, value);
        stall_all(0);
        @(core_done);
        stall_all(1);
        wait_core(16);
        reg_expect(REG_STATUS, 32'h1);
        reg_expect(REG_SCHEDULE + 16'd200, 32'h1234_5678);
        stall_all(0);

        // ENABLE cleared before the start word: nothing is injected and
        // BUSY clears at once
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_CTRL, 32'h0);
        reg_expect(REG_STATUS, 32'h1);
        reg_write(REG_CTRL, 32'h1);
        start_word = ((model.current.start_word + MIN_AM_PERIOD - 1) / MIN_AM_PERIOD) * MIN_AM_PERIOD;
        stall_all(0);
        while (model.current.released != start_word - 4)
            @(core_done);
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, 32'h0);
        reg_expect(REG_STATUS, 32'h1);
        stall_all(0);
        wait_core(2 * MIN_AM_PERIOD);
        check_counters(1, 0, 0);

        // loss of lock while every word carries events; nothing is applied
        // after the relock until injection starts again
        stall_all(1);
        burst_begin();
        load_dense(0, row_dense);
        load_schedule(5, 0, 1, 0, 5);
        load_schedule(6, row_dense, 0, 0, 6);
        reg_write(REG_SCHED_START, 32'h0000_0506);
        burst_end();
        stall_all(0);
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(100);
        while (source[last].words_since_marker() != 100)
            @(core_done);
        source[last].break_markers = 1;
        wait_state(BLOCK_UNLOCKED, 4000, "loss of lock with dense events");
        source[last].break_markers = 0;
        wait_state(BLOCK_ALIGNED, 4000, "relock with dense events");
        wait_active(2000);
        wait_core(MIN_AM_PERIOD);
        check_counters(1, 0, 0);

        // Disable seen in a pause just before the first events of a run:
        // three due events of way 0 in word 8, at the head of its queue
        stop_injection();
        clear_counters();
        load_list('{208, 209, 210}, row_three);
        load_schedule(7, row_three, 0, 0, 7);
        reg_write(REG_SCHED_START, 32'h0000_0507);
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        target = model.current.period_base + 8;
        while (model.current.released != target)
            @(core_done);
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, 32'h0);
        stall_all(0);
        wait_core(100);
        check_counters(3, 0, 0);
    endtask

    // ========================================================================
    // core_reset: mid-traffic, idle, swept over an access, both resets
    // ========================================================================
    // frame written at cycle j of which a reset of the given kind starts
    task automatic reset_in_access(bit core, int j, logic [31:0] written, output ring_frame f);
        longint start;
        f = new_frame(COMMAND_WRITE, ring_node_id, REG_SCHED_START, written);
        f.custom     = 1;
        start        = ring_cycle + 3;
        f.not_before = start;
        send_frame(f);
        while (ring_cycle < start + j - 1)
            @(ring_done);
        if (f.start != -1 && f.start != start)
            fail("bench: frame did not start on time");
        if (core)
            core_rst_n = 1'b0;
        else
            ring_rst_n = 1'b0;
        wait_ring(5);
        if (core)
            core_rst_n = 1'b1;
        else
            ring_rst_n = 1'b1;
    endtask

    // first frame after a release, in the first ring cycle that the node
    // takes after the reset pins rose
    task automatic first_read(logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
        ring_frame f;
        f = new_frame(COMMAND_READ, ring_node_id, address, random.word());
        f.custom     = 1;
        f.not_before = first_frame_cycle();
        send_frame(f);
        finish_frame(f);
        value  = f.seen_data();
        status = f.seen[7];
        if (f.start != f.not_before)
            note($sformatf("first frame after the reset started at ring cycle %0d, %0d cycles after the first it may",
                           f.start, f.start - f.not_before));
        if (status == STATUS_OK)
            handshakes++;
    endtask

    // A frame that starts this many cycles before the first that the node
    // takes after a ring reset reaches it short, so it is neither performed
    // nor forwarded.
    task automatic early_write(int early, logic [15:0] address, logic [31:0] data);
        ring_frame f;
        f = new_frame(COMMAND_WRITE, ring_node_id, address, data);
        f.custom     = 1;
        f.own        = 0;
        f.forward    = 0;
        f.not_before = first_frame_cycle() - early;
        send_frame(f);
        finish_frame(f);
        if (f.start != f.not_before)
            fail($sformatf("bench: early frame started at ring cycle %0d, wanted %0d", f.start, f.not_before));
    endtask

    // after a failed first access, a later read still shows whether the
    // interrupted access was performed
    task automatic read_again(logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
        ring_frame f;
        f = new_frame(COMMAND_READ, ring_node_id, address, random.word());
        f.custom = 1;
        send_frame(f);
        finish_frame(f);
        value  = f.seen_data();
        status = f.seen[7];
        if (status == STATUS_OK)
            handshakes++;
    endtask

    // A table write whose request meets a core reset that falls delay_ns
    // after the request edge, held 52 ns. The status and the contents read
    // back must agree: IN_RESET with the old contents, OK with the new.
    task automatic reset_after_request(bit schedule, int delay_ns);
        int          bank;
        int          row;
        logic [15:0] address;
        logic [63:0] old_value;
        logic [63:0] new_value;
        logic [63:0] seen_value;
        logic [31:0] value;
        logic [7:0]  status;
        logic [7:0]  read_status;
        longint      start;
        ring_frame   f;

        bank      = random.below(4);
        row       = random.below(256);
        old_value = {random.word(), random.word()};
        new_value = ~old_value ^ {random.word() & 32'h00FF_00FF, random.word() & 32'h00FF_00FF};
        if (schedule) begin
            address   = 16'(REG_SCHEDULE + row);
            old_value = {32'h0, old_value[31:0]};
            new_value = {32'h0, new_value[31:0]};
            reg_write(address, old_value[31:0]);
        end else begin
            address = 16'(REG_PATTERN + 512 * bank + 2 * row + 1);
            reg_write(address - 16'd1, old_value[31:0]);
            reg_write(address, old_value[63:32]);
            reg_write(address - 16'd1, new_value[31:0]);
        end

        // request raised at the rising ring edge of the frame's ninth cycle
        f = new_frame(COMMAND_WRITE, ring_node_id, address, schedule ? new_value[31:0] : new_value[63:32]);
        f.custom     = 1;
        start        = ring_cycle + 3;
        f.not_before = start;
        send_frame(f);
        while (ring_cycle < start + 8)
            @(ring_done);
        if (f.start != start)
            fail("bench: frame did not start on time");
        @(posedge ring_clk);
        #(delay_ns);
        core_rst_n = 1'b0;
        #(52);
        core_rst_n = 1'b1;
        finish_frame(f);
        status = f.seen[7];
        handshakes++;

        if (schedule) begin
            first_read(address, value, read_status);
            seen_value = {32'h0, value};
        end else begin
            first_read(address - 16'd1, value, read_status);
            seen_value[31:0] = value;
            if (read_status == STATUS_OK)
                read_again(address, value, read_status);
            seen_value[63:32] = value;
        end
        if (read_status != STATUS_OK) begin
            fail($sformatf("read of %04h after a core reset %0d ns after the request: status %02h",
                           address, delay_ns, read_status));
            return;
        end

        note($sformatf("%s write, core reset %0d ns after the request: status %02h, row %s",
                       schedule ? "SCHEDULE" : "PATTERN", delay_ns, status,
                       seen_value == new_value ? "written" : seen_value == old_value ? "unchanged" : "other"));
        if (!((status == STATUS_IN_RESET && seen_value == old_value) ||
              (status == STATUS_OK && seen_value == new_value)))
            fail($sformatf("%s write of %04h, core reset %0d ns after the request: status %02h, reads %016h (before %016h, written %016h)",
                           schedule ? "SCHEDULE" : "PATTERN", address, delay_ns, status, seen_value, old_value, new_value));
        else if (delay_ns >= 8 && status != STATUS_OK)
            fail($sformatf("%s write of %04h not performed before a core reset %0d ns after the request",
                           schedule ? "SCHEDULE" : "PATTERN", address, delay_ns));

        // the model saw neither the frame nor its outcome
        if (seen_value == new_value) begin
            if (schedule) begin
                model.schedule[row]       = new_value[31:0];
                model.schedule_known[row] = 1;
            end else begin
                model.pattern[bank][row]       = new_value;
                model.pattern_known[bank][row] = 1;
            end
        end
    endtask

    task automatic test_core_reset();
        int          offsets [LANES];
        int          leads [LANES];
        logic [31:0] value;
        logic [7:0]  status;
        logic [31:0] written;
        ring_frame   f;
        int          length_ns;

        random_offsets(offsets);
        random_leads(30, leads);
        start_run(3, offsets, leads, 1, 0);
        run_lanes(1);
        load_random_two_way(0);
        wait_state(BLOCK_ALIGNED, 6000, "alignment");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(300);

        // mid-traffic, after an odd number of accesses ending with an ENABLE write
        handshake_parity(0);
        reg_write(REG_CTRL, 32'h0000_0001);
        note($sformatf("core reset mid-traffic after %0d accesses", handshakes));
        wait_markers_clear(55, 30);
        core_reset_pulse();
        first_read(REG_CTRL, value, status);
        if (status != STATUS_OK || value != 32'h0)
            fail($sformatf("first access after the core reset: status %02h CTRL %08h, expected OK and 0", status, value));
        read_all_registers();
        read_tables(40);
        wait_state(BLOCK_ALIGNED, 6000, "relock after the core reset");

        // lanes idle and no frames: lock, out_valid and registers still reset
        wait_markers_clear(0, 30);
        run_lanes(0);
        wait_core(40);
        @(ring_done);
        core_rst_n = 1'b0;
        wait_ring(5);
        core_rst_n = 1'b1;
        wait_core(60);
        read_all_registers();
        reg_expect(REG_LOCK, 32'h0);
        reg_expect(REG_STATUS, 32'h0);

        // table writes whose request meets a core reset, lanes idle
        for (int schedule = 0; schedule < 2; schedule++)
            for (int delay_ns = 2; delay_ns <= 10; delay_ns++)
                reset_after_request(schedule, delay_ns);
        note("table writes against a core reset done");
        run_lanes(1);
        wait_state(BLOCK_ALIGNED, 6000, "relock after the idle core reset");

        // swept over every cycle of an access, after an even and an odd count
        for (int parity = 0; parity < 2; parity++)
            for (int j = 0; j < 20; j++) begin
                handshake_parity(parity);
                written = random.word() | 32'h1;
                wait_markers_clear(10 * (j + 8), 30);
                reset_in_access(1, j, written, f);
                first_read(REG_SCHED_START, value, status);
                if (status != STATUS_OK) begin
                    fail($sformatf("core reset at access cycle %0d: first read status %02h", j, status));
                    read_again(REG_SCHED_START, value, status);
                end
                if (!((f.seen[7] == STATUS_IN_RESET && value == 0) ||
                      (f.seen[7] == STATUS_OK && value == 0 && j >= 9) ||
                      (f.seen[7] == STATUS_OK && value == written && j <= 4)) ||
                    (j >= 5 && j <= 8 && f.seen[7] != STATUS_IN_RESET) ||
                    (j >= 14 && f.seen[7] != STATUS_OK))
                    fail($sformatf("core reset at access cycle %0d (%s count): write status %02h, SCHED_START %08h (written %08h)",
                                   j, parity ? "odd" : "even", f.seen[7], value, written));
                if (status == STATUS_OK && (value == 0 || value == written))
                    model.sched_start = value;
                read_all_registers();
            end
        note("core reset sweep done");

        // pattern staging register returns to zero; rows at both ends of
        // every bank and the last schedule entry keep their contents
        burst_begin();
        for (int b = 0; b < 4; b++) begin
            reg_write(16'(REG_PATTERN + 512 * b + 2 * 255), random.word());
            reg_write(16'(REG_PATTERN + 512 * b + 2 * 255 + 1), random.word());
        end
        reg_write(REG_SCHEDULE + 16'd255, random.word());
        reg_write(REG_PATTERN + 16'd400, 32'hDEAD_BEEF);
        burst_end();
        wait_markers_clear(55, 30);
        core_reset_pulse();
        wait_ring(2);
        reg_write(REG_PATTERN + 16'd401, 32'h0000_1234);
        reg_expect(REG_PATTERN + 16'd400, 32'h0);
        reg_expect(REG_PATTERN + 16'd401, 32'h0000_1234);
        read_tables(60);

        // both resets together from random starts, one with a frame in flight
        for (int trial = 0; trial < 3; trial++) begin
            wait_core(200 + random.below(2000));
            length_ns = 50 + random.below(50);
            f = new_frame(COMMAND_WRITE, ring_node_id, REG_SCHED_START, random.word());
            f.custom = 1;
            send_frame(f);
            wait_core(random.below(200));
            wait_markers_clear(length_ns + 2, 30);
            #(real'(random.below(1000)) / 1000.0);
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #(length_ns);
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            @(ring_done);
            first_read(REG_CTRL, value, status);
            if (status != STATUS_OK)
                fail($sformatf("first access after both resets: status %02h", status));
            model.sched_start = 0;
            read_all_registers();
            note($sformatf("both resets, trial %0d, %0d ns", trial, length_ns));
        end

        // traffic and injection again
        load_random_two_way(0);
        wait_state(BLOCK_ALIGNED, 6000, "alignment after the resets");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(600);
        check_counters(1, 0, 0);

        // Test mode with scan shift off bypasses the reset synchronizers
        // and leaves the function unchanged, a core reset included
        test_mode = 1'b1;
        wait_core(100);
        reg_expect(REG_STATUS, 32'h7);
        wait_markers_clear(55, 30);
        core_reset_pulse();
        first_read(REG_CTRL, value, status);
        if (status != STATUS_OK || value != 32'h0)
            fail($sformatf("first access after a core reset in test mode: status %02h CTRL %08h", status, value));
        wait_state(BLOCK_ALIGNED, 6000, "relock after a core reset in test mode");
        reg_expect(REG_LOCK, 32'h0000_FFFF);
        test_mode = 1'b0;
    endtask

    // ========================================================================
    // ring_reset: swept over every cycle of an access, lanes unaffected
    // ========================================================================
    task automatic test_ring_reset();
        int          offsets [LANES];
        int          leads [LANES];
        logic [31:0] value;
        logic [31:0] previous;
        logic [31:0] written;
        logic [7:0]  status;
        ring_frame   f;

        random_offsets(offsets);
        random_leads(30, leads);
        start_run(0, offsets, leads, 1, 0);
        run_lanes(1);
        load_random_two_way(0);
        wait_state(BLOCK_ALIGNED, 6000, "alignment");

        for (int parity = 0; parity < 2; parity++)
            for (int j = 0; j < 20; j++) begin
                handshake_parity(parity);
                previous  = model.sched_start;
                written = random.word();
                reset_in_access(0, j, written, f);
                if (j >= 4 && j % 3 != 0) begin
                    early_write(j % 3, REG_SCHED_START, random.word());
                    read_again(REG_SCHED_START, value, status);
                end else
                    first_read(REG_SCHED_START, value, status);
                if (status != STATUS_OK) begin
                    fail($sformatf("ring reset at access cycle %0d: first read status %02h", j, status));
                    read_again(REG_SCHED_START, value, status);
                end
                if (!((value == previous && j <= 13) || (value == written && j >= 9)))
                    fail($sformatf("ring reset at access cycle %0d (%s count): SCHED_START %08h, previous %08h, written %08h",
                                   j, parity ? "odd" : "even", value, previous, written));
                if (status == STATUS_OK && (value == previous || value == written))
                    model.sched_start = value;

                // The lanes pause for the read-back, which they add nothing
                // to, because a stalled data path simulates faster.
                stall_all(1);
                read_all_registers();
                stall_all(0);
            end
        note("ring reset sweep done");

        // injection keeps running through ring resets
        reg_write(REG_SCHED_START, 32'h0000_0200);
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(200);
        ring_reset_pulse();
        wait_core(300);
        ring_reset_pulse();
        first_read(REG_STATUS, value, status);
        if (status != STATUS_OK || value != 32'h7)
            fail($sformatf("after ring resets STATUS %08h status %02h, expected 7 and OK", value, status));
        read_all_registers();
        check_counters(1, 0, 0);
    endtask

    // ========================================================================
    // races: a counter clear and an ERRORS write swept over the cycle of
    // the increment or the error that they meet
    // ========================================================================
    // first word from the next release on with a due event, or -1
    function automatic longint next_event_word(int span);
        for (longint w = model.current.released; w < model.current.released + span; w++)
            if (model.current.bucket[w % RING_SLOTS].size() > 0)
                return w;
        return -1;
    endfunction

    // A write whose request the ring side raises in the frame's ninth
    // cycle. The reference is the core cycle of that ring cycle, and the
    // model is not told of the write.
    task automatic timed_write(logic [15:0] address, logic [31:0] data, output ring_frame f,
                               output longint reference);
        f = new_frame(COMMAND_WRITE, ring_node_id, address, data);
        f.custom     = 1;
        f.not_before = ring_cycle + 2;
        send_frame(f);
        while (f.start < 0)
            @(ring_done);
        reference = core_at_ring[f.start % 256] + 90;
    endtask

    // Values read after each point of a sweep go from 0 to 1 exactly once.
    function automatic void sweep_step(string what, int k, logic [31:0] value, ref int first_one);
        if (value > 1)
            fail($sformatf("%s at offset %0d: %0d, expected 0 or 1", what, k, value));
        else if (value == 1 && first_one == 1000)
            first_one = k;
        else if (value == 0 && first_one != 1000)
            fail($sformatf("%s at offset %0d: 0 after 1 at offset %0d", what, k, first_one));
    endfunction

    // APPLIED write against the increment of a single event
    task automatic counter_clear_sweep(int low, int high);
        ring_frame   f;
        longint      reference;
        longint      word;
        longint      ahead;
        longint      target;
        logic [31:0] value;
        logic [7:0]  status;
        int          first_one = 1000;

        for (int k = low; k <= high; k++) begin
            // some events counted, so that a lost clear shows
            target = model.current.released + 70;
            while (model.current.released < target)
                @(core_done);
            do begin
                @(core_done);
                word = next_event_word(40);
            end while (word < 0 || word - model.current.released < 6);
            stall_all(1);
            ahead = word - model.current.released;
            wait_core(8);

            timed_write(REG_APPLIED, 32'h0, f, reference);
            while (core_cycle < reference + k - ahead - 1)
                @(core_done);
            stall_all(0);
            while (model.current.released <= word + 2)
                @(core_done);
            stall_all(1);
            finish_frame(f);
            wait_core(16);
            read_again(REG_APPLIED, value, status);
            stall_all(0);
            model.applied       = value;
            model.applied_extra = 0;
            model.applied_short = 0;
            sweep_step("APPLIED cleared as an event is applied", k, value, first_one);
        end
        if (first_one == 1000 || first_one == low)
            fail($sformatf("APPLIED sweep from %0d to %0d did not cross the clear", low, high));
        note($sformatf("APPLIED keeps the event released %0d cycles after the clear's reference cycle", first_one));
    endtask

    // ERRORS write of SKEW against a skew error
    task automatic errors_write_sweep(int low, int high);
        ring_frame   f;
        longint      reference;
        int          leader;
        int          lead;
        logic [31:0] value;
        logic [7:0]  status;
        int          first_one = 1000;

        for (int k = low; k <= high; k++) begin
            // one lane exactly 124 words ahead of the last
            leader = leading_lane();
            lead   = model.current.lead();
            hold_others(leader, LEAD_LIMIT - lead);
            wait_core(LEAD_LIMIT - lead + 8);
            if (model.current.lead() != LEAD_LIMIT)
                fail($sformatf("bench could not set a lead of %0d (model %0d)", LEAD_LIMIT, model.current.lead()));

            // the 125th word of lead about 165 words after the leader's marker
            while (source[leader].words_since_marker() != 60 - k)
                @(core_done);
            timed_write(REG_ERRORS, 32'h1, f, reference);
            while (core_cycle < reference + k - 1)
                @(core_done);
            hold_others(leader, 1);
            wait_core(2);
            if (!model.error_skew)
                fail("bench could not reach a lead of 125 words");
            source[leader].hold += LEAD_LIMIT - 20;
            finish_frame(f);
            wait_state(BLOCK_ALIGNED, 4000, "realignment after the skew error");
            wait_core(40);
            read_again(REG_ERRORS, value, status);
            model.error_skew = value[0];
            sweep_step("ERRORS.SKEW written as the error is detected", k, value, first_one);
            if (value[0])
                reg_write(REG_ERRORS, 32'h1);
        end
        if (first_one == 1000 || first_one == low)
            fail($sformatf("ERRORS sweep from %0d to %0d did not cross the write", low, high));
        note($sformatf("SKEW stays set for an error decided %0d cycles after the write's reference cycle", first_one));
    endtask

    task automatic test_races();
        int offsets [LANES];
        int leads [LANES];
        int row;

        random_offsets(offsets);
        random_leads(20, leads);
        start_run(2, offsets, leads, 1, 0);
        run_lanes(1);

        // one event in every way 0 codeword, 15 words into its group
        load_list('{400}, row);
        load_schedule(0, row, 0, 0, 0);
        load_schedule(1, 0, 1, 0, 1);
        reg_write(REG_SCHED_START, 32'h0000_0100);
        wait_state(BLOCK_ALIGNED, 6000, "alignment");
        write_ctrl_quiet(32'h0000_0001);
        wait_active(2000);
        wait_core(100);

        counter_clear_sweep(-24, 8);
        errors_write_sweep(-16, 8);
        wait_active(2000);
        wait_core(300);
        check_counters(1, 0, 0);
        read_all_registers();
    endtask

    // ========================================================================
    // registers: reset values, access types, refusals, framing, forwarding
    // ========================================================================
    task automatic send_run(int length, logic [2:0] node);
        ring_frame f;
        f = new_frame(COMMAND_READ, node, REG_ID, random.word());
        while (f.bytes.size() < length)
            f.bytes.push_back(8'(random.below(256)));
        while (f.bytes.size() > length)
            void'(f.bytes.pop_back());
        f.forward = (length == 8);
        f.own     = f.forward && node == ring_node_id;
        send_frame(f);
    endtask

    // With the core clock stopped from before the request is raised, the
    // write times out, the next frame for this node finds the request still
    // open and times out unperformed, and the write is performed once the
    // clock runs again.
    task automatic timeout_check();
        ring_frame   write_frame;
        ring_frame   read_frame;
        logic [31:0] written;
        logic [31:0] value;
        logic [7:0]  status;
        written = random.word();
        write_frame = new_frame(COMMAND_WRITE, ring_node_id, REG_SCHED_START, written);
        write_frame.custom     = 1;
        write_frame.not_before = ring_cycle + 2;
        send_frame(write_frame);
        while (write_frame.start < 0 || ring_cycle < write_frame.start + 6)
            @(ring_done);
        core_paused = 1'b1;
        read_frame = new_frame(COMMAND_READ, ring_node_id, REG_SCHED_START, random.word());
        read_frame.custom = 1;
        send_frame(read_frame);
        while (read_frame.start < 0 || ring_cycle < read_frame.start + 16)
            @(ring_done);
        core_paused = 1'b0;
        finish_frame(write_frame);
        finish_frame(read_frame);
        if (write_frame.seen[7] != STATUS_TIMEOUT || read_frame.seen[7] != STATUS_TIMEOUT)
            fail($sformatf("core clock stopped: write status %02h, read status %02h, expected TIMEOUT for both",
                           write_frame.seen[7], read_frame.seen[7]));
        wait_ring(2);
        read_again(REG_SCHED_START, value, status);
        if (status != STATUS_OK || value != written)
            fail($sformatf("after the core clock ran again: status %02h SCHED_START %08h, expected OK and %08h",
                           status, value, written));
        model.sched_start = written;
    endtask

    task automatic test_registers();
        int          offsets [LANES];
        int          leads [LANES];
        logic [31:0] value;
        logic [15:0] read_only [10] = '{16'h0000, 16'h0002, 16'h0003, 16'h0007, 16'h0008,
                                        16'h0009, 16'h000A, 16'h000B, 16'h000C, 16'h000D};
        logic [15:0] unmapped [9]   = '{16'h000F, 16'h0013, 16'h0100, 16'h0FFF, 16'h1800,
                                        16'h1FFF, 16'h2100, 16'h8000, 16'hFFFF};
        ring_frame   f;
        ring_frame   g;
        int          a;
        int          b;

        random_offsets(offsets);
        random_leads(50, leads);
        start_run(5, offsets, leads, 1, 0);

        // reset values and access types
        burst_begin();
        read_all_registers();
        reg_expect(REG_ID, BLOCK_ID);
        reg_expect(REG_CONFIG, 32'(NUM_SLOTS));
        reg_expect(REG_AM_PERIOD, 255);
        foreach (read_only[i]) begin
            reg_write(read_only[i], random.word());
            reg_read(read_only[i], value);
        end
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], random.word());
            reg_read(unmapped[i], value);
        end
        reg_write(REG_CTRL, 32'h0000_0002);
        reg_expect(REG_CTRL, 32'h0000_0002);
        reg_write(REG_CTRL, 32'hFFFF_FFF0);
        reg_expect(REG_CTRL, 32'h0);
        reg_write(REG_AM_PERIOD, 254);
        reg_write(REG_AM_PERIOD, 0);
        reg_expect(REG_AM_PERIOD, 255);
        reg_write(REG_AM_PERIOD, 510);
        reg_expect(REG_AM_PERIOD, 510);
        reg_write(REG_AM_PERIOD, 32'h0010_0000);
        reg_write(REG_AM_PERIOD, 32'hFFF0_00FE);
        reg_expect(REG_AM_PERIOD, 510);
        reg_write(REG_AM_PERIOD, 32'h8010_0155);
        reg_expect(REG_AM_PERIOD, 32'h0000_0155);
        reg_write(REG_AM_PERIOD, 32'h000F_FFFF);
        reg_expect(REG_AM_PERIOD, 32'h000F_FFFF);
        reg_write(REG_AM_PERIOD, 255);
        reg_write(REG_SCHED_START, 32'hA5C3_3C5A);
        reg_expect(REG_SCHED_START, 32'hA5C3_3C5A);
        reg_write(REG_ERRORS, 32'hFFFF_FFFF);
        reg_write(REG_MAX_LEAD, 32'h0);
        reg_write(REG_APPLIED, 32'h0);
        reg_write(REG_OVER_SLOTS, 32'h0);
        reg_write(REG_LATE, 32'h0);
        read_all_registers();
        burst_end();

        // pattern rows: half 0 is staged until half 1 writes the row
        burst_begin();
        reg_write(REG_PATTERN + 512 * 2 + 2 * 10, 32'h1111_2222);
        reg_write(REG_PATTERN + 512 * 2 + 2 * 10 + 1, 32'h3333_4444);
        reg_expect(REG_PATTERN + 512 * 2 + 2 * 10, 32'h1111_2222);
        reg_expect(REG_PATTERN + 512 * 2 + 2 * 10 + 1, 32'h3333_4444);
        reg_write(REG_PATTERN + 512 * 2 + 2 * 10, 32'h5555_6666);
        reg_expect(REG_PATTERN + 512 * 2 + 2 * 10, 32'h1111_2222);
        reg_write(REG_PATTERN + 512 * 3 + 2 * 255 + 1, 32'h7777_8888);
        reg_expect(REG_PATTERN + 512 * 3 + 2 * 255, 32'h5555_6666);
        reg_expect(REG_PATTERN + 512 * 3 + 2 * 255 + 1, 32'h7777_8888);
        // The banks share their write strobe, so a bank keeps its row only
        // while its own enable stays low when that row of another bank is
        // written
        for (int bank = 0; bank < 4; bank++)
            reg_write(16'(REG_PATTERN + 512 * bank + 2 * 30 + 1), 32'h0101_0101 * (bank + 1));
        reg_expect(REG_PATTERN + 2 * 30 + 1, 32'h0101_0101);
        reg_write(REG_PATTERN + 2 * 30 + 1, 32'h5A5A_5A5A);
        for (int bank = 1; bank < 4; bank++)
            reg_expect(16'(REG_PATTERN + 512 * bank + 2 * 30 + 1), 32'h0101_0101 * (bank + 1));
        reg_write(REG_SCHEDULE + 16'h00FF, 32'hFF00_1234);
        reg_expect(REG_SCHEDULE + 16'h00FF, 32'hFF00_1234);
        reg_write(REG_SCHEDULE + 16'h0000, 32'h0102_0304);
        reg_expect(REG_SCHEDULE + 16'h0000, 32'h0102_0304);
        burst_end();

        // refusals while enabled (busy even though not aligned)
        burst_begin();
        reg_write(REG_CTRL, 32'h0000_0001);
        reg_expect(REG_STATUS, 32'h4);
        reg_write(REG_PATTERN + 512 * 2 + 2 * 10 + 1, 32'h0);
        reg_read(REG_PATTERN + 512 * 2 + 2 * 10, value);
        reg_write(REG_SCHEDULE + 16'h0000, 32'h0);
        reg_read(REG_SCHEDULE + 16'h0000, value);
        reg_write(REG_SCHED_START, 32'h0);
        reg_write(REG_CTRL, 32'h0000_0003);
        reg_write(REG_CTRL, 32'h0000_0002);
        reg_expect(REG_CTRL, 32'h0000_0001);
        reg_write(REG_CTRL, 32'h0000_0000);
        reg_expect(REG_STATUS, 32'h0);
        reg_expect(REG_PATTERN + 512 * 2 + 2 * 10 + 1, 32'h3333_4444);
        reg_expect(REG_SCHEDULE + 16'h0000, 32'h0102_0304);
        reg_expect(REG_SCHED_START, 32'hA5C3_3C5A);
        burst_end();

        // back-to-back frames nine cycles apart, in order
        f = new_frame(COMMAND_WRITE, ring_node_id, REG_SCHED_START, 32'h0BAD_F00D);
        g = new_frame(COMMAND_READ, ring_node_id, REG_SCHED_START, 32'h0);
        send_frame(f);
        send_frame(g);
        finish_frame(g);
        if (g.start - f.start != 9)
            fail($sformatf("bench: frames %0d cycles apart", g.start - f.start));
        f = new_frame(COMMAND_WRITE, ring_node_id, REG_SCHEDULE + 16'd7, 32'h0000_1111);
        g = new_frame(COMMAND_WRITE, ring_node_id, REG_SCHEDULE + 16'd7, 32'h0000_2222);
        send_frame(f);
        send_frame(g);
        f = new_frame(COMMAND_READ, ring_node_id, REG_SCHEDULE + 16'd7, 32'h0);
        send_frame(f);
        finish_frame(f);

        // partial and overlong runs are dropped; the next frame is taken
        send_run(5, ring_node_id);
        f = new_frame(COMMAND_WRITE, ring_node_id, REG_SCHED_START, 32'h1357_9BDF);
        send_frame(f);
        finish_frame(f);
        send_run(1, ring_node_id);
        send_run(7, ring_node_id);
        send_run(12, ring_node_id);
        send_run(9, ring_node_id);
        reg_expect(REG_SCHED_START, 32'h1357_9BDF);

        // other nodes and other commands pass unchanged, 12 cycles on
        for (int n = 0; n < 8; n++)
            if (n != ring_node_id) begin
                send_frame(new_frame(COMMAND_WRITE, 3'(n), REG_CTRL, 32'h0000_0003));
                send_frame(new_frame(COMMAND_READ, 3'(n), REG_ID, random.word()));
            end
        send_frame(new_frame(4'h0, ring_node_id, REG_CTRL, 32'h1));
        send_frame(new_frame(4'h3, ring_node_id, REG_CTRL, 32'h1));
        send_frame(new_frame(4'hF, ring_node_id, REG_SCHED_START, 32'h0));
        reg_expect(REG_CTRL, 32'h0);
        reg_expect(REG_SCHED_START, 32'h1357_9BDF);
        timeout_check();
        read_all_registers();

        // duplicate lane numbers: locked but not aligned, LANE_ID error
        a = last_lane();
        b = (a + 1 + random.below(LANES - 1)) % LANES;
        source[a].set_lane(source[b].pcs_lane);
        run_lanes(1);
        wait_core(3 * MIN_AM_PERIOD + 200);
        reg_expect(REG_LOCK, 32'h0000_FFFF);
        reg_expect(REG_ERRORS, 32'h2);
        reg_expect(REG_STATUS, 32'h0);
        read_all_registers();
        source[a].set_lane(missing_lane());
        wait_state(BLOCK_ALIGNED, 8000, "alignment after the lane numbers were fixed");
        reg_write(REG_ERRORS, 32'h2);
        reg_expect(REG_ERRORS, 32'h0);
        read_all_registers();
        reg_write(REG_MAX_LEAD, 32'h0);
        wait_core(300);
        read_all_registers();
    endtask

    function automatic int missing_lane();
        bit seen [LANES];
        for (int n = 0; n < LANES; n++)
            seen[n] = 0;
        for (int l = 0; l < LANES; l++)
            seen[source[l].pcs_lane] = 1;
        for (int n = 0; n < LANES; n++)
            if (!seen[n])
                return n;
        return 0;
    endfunction

    // ========================================================================
    // review runs: slot table cases
    // ========================================================================
    // Runs of the slot table review. Each prints the case it sets up, and
    // the east pins and counters are checked against the model as in every
    // other run.

    // common start: four-way or two-way, way 0 on entry 0 and the other
    // ways on a NONE entry, aligned at the given AM spacing
    task automatic review_setup(int period, int positions [$], logic [9:0] values [$]);
        int offsets [LANES];
        int leads [LANES];
        int row;

        random_offsets(offsets);
        random_leads(10, leads);
        start_run(2, offsets, leads, 1, 0);
        if (period != MIN_AM_PERIOD) begin
            reg_write(REG_AM_PERIOD, period);
            set_period(period);
        end
        burst_begin();
        add_pattern(positions, values, row);
        load_schedule(0, row, 0, 0, 0);
        load_schedule(1, 0, 1, 0, 1);
        reg_write(REG_SCHED_START, 32'h0101_0100);
        burst_end();
        run_lanes(1);
        wait_state(BLOCK_ALIGNED, 8000, "alignment");
    endtask

    // run for some AM periods, stop and compare the counters with the model
    task automatic review_counts(bit four, int periods, string what);
        clear_counters();
        write_ctrl_quiet({30'b0, four, 1'b1});
        wait_active(4000);
        wait_core(periods * model.current.period);
        stop_injection();
        wait_core(40);
        rule_counters(what);
    endtask

    // Two events on one symbol with an event of another word between them
    // (positions 5, 300, 5 at four-way), which interface specification
    // section 6 has both XORed in.
    task automatic test_review_repeat_gap();
        logic [9:0] values [$] = '{10'h001, 10'h3C0, 10'h020};
        review_setup(MIN_AM_PERIOD, '{5, 300, 5}, values);
        review_counts(1, 2, "positions 5, 300, 5");
    endtask

    // 140 events on one symbol, 35 row sets and two lost cycles of 42
    // words, so every event is due in one word and 136 are over the slots
    task automatic test_review_repeat_count();
        int         positions [$];
        logic [9:0] values [$];
        for (int e = 0; e < 140; e++)
            positions.push_back(5);
        random_values(140, values);
        model.allow_crowded = 1;
        review_setup(MIN_AM_PERIOD, positions, values);
        review_counts(1, 2, "140 events at position 5");
        model.allow_crowded = 0;
    endtask

    // ENABLE cleared and set again while the next word is word 180 of an
    // AM period of 255 words, in four-way group 4 (words 170 to 212).
    task automatic test_review_busy_restart();
        int         positions [$];
        logic [9:0] values [$];
        longint     target;

        for (int s = 0; s < 136; s += 8)
            positions.push_back(4 * s);
        random_values(positions.size(), values);
        review_setup(MIN_AM_PERIOD, positions, values);
        write_ctrl_quiet(32'h0000_0003);
        wait_active(2000);
        target = model.current.period_base + model.current.period + 180;
        while (model.current.released != target)
            @(core_done);
        stall_all(1);
        wait_core(16);
        reg_write(REG_CTRL, 32'h0000_0002);
        reg_write(REG_CTRL, 32'h0000_0003);
        note($sformatf("disabled and enabled at word %0d (AM-relative 180), model stop ends at word %0d and starts at the first AM word from word %0d",
                       target, model.current.stop_end_word, model.current.start_word));
        stall_all(0);
        wait_core(3 * MIN_AM_PERIOD);
        check_counters(1, 0, 0);
    endtask

    // A period of AM_PERIOD words with a cut group, and the disable swept
    // over the words around its AM word, or around the AM-relative word
    // given by +around. +am_period and +four select the case, for example
    // 383 four-way (a group cut to one shared word).
    task automatic test_review_cut();
        int         period;
        int         four;
        int         around;
        int         positions [$] = '{0, 5, 9, 14, 300, 541};
        logic [9:0] values [$];
        longint     target;

        if (!$value$plusargs("am_period=%d", period))
            period = 383;
        if (!$value$plusargs("four=%d", four))
            four = 1;
        if (!$value$plusargs("around=%d", around))
            around = period;
        random_values(positions.size(), values);
        model.allow_cut_groups = 1;
        model.allow_crowded    = 1;
        review_setup(period, positions, values);
        load_schedule(1, 0, 0, 0, 1);
        reg_write(REG_SCHED_START, 32'h0000_0000);
        review_counts(1'(four), 3, $sformatf("AM_PERIOD %0d, %0d-way", period, four ? 4 : 2));
        for (int k = -3; k <= 2; k++) begin
            clear_counters();
            write_ctrl_quiet({30'b0, 1'(four), 1'b1});
            wait_active(4000);
            target = model.current.period_base + around;
            while (model.current.released != target + k)
                @(core_done);
            stall_all(1);
            wait_core(16);
            reg_write(REG_CTRL, {30'b0, 1'(four), 1'b0});
            note($sformatf("disable with the next word at word %0d of the period: stop group %0d of period %0d, last word %0d",
                           around + k, model.current.stop_group, model.current.stop_period, model.current.stop_end_word));
            stall_all(0);
            wait_core(300);
            rule_counters($sformatf("stop at word %0d", around + k));
        end
        model.allow_crowded    = 0;
        model.allow_cut_groups = 0;
    endtask

    // The largest AM_PERIOD values. The run starts at the fourth marker and
    // checks the first words of the period after it. +am_period and +four
    // select the case.
    task automatic test_review_long_period();
        int          period;
        int          four;
        longint      base;
        logic [9:0]  values [$];
        logic [31:0] value;

        if (!$value$plusargs("am_period=%d", period))
            period = 1048570;
        if (!$value$plusargs("four=%d", four))
            four = 1;
        watchdog_cycles = 5 * longint'(period) + 20000;
        random_values(6, values);
        model.allow_cut_groups = 1;
        begin
            int offsets [LANES];
            int leads [LANES];
            int row;
            random_offsets(offsets);
            random_leads(10, leads);
            start_run(2, offsets, leads, 1, 0);
            reg_write(REG_AM_PERIOD, period);
            reg_read(REG_AM_PERIOD, value);
            note($sformatf("AM_PERIOD reads %0d", value));
            for (int l = 0; l < LANES; l++) begin
                source[l].period         = period;
                source[l].earlier_period = period;
                source[l].word_index    += period - 800;
            end
            burst_begin();
            add_pattern('{0, 1, 2, 3, 200, 400}, values, row);
            load_schedule(0, row, 0, 0, 0);
            load_schedule(1, 0, 1, 0, 1);
            reg_write(REG_SCHED_START, 32'h0101_0100);
            burst_end();
        end
        run_lanes(1);
        wait_state(BLOCK_ALIGNED, 3 * period + 10000, "alignment");
        note("aligned");
        write_ctrl_quiet({30'b0, 1'(four), 1'b1});
        wait_active(2 * period + 10000);
        base = model.current.period_base;
        note($sformatf("active from word %0d", base));
        while (model.current.released < base + period + 200)
            @(core_done);
        check_counters(1, 0, 0);
        stop_injection();
        wait_core(40);
        model.allow_cut_groups = 0;
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================
    initial begin
        core_cycle              = 0;
        ring_cycle              = 0;
        errors                  = 0;
        frame_count             = 0;
        cut_window              = -1;
        bare_window             = -1;
        words_checked           = 0;
        payload_bits            = 0;
        measure_on              = 0;
        measure_cycles          = 0;
        latency_min             = 1000;
        latency_max             = 0;
        last_released_word      = -1;
        tx_frame                = null;
        tx_index                = 0;
        tx_idle                 = 1;
        ring_release_cycle      = -1;
        handshakes              = 0;
        next_row                = 0;
        burst_on                = 0;
        burst_depth             = 0;
        watchdog_cycles         = 400000;
        for (int i = 0; i < 256; i++) begin
            sent_valid[i]       = 0;
            sent_frame[i]       = null;
            sent_index[i]       = 0;
            core_at_ring[i]     = 0;
            core_low_at_ring[i] = 1;
            ring_low_at_ring[i] = 1;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        model = new(NUM_SLOTS);
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 12;
        if ($value$plusargs("trace_from=%d", model.trace_from))
            if (!$value$plusargs("trace_count=%d", model.trace_to))
                model.trace_to = 4;
        model.trace_to += model.trace_from;
        random = new(seed);
        $display("[%s] seed %0d, core clock %.3f ns, ring clock %.3f ns", test_name, seed,
                 core_period_ns, ring_period_ns);

        case (test_name)
            "workload":    test_workload();
            "skew":        test_skew();
            "relock":      test_relock();
            "interleave":  test_interleave();
            "offsets":     test_offsets();
            "stop":        test_stop();
            "core_reset":  test_core_reset();
            "ring_reset":  test_ring_reset();
            "registers":   test_registers();
            "races":       test_races();
            "late_bound":  begin
                test_late_bound();
                test_first_group();
            end
            // group_length comes first, so that its first case starts from
            // power-up, and the generator is seeded again for the rest
            "table_rows":  begin
                test_group_length();
                random = new(seed);
                test_table_rows();
                test_cut_group();
                test_row_order();
            end
            "row_order":   test_row_order();
            "cut_group":   test_cut_group();
            "first_group": test_first_group();
            "group_length": test_group_length();
            "am_period_window": begin
                test_am_period_window();
                test_am_period_skewed();
            end
            "am_period_skewed": test_am_period_skewed();
            "review_repeat_gap":   test_review_repeat_gap();
            "review_repeat_count": test_review_repeat_count();
            "review_busy_restart": test_review_busy_restart();
            "review_cut":          test_review_cut();
            "review_long_period":  test_review_long_period();
            default:       fail($sformatf("no run named %s", test_name));
        endcase

        wait_core(40);
        $display("FIGURE cycles %0d", core_cycle);
        note($sformatf("%0d released words checked, %0d frames", words_checked, frame_count));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: [%s] %0d errors", test_name, errors);
        $finish;
    end

endmodule
