// ----------------------------------------------------------------------------
// event_table.sv : slot table by word, filled ahead from the banks
// ----------------------------------------------------------------------------
module event_table #(
    parameter int NUM_SLOTS  = 8,
    parameter int ROWS       = 64,
    parameter int COUNT_BITS = 9
) (
    input  logic                      core_clk,
    input  logic                      queue_clk,
    input  logic                      core_rst,
    input  logic                      four_way,
    input  logic                      flush,

    // group geometry
    input  logic [7:0][8:0]           map_row,
    input  logic [7:0][5:0]           map_length,
    input  logic [7:0][4:0]           map_offset,
    input  logic [7:0]                map_blocked,
    input  logic [7:0]                map_straddle,

    // row set from the pattern banks
    input  logic                      arrive_valid,
    input  logic [1:0]                arrive_way,
    input  logic [2:0]                arrive_tag,
    input  logic [21*NUM_SLOTS-1:0]   arrive_events,
    input  logic [NUM_SLOTS-1:0]      arrive_keep,
    output logic [8:0]                arrive_frontier,
    output logic [$clog2(2*NUM_SLOTS+1)-1:0] arrive_late,
    output logic [8:0]                release_row,

    // released word in stage 3
    input  logic                      aligned,
    input  logic                      hold,
    input  logic                      step,
    input  logic                      go,
    input  logic [3:0]                word_offset,
    input  logic                      stop_now,
    input  logic [2:0]                stop_tag_now,

    // counts for the word just chosen
    output logic                      chosen_valid,
    output logic [$clog2(NUM_SLOTS+1)-1:0] chosen_applied,
    output logic [COUNT_BITS:0]       chosen_over,

    // stage 5 slots
    output logic [NUM_SLOTS-1:0]      slot_valid,
    output logic [10*NUM_SLOTS-1:0]   slot_value,
    output logic [4*NUM_SLOTS-1:0]    slot_lane,
    output logic [2*NUM_SLOTS-1:0]    slot_symbol,
    output logic [3:0]                slot_offset
);

    // Each row holds the first NUM_SLOTS events of one group in one word,
    // in ascending way and stream order, and the number of events due in
    // it. An event of way w goes after every stored event of a way up to
    // w, and those pushed past the last slot are only counted. A word
    // takes its group's row, and the next group's first row too when it
    // holds that group's start.

    localparam int NS        = NUM_SLOTS;
    localparam int SLOT_BITS = $clog2(NS + 1);
    localparam int INDEX     = $clog2(ROWS);
    localparam int PLACE     = (NS > 1) ? $clog2(NS) : 1;

    typedef struct packed {
        logic [9:0] value;
        logic [3:0] lane;
        logic [1:0] symbol;
    } slot_t;

    logic                      four_way_q;

    logic [COUNT_BITS-1:0]     count        [ROWS];
    logic [16*NS-1:0]          entry        [ROWS];

    logic [2:0]                walk_tag;
    logic [5:0]                walk_word;
    logic [8:0]                walk_row;
    logic                      walk_last;
    logic                      walk_pair;
    logic                      walk_skip;
    logic [8:0]                release_next;

    slot_t                     event_slot   [NS];
    logic [8:0]                event_row    [NS];
    logic [5:0]                event_word   [NS];
    logic [PLACE-1:0]          event_place  [NS];
    logic [NS-1:0]             event_cut;
    logic [NS-1:0]             event_late;
    logic [NS-1:0]             event_write;
    logic [SLOT_BITS-1:0]      late_count;

    logic [ROWS-1:0]           row_clear;

    logic                      land_valid;
    logic [1:0]                land_way;
    logic [NS-1:0]             land_write;
    logic [8:0]                land_row     [NS];
    logic [16*NS-1:0]          land_packed;
    logic [SLOT_BITS-1:0]      land_late;

    logic                      plan_go;
    logic                      plan_pair;
    logic [3:0]                plan_offset;
    logic [COUNT_BITS-1:0]     plan_count   [2];
    slot_t                     plan_entry   [2][NS];
    logic [COUNT_BITS-1:0]     read_count   [2];
    slot_t                     read_entry   [2][NS];

    logic [COUNT_BITS:0]       word_total;
    logic [NS-1:0]             choice_valid;
    slot_t                     choice       [NS];

    // Static configuration, copied beside its loads
    always_ff @(posedge core_clk) begin
        four_way_q <= four_way;
    end

    // ========================================================================
    // Release walk
    // ========================================================================

    // Rows are released in order, one a word and two for a word that ends
    // one group and starts the next. The walk follows the tracker's steps
    // from the AM word at which the run starts. A group whose only row goes
    // out with such a pair (a group that an AM word cuts to less than one
    // word) is passed over, so the walk enters the group after it at its
    // first word.
    assign walk_last    = (walk_word == map_length[walk_tag] - 6'd1);
    assign walk_pair    = walk_last & map_straddle[walk_tag];
    assign walk_skip    = walk_pair & (map_length[walk_tag + 3'd1] == 6'd1);
    assign release_next = step ? (walk_row + (walk_pair ? 9'd2 : 9'd1)) : walk_row;
    assign release_row  = walk_row;

    always_ff @(posedge core_clk) begin
        if (core_rst || flush || hold) begin
            walk_tag  <= '0;
            walk_word <= '0;
            walk_row  <= '0;
        end else if (step) begin
            walk_row <= release_next;
            if (walk_last) begin
                walk_tag  <= walk_tag + (walk_skip ? 3'd2 : 3'd1);
                walk_word <= (walk_pair & ~walk_skip) ? 6'd1 : 6'd0;
            end else begin
                walk_word <= walk_word + 6'd1;
            end
        end
    end

    always_comb begin
        for (int r = 0; r < ROWS; r++) begin
            row_clear[r] = step & ((INDEX'(r) == walk_row[INDEX-1:0])
                                   | (walk_pair & (INDEX'(r) == INDEX'(walk_row + 9'd1))));
        end
    end

    // ========================================================================
    // Arriving row set
    // ========================================================================

    // Each event's word within its group follows from the group's start
    // offset and the event's lane symbol. Events that an AM word cuts off
    // are dropped uncounted, and events of released rows are late. The fill
    // reads a group only when all of its rows are in the table.
    always_comb begin
        late_count = '0;
        for (int i = 0; i < NS; i++) begin
            logic [9:0]  position;
            logic [7:0]  symbol;
            logic [10:0] bit_place;
            logic [5:0]  word;
            logic [4:0]  low;
            logic [8:0]  distance;

            position  = arrive_events[21*i +: 10];
            symbol    = four_way_q ? position[9:2] : {1'b0, position[9:3]};
            bit_place = 11'(map_offset[arrive_tag]) + 11'(symbol) * 11'd10;
            word      = bit_place[10:5];
            low       = bit_place[4:0];

            event_slot[i].value  = arrive_events[21*i + 10 +: 10];
            event_slot[i].lane   = four_way_q ? {position[1:0], arrive_way} : {position[2:0], arrive_way[0]};
            event_slot[i].symbol = (low >= 5'd30) ? 2'd3 : (low >= 5'd20) ? 2'd2 : (low >= 5'd10) ? 2'd1 : 2'd0;
            event_row[i]         = map_row[arrive_tag] + 9'(word);
            event_word[i]        = word;

            distance      = event_row[i] - release_next;
            event_cut[i]  = (word >= map_length[arrive_tag]) | (map_blocked[arrive_tag] & (word == 6'd0));
            event_late[i] = arrive_keep[i] & ~event_cut[i] & distance[8];
            event_write[i] = arrive_keep[i] & ~event_cut[i] & ~event_late[i];
            late_count    = late_count + SLOT_BITS'(event_late[i]);
        end
    end

    assign arrive_late = $clog2(2*NS+1)'(arrive_valid ? late_count : '0) + $clog2(2*NS+1)'(land_late);

    // The way's next read starts at or after its last event
    always_comb begin
        arrive_frontier = map_row[arrive_tag];
        for (int i = 0; i < NS; i++) begin
            if (arrive_keep[i]) begin
                arrive_frontier = event_row[i];
            end
        end
    end

    // ========================================================================
    // Rows
    // ========================================================================

    // A row takes its events as one run of the row set. A pattern that does
    // not ascend can put another word's event between two events of one
    // word, so the set is registered in order of word, each word's events
    // in stream order. Events of one word share their row, so they are cut,
    // late or written together, and the events after a pattern's end come
    // after every kept event of their word.
    always_comb begin
        for (int i = 0; i < NS; i++) begin
            event_place[i] = '0;
            for (int j = 0; j < NS; j++) begin
                if ((event_word[j] < event_word[i]) || ((j < i) && (event_word[j] == event_word[i]))) begin
                    event_place[i] = event_place[i] + PLACE'(1);
                end
            end
        end
    end

    // The taken events are registered before they reach the rows, to keep
    // the row compares and the merge in separate cycles. An event whose row
    // is released in the cycle in which it lands is late.
    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            land_valid <= 1'b0;
            land_write <= '0;
        end else begin
            land_valid <= arrive_valid;
            for (int p = 0; p < NS; p++) begin
                logic taken;
                taken = 1'b0;
                for (int i = 0; i < NS; i++) begin
                    taken = taken | ((event_place[i] == PLACE'(p)) & event_write[i]);
                end
                land_write[p] <= arrive_valid & taken;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        land_way <= arrive_way;
        for (int p = 0; p < NS; p++) begin
            logic [8:0]  row;
            logic [15:0] packed_slot;
            row         = '0;
            packed_slot = '0;
            for (int i = 0; i < NS; i++) begin
                if (event_place[i] == PLACE'(p)) begin
                    row         = row | event_row[i];
                    packed_slot = packed_slot | event_slot[i];
                end
            end
            land_row[p]             <= row;
            land_packed[16*p +: 16] <= packed_slot;
        end
    end

    always_comb begin
        land_late = '0;
        for (int i = 0; i < NS; i++) begin
            logic released;
            released  = step & ((land_row[i] == walk_row) | (walk_pair & (land_row[i] == walk_row + 9'd1)));
            land_late = land_late + SLOT_BITS'(land_write[i] & released);
        end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
        logic [NS-1:0] match;

        always_comb begin
            for (int i = 0; i < NS; i++) begin
                match[i] = land_write[i] & (land_row[i][INDEX-1:0] == INDEX'(r));
            end
        end

        table_row #(
            .NUM_SLOTS  (NS),
            .COUNT_BITS (COUNT_BITS)
        ) u_row (
            .core_clk  (core_clk),
            .queue_clk (queue_clk),
            .four_way  (four_way_q),
            .clear     (core_rst | flush | row_clear[r]),
            .write     (land_valid),
            .way       (land_way),
            .match     (match),
            .fresh     (land_packed),
            .count     (count[r]),
            .entry     (entry[r])
        );
    end

    // ========================================================================
    // Plan, in stage 3
    // ========================================================================

    // The rows of the released word are read as it is released. Rows of a
    // group after the stopping one are not due.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            logic [INDEX-1:0] index;
            index         = INDEX'(walk_row + 9'(h));
            read_count[h] = count[index];
            for (int k = 0; k < NS; k++) begin
                read_entry[h][k] = entry[index][16*k +: 16];
            end
        end
    end

    function automatic logic [1:0] way_of(slot_t slot);
        return four_way_q ? slot.lane[1:0] : {1'b0, slot.lane[0]};
    endfunction

    function automatic logic tag_after(logic [2:0] tag, logic [2:0] group);
        logic [2:0] relative;
        relative = tag - group;
        return ~relative[2] & (relative != 3'd0);
    endfunction

    always_ff @(posedge core_clk) begin
        plan_offset <= word_offset;
        plan_pair   <= walk_pair & ~(stop_now & tag_after(walk_tag + 3'd1, stop_tag_now));
        for (int h = 0; h < 2; h++) begin
            plan_count[h] <= read_count[h];
            for (int k = 0; k < NS; k++) begin
                plan_entry[h][k] <= read_entry[h][k];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || !aligned) begin
            plan_go <= 1'b0;
        end else begin
            plan_go <= go & ~(stop_now & tag_after(walk_tag, stop_tag_now));
        end
    end

    // ========================================================================
    // Choice, in stage 4
    // ========================================================================

    // The second row's events follow the first row's events of the same
    // way, so each event's slot is its rank in way order over both rows.
    always_comb begin
        int rank;
        for (int k = 0; k < NS; k++) begin
            choice_valid[k] = 1'b0;
            choice[k]       = '0;
        end
        for (int h = 0; h < 2; h++) begin
            for (int i = 0; i < NS; i++) begin
                logic present;
                present = (COUNT_BITS'(i) < plan_count[h]) & ((h == 0) | plan_pair);
                rank    = i;
                for (int j = 0; j < NS; j++) begin
                    if (h == 0) begin
                        if (plan_pair && (COUNT_BITS'(j) < plan_count[1]) && (way_of(plan_entry[1][j]) < way_of(plan_entry[0][i]))) begin
                            rank = rank + 1;
                        end
                    end else begin
                        if ((COUNT_BITS'(j) < plan_count[0]) && (way_of(plan_entry[0][j]) <= way_of(plan_entry[1][i]))) begin
                            rank = rank + 1;
                        end
                    end
                end
                for (int k = 0; k < NS; k++) begin
                    if (present && (rank == k)) begin
                        choice_valid[k] = 1'b1;
                        choice[k]       = choice[k] | plan_entry[h][i];
                    end
                end
            end
        end
    end

    assign word_total = (COUNT_BITS+1)'(plan_count[0]) + (plan_pair ? (COUNT_BITS+1)'(plan_count[1]) : '0);

    // ========================================================================
    // Stage 5 slots and counts
    // ========================================================================

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < NS; k++) begin
            slot_value[10*k +: 10] <= choice[k].value;
            slot_lane[4*k +: 4]    <= choice[k].lane;
            slot_symbol[2*k +: 2]  <= choice[k].symbol;
        end
        slot_offset <= plan_offset;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || !aligned) begin
            slot_valid     <= '0;
            chosen_valid   <= 1'b0;
            chosen_applied <= '0;
            chosen_over    <= '0;
        end else begin
            slot_valid     <= plan_go ? choice_valid : '0;
            chosen_valid   <= plan_go;
            chosen_applied <= (word_total > (COUNT_BITS+1)'(NS)) ? SLOT_BITS'(NS) : SLOT_BITS'(word_total);
            chosen_over    <= (word_total > (COUNT_BITS+1)'(NS)) ? (word_total - (COUNT_BITS+1)'(NS)) : '0;
        end
    end


endmodule
