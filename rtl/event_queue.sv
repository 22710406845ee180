// ----------------------------------------------------------------------------
// event_queue.sv : per-way event queues and due marking
// ----------------------------------------------------------------------------
module event_queue #(
    parameter int NUM_SLOTS = 8
) (
    input  logic                                core_clk,
    input  logic                                queue_clk,
    input  logic                                core_rst,
    input  logic                                four_way,
    input  logic                                flush,

    // row set from the pattern banks
    input  logic                                arrive_valid,
    input  logic [1:0]                          arrive_way,
    input  logic [1:0]                          arrive_tag,
    input  logic [21*NUM_SLOTS-1:0]             arrive_events,
    input  logic [NUM_SLOTS-1:0]                arrive_keep,

    // word starts from the codeword tracker, and how it moves this cycle
    input  logic [2:0][1:0]                     start_tag,
    input  logic [2:0][7:0]                     start_symbol,
    input  logic                                step,
    input  logic                                cut,
    input  logic [1:0]                          cut_tag,

    // stopping group
    input  logic                                stop_now,
    input  logic [1:0]                          stop_tag_now,
    input  logic                                stop_next,
    input  logic                                stop_held,
    input  logic [1:0]                          stop_tag,

    // head moves and removal by the word in stage 4
    input  logic                                remove_now,
    input  logic [3:0]                          head_load,
    input  logic [3:0][$clog2(8*NUM_SLOTS)-1:0] head_value,

    // pointers
    output logic [3:0][$clog2(8*NUM_SLOTS)-1:0] tail,
    output logic [3:0][$clog2(4*NUM_SLOTS+1)-1:0] occupancy,

    // stored events, value and position bits 4:0
    output logic [8*NUM_SLOTS-1:0][14:0]        entry_data,

    // due marking for the next word, per bank
    output logic [3:0][$clog2(2*NUM_SLOTS+1)-1:0] mark_stale,
    output logic [3:0][$clog2(2*NUM_SLOTS+1)-1:0] mark_due,
    output logic [3:0][$clog2(2*NUM_SLOTS+1)-1:0] mark_remove,
    output logic [3:0][$clog2(8*NUM_SLOTS)-1:0] mark_head,
    output logic [3:0][$clog2(8*NUM_SLOTS)-1:0] mark_place,
    output logic [3:0][((NUM_SLOTS > 1) ? $clog2(NUM_SLOTS) : 1)-1:0] mark_column,
    output logic                                mark_written,
    output logic [1:0]                          mark_way,
    output logic [$clog2(NUM_SLOTS+1)-1:0]      mark_written_stale,
    output logic [$clog2(NUM_SLOTS+1)-1:0]      mark_written_due,
    output logic [$clog2(NUM_SLOTS+1)-1:0]      mark_written_remove,

    // landing register: the row set written last cycle
    output logic                                land_valid,
    output logic [1:0]                          land_way,
    output logic [$clog2(8*NUM_SLOTS)-1:0]      land_tail,
    output logic [$clog2(NUM_SLOTS+1)-1:0]      land_written,
    output logic [NUM_SLOTS-1:0][14:0]          land_data,
    output logic [$clog2(NUM_SLOTS+1)-1:0]      land_late,
    output logic [$clog2(NUM_SLOTS+1)-1:0]      land_remove,
    output logic [$clog2(NUM_SLOTS+1)-1:0]      land_due
);

    localparam int NS          = NUM_SLOTS;
    localparam int ENTRIES     = 8 * NS;
    localparam int PTR_BITS    = $clog2(8 * NS);
    localparam int OCC_BITS    = $clog2(4 * NS + 1);
    localparam int BANK_BITS   = $clog2(2 * NS + 1);
    localparam int SLOT_BITS   = $clog2(NS + 1);
    localparam int COL_BITS    = (NS > 1) ? $clog2(NS) : 1;

    logic [9:0]                  entry_position [ENTRIES];
    logic [9:0]                  entry_value    [ENTRIES];
    logic [1:0]                  entry_tag      [ENTRIES];
    logic [3:0][PTR_BITS-1:0]    head;

    logic [PTR_BITS-1:0]         way_size;
    logic [PTR_BITS-1:0]         ring_size;
    logic [3:0][PTR_BITS-1:0]    head_place;
    logic [3:0][PTR_BITS-1:0]    tail_place;
    logic [ENTRIES-1:0]          present;
    logic [ENTRIES-1:0]          entry_clear;

    logic [9:0]                  arrive_position [NS];
    logic [9:0]                  arrive_value    [NS];
    logic [SLOT_BITS-1:0]        arrive_count;
    logic [PTR_BITS-1:0]         tail_next;
    logic [PTR_BITS-1:0]         write_place;
    logic [COL_BITS-1:0]         write_column;
    logic [1:0]                  write_row;
    logic [1:0]                  row_mask;
    logic [9:0]                  column_position [NS];
    logic [9:0]                  column_value    [NS];
    logic [NS-1:0]               column_keep;
    logic [1:0]                  column_row      [NS];
    logic [ENTRIES-1:0]          entry_write;

    logic [ENTRIES-1:0]          entry_stale;
    logic [ENTRIES-1:0]          entry_remove;
    logic [ENTRIES-1:0]          entry_due;
    logic [NS-1:0]               written_stale;
    logic [NS-1:0]               written_remove;
    logic [NS-1:0]               written_due;
    logic [NS-1:0]               landing_late;
    logic [NS-1:0]               landing_remove;
    logic [NS-1:0]               landing_due;
    logic [3:0][BANK_BITS-1:0]   bank_stale;
    logic [3:0][BANK_BITS-1:0]   bank_remove;
    logic [3:0][BANK_BITS-1:0]   bank_due;
    logic [SLOT_BITS-1:0]        written_stale_count;
    logic [SLOT_BITS-1:0]        written_remove_count;
    logic [SLOT_BITS-1:0]        written_due_count;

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

    // Key (codeword tag, lane symbol) below a word start. Tags live in a
    // window of three around the tracker, so a tag two behind the target
    // also counts as below it.
    function automatic logic key_below(logic [1:0] tag, logic [7:0] symbol,
                                       logic [1:0] start_t, logic [7:0] start_s);
        logic [1:0] relative;
        relative = tag - start_t;
        return relative[1] | ((relative == 2'd0) & (symbol < start_s));
    endfunction

    // Marks of one event for the word after the one in stage 3: {due,
    // removed, stale}. The event is compared with the tracker's registered
    // starts and with the starts after an AM cut, and the results are
    // picked by how the tracker moves this cycle. Picking results rather
    // than operands keeps the tracker's select off the compare path.
    function automatic logic [2:0] next_marks(logic [1:0] tag, logic [7:0] symbol,
                                              logic [2:0][1:0] s_tag, logic [2:0][7:0] s_symbol,
                                              logic s_step, logic s_cut, logic [1:0] c_tag,
                                              logic filter, logic held, logic [1:0] g_tag);
        logic below_0;
        logic below_1;
        logic below_2;
        logic below_cut_0;
        logic below_cut_1;
        logic stale;
        logic removed;
        logic in_group;
        below_0     = key_below(tag, symbol, s_tag[0], s_symbol[0]);
        below_1     = key_below(tag, symbol, s_tag[1], s_symbol[1]);
        below_2     = key_below(tag, symbol, s_tag[2], s_symbol[2]);
        below_cut_0 = key_below(tag, symbol, c_tag, 8'd4);
        below_cut_1 = key_below(tag, symbol, c_tag, 8'd7);
        if (!s_step) begin
            stale    = below_0;
            removed  = below_1;
            in_group = (tag == s_tag[0]);
        end else if (s_cut) begin
            stale    = below_cut_0;
            removed  = below_cut_1;
            in_group = (tag == c_tag);
        end else begin
            stale    = below_1;
            removed  = below_2;
            in_group = (tag == s_tag[1]);
        end
        if (held) begin
            in_group = (tag == g_tag);
        end
        return {removed & ~stale & (~filter | in_group), removed, stale};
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

    // Four banks of 2 x NUM_SLOTS entries, each a ring of rows of NUM_SLOTS
    // columns. A way owns one bank at four-way and two at two-way. Pointers
    // count twice round the ring so that a full queue differs from an empty
    // one.
    assign way_size  = four_way ? PTR_BITS'(2*NS) : PTR_BITS'(4*NS);
    assign ring_size = four_way ? PTR_BITS'(4*NS) : PTR_BITS'(8*NS);
    assign row_mask  = four_way ? 2'b01 : 2'b11;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            head_place[w]  = fold(head[w], way_size);
            tail_place[w]  = fold(tail[w], way_size);
            occupancy[w]   = OCC_BITS'(ring_sub(tail[w], head[w], ring_size));
        end
    end

    // ========================================================================
    // Row set write
    // ========================================================================

    // Event i of the row set goes to the tail plus i. The row set is rotated
    // so that each column takes its event and row directly.
    always_comb begin
        for (int i = 0; i < NS; i++) begin
            arrive_position[i] = arrive_events[21*i +: 10];
            arrive_value[i]    = arrive_events[21*i + 10 +: 10];
        end
    end

    assign arrive_count = SLOT_BITS'(ones(32'(arrive_keep)));

    assign write_place  = tail_place[arrive_way];
    assign write_column = COL_BITS'(write_place % PTR_BITS'(NS));
    assign write_row    = 2'(write_place / PTR_BITS'(NS));

    always_comb begin
        for (int c = 0; c < NS; c++) begin
            column_position[c] = '0;
            column_value[c]    = '0;
            column_keep[c]     = 1'b0;
            for (int i = 0; i < NS; i++) begin
                if (COL_BITS'((c - i + NS) % NS) == write_column) begin
                    column_position[c] = arrive_position[i];
                    column_value[c]    = arrive_value[i];
                    column_keep[c]     = arrive_keep[i];
                end
            end
            column_row[c] = (COL_BITS'(c) >= write_column) ? write_row : ((write_row + 2'd1) & row_mask);
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (four_way) begin
                entry_write[e] = arrive_valid
                               & (arrive_way == 2'(e / (2*NS)))
                               & (column_row[e % NS] == 2'((e / NS) % 2))
                               & column_keep[e % NS];
            end else begin
                entry_write[e] = arrive_valid
                               & (arrive_way == 2'(e / (4*NS)))
                               & (column_row[e % NS] == 2'((e / NS) % 4))
                               & column_keep[e % NS];
            end
        end
    end

    always_ff @(posedge queue_clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (entry_write[e]) begin
                entry_position[e] <= column_position[e % NS];
                entry_value[e]    <= column_value[e % NS];
                entry_tag[e]      <= arrive_tag;
            end
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_data[e] = {entry_value[e], entry_position[e][4:0]};
        end
    end

    // ========================================================================
    // Pointers
    // ========================================================================

    // The tail moves by the number of events kept. Every possible new tail
    // is formed from the register while the bank outputs settle, and the
    // kept prefix picks one, which keeps the ring adder off the bank path.
    always_comb begin
        tail_next = tail[arrive_way];
        for (int k = 1; k <= NS; k++) begin
            if (arrive_keep[k-1] && ((k == NS) || !arrive_keep[k % NS])) begin
                tail_next = ring_add(tail[arrive_way], PTR_BITS'(k), ring_size);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            head <= '0;
            tail <= '0;
        end else begin
            for (int w = 0; w < 4; w++) begin
                if (head_load[w]) begin
                    head[w] <= head_value[w];
                end
                if (arrive_valid && (arrive_way == 2'(w))) begin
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
            entry_clear[e] = remove_now & key_below(entry_tag[e], symbol_of(entry_position[e][9:2], four_way),
                                                     start_tag[0], start_symbol[0]);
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
    // one in stage 3 this cycle: below the first start it is stale, below
    // the second it is removed, and in between it is due unless it belongs
    // to a group after the stopping one. The counts go to the slot choice
    // one cycle ahead. Events still present that the current word removes
    // count as stale, which the slot choice allows for.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            logic [2:0] marks;
            marks = next_marks(entry_tag[e], symbol_of(entry_position[e][9:2], four_way),
                               start_tag, start_symbol, step, cut, cut_tag, stop_next, stop_held, stop_tag);
            entry_stale[e]  = present[e] & marks[0];
            entry_remove[e] = present[e] & marks[1];
            entry_due[e]    = present[e] & marks[2];
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_stale[b]  = BANK_BITS'(ones(32'(entry_stale[2*NS*b +: 2*NS])));
            bank_remove[b] = BANK_BITS'(ones(32'(entry_remove[2*NS*b +: 2*NS])));
            bank_due[b]    = BANK_BITS'(ones(32'(entry_due[2*NS*b +: 2*NS])));
        end
    end

    // The row set written at the end of this cycle is marked straight from
    // the bank outputs, against the same starts.
    always_comb begin
        for (int i = 0; i < NS; i++) begin
            logic [2:0] marks;
            marks = next_marks(arrive_tag, symbol_of(arrive_position[i][9:2], four_way),
                               start_tag, start_symbol, step, cut, cut_tag, stop_next, stop_held, stop_tag);
            written_stale[i]  = arrive_keep[i] & marks[0];
            written_remove[i] = arrive_keep[i] & marks[1];
            written_due[i]    = arrive_keep[i] & marks[2];
        end
    end

    assign written_stale_count  = SLOT_BITS'(ones(32'(written_stale)));
    assign written_remove_count = SLOT_BITS'(ones(32'(written_remove)));
    assign written_due_count    = SLOT_BITS'(ones(32'(written_due)));

    always_ff @(posedge core_clk) begin
        mark_stale  <= bank_stale;
        mark_remove <= bank_remove;
        mark_due    <= bank_due;
        mark_head   <= head;
        mark_place  <= head_place;
        for (int w = 0; w < 4; w++) begin
            mark_column[w] <= COL_BITS'(head_place[w] % PTR_BITS'(NS));
        end
        mark_way    <= arrive_way;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            mark_written        <= 1'b0;
            mark_written_stale  <= '0;
            mark_written_remove <= '0;
            mark_written_due    <= '0;
        end else begin
            mark_written        <= arrive_valid;
            mark_written_stale  <= arrive_valid ? written_stale_count : '0;
            mark_written_remove <= arrive_valid ? written_remove_count : '0;
            mark_written_due    <= arrive_valid ? written_due_count : '0;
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
            landing_late[i]   = arrive_keep[i] & key_below(arrive_tag, symbol_of(arrive_position[i][9:2], four_way),
                                                           start_tag[0], start_symbol[0]);
            landing_remove[i] = arrive_keep[i] & key_below(arrive_tag, symbol_of(arrive_position[i][9:2], four_way),
                                                           start_tag[1], start_symbol[1]);
            landing_due[i]    = landing_remove[i] & ~landing_late[i] & (~stop_now | (arrive_tag == stop_tag_now));
        end
    end

    always_ff @(posedge core_clk) begin
        land_way     <= arrive_way;
        land_tail    <= tail[arrive_way];
        land_written <= arrive_count;
        for (int i = 0; i < NS; i++) begin
            land_data[i] <= {arrive_value[i], arrive_position[i][4:0]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || flush) begin
            land_valid  <= 1'b0;
            land_late   <= '0;
            land_remove <= '0;
            land_due    <= '0;
        end else begin
            land_valid  <= arrive_valid;
            land_late   <= arrive_valid ? SLOT_BITS'(ones(32'(landing_late))) : '0;
            land_remove <= arrive_valid ? SLOT_BITS'(ones(32'(landing_remove))) : '0;
            land_due    <= arrive_valid ? SLOT_BITS'(ones(32'(landing_due))) : '0;
        end
    end

endmodule
