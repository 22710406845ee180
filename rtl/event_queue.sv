// ----------------------------------------------------------------------------
// event_queue.sv : per-way event queues and due marking
// ----------------------------------------------------------------------------
module event_queue #(
    parameter int NUM_SLOTS = 8,
    parameter int BANK_ROWS = 2
) (
    input  logic                                              core_clk,
    input  logic                                              queue_clk,
    input  logic                                              core_rst,
    input  logic                                              four_way,
    input  logic                                              flush,

    // row set from the pattern banks
    input  logic                                              arrive_valid,
    input  logic [1:0]                                        arrive_way,
    input  logic [2:0]                                        arrive_tag,
    input  logic [21*NUM_SLOTS-1:0]                           arrive_events,
    input  logic [NUM_SLOTS-1:0]                              arrive_keep,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]                    arrive_kept,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    arrive_taken,
    output logic                                              arrive_short,
    input  logic                                              remain_go,
    input  logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS+1)-1:0]   remain,
    input  logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS+1)-1:0]   occupancy_after,

    // word starts from the codeword tracker, and how it moves this cycle
    input  logic [2:0][2:0]                                   start_tag,
    input  logic [2:0][7:0]                                   start_symbol,
    input  logic                                              step,
    input  logic                                              cut,
    input  logic [2:0]                                        cut_tag,
    input  logic [3:0][2:0][2:0]                              bank_tag,
    input  logic [3:0][2:0][7:0]                              bank_symbol,
    input  logic [3:0][2:0]                                   bank_cut_tag,

    // stopping group
    input  logic                                              stop_now,
    input  logic [2:0]                                        stop_tag_now,
    input  logic                                              stop_next,
    input  logic                                              stop_held,
    input  logic [2:0]                                        stop_tag,

    // head moves and removal by the word in stage 4
    input  logic                                              remove_now,
    input  logic [3:0]                                        head_load,
    input  logic [3:0][$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]     head_value,

    // pointers
    output logic [3:0][$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]     tail,
    output logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS+1)-1:0]   occupancy,

    // stored events: value, symbol bits 1:0 and position bits 2:0
    output logic [4*BANK_ROWS*NUM_SLOTS-1:0][14:0]            entry_data,

    // due marking for the next word, per way: the end of the stale, removed
    // and due runs from the head, and the due count up to NUM_SLOTS
    output logic [3:0][2:0][$clog2(2*BANK_ROWS*NUM_SLOTS)-1:0] mark_bound,
    output logic [3:0][2:0]                                   mark_found,
    output logic [3:0][2:0]                                   mark_full,
    output logic [3:0][NUM_SLOTS-1:0]                         mark_level,
    output logic [3:0][$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]     mark_head,
    output logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS)-1:0]     mark_place,
    output logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS)-1:0]     mark_tail,
    output logic [3:0]                                        mark_empty,
    output logic                                              mark_written,
    output logic [1:0]                                        mark_way,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    mark_written_stale,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    mark_written_due,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    mark_written_remove,

    // landing register: the row set written last cycle
    output logic                                              land_valid,
    output logic [1:0]                                        land_way,
    output logic [$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]          land_tail,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    land_written,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    land_kept,
    output logic [NUM_SLOTS-1:0][14:0]                        land_data,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    land_late,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    land_remove,
    output logic [$clog2(NUM_SLOTS+1)-1:0]                    land_due
);

    localparam int NS          = NUM_SLOTS;
    localparam int BANK_SIZE   = BANK_ROWS * NS;
    localparam int ENTRIES     = 4 * BANK_SIZE;
    localparam int PTR_BITS    = $clog2(ENTRIES);
    localparam int PLACE_BITS  = $clog2(2 * BANK_SIZE);
    localparam int INDEX_BITS  = $clog2(BANK_SIZE);
    localparam int OCC_BITS    = $clog2(2 * BANK_SIZE + 1);
    localparam int SLOT_BITS   = $clog2(NS + 1);
    localparam int COL_BITS    = (NS > 1) ? $clog2(NS) : 1;
    localparam int ROW_BITS    = $clog2(2 * BANK_ROWS);

    // runs marked for the next word, by how the tracker moves
    localparam int RUN_S0      = 0;
    localparam int RUN_S1      = 1;
    localparam int RUN_S2      = 2;
    localparam int RUN_CUT0    = 3;
    localparam int RUN_CUT1    = 4;
    localparam int RUN_END     = 5;
    localparam int RUNS        = 8;

    logic                        four_way_q;

    logic [7:0]                  entry_symbol   [ENTRIES];
    logic [2:0]                  entry_low      [ENTRIES];
    logic [9:0]                  entry_value    [ENTRIES];
    logic [2:0]                  entry_tag      [ENTRIES];
    logic [3:0][PTR_BITS-1:0]    head;

    logic [PTR_BITS-1:0]         way_size;
    logic [PTR_BITS-1:0]         ring_size;
    logic [3:0][PTR_BITS-1:0]    head_place;
    logic [3:0][PTR_BITS-1:0]    tail_place;
    logic [ENTRIES-1:0]          present;
    logic [ENTRIES-1:0]          entry_clear;

    logic [7:0]                  arrive_symbol   [NS];
    logic [2:0]                  arrive_low      [NS];
    logic [9:0]                  arrive_value    [NS];
    logic [PTR_BITS-1:0]         tail_next;
    logic [PTR_BITS-1:0]         write_place;
    logic [COL_BITS-1:0]         write_column;
    logic [ROW_BITS-1:0]         write_row;
    logic [ROW_BITS-1:0]         row_mask;
    logic [7:0]                  column_symbol   [NS];
    logic [2:0]                  column_low      [NS];
    logic [9:0]                  column_value    [NS];
    logic [NS-1:0]               column_keep;
    logic [ROW_BITS-1:0]         column_row      [NS];
    logic [OCC_BITS-1:0]         arrive_left;
    logic [PTR_BITS-1:0]         head_after;
    logic [OCC_BITS:0]           remain_way;
    logic [OCC_BITS:0]           queued_way;
    logic                        land_here;
    logic [NS-1:0]               arrive_room;
    logic [NS-1:0]               arrive_fit;
    logic                        arrive_write;
    logic [NS-1:0]               column_fit;
    logic [ENTRIES-1:0]          entry_write;

    logic [RUNS-1:0][ENTRIES-1:0] run;
    logic [5:0][ENTRIES-1:0]     due;
    logic [RUNS-1:0][ENTRIES-1:0] bound_at;
    logic [RUNS-1:0][3:0]        bank_found;
    logic [RUNS-1:0][3:0][INDEX_BITS-1:0] bank_index;
    logic [5:0][3:0][NS-1:0]     bank_level;
    logic [RUNS-1:0][3:0]        way_found;
    logic [RUNS-1:0][3:0]        way_full;
    logic [RUNS-1:0][3:0][PLACE_BITS-1:0] way_bound;
    logic [5:0][3:0][NS-1:0]     way_level;

    logic [7:0][NS-1:0]          written_marks;
    logic [7:0][SLOT_BITS-1:0]   written_counts;
    logic [SLOT_BITS-1:0]        written_stale_count;
    logic [SLOT_BITS-1:0]        written_remove_count;
    logic [SLOT_BITS-1:0]        written_due_count;
    logic [NS-1:0]               landing_late;
    logic [NS-1:0]               landing_remove;
    logic [NS-1:0]               landing_due;


    // Static configuration, copied beside its loads
    always_ff @(posedge core_clk) begin
        four_way_q <= four_way;
    end

    // ========================================================================
    // Helpers
    // ========================================================================

    function automatic logic [7:0] symbol_of(logic [9:2] position, logic four);
        return four ? position[9:2] : {1'b0, position[9:3]};
    endfunction

    // Counts are summed as a tree so that they stay a few adder levels deep.
    function automatic logic [5:0] ones(logic [31:0] bits);
        logic [5:0] level1 [16];
        logic [5:0] level2 [8];
        logic [5:0] level3 [4];
        for (int i = 0; i < 16; i++) begin
            level1[i] = 6'(bits[2*i]) + 6'(bits[2*i+1]);
        end
        for (int i = 0; i < 8; i++) begin
            level2[i] = level1[2*i] + level1[2*i+1];
        end
        for (int i = 0; i < 4; i++) begin
            level3[i] = level2[2*i] + level2[2*i+1];
        end
        return (level3[0] + level3[1]) + (level3[2] + level3[3]);
    endfunction

    // Key (codeword tag, lane symbol) below a word start. Queued tags lie
    // from one behind the tracker to two ahead of it, so the difference
    // from any start fits three bits as a signed number.
    function automatic logic key_below(logic [2:0] tag, logic [7:0] symbol,
                                       logic [2:0] start_t, logic [7:0] start_s);
        logic [2:0] relative;
        relative = tag - start_t;
        return relative[2] | ((relative == 3'd0) & (symbol < start_s));
    endfunction

    function automatic logic tag_after(logic [2:0] tag, logic [2:0] group);
        logic [2:0] relative;
        relative = tag - group;
        return ~relative[2] & (relative != 3'd0);
    endfunction

    // Marks of the arriving events for the word after the one in stage 3,
    // for each way the tracker can move this cycle (hold, step, step across
    // an AM cut): {due, removed, stale} per move.
    function automatic logic [7:0] marks_of(logic [2:0] tag, logic [7:0] symbol,
                                            logic [2:0][2:0] s_tag, logic [2:0][7:0] s_symbol,
                                            logic [2:0] c_tag, logic filter, logic held,
                                            logic [2:0] g_tag);
        logic [7:0] marks;
        logic       group_hold;
        logic       group_step;
        logic       group_cut;
        marks[0]   = key_below(tag, symbol, s_tag[0], s_symbol[0]);
        marks[1]   = key_below(tag, symbol, s_tag[1], s_symbol[1]);
        marks[2]   = key_below(tag, symbol, s_tag[2], s_symbol[2]);
        marks[3]   = key_below(tag, symbol, c_tag, 8'd4);
        marks[4]   = key_below(tag, symbol, c_tag, 8'd7);
        group_hold = held ? (tag == g_tag) : (tag == s_tag[0]);
        group_step = held ? (tag == g_tag) : (tag == s_tag[1]);
        group_cut  = held ? (tag == g_tag) : (tag == c_tag);
        marks[5]   = marks[1] & ~marks[0] & (~filter | group_hold);
        marks[6]   = marks[2] & ~marks[1] & (~filter | group_step);
        marks[7]   = marks[4] & ~marks[3] & (~filter | group_cut);
        return marks;
    endfunction

    function automatic logic [COL_BITS-1:0] column_sub(logic [COL_BITS-1:0] a, logic [COL_BITS-1:0] b);
        return (a >= b) ? (a - b) : COL_BITS'((COL_BITS+1)'(a) + (COL_BITS+1)'(NS) - (COL_BITS+1)'(b));
    endfunction

    // Entry at ring place p of the ring that holds entry e, and the place
    // of e itself. A ring is one bank at four-way and a bank pair at two-way.
    function automatic int ring_entry(int e, int p, logic four);
        int bank;
        bank = e / BANK_SIZE;
        if (four) begin
            return BANK_SIZE * bank + (p % BANK_SIZE);
        end
        return 2 * BANK_SIZE * (bank / 2) + (p % (2 * BANK_SIZE));
    endfunction

    function automatic int ring_place(int e, logic four);
        if (four) begin
            return e % BANK_SIZE;
        end
        return e % (2 * BANK_SIZE);
    endfunction

    // Ring arithmetic. The ring need not be a power of two (12 slots), so
    // sums take one bit more before they are folded back.
    function automatic logic [PTR_BITS-1:0] fold(logic [PTR_BITS-1:0] value, logic [PTR_BITS-1:0] size);
        return (value >= size) ? (value - size) : value;
    endfunction

    function automatic logic [PTR_BITS-1:0] ring_add(logic [PTR_BITS-1:0] a, logic [PTR_BITS-1:0] b,
                                                      logic [PTR_BITS-1:0] size);
        logic [PTR_BITS:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return (sum >= {1'b0, size}) ? PTR_BITS'(sum - {1'b0, size}) : PTR_BITS'(sum);
    endfunction

    function automatic logic [PTR_BITS-1:0] ring_sub(logic [PTR_BITS-1:0] a, logic [PTR_BITS-1:0] b,
                                                      logic [PTR_BITS-1:0] size);
        return (a >= b) ? (a - b) : (a + size - b);
    endfunction

    // ========================================================================
    // Queue geometry
    // ========================================================================

    // Four banks of BANK_ROWS x NUM_SLOTS entries, each a ring of rows of
    // NUM_SLOTS columns. A way owns one bank at four-way and two at
    // two-way. Pointers count twice round the ring so that a full queue
    // differs from an empty one.
    assign way_size  = four_way_q ? PTR_BITS'(BANK_SIZE) : PTR_BITS'(2 * BANK_SIZE);
    assign ring_size = four_way_q ? PTR_BITS'(2 * BANK_SIZE) : PTR_BITS'(4 * BANK_SIZE);
    assign row_mask  = four_way_q ? ROW_BITS'(BANK_ROWS - 1) : ROW_BITS'(2 * BANK_ROWS - 1);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            head_place[w] = fold(head[w], way_size);
            tail_place[w] = fold(tail[w], way_size);
        end
    end

    // The number of queued events is also kept as a register, updated from
    // the plan's remainder and the events written, so that the room test
    // below starts from a flop.
    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            occupancy <= '0;
        end else begin
            for (int w = 0; w < 4; w++) begin
                if (arrive_write && (arrive_way == 2'(w))) begin
                    occupancy[w] <= arrive_short ? OCC_BITS'(way_size) : (occupancy_after[w] + OCC_BITS'(arrive_kept));
                end else begin
                    occupancy[w] <= occupancy_after[w];
                end
            end
        end
    end

    // ========================================================================
    // Row set write
    // ========================================================================

    // Events are stored by lane symbol, which is what the marking compares,
    // so the interleave setting stays out of the per-entry logic. Event i
    // of the row set goes to the tail plus i, and the row set is rotated so
    // that each column takes its event and row directly.
    always_comb begin
        for (int i = 0; i < NS; i++) begin
            arrive_symbol[i] = symbol_of(arrive_events[21*i + 2 +: 8], four_way_q);
            arrive_low[i]    = arrive_events[21*i +: 3];
            arrive_value[i]  = arrive_events[21*i + 10 +: 10];
        end
    end

    assign write_place  = tail_place[arrive_way];
    assign write_column = COL_BITS'(write_place % PTR_BITS'(NS));
    assign write_row    = ROW_BITS'(write_place / PTR_BITS'(NS));

    always_comb begin
        for (int c = 0; c < NS; c++) begin
            column_symbol[c] = '0;
            column_low[c]    = '0;
            column_value[c]  = '0;
            column_keep[c]   = 1'b0;
            for (int i = 0; i < NS; i++) begin
                if (COL_BITS'((c - i + NS) % NS) == write_column) begin
                    column_symbol[c] = arrive_symbol[i];
                    column_low[c]    = arrive_low[i];
                    column_value[c]  = arrive_value[i];
                    column_keep[c]   = arrive_keep[i];
                end
            end
            column_row[c] = (COL_BITS'(c) >= write_column) ? write_row : ((write_row + ROW_BITS'(1)) & row_mask);
        end
    end

    // A row set is written as far as it fits beside the events left once
    // this cycle's word is removed, and the way reads the rest again. The
    // events left are the plan's remainder plus the part of the landing row
    // set that stays, or all queued events when no word is removed. Each
    // event's room is a compare of a registered count with a limit, done
    // for the row set's order and again for the columns' order so that no
    // rotation follows it. A row set that does not fit fills the way.
    assign remain_way = (OCC_BITS+1)'(remain[arrive_way]);
    assign queued_way = (OCC_BITS+1)'(occupancy[arrive_way]);
    assign land_here  = land_valid & (land_way == arrive_way);

    function automatic logic room_for(logic [OCC_BITS:0] limit);
        if (!remain_go) begin
            return queued_way <= limit;
        end else if (land_here) begin
            return (limit >= (OCC_BITS+1)'(land_kept)) & (remain_way <= limit - (OCC_BITS+1)'(land_kept));
        end
        return remain_way <= limit;
    endfunction

    always_comb begin
        for (int i = 0; i < NS; i++) begin
            arrive_room[i] = room_for((OCC_BITS+1)'(way_size) - (OCC_BITS+1)'(i + 1));
        end
        for (int c = 0; c < NS; c++) begin
            column_fit[c] = column_keep[c]
                          & room_for((OCC_BITS+1)'(way_size) - (OCC_BITS+1)'(column_sub(COL_BITS'(c), write_column)) - 1'b1);
        end
    end

    assign arrive_fit   = arrive_keep & arrive_room;
    assign arrive_short = arrive_valid & |(arrive_keep & ~arrive_room);
    assign arrive_write = arrive_valid;
    assign arrive_left  = OCC_BITS'(occupancy_after[arrive_way]);
    assign arrive_taken = arrive_short ? SLOT_BITS'(way_size - PTR_BITS'(arrive_left)) : arrive_kept;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (four_way_q) begin
                entry_write[e] = arrive_write
                               & (arrive_way == 2'(e / BANK_SIZE))
                               & (column_row[e % NS] == ROW_BITS'((e / NS) % BANK_ROWS))
                               & column_fit[e % NS];
            end else begin
                entry_write[e] = arrive_write
                               & (arrive_way == 2'(e / (2 * BANK_SIZE)))
                               & (column_row[e % NS] == ROW_BITS'((e / NS) % (2 * BANK_ROWS)))
                               & column_fit[e % NS];
            end
        end
    end

    always_ff @(posedge queue_clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (entry_write[e]) begin
                entry_symbol[e] <= column_symbol[e % NS];
                entry_low[e]    <= column_low[e % NS];
                entry_value[e]  <= column_value[e % NS];
                entry_tag[e]    <= arrive_tag;
            end
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_data[e] = {entry_value[e], entry_symbol[e][1:0], entry_low[e]};
        end
    end

    // ========================================================================
    // Pointers
    // ========================================================================

    // The tail moves by the number of events written, or to the far end of
    // the free entries when the row set does not fit.
    assign head_after = head_load[arrive_way] ? head_value[arrive_way] : head[arrive_way];
    assign tail_next  = arrive_short ? ring_add(head_after, way_size, ring_size)
                                     : ring_add(tail[arrive_way], PTR_BITS'(arrive_kept), ring_size);

    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            head <= '0;
            tail <= '0;
        end else begin
            for (int w = 0; w < 4; w++) begin
                if (head_load[w]) begin
                    head[w] <= head_value[w];
                end
                if (arrive_write && (arrive_way == 2'(w))) begin
                    tail[w] <= tail_next;
                end
            end
        end
    end

    // Each entry holds a valid bit. The word in stage 4 clears every entry
    // below the tracker's next start, which is where its removal ends, so
    // the marking below never has to decode the pointers.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_clear[e] = remove_now & key_below(entry_tag[e], entry_symbol[e],
                                                     bank_tag[e / BANK_SIZE][0], bank_symbol[e / BANK_SIZE][0]);
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            present <= '0;
        end else begin
            present <= (present & ~entry_clear) | entry_write;
        end
    end

    // ========================================================================
    // Due marking for the next word
    // ========================================================================

    // Every stored event is compared with the starts of the word after the
    // one in stage 3, for each way the tracker can move this cycle. A way's
    // events ascend from its head, so the events below any start form one
    // run from the head: below the first start they are stale, below the
    // second they are removed, and in between they are due. While stopping,
    // events of a group after the stopping one are not due. Both cases are
    // marked, and the disable, which arrives late from the register bank,
    // only picks one at the end. Events still present that the current
    // word removes count as stale.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            logic [2:0]      tag;
            logic [7:0]      symbol;
            logic [2:0][2:0] s_tag;
            logic [2:0][7:0] s_symbol;
            logic [2:0]      c_tag;
            tag      = entry_tag[e];
            symbol   = entry_symbol[e];
            s_tag    = bank_tag[e / BANK_SIZE];
            s_symbol = bank_symbol[e / BANK_SIZE];
            c_tag    = bank_cut_tag[e / BANK_SIZE];
            run[RUN_S0][e]      = present[e] & key_below(tag, symbol, s_tag[0], s_symbol[0]);
            run[RUN_S1][e]      = present[e] & key_below(tag, symbol, s_tag[1], s_symbol[1]);
            run[RUN_S2][e]      = present[e] & key_below(tag, symbol, s_tag[2], s_symbol[2]);
            run[RUN_CUT0][e]    = present[e] & key_below(tag, symbol, c_tag, 8'd4);
            run[RUN_CUT1][e]    = present[e] & key_below(tag, symbol, c_tag, 8'd7);
            run[RUN_END][e]     = run[RUN_S1][e] & ~tag_after(tag, stop_held ? stop_tag : s_tag[0]);
            run[RUN_END + 1][e] = run[RUN_S2][e] & ~tag_after(tag, stop_held ? stop_tag : s_tag[1]);
            run[RUN_END + 2][e] = run[RUN_CUT1][e] & ~tag_after(tag, stop_held ? stop_tag : c_tag);
            due[0][e]           = run[RUN_END][e] & ~run[RUN_S0][e];
            due[1][e]           = run[RUN_END + 1][e] & ~run[RUN_S1][e];
            due[2][e]           = run[RUN_END + 2][e] & ~run[RUN_CUT0][e];
            due[3][e]           = run[RUN_S1][e] & ~run[RUN_S0][e];
            due[4][e]           = run[RUN_S2][e] & ~run[RUN_S1][e];
            due[5][e]           = run[RUN_CUT1][e] & ~run[RUN_CUT0][e];
        end
    end

    // The end of a run is the first entry after it. It is found by a
    // compare with the entry before it, so no count or pointer arithmetic
    // sits between the compares and the registers. An empty run and one
    // that fills the ring have no end.
    always_comb begin
        for (int m = 0; m < RUNS; m++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                logic prior;
                prior = four_way_q ? run[m][ring_entry(e, ring_place(e, 1'b1) + BANK_SIZE - 1, 1'b1)]
                                    : run[m][ring_entry(e, ring_place(e, 1'b0) + 2 * BANK_SIZE - 1, 1'b0)];
                bound_at[m][e] = prior & ~run[m][e];
            end
            for (int b = 0; b < 4; b++) begin
                bank_found[m][b] = |bound_at[m][BANK_SIZE*b +: BANK_SIZE];
                bank_index[m][b] = '0;
                for (int i = 0; i < BANK_SIZE; i++) begin
                    bank_index[m][b] = bank_index[m][b] | (bound_at[m][BANK_SIZE*b + i] ? INDEX_BITS'(i) : '0);
                end
            end
        end
    end

    // Due counts up to NUM_SLOTS as thermometers: the run holds k + 1
    // events or more when two of its entries k places apart are both due.
    always_comb begin
        for (int v = 0; v < 6; v++) begin
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < NS; k++) begin
                    bank_level[v][b][k] = 1'b0;
                    for (int i = 0; i < BANK_SIZE; i++) begin
                        int  e;
                        logic ahead;
                        e     = BANK_SIZE * b + i;
                        ahead = four_way_q ? due[v][ring_entry(e, ring_place(e, 1'b1) + k, 1'b1)]
                                           : due[v][ring_entry(e, ring_place(e, 1'b0) + k, 1'b0)];
                        bank_level[v][b][k] = bank_level[v][b][k] | (due[v][e] & ahead);
                    end
                end
            end
        end
    end

    always_comb begin
        for (int m = 0; m < RUNS; m++) begin
            for (int w = 0; w < 4; w++) begin
                if (four_way_q) begin
                    way_found[m][w] = bank_found[m][w];
                    way_bound[m][w] = PLACE_BITS'(bank_index[m][w]);
                    way_full[m][w]  = ~bank_found[m][w] & run[m][BANK_SIZE * w];
                end else if (w < 2) begin
                    way_found[m][w] = bank_found[m][2*w] | bank_found[m][2*w+1];
                    way_bound[m][w] = bank_found[m][2*w+1] ? PLACE_BITS'(BANK_SIZE + int'(bank_index[m][2*w+1]))
                                                           : PLACE_BITS'(bank_index[m][2*w]);
                    way_full[m][w]  = ~way_found[m][w] & run[m][2 * BANK_SIZE * w];
                end else begin
                    way_found[m][w] = 1'b0;
                    way_bound[m][w] = '0;
                    way_full[m][w]  = 1'b0;
                end
            end
        end
        for (int v = 0; v < 6; v++) begin
            for (int w = 0; w < 4; w++) begin
                if (four_way_q) begin
                    way_level[v][w] = bank_level[v][w];
                end else if (w < 2) begin
                    way_level[v][w] = bank_level[v][2*w] | bank_level[v][2*w+1];
                end else begin
                    way_level[v][w] = '0;
                end
            end
        end
    end

    // The release decision and the disable pick among the marked runs at
    // the end.
    always_ff @(posedge core_clk) begin
        for (int w = 0; w < 4; w++) begin
            int stale;
            int removed;
            int ending;
            int move;
            if (!step) begin
                stale   = RUN_S0;
                removed = RUN_S1;
                ending  = RUN_END;
                move    = 0;
            end else if (cut) begin
                stale   = RUN_CUT0;
                removed = RUN_CUT1;
                ending  = RUN_END + 2;
                move    = 2;
            end else begin
                stale   = RUN_S1;
                removed = RUN_S2;
                ending  = RUN_END + 1;
                move    = 1;
            end
            if (!stop_next) begin
                ending = removed;
                move   = move + 3;
            end
            mark_bound[w][0] <= way_bound[stale][w];
            mark_bound[w][1] <= way_bound[removed][w];
            mark_bound[w][2] <= way_bound[ending][w];
            mark_found[w][0] <= way_found[stale][w];
            mark_found[w][1] <= way_found[removed][w];
            mark_found[w][2] <= way_found[ending][w];
            mark_full[w][0]  <= way_full[stale][w];
            mark_full[w][1]  <= way_full[removed][w];
            mark_full[w][2]  <= way_full[ending][w];
            mark_level[w]    <= way_level[move][w];
            mark_head[w]     <= head[w];
            mark_place[w]    <= PLACE_BITS'(head_place[w]);
            mark_tail[w]     <= PLACE_BITS'(tail_place[w]);
            mark_empty[w]    <= (head[w] == tail[w]);
        end
        mark_way <= arrive_way;
    end

    // The row set written at the end of this cycle is marked the same way,
    // as counts. Its events follow every queued one.
    always_comb begin
        for (int i = 0; i < NS; i++) begin
            logic [7:0] marks;
            marks = marks_of(arrive_tag, arrive_symbol[i], start_tag, start_symbol, cut_tag,
                             stop_next, stop_held, stop_tag);
            for (int m = 0; m < 8; m++) begin
                written_marks[m][i] = marks[m] & arrive_fit[i];
            end
        end
        for (int m = 0; m < 8; m++) begin
            written_counts[m] = SLOT_BITS'(ones(32'(written_marks[m])));
        end
    end

    always_comb begin
        if (!step) begin
            written_stale_count  = written_counts[0];
            written_remove_count = written_counts[1];
            written_due_count    = written_counts[5];
        end else if (cut) begin
            written_stale_count  = written_counts[3];
            written_remove_count = written_counts[4];
            written_due_count    = written_counts[7];
        end else begin
            written_stale_count  = written_counts[1];
            written_remove_count = written_counts[2];
            written_due_count    = written_counts[6];
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            mark_written        <= 1'b0;
            mark_written_stale  <= '0;
            mark_written_remove <= '0;
            mark_written_due    <= '0;
        end else begin
            mark_written        <= arrive_write;
            mark_written_stale  <= arrive_write ? written_stale_count : '0;
            mark_written_remove <= arrive_write ? written_remove_count : '0;
            mark_written_due    <= arrive_write ? written_due_count : '0;
        end
    end

    // ========================================================================
    // Landing register
    // ========================================================================

    // The row set is also held for one cycle, marked against the word now
    // in stage 3, so that the slot choice can take events that arrive just
    // in time for that word. Only the counts of late, removed and due
    // events are kept: in an ascending row set they are runs from its start.
    always_comb begin
        for (int i = 0; i < NS; i++) begin
            landing_late[i]   = arrive_fit[i] & key_below(arrive_tag, arrive_symbol[i], start_tag[0], start_symbol[0]);
            landing_remove[i] = arrive_fit[i] & key_below(arrive_tag, arrive_symbol[i], start_tag[1], start_symbol[1]);
            landing_due[i]    = landing_remove[i] & ~landing_late[i] & (~stop_now | (arrive_tag == stop_tag_now));
        end
    end

    always_ff @(posedge core_clk) begin
        land_way     <= arrive_way;
        land_tail    <= tail[arrive_way];
        land_written <= arrive_taken;
        land_kept    <= arrive_taken - SLOT_BITS'(ones(32'(landing_remove)));
        for (int i = 0; i < NS; i++) begin
            land_data[i] <= {arrive_value[i], arrive_symbol[i][1:0], arrive_low[i]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            land_valid  <= 1'b0;
            land_late   <= '0;
            land_remove <= '0;
            land_due    <= '0;
        end else begin
            land_valid  <= arrive_write;
            land_late   <= arrive_write ? SLOT_BITS'(ones(32'(landing_late))) : '0;
            land_remove <= arrive_write ? SLOT_BITS'(ones(32'(landing_remove))) : '0;
            land_due    <= arrive_write ? SLOT_BITS'(ones(32'(landing_due))) : '0;
        end
    end

endmodule
