// ============================================================================
// einj_stimulus.sv : lane streams, ring frames and random numbers
// ============================================================================
`timescale 1ns/1ps

package einj_stimulus;

    import einj_model::*;

    // ========================================================================
    // Seeded generator (xorshift64*), independent of the simulator's
    // ========================================================================
    class einj_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0)
                state = 1;
            void'(next());
        endfunction

        function longint unsigned next();
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function logic [31:0] word();
            longint unsigned value = next();
            return value[63:32];
        endfunction

        // 0 to limit-1
        function int below(int limit);
            longint unsigned value = next();
            return int'(value[62:31] % limit);
        endfunction
    endclass

    // ========================================================================
    // One west lane: a PCS lane stream with markers every period words
    // ========================================================================
    class lane_source;
        int          pcs_lane;
        int          offset;
        int          period;
        int          earlier_period;
        longint      period_base;
        longint      word_index;
        int          cadence;
        int          phase;
        int          idle_slot;
        int          valid_every;
        int          valid_phase;
        bit          stall;
        int          hold;
        bit          break_markers;
        int          miss_markers;
        bit          running;
        logic [119:0] marker;
        einj_random  random;

        function new(int pcs_lane, int offset, longint seed);
            this.pcs_lane = pcs_lane;
            this.offset   = offset;
            period        = MIN_AM_PERIOD;
            earlier_period = MIN_AM_PERIOD;
            period_base   = 0;
            word_index    = 0;
            cadence       = 0;
            phase         = 0;
            idle_slot     = 0;
            valid_every   = 0;
            valid_phase   = 0;
            stall         = 0;
            hold          = 0;
            break_markers = 0;
            miss_markers  = 0;
            running       = 0;
            marker        = marker_bits(pcs_lane);
            random        = new(seed);
        endfunction

        function void set_lane(int pcs);
            pcs_lane = pcs;
            marker   = marker_bits(pcs);
        endfunction

        // Markers lie every period words from word period_base on, and every
        // earlier_period words before it.
        function longint spacing(longint index);
            return index >= period_base ? period : earlier_period;
        endfunction

        function longint marker_position(longint index);
            longint position = (index - period_base) % spacing(index);
            return position < 0 ? position + spacing(index) : position;
        endfunction

        // the spacing changes after the next marker word
        function void change_period(int new_period);
            period_base    = word_index + words_to_marker();
            earlier_period = period;
            period         = new_period;
        endfunction

        // stream bit q of the lane lies at marker bit (q - offset) mod 32P
        function logic [31:0] build(longint index);
            logic [31:0] value;
            longint      span;
            longint      relative;
            value    = random.word();
            span     = 32 * spacing(index);
            relative = (32 * (index - period_base) - offset) % span;
            if (relative < 0)
                relative += span;
            for (int j = 0; j < 32; j++) begin
                if (relative < 120) begin
                    value[j] = marker[relative];
                    if ((break_markers || miss_markers > 0) && relative == 0)
                        value[j] = ~value[j];
                    if (miss_markers > 0 && relative == 0)
                        miss_markers--;
                end
                relative++;
                if (relative == span)
                    relative = 0;
            end
            return value;
        endfunction

        // words until the next marker word, counted from the next word sent
        function longint words_to_marker();
            longint position = marker_position(word_index);
            return position == 0 ? 0 : spacing(word_index) - position;
        endfunction

        function longint words_since_marker();
            return marker_position(word_index);
        endfunction

        function void next(output bit valid, output logic [31:0] data);
            valid = 0;
            data  = '0;
            if (!running || stall)
                return;
            if (hold > 0) begin
                hold--;
                return;
            end
            // one valid word in every valid_every cycles, in step on every
            // lane whose phase was set in the same cycle
            if (valid_every > 0) begin
                valid_phase = (valid_phase + 1) % valid_every;
                if (valid_phase != 1 % valid_every)
                    return;
            end
            // one idle word in every cadence words, at a random place
            if (cadence > 0) begin
                if (phase == 0)
                    idle_slot = random.below(cadence);
                phase = (phase + 1) % cadence;
                if (phase == (idle_slot + 1) % cadence)
                    return;
            end
            valid = 1;
            data  = build(word_index);
            word_index++;
        endfunction
    endclass

    // ========================================================================
    // One run of bytes on the ring, normally an eight-byte frame
    // ========================================================================
    class ring_frame;
        int          id;
        logic [7:0]  bytes [$];
        logic [7:0]  seen [8];
        bit          seen_valid [8];
        longint      not_before;
        longint      start;
        bit          sent;
        bit          done;
        bit          forward;
        bit          own;
        bit          cut;
        bit          custom;
        bit          deferred;
        bit          reported;
        longint      request_core_cycle;
        logic [7:0]  expect_status;
        logic [31:0] expect_data;
        bit          expect_exact;
        bit          expect_history;
        bit          allow_in_reset;
        bit          allow_ok;
        bit          write;
        logic [15:0] address;
        logic [31:0] data;

        function new(int id);
            this.id        = id;
            not_before     = 0;
            start          = -1;
            sent           = 0;
            done           = 0;
            forward        = 0;
            own            = 0;
            cut            = 0;
            custom         = 0;
            deferred       = 0;
            reported       = 0;
            expect_status  = STATUS_NONE;
            expect_data    = '0;
            expect_exact   = 0;
            expect_history = 0;
            allow_in_reset = 0;
            allow_ok       = 0;
            write          = 0;
            address        = '0;
            data           = '0;
            request_core_cycle = 0;
            for (int i = 0; i < 8; i++) begin
                seen[i]       = '0;
                seen_valid[i] = 0;
            end
        endfunction

        function void make(logic [3:0] command, logic [2:0] node, logic [15:0] address_value,
                           logic [31:0] data_value, logic [7:0] status_value);
            bytes.delete();
            bytes.push_back({command, 1'b0, node});
            bytes.push_back(address_value[15:8]);
            bytes.push_back(address_value[7:0]);
            bytes.push_back(data_value[31:24]);
            bytes.push_back(data_value[23:16]);
            bytes.push_back(data_value[15:8]);
            bytes.push_back(data_value[7:0]);
            bytes.push_back(status_value);
            write   = (command == COMMAND_WRITE);
            address = address_value;
            data    = data_value;
        endfunction

        function logic [31:0] seen_data();
            return {seen[3], seen[4], seen[5], seen[6]};
        endfunction
    endclass

endpackage
