// ============================================================================
// einj_model.sv : reference model of the injector and its registers
// ============================================================================
`timescale 1ns/1ps

package einj_model;

    // ========================================================================
    // Sizes and rules
    // ========================================================================
    localparam int LANES           = 16;
    localparam int LATENCY         = 8;
    localparam int LEAD_LIMIT      = 124;
    localparam int MIN_AM_PERIOD   = 255;
    localparam int SYMBOLS         = 544;
    localparam int START_WORDS     = 64;
    localparam int HISTORY         = 64;
    localparam int RING_SLOTS      = 128;
    localparam int RING_DELAY      = 12;
    localparam int LOOSE_EVENTS    = 4096;

    // Lock, loss, skew and reset decisions have no stated cycle at the pins.
    // A change of state reaches the east pins within CHANGE_LIMIT cycles of
    // the deciding word, and a loss of alignment may strip the events of
    // released words from DECISION_BEFORE cycles ahead of it. A register read
    // is sampled somewhere inside its access.
    localparam int CHANGE_LIMIT    = 20;
    localparam int DECISION_BEFORE = 6;
    localparam int RESET_AFTER     = 12;
    localparam int SAMPLE_SLACK    = 24;

    // ========================================================================
    // Register map and status codes
    // ========================================================================
    localparam logic [15:0] REG_ID          = 16'h0000;
    localparam logic [15:0] REG_CTRL        = 16'h0001;
    localparam logic [15:0] REG_STATUS      = 16'h0002;
    localparam logic [15:0] REG_LOCK        = 16'h0003;
    localparam logic [15:0] REG_AM_PERIOD   = 16'h0004;
    localparam logic [15:0] REG_SCHED_START = 16'h0005;
    localparam logic [15:0] REG_ERRORS      = 16'h0006;
    localparam logic [15:0] REG_CONFIG      = 16'h0007;
    localparam logic [15:0] REG_LANE_ID     = 16'h0008;
    localparam logic [15:0] REG_AM_OFFSET   = 16'h000A;
    localparam logic [15:0] REG_MAX_LEAD    = 16'h000E;
    localparam logic [15:0] REG_APPLIED     = 16'h0010;
    localparam logic [15:0] REG_OVER_SLOTS  = 16'h0011;
    localparam logic [15:0] REG_LATE        = 16'h0012;
    localparam logic [15:0] REG_PATTERN     = 16'h1000;
    localparam logic [15:0] REG_SCHEDULE    = 16'h2000;
    localparam int          REG_LAST        = 'h12;

    localparam logic [31:0] BLOCK_ID        = 32'h45494E4A;

    localparam logic [7:0]  STATUS_NONE        = 8'h00;
    localparam logic [7:0]  STATUS_OK          = 8'h01;
    localparam logic [7:0]  STATUS_BAD_ADDRESS = 8'h02;
    localparam logic [7:0]  STATUS_REFUSED     = 8'h03;
    localparam logic [7:0]  STATUS_IN_RESET    = 8'h04;
    localparam logic [7:0]  STATUS_TIMEOUT     = 8'h05;

    localparam logic [3:0]  COMMAND_READ  = 4'h1;
    localparam logic [3:0]  COMMAND_WRITE = 4'h2;

    // ========================================================================
    // Alignment markers, IEEE Std 802.3 Clause 119, Table 119-2
    // ========================================================================
    localparam logic [7:0] MARKER_UP0 [LANES] = '{
        8'hB6, 8'h04, 8'h46, 8'h5A, 8'hE1, 8'hF2, 8'h3D, 8'h22,
        8'h60, 8'h6B, 8'hFA, 8'h6C, 8'h18, 8'h14, 8'hD0, 8'hB4
    };
    localparam logic [7:0] MARKER_UP1 [LANES] = '{
        8'hD9, 8'h67, 8'hFE, 8'h84, 8'h19, 8'h4E, 8'hEE, 8'h32,
        8'h9F, 8'hA2, 8'h04, 8'h71, 8'h5B, 8'hCC, 8'hB1, 8'h56
    };
    // UM0 in bits 23:16, UM1 in 15:8, UM2 in 7:0
    localparam logic [23:0] MARKER_UM [LANES] = '{
        24'h0171F3, 24'h5ADE7E, 24'h3EF356, 24'h8680D0,
        24'h2A51F2, 24'h124FD1, 24'h429CA1, 24'hD6765B,
        24'hE17375, 24'h71C43C, 24'h95EBD8, 24'h226638,
        24'hA2F695, 24'h3197C3, 24'hCAFBA6, 24'hA6BA79
    };

    // 120 marker bits, bit 0 sent first
    function automatic logic [119:0] marker_bits(int lane);
        logic [7:0]   octet [15];
        logic [119:0] bits;
        octet[0]  = 8'h9A;
        octet[1]  = 8'h4A;
        octet[2]  = 8'h26;
        octet[3]  = MARKER_UP0[lane];
        octet[4]  = 8'h65;
        octet[5]  = 8'hB5;
        octet[6]  = 8'hD9;
        octet[7]  = MARKER_UP1[lane];
        octet[8]  = MARKER_UM[lane][23:16];
        octet[9]  = MARKER_UM[lane][15:8];
        octet[10] = MARKER_UM[lane][7:0];
        octet[11] = ~MARKER_UP1[lane];
        octet[12] = ~MARKER_UM[lane][23:16];
        octet[13] = ~MARKER_UM[lane][15:8];
        octet[14] = ~MARKER_UM[lane][7:0];
        for (int k = 0; k < 15; k++)
            bits[8*k +: 8] = octet[k];
        return bits;
    endfunction

    // PCS lane number of the 56 compared bits, or -1
    function automatic int marker_lane(logic [55:0] bits);
        if (bits[23:0] != 24'h264A9A || bits[55:32] != 24'hD9B565)
            return -1;
        for (int n = 0; n < LANES; n++)
            if (bits[31:24] == MARKER_UP0[n])
                return n;
        return -1;
    endfunction

    // ========================================================================
    // Records
    // ========================================================================
    typedef enum int {
        BLOCK_UNLOCKED,
        BLOCK_ALIGNING,
        BLOCK_ALIGNED
    } block_state_t;

    typedef enum int {
        OLD_PASS,
        OLD_ZERO,
        OLD_SHADOW,
        OLD_KEEP
    } window_kind_t;

    typedef struct {
        logic [31:0] data;
        longint      cycle;
        bit          am;
    } lane_word_t;

    typedef struct {
        int          way;
        int          position;
        logic [9:0]  value;
        int          lane;
        int          bit_start;
    } event_t;

    // Expected east pins in one cycle. Inside a window the pins show the old
    // state up to one cycle and the new state from it on.
    typedef struct {
        logic [511:0] data;
        logic [15:0]  valid;
        logic [511:0] old_data;
        logic [15:0]  old_valid;
        logic [511:0] bare_data;
        bit           bare;
        bit           loose;
        bit           window;
        int           window_id;
        longint       word;
        longint       source_cycle;
    } expect_t;

    typedef struct {
        longint      cycle;
        longint      low;
        longint      high;
    } sample_t;

    // ========================================================================
    // Lane lock of one west lane
    // ========================================================================
    class lane_lock;
        bit          locked;
        bit          ever_locked;
        int          offset;
        int          number;
        bit          pending;
        longint      pending_word;
        int          pending_offset;
        int          pending_number;
        longint      expected_word;
        int          missing;
        longint      count;
        logic [95:0] window;
        longint      word_cycle [3];
        longint      quiet_from;
        longint      quiet_to;
        int          since_am;

        function new();
            clear();
        endfunction

        function void clear();
            locked         = 0;
            ever_locked    = 0;
            offset         = 0;
            number         = 0;
            pending        = 0;
            pending_word   = 0;
            pending_offset = 0;
            pending_number = 0;
            expected_word  = 0;
            missing        = 0;
            count          = 0;
            window         = '0;
            word_cycle[0]  = 0;
            word_cycle[1]  = 0;
            word_cycle[2]  = 0;
            quiet_from     = -1;
            quiet_to       = -1;
            since_am       = 0;
        endfunction

        // One valid word. Returns 1 on lock and -1 on loss of lock.
        function int push(logic [31:0] word, longint cycle, int period,
                          output bit am, output string problem);
            longint n;
            int     found;
            int     result;

            problem = "";
            result  = 0;
            am      = locked && (count == expected_word);
            if (locked)
                since_am = am ? 0 : (since_am < LEAD_LIMIT ? since_am + 1 : since_am);

            window        = {word, window[95:32]};
            word_cycle[0] = word_cycle[1];
            word_cycle[1] = word_cycle[2];
            word_cycle[2] = cycle;
            count++;
            if (count < 3)
                return 0;
            n = count - 3;

            if (locked) begin
                if (n == expected_word) begin
                    if (marker_lane(window[offset +: 56]) == number)
                        missing = 0;
                    else
                        missing++;
                    expected_word = n + period;
                    if (missing == 3) begin
                        locked  = 0;
                        pending = 0;
                        result  = -1;
                    end
                end
            end else if (pending) begin
                if (n == pending_word + period) begin
                    if (marker_lane(window[pending_offset +: 56]) == pending_number) begin
                        locked        = 1;
                        ever_locked   = 1;
                        offset        = pending_offset;
                        number        = pending_number;
                        missing       = 0;
                        expected_word = n + period;
                        since_am      = 0;
                        result        = 1;
                    end
                    pending = 0;
                end
            end else begin
                for (int o = 0; o < 32; o++) begin
                    found = marker_lane(window[o +: 56]);
                    if (found >= 0) begin
                        pending        = 1;
                        pending_word   = n;
                        pending_offset = o;
                        pending_number = found;
                        break;
                    end
                end
            end

            // a marker near a reset release may or may not be seen by the block
            if (quiet_to >= 0 && word_cycle[2] >= quiet_from && word_cycle[0] <= quiet_to)
                for (int o = 0; o < 32; o++)
                    if (marker_lane(window[o +: 56]) >= 0) begin
                        problem = $sformatf("marker at cycle %0d lies in the reset release window", word_cycle[0]);
                        break;
                    end
            return result;
        endfunction
    endclass

    // ========================================================================
    // One alignment: deskew buffers and the injection run on them
    // ========================================================================
    class align_context;
        block_state_t state;
        longint       enter_cycle;
        bit           armed;
        bit           started [LANES];
        lane_word_t   queue [LANES][$];
        longint       released;
        int           period;
        int           way_count;
        int           east_source [LANES];
        int           pcs_offset [LANES];

        // injection run
        bit           start_pending;
        bit           after_stop;
        longint       start_word;
        bit           active;
        bit           stopping;
        longint       stop_period;
        int           stop_group;
        longint       stop_end_word;
        longint       period_index;
        longint       period_base;
        int           entry [4];
        int           remaining [4];
        event_t       bucket [RING_SLOTS][$];
        logic [511:0] mask [RING_SLOTS];

        function new();
            state         = BLOCK_ALIGNING;
            enter_cycle   = 0;
            armed         = 0;
            released      = 0;
            period        = MIN_AM_PERIOD;
            way_count     = 2;
            start_pending = 0;
            after_stop    = 0;
            start_word    = 0;
            active        = 0;
            stopping      = 0;
            stop_period   = 0;
            stop_group    = 0;
            stop_end_word = 0;
            period_index  = -1;
            period_base   = 0;
            for (int l = 0; l < LANES; l++) begin
                started[l]     = 0;
                east_source[l] = l;
                pcs_offset[l]  = 0;
            end
            for (int w = 0; w < 4; w++) begin
                entry[w]     = 0;
                remaining[w] = 0;
            end
            for (int s = 0; s < RING_SLOTS; s++)
                mask[s] = '0;
        endfunction

        function int lead();
            int most = 0;
            for (int l = 0; l < LANES; l++)
                if (queue[l].size() > most)
                    most = queue[l].size();
            return most;
        endfunction
    endclass

    // ========================================================================
    // Whole block
    // ========================================================================
    class einj_reference;

        // configuration; the slot count is the bench's own
        int           num_slots;
        bit           enable;
        bit           four_way;
        int           am_period;
        logic [31:0]  sched_start;
        logic [31:0]  staging;
        logic [63:0]  pattern [4][256];
        bit           pattern_known [4][256];
        logic [31:0]  schedule [256];
        bit           schedule_known [256];

        // counters and errors
        longint       applied;
        longint       applied_extra;
        longint       applied_short;
        longint       over_slots;
        longint       over_extra;
        longint       over_short;
        longint       recent_cycle [8];
        longint       recent_applied [8];
        longint       recent_over [8];
        longint       late;
        bit           error_skew;
        bit           error_lane_id;
        int           max_lead_high;
        int           max_lead_low;
        longint       max_lead_settle;
        bit           lane_id_clash;

        // lanes and alignment
        lane_lock     lock [LANES];
        block_state_t state;
        align_context current;
        align_context shadow;
        longint       shadow_until;
        bit           in_reset;
        bit [15:0]    am_recent [3];

        // east pins
        expect_t      planned [HISTORY];
        logic [511:0] input_data [HISTORY];
        logic [15:0]  input_valid [HISTORY];
        window_kind_t window_kind;
        longint       window_low;
        longint       window_high;
        int           window_id;
        longint       cycle;

        // released words and latency

        // registers as seen over time
        // an array of queues must be a power of two long for the simulator
        sample_t      history [32][$];
        longint       cycle_now;

        // bench problems found by the model (ambiguous stimulus)
        string        problems [$];
        // notes for the log
        string        notes [$];
        bit           allow_crowded;
        bit           allow_cut_groups;
        // Overload: which due events a released word carries and the counts
        // are not predicted. Each bit that a due event can flip is owned by
        // it, and the pins must show every event whole or not at all.
        bit           loose;
        bit           counts_open;
        longint       planned_events;
        int           loose_owner [RING_SLOTS][512];
        bit           loose_value [RING_SLOTS][512];
        int           loose_count [RING_SLOTS];
        byte          loose_state [LOOSE_EVENTS];
        longint       loose_word [LOOSE_EVENTS];
        int           loose_next;
        longint       loose_applied;
        longint       trace_from;
        longint       trace_to;
        longint       cut_discarded;

        function new(int slots);
            for (int l = 0; l < LANES; l++)
                lock[l] = new();
            for (int b = 0; b < 4; b++)
                for (int r = 0; r < 256; r++) begin
                    pattern[b][r]       = '0;
                    pattern_known[b][r] = 0;
                end
            for (int e = 0; e < 256; e++) begin
                schedule[e]       = '0;
                schedule_known[e] = 0;
            end
            for (int h = 0; h < HISTORY; h++) begin
                planned[h]      = '{default: '0};
                planned[h].word = -1;
                input_data[h]  = '0;
                input_valid[h] = '0;
            end
            num_slots     = slots;
            cycle         = 0;
            cycle_now     = 0;
            window_id     = 0;
            window_low    = -1;
            window_high   = -1;
            window_kind   = OLD_PASS;
            allow_crowded = 0;
            allow_cut_groups = 0;
            loose          = 0;
            counts_open    = 0;
            planned_events = 0;
            loose_reset();
            trace_from    = -1;
            trace_to      = -1;
            cut_discarded = 0;
            in_reset      = 0;
            am_recent[0] = '0;
            am_recent[1] = '0;
            am_recent[2] = '0;
            reset_core();
        endfunction

        // --------------------------------------------------------------------
        // Core reset: registers to reset values, lanes unlocked
        // --------------------------------------------------------------------
        function void reset_core();
            enable          = 0;
            four_way        = 0;
            am_period       = MIN_AM_PERIOD;
            sched_start     = '0;
            staging         = '0;
            applied         = 0;
            applied_extra   = 0;
            applied_short   = 0;
            over_slots      = 0;
            over_extra      = 0;
            over_short      = 0;
            for (int i = 0; i < 8; i++) begin
                recent_cycle[i]   = -100;
                recent_applied[i] = 0;
                recent_over[i]    = 0;
            end
            late            = 0;
            error_skew      = 0;
            error_lane_id   = 0;
            max_lead_high   = 0;
            max_lead_low    = 0;
            max_lead_settle = 0;
            lane_id_clash   = 0;
            for (int l = 0; l < LANES; l++)
                lock[l].clear();
            state   = BLOCK_UNLOCKED;
            current = null;
            shadow  = null;
        endfunction

        function void loose_begin();
            loose_reset();
            loose = 1;
        endfunction

        function void loose_reset();
            loose_next    = 0;
            loose_applied = 0;
            for (int s = 0; s < RING_SLOTS; s++) begin
                loose_count[s] = 0;
                for (int k = 0; k < 512; k++) begin
                    loose_owner[s][k] = -1;
                    loose_value[s][k] = 0;
                end
            end
        endfunction

        // flips seen at the pins in a released word, against the due events
        // that own its bits
        function string loose_check(longint word, logic [511:0] flips);
            int    slot = int'(word % RING_SLOTS);
            int    id;
            string text = "";
            for (int k = 0; k < 512; k++) begin
                id = loose_owner[slot][k];
                if (id < 0 || !loose_value[slot][k]) begin
                    if (flips[k] && text == "")
                        text = $sformatf("lane %0d bit %0d flipped where no due event has a one", k / 32, k % 32);
                    continue;
                end
                case (loose_state[id % LOOSE_EVENTS])
                    0: begin
                        loose_state[id % LOOSE_EVENTS] = flips[k] ? 1 : 2;
                        if (flips[k]) begin
                            loose_applied++;
                            loose_count[loose_word[id % LOOSE_EVENTS] % RING_SLOTS]++;
                            if (loose_count[loose_word[id % LOOSE_EVENTS] % RING_SLOTS] > num_slots && text == "")
                                text = $sformatf("more than %0d events of word %0d applied", num_slots,
                                                 loose_word[id % LOOSE_EVENTS]);
                        end
                    end
                    1: if (!flips[k] && text == "")
                        text = $sformatf("lane %0d bit %0d: an event of word %0d applied in part", k / 32, k % 32,
                                         loose_word[id % LOOSE_EVENTS]);
                    default: if (flips[k] && text == "")
                        text = $sformatf("lane %0d bit %0d: an event of word %0d applied in part", k / 32, k % 32,
                                         loose_word[id % LOOSE_EVENTS]);
                endcase
            end
            return text;
        endfunction

        function void problem(string text);
            problems.push_back($sformatf("cycle %0d: %s", cycle, text));
        endfunction

        // ====================================================================
        // Registers
        // ====================================================================
        function bit busy();
            return enable || (current != null && current.stopping);
        endfunction

        function logic [31:0] status_value();
            logic [31:0] value = '0;
            value[0] = (state == BLOCK_ALIGNED);
            value[1] = (current != null && current.active);
            value[2] = busy();
            value[3] = (state == BLOCK_ALIGNING);
            return value;
        endfunction

        function logic [31:0] lock_value();
            logic [31:0] value = '0;
            for (int l = 0; l < LANES; l++)
                value[l] = lock[l].locked;
            return value;
        endfunction

        // LANE_ID and AM_OFFSET fields are defined while a lane is locked and
        // hold their reset value until its first lock after a core reset.
        function void lane_fields(int word, bit offsets, output logic [31:0] value, output logic [31:0] care);
            int per_word;
            int width;
            int lane;
            value    = '0;
            care     = '1;
            per_word = offsets ? 4 : 8;
            width    = offsets ? 8 : 4;
            for (int j = 0; j < per_word; j++) begin
                lane = per_word * word + j;
                if (lock[lane].locked) begin
                    if (offsets)
                        value[width*j +: 8] = 8'(lock[lane].offset);
                    else
                        value[width*j +: 4] = 4'(lock[lane].number);
                end else if (lock[lane].ever_locked) begin
                    if (offsets)
                        care[width*j +: 5] = '0;
                    else
                        care[width*j +: 4] = '0;
                end
            end
        endfunction

        function longint saturate(longint value);
            return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
        endfunction

        // value range of a register now; low == high except for counters
        function void register_range(int address, output longint low, output longint high, output longint care);
            logic [31:0] value;
            logic [31:0] mask;
            care = 32'hFFFF_FFFF;
            low  = 0;
            high = 0;
            case (address)
                'h00: low = BLOCK_ID;
                'h01: low = {30'b0, four_way, enable};
                'h02: begin
                    // when ACTIVE falls within a stop is not stated; it is
                    // left open once the stopping group's last word is released
                    low = status_value();
                    if (current != null && current.stopping && current.released > current.stop_end_word - 2)
                        care[1] = 0;
                end
                'h03: low = lock_value();
                'h04: low = am_period;
                'h05: low = sched_start;
                'h06: low = {30'b0, error_lane_id, error_skew};
                'h07: low = num_slots;
                'h08, 'h09: begin
                    lane_fields(address - 'h08, 0, value, mask);
                    low  = value;
                    care = mask;
                end
                'h0A, 'h0B, 'h0C, 'h0D: begin
                    lane_fields(address - 'h0A, 1, value, mask);
                    low  = value;
                    care = mask;
                end
                'h0E: begin
                    low  = max_lead_low;
                    high = max_lead_high;
                end
                'h10: begin
                    low  = saturate(applied - applied_short);
                    high = saturate(applied + applied_extra);
                end
                'h11: begin
                    low  = saturate(over_slots - over_short);
                    high = saturate(over_slots + over_extra);
                end
                'h12: begin
                    // how the events of a cut group beyond its AM are
                    // counted is not stated
                    low  = saturate(late);
                    if (allow_cut_groups)
                        high = 64'hFFFF_FFFF;
                end
                default: low = 0;
            endcase
            if (address != 'h0E && address != 'h10 && address != 'h11 && !(address == 'h12 && allow_cut_groups))
                high = low;
            if (counts_open && address >= 'h10 && address <= 'h12) begin
                low  = 0;
                high = 64'hFFFF_FFFF;
            end
        endfunction

        function bit register_exists(int address);
            return address <= REG_LAST && address != 'h0F;
        endfunction

        // records every register value change for reads sampled in a window
        function void record_registers();
            longint low;
            longint high;
            longint care;
            for (int a = 0; a <= REG_LAST; a++) begin
                if (!register_exists(a))
                    continue;
                register_range(a, low, high, care);
                low  = low & care;
                high = high & care;
                if (history[a].size() == 0 ||
                    history[a][$].low != low || history[a][$].high != high) begin
                    history[a].push_back('{cycle_now, low, high});
                    while (history[a].size() > 2 && history[a][1].cycle < cycle_now - 20000)
                        void'(history[a].pop_front());
                end
            end
        endfunction

        // a read value is right when the register held it at some time in the window
        function bit register_held(int address, logic [31:0] value, longint from_cycle, longint to_cycle,
                                   output string seen);
            longint low;
            longint high;
            longint care;
            register_range(address, low, high, care);
            seen = "";
            for (int i = 0; i < history[address].size(); i++) begin
                if (i + 1 < history[address].size() && history[address][i+1].cycle <= from_cycle)
                    continue;
                if (history[address][i].cycle > to_cycle)
                    break;
                seen = {seen, $sformatf(" %0h", history[address][i].low)};
                if (history[address][i].high != history[address][i].low)
                    seen = {seen, $sformatf("..%0h", history[address][i].high)};
                if ((longint'(value) & care) >= history[address][i].low &&
                    (longint'(value) & care) <= history[address][i].high)
                    return 1;
            end
            return 0;
        endfunction

        // A loss of alignment may strip the events of words released just
        // before it was decided; those events may then go uncounted.
        function void counts_unsure();
            for (int i = 0; i < 8; i++)
                if (recent_cycle[i] >= cycle - DECISION_BEFORE) begin
                    applied_short += recent_applied[i];
                    over_short    += recent_over[i];
                end
        endfunction

        // Performs one ring access on the core side. A read of a register is
        // checked against the history; a table read returns exact data.
        function void access(bit write, logic [15:0] address, logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data,
                             output bit read_exact, output bit read_history);
            int bank;
            int row;
            int half;
            int entry_index;
            status       = STATUS_OK;
            read_data    = '0;
            read_exact   = 0;
            read_history = 0;

            // pattern banks
            if (address >= REG_PATTERN && address < REG_PATTERN + 16'h0800) begin
                bank = (address - REG_PATTERN) / 512;
                row  = ((address - REG_PATTERN) % 512) / 2;
                half = (address - REG_PATTERN) % 2;
                if (busy()) begin
                    status = STATUS_REFUSED;
                    return;
                end
                if (write) begin
                    if (half == 0)
                        staging = data;
                    else begin
                        pattern[bank][row]       = {data, staging};
                        pattern_known[bank][row] = 1;
                    end
                end else begin
                    read_data  = pattern[bank][row][32*half +: 32];
                    read_exact = pattern_known[bank][row];
                end
                return;
            end

            // schedule table
            if (address >= REG_SCHEDULE && address < REG_SCHEDULE + 16'h0100) begin
                entry_index = address - REG_SCHEDULE;
                if (busy()) begin
                    status = STATUS_REFUSED;
                    return;
                end
                if (write) begin
                    schedule[entry_index]       = data;
                    schedule_known[entry_index] = 1;
                end else begin
                    read_data  = schedule[entry_index];
                    read_exact = schedule_known[entry_index];
                end
                return;
            end

            if (!register_exists(address)) begin
                status = STATUS_BAD_ADDRESS;
                return;
            end

            if (!write) begin
                read_history = 1;
                return;
            end

            case (address)
                REG_CTRL: begin
                    if (busy() && data[1] != four_way)
                        status = STATUS_REFUSED;
                    else begin
                        four_way = data[1];
                        set_enable(data[0]);
                    end
                end
                REG_AM_PERIOD: begin
                    if (data[19:0] < MIN_AM_PERIOD)
                        status = STATUS_REFUSED;
                    else
                        am_period = data[19:0];
                end
                REG_SCHED_START: begin
                    if (busy())
                        status = STATUS_REFUSED;
                    else
                        sched_start = data;
                end
                REG_ERRORS: begin
                    if (data[0])
                        error_skew = 0;
                    if (data[1])
                        error_lane_id = 0;
                end
                REG_MAX_LEAD: begin
                    max_lead_high   = current == null ? 0 : current.lead();
                    max_lead_low    = 0;
                    max_lead_settle = cycle + SAMPLE_SLACK;
                end
                REG_APPLIED: begin
                    applied       = 0;
                    applied_extra = 0;
                    applied_short = 0;
                end
                REG_OVER_SLOTS: begin
                    over_slots = 0;
                    over_extra = 0;
                    over_short = 0;
                end
                REG_LATE:
                    late = 0;
                default:
                    status = STATUS_REFUSED;
            endcase
        endfunction

        // ====================================================================
        // Starting and stopping injection
        // ====================================================================
        function void set_enable(bit value);
            if (value && !enable) begin
                enable = 1;
                if (current != null && current.state == BLOCK_ALIGNED && current.stopping)
                    plan_restart(current);
                else if (current != null && current.state == BLOCK_ALIGNED)
                    plan_start(current, current.released);
                else if (current != null)
                    plan_start(current, 0);
            end else if (!value && enable) begin
                enable = 0;
                if (current != null) begin
                    current.start_pending = 0;
                    if (current.active && !current.stopping)
                        plan_stop(current);
                end
            end
        endfunction

        // first AM word released at or after start_word, START_WORDS words on
        function void plan_start(align_context x, longint next_word);
            x.start_pending = 1;
            x.after_stop    = 0;
            x.start_word    = next_word + START_WORDS;
        endfunction

        // A re-enable during a stop counts the START_WORDS words from the end
        // of the stop, the release of stop_end_word. Whether that word, the
        // next or the one after is counted first is not stated, so the start
        // follows the last reading and inject reports an AM word that only
        // the earlier readings reach.
        function void plan_restart(align_context x);
            x.start_pending = 1;
            x.after_stop    = 1;
            x.start_word    = x.stop_end_word + START_WORDS + 2;
            notes.push_back($sformatf("enable again during the stop: run from the first AM word at or after word %0d",
                                      x.start_word));
        endfunction

        function void plan_stop(align_context x);
            longint next_word = x.released;
            longint period_of;
            longint base;
            longint offset_word;
            longint symbol;
            int     group;
            int     groups;
            bit     cut_short;
            period_of   = x.period_index;
            base        = x.period_base;
            offset_word = next_word - base;
            groups      = (x.period * 32) / (340 * x.way_count);
            cut_short   = (x.period * 32) % (340 * x.way_count) != 0;

            // A stop seen just before an AM word that cuts a group ends with
            // the cut group. In an overload check the bench cannot tell on
            // which side of that AM word the block saw the write, so group 0
            // after it is kept as possible there.
            if (offset_word >= x.period && cut_short && !loose) begin
                offset_word = x.period - 1;
                symbol      = 34 * x.way_count * groups;
            end else begin
                if (offset_word >= x.period) begin
                    period_of++;
                    base        += x.period;
                    offset_word -= x.period;
                end
                symbol = (32 * offset_word + 9) / 10;
            end
            group           = symbol / (34 * x.way_count);
            x.stopping      = 1;
            x.stop_period   = period_of;
            x.stop_group    = group;
            // the group's last word is the AM-relative word of its last
            // symbol, and its carries reach the two words after it
            x.stop_end_word = base + (340 * x.way_count * (group + 1) - 10) / 32 + 2;

            // A cut group ends at the AM word, where the block drains for
            // two more words. Its events due before the AM word are applied
            // with their carries into the AM word and the word after it.
            if (cut_short && group == groups)
                x.stop_end_word = base + x.period + 2;
            notes.push_back($sformatf("stop at word %0d: period %0d group %0d, last word %0d",
                                      next_word, period_of, group, x.stop_end_word));
        endfunction

        // ====================================================================
        // Patterns and schedule
        // ====================================================================
        function void pattern_events(int first_row, ref event_t list [$]);
            int     row;
            int     bank;
            int     slot;
            logic [20:0] field;
            list.delete();
            for (int e = 0; e < 256 * num_slots; e++) begin
                row   = (first_row + e / num_slots) % 256;
                bank  = e % 4;
                slot  = (e / 4) % (num_slots / 4);
                if (!pattern_known[bank][row]) begin
                    problem($sformatf("pattern row %0d bank %0d used but never written", row, bank));
                    pattern_known[bank][row] = 1;
                end
                field = pattern[bank][row][21*slot +: 21];
                if (field[9:0] >= SYMBOLS)
                    break;
                list.push_back('{0, int'(field[9:0]), field[19:10], 0, 0});
                if (field[20])
                    break;
            end
        endfunction

        function void next_codeword(align_context x, int way, ref event_t list [$]);
            logic [31:0] item;
            item = schedule[x.entry[way]];
            if (!schedule_known[x.entry[way]]) begin
                problem($sformatf("schedule entry %0d used but never written", x.entry[way]));
                schedule_known[x.entry[way]] = 1;
            end
            if (item[8])
                list.delete();
            else
                pattern_events(item[7:0], list);
            if (item[20:9] != 0) begin
                x.remaining[way]--;
                if (x.remaining[way] <= 0) begin
                    x.entry[way]     = item[31:24];
                    x.remaining[way] = schedule[x.entry[way]][20:9];
                end
            end
        endfunction

        function void begin_run(align_context x);
            x.active    = 1;
            x.stopping  = 0;
            x.way_count = four_way ? 4 : 2;
            for (int w = 0; w < 4; w++) begin
                x.entry[w]     = sched_start[8*w +: 8];
                x.remaining[w] = schedule[x.entry[w]][20:9];
            end
        endfunction

        // ====================================================================
        // One released word through the tracker, slots, steering and carry
        // ====================================================================
        function logic [511:0] inject(align_context x, longint word, logic [511:0] data, bit is_shadow, bit am);
            longint       offset_word;
            int           groups;
            bit           cut_short;
            bit           cut_am;
            int           group;
            int           lanes_per_way;
            int           due_offset;
            event_t       list [$];
            event_t       due [$];
            event_t       item;
            int           taken;
            int           start_bit;
            int           position;
            int           slot;
            logic [511:0] result;

            // the group count restarts at every AM word, at the spacing
            // that the lanes take from it
            if (is_shadow)
                am = (word == x.period_base + x.period);
            // An AM word inside a group of a running injection cuts that
            // group short, and it receives no events itself. The first AM
            // word of a run starts the tracker and cuts nothing.
            cut_am = 0;
            if (am) begin
                cut_am = x.active && x.period_index >= 0 &&
                         ((word - x.period_base) * 32) % (340 * x.way_count) != 0;
                x.period_index++;
                x.period_base = word;
                if (!is_shadow)
                    x.period = am_period;
            end
            offset_word = word - x.period_base;

            if (x.start_pending && x.after_stop && am && word >= x.start_word - 2 && word < x.start_word)
                problem($sformatf("AM word %0d comes %0d words after the stop ended at word %0d, where the restart rule is not exact",
                                  word, word - x.stop_end_word, x.stop_end_word));
            if (x.start_pending && am && word >= x.start_word) begin
                x.start_pending = 0;
                begin_run(x);
            end

            // codewords that start in this word
            if (x.active) begin
                lanes_per_way = LANES / x.way_count;
                groups        = (x.period * 32) / (340 * x.way_count);
                if ((x.period * 32) % (340 * x.way_count) != 0 && !allow_cut_groups)
                    problem($sformatf("AM_PERIOD %0d is not a whole number of codeword groups", x.period));
                cut_short     = (x.period * 32) % (340 * x.way_count) != 0;
                group = (32 * offset_word + 340 * x.way_count - 1) / (340 * x.way_count);
                if ((group < groups || (group == groups && cut_short)) &&
                    340 * x.way_count * group <= 32 * offset_word + 31 &&
                    !(x.stopping && (x.period_index > x.stop_period ||
                      (x.period_index == x.stop_period && group > x.stop_group)))) begin
                    for (int w = 0; w < x.way_count; w++) begin
                        next_codeword(x, w, list);
                        foreach (list[i]) begin
                            item = list[i];
                            item.way       = w;
                            item.lane      = x.way_count * (item.position % lanes_per_way) + w;
                            item.bit_start = 340 * x.way_count * group + 10 * (item.position / lanes_per_way);
                            // the group that the next AM cuts short keeps only
                            // the events due before that AM word
                            if (group == groups && item.bit_start / 32 >= x.period)
                                continue;
                            due_offset     = item.bit_start / 32 - int'(offset_word);
                            x.bucket[(word + due_offset) % RING_SLOTS].push_back(item);
                            if (!is_shadow)
                                planned_events++;
                        end
                    end
                end
            end

            // due events, ascending way then codeword order
            for (int w = 0; w < 4; w++)
                foreach (x.bucket[word % RING_SLOTS][i])
                    if (x.bucket[word % RING_SLOTS][i].way == w)
                        due.push_back(x.bucket[word % RING_SLOTS][i]);
            x.bucket[word % RING_SLOTS].delete();

            // events due in a cutting AM word, counted nowhere
            if (cut_am) begin
                if (!is_shadow)
                    cut_discarded += due.size();
                due.delete();
            end

            if (due.size() > num_slots) begin
                if (!allow_crowded)
                    problem($sformatf("word %0d has %0d due events, more than the slots", word, due.size()));
            end

            if (loose && !is_shadow) begin
                for (int k = 0; k < 512; k++)
                    loose_owner[(word + 2) % RING_SLOTS][k] = -1;
                loose_count[word % RING_SLOTS] = 0;
                foreach (due[i]) begin
                    loose_state[loose_next % LOOSE_EVENTS] = 0;
                    loose_word[loose_next % LOOSE_EVENTS]  = word;
                    start_bit = due[i].bit_start % 32 + x.pcs_offset[due[i].lane];
                    for (int b = 0; b < 10; b++) begin
                        position = start_bit + b;
                        slot     = int'((word + position / 32) % RING_SLOTS);
                        if (loose_owner[slot][32 * due[i].lane + position % 32] >= 0)
                            problem($sformatf("word %0d: two due events on one bit", word));
                        loose_owner[slot][32 * due[i].lane + position % 32] = loose_next;
                        loose_value[slot][32 * due[i].lane + position % 32] = due[i].value[b];
                    end
                    loose_next++;
                end
            end

            taken = 0;
            if (!is_shadow) begin
                recent_cycle[word % 8]   = cycle;
                recent_applied[word % 8] = due.size() > num_slots ? num_slots : due.size();
                recent_over[word % 8]    = due.size() > num_slots ? due.size() - num_slots : 0;
            end
            foreach (due[i]) begin
                if (taken == num_slots) begin
                    if (is_shadow)
                        over_extra++;
                    else
                        over_slots++;
                    continue;
                end
                taken++;
                if (is_shadow)
                    applied_extra++;
                else
                    applied++;
                if (word >= trace_from && word <= trace_to)
                    notes.push_back($sformatf("word %0d (AM-relative %0d): way %0d position %0d value %03h on PCS lane %0d, symbol bit %0d, lane offset %0d",
                                              word, offset_word, due[i].way, due[i].position, due[i].value,
                                              due[i].lane, due[i].bit_start, x.pcs_offset[due[i].lane]));
                start_bit = due[i].bit_start % 32 + x.pcs_offset[due[i].lane];
                for (int b = 0; b < 10; b++) begin
                    if (!due[i].value[b])
                        continue;
                    position = start_bit + b;
                    slot     = int'((word + position / 32) % RING_SLOTS);
                    x.mask[slot][32 * due[i].lane + position % 32] ^= 1'b1;
                end
            end

            result = data ^ x.mask[word % RING_SLOTS];
            x.mask[word % RING_SLOTS] = '0;

            if (x.stopping && word >= x.stop_end_word) begin
                x.stopping = 0;
                x.active   = 0;
                for (int s = 0; s < RING_SLOTS; s++) begin
                    x.bucket[s].delete();
                    x.mask[s] = '0;
                end
            end
            return result;
        endfunction

        // ====================================================================
        // Deskew of one context; returns 1 when a word is released
        // ====================================================================
        function bit deskew(align_context x, logic [511:0] data, logic [15:0] valid, bit am [LANES],
                            bit is_shadow, output logic [511:0] east, output logic [511:0] plain,
                            output longint word, output bit split);
            bit           ready;
            lane_word_t   head;
            logic [511:0] ordered;
            bit           any_am;
            bit           all_am;

            for (int l = 0; l < LANES; l++) begin
                if (!valid[l])
                    continue;
                if (!x.started[l] && is_shadow)
                    continue;
                if (!x.started[l] && am[l] && x.armed)
                    x.started[l] = 1;
                if (x.started[l])
                    x.queue[l].push_back('{data[32*l +: 32], cycle, am[l]});
            end

            split = 0;
            ready = 1;
            for (int l = 0; l < LANES; l++)
                if (x.queue[l].size() == 0)
                    ready = 0;
            if (!ready)
                return 0;

            any_am = 0;
            all_am = 1;
            for (int l = 0; l < LANES; l++) begin
                head = x.queue[l].pop_front();
                ordered[32*l +: 32] = head.data;
                any_am |= head.am;
                all_am &= head.am;
            end
            for (int n = 0; n < LANES; n++)
                east[32*n +: 32] = ordered[32*x.east_source[n] +: 32];
            split = any_am && !all_am && !is_shadow;

            word = x.released;
            x.released++;
            if (x.state == BLOCK_ALIGNING)
                x.state = BLOCK_ALIGNED;
            plain = east;
            east  = inject(x, word, east, is_shadow, all_am);
            return 1;
        endfunction

        // ====================================================================
        // Windows on the east pins
        // ====================================================================
        function logic [511:0] pass_data(logic [511:0] data, logic [15:0] valid);
            logic [511:0] out = '0;
            for (int l = 0; l < LANES; l++)
                if (valid[l])
                    out[32*l +: 32] = data[32*l +: 32];
            return out;
        endfunction

        // Entries already computed become the old state; new_pass gives
        // them the pass-through of their inputs as the new state, else zero.
        function void open_window(window_kind_t kind, bit new_pass, longint low, longint high);
            expect_t e;
            if (window_high >= low && kind != OLD_KEEP)
                problem("two state changes too close together");
            window_id++;
            window_kind = kind;
            window_low  = low;
            window_high = high;
            for (longint c = low; c < cycle + LATENCY; c++) begin
                e = planned[c % HISTORY];
                e.old_data  = e.data;
                e.old_valid = e.valid;
                e.window    = 1;
                e.window_id = window_id;
                e.bare      = (kind == OLD_SHADOW) && e.word >= 0;
                e.word      = -1;
                if (new_pass) begin
                    e.valid = input_valid[(c - LATENCY) % HISTORY];
                    e.data  = pass_data(input_data[(c - LATENCY) % HISTORY], e.valid);
                end else begin
                    e.valid = '0;
                    e.data  = '0;
                end
                planned[c % HISTORY] = e;
            end
        endfunction

        function void start_context();
            current = new();
            current.enter_cycle = cycle;
            current.period      = am_period;
            current.way_count   = four_way ? 4 : 2;
            for (int l = 0; l < LANES; l++) begin
                current.east_source[lock[l].number] = l;
                current.pcs_offset[lock[l].number]  = lock[l].offset;
            end
            if (enable)
                plan_start(current, 0);
        endfunction

        // an AM word near the decision may or may not become word 0
        function void check_quiet(string what);
            for (int k = 0; k < 2; k++)
                for (int l = 0; l < LANES; l++)
                    if (am_recent[k][l])
                        problem($sformatf("lane %0d AM word presented while %s is decided", l, what));
        endfunction

        // ====================================================================
        // One core cycle: inputs presented in this cycle
        // ====================================================================
        function void step(longint now, logic [511:0] data, logic [15:0] valid, bit reset_low);
            bit           am [LANES];
            bit           none [LANES];
            bit           quiet [LANES];
            string        text;
            bit           all_locked;
            bit           distinct;
            bit [15:0]    numbers;
            logic [511:0] east;
            logic [511:0] plain;
            logic [511:0] shadow_east;
            logic [511:0] shadow_plain;
            longint       word;
            longint       shadow_word;
            bit           released;
            bit           split;
            bit           shadow_split;
            bit           shadow_released;
            bit           shadow_fresh;
            expect_t      e;

            cycle     = now;
            cycle_now = now;
            input_data[now % HISTORY]  = data;
            input_valid[now % HISTORY] = valid;
            e      = '{default: '0};
            e.word = -1;
            am_recent[2] = am_recent[1];
            am_recent[1] = am_recent[0];
            am_recent[0] = '0;

            // ---------------- core reset ----------------
            if (reset_low) begin
                reset_seen(now);
                finish_step(e);
                return;
            end
            if (in_reset) begin
                in_reset      = 0;
                for (int l = 0; l < LANES; l++) begin
                    lock[l].quiet_from = now - 4;
                    lock[l].quiet_to   = now + RESET_AFTER + 4;
                end
                window_id++;
                window_kind = OLD_ZERO;
                window_low  = now + LATENCY;
                window_high = now + LATENCY + RESET_AFTER;
            end

            // ---------------- lane lock ----------------
            for (int l = 0; l < LANES; l++) begin
                am[l]    = 0;
                none[l]  = 0;
                quiet[l] = lock[l].since_am >= LEAD_LIMIT;
                if (!valid[l])
                    continue;
                void'(lock[l].push(data[32*l +: 32], now, am_period, am[l], text));
                if (text != "")
                    problem($sformatf("lane %0d: %s", l, text));
                am_recent[0][l] = am[l];
                quiet[l]        = quiet[l] && !am[l];
            end

            all_locked = 1;
            numbers    = '0;
            distinct   = 1;
            for (int l = 0; l < LANES; l++) begin
                if (!lock[l].locked)
                    all_locked = 0;
                else if (numbers[lock[l].number])
                    distinct = 0;
                else
                    numbers[lock[l].number] = 1;
            end

            // ---------------- loss of lock ----------------
            shadow_fresh = 0;
            if (state != BLOCK_UNLOCKED && !all_locked) begin
                if (current.state == BLOCK_ALIGNED) begin
                    shadow       = current;
                    shadow_until = now + CHANGE_LIMIT - LATENCY;
                    counts_unsure();
                    open_window(OLD_SHADOW, 1, now + LATENCY - DECISION_BEFORE, now + CHANGE_LIMIT);
                end else
                    open_window(OLD_ZERO, 1, now + LATENCY, now + CHANGE_LIMIT);
                state   = BLOCK_UNLOCKED;
                current = null;
                notes.push_back("model: alignment lost");
            end

            // ---------------- lock of all lanes ----------------
            if (!all_locked)
                lane_id_clash = 0;
            if (state == BLOCK_UNLOCKED && all_locked) begin
                if (distinct) begin
                    state = BLOCK_ALIGNING;
                    open_window(OLD_PASS, 0, now + LATENCY, now + CHANGE_LIMIT);
                    start_context();
                    notes.push_back("model: all lanes locked, aligning");
                end else if (!lane_id_clash) begin
                    notes.push_back("model: all lanes locked with a repeated lane number");
                    lane_id_clash = 1;
                    error_lane_id = 1;
                end
            end

            // ---------------- start at one marker generation ----------------
            // Lanes start at their next AM word once every lane has passed
            // LEAD_LIMIT words since its last AM word or its lock. An AM word
            // near the arming decision of a new context may or may not become
            // word 0, because the block decides later than the model.
            if (current != null && current.state == BLOCK_ALIGNING && !current.armed) begin
                current.armed = 1;
                for (int l = 0; l < LANES; l++)
                    if (!quiet[l])
                        current.armed = 0;
            end
            if (current != null && current.state == BLOCK_ALIGNING && current.armed
                && now <= current.enter_cycle + CHANGE_LIMIT - LATENCY)
                check_quiet("the start of aligning");

            // ---------------- deskew and release ----------------
            released = 0;
            if (current != null) begin
                released = deskew(current, data, valid, am, 0, east, plain, word, split);
                if (current.state == BLOCK_ALIGNED && state != BLOCK_ALIGNED) begin
                    state = BLOCK_ALIGNED;
                    notes.push_back($sformatf("model: aligned, lead %0d words", current.lead()));
                end
                if (current.lead() > max_lead_high)
                    max_lead_high = current.lead();
                if (now >= max_lead_settle && current.lead() > max_lead_low)
                    max_lead_low = current.lead();

                // Lead over the buffer, or a word that is an expected AM
                // word on some lanes only (lanes that took different
                // AM_PERIOD values at their markers). This cycle's word
                // belongs to the old state.
                if (current.lead() > LEAD_LIMIT || split) begin
                    error_skew = 1;
                    if (current.state == BLOCK_ALIGNED) begin
                        shadow          = current;
                        shadow_until    = now + CHANGE_LIMIT - LATENCY;
                        shadow_fresh    = 1;
                        shadow_released = released;
                        shadow_east     = east;
                        shadow_plain    = plain;
                        counts_unsure();
                        open_window(OLD_SHADOW, 0, now + LATENCY - DECISION_BEFORE, now + CHANGE_LIMIT);
                    end
                    released = 0;
                    state    = BLOCK_ALIGNING;
                    start_context();
                    if (split)
                        notes.push_back($sformatf("model: released word %0d is an AM word on some lanes only, skew error, aligning",
                                                  word));
                    else
                        notes.push_back("model: lead over the limit, skew error, aligning");
                end
            end

            // ---------------- shadow of a lost alignment ----------------
            if (!shadow_fresh) begin
                shadow_released = 0;
                if (shadow != null && now <= shadow_until)
                    shadow_released = deskew(shadow, data, valid, none, 1, shadow_east, shadow_plain, shadow_word,
                                             shadow_split);
                else
                    shadow = null;
            end

            // ---------------- east pins eight cycles on ----------------
            if (state == BLOCK_UNLOCKED) begin
                e.valid = valid;
                e.data  = pass_data(data, valid);
            end else if (released) begin
                e.valid        = '1;
                e.data         = east;
                e.bare_data    = plain;
                e.word         = word;
                e.source_cycle = now;
                e.loose        = loose;
            end

            if (now + LATENCY >= window_low && now + LATENCY <= window_high) begin
                e.window    = 1;
                e.window_id = window_id;
                if (window_kind == OLD_PASS) begin
                    e.old_valid = valid;
                    e.old_data  = pass_data(data, valid);
                end else if (window_kind == OLD_SHADOW && shadow_released) begin
                    e.old_valid = '1;
                    e.old_data  = shadow_east;
                    e.bare_data = shadow_plain;
                    e.bare      = 1;
                end
            end
            finish_step(e);
        endfunction

        // An asynchronous reset can clear the east pins before the bench
        // samples them, so the window opens in the cycle the reset is seen.
        function void reset_seen(longint now);
            if (in_reset)
                return;
            cycle    = now;
            in_reset = 1;
            reset_core();
            open_window(OLD_KEEP, 0, now, now + LATENCY - 1);
        endfunction

        function void finish_step(expect_t e);
            if (in_reset) begin
                e.valid  = '0;
                e.data   = '0;
                e.window = 0;
            end
            planned[(cycle + LATENCY) % HISTORY] = e;
            record_registers();
        endfunction

        function expect_t expected(longint now);
            return planned[now % HISTORY];
        endfunction

    endclass

endpackage
