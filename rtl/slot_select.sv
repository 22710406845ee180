// ----------------------------------------------------------------------------
// slot_select.sv : pooled slot choice for the word in stage 4
// ----------------------------------------------------------------------------
module slot_select #(
    parameter int NUM_SLOTS = 8,
    parameter int BANK_ROWS = 2
) (
    input  logic                                  core_clk,
    input  logic                                  core_rst,
    input  logic                                  aligned,
    input  logic                                  four_way,

    // word in stage 3
    input  logic                                  go,
    input  logic [3:0]                            word_offset,
    input  logic [1:0]                            word_symbol,

    // row set arriving this cycle
    input  logic                                  arrive_valid,
    input  logic [1:0]                            arrive_way,

    // due marking from the queues
    input  logic [3:0][2:0][$clog2(2*BANK_ROWS*NUM_SLOTS)-1:0] mark_bound,
    input  logic [3:0][2:0]                                   mark_found,
    input  logic [3:0][2:0]                                   mark_full,
    input  logic [3:0][NUM_SLOTS-1:0]                         mark_level,
    input  logic [3:0][$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]     mark_head,
    input  logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS)-1:0]     mark_place,
    input  logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS)-1:0]     mark_tail,
    input  logic [3:0]                                        mark_empty,
    input  logic                                              mark_written,
    input  logic [1:0]                                        mark_way,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]                    mark_written_stale,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]                    mark_written_due,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]                    mark_written_remove,

    // queues
    input  logic [3:0][$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]   tail,
    input  logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS+1)-1:0] occupancy,
    input  logic [4*BANK_ROWS*NUM_SLOTS-1:0][14:0] entry_data,

    // landing register
    input  logic                                  land_valid,
    input  logic [1:0]                            land_way,
    input  logic [$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]        land_tail,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]        land_kept,
    input  logic [NUM_SLOTS-1:0][14:0]            land_data,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]        land_late,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]        land_remove,
    input  logic [$clog2(NUM_SLOTS+1)-1:0]        land_due,

    // queue updates
    output logic                                  choosing,
    output logic [3:0]                            head_load,
    output logic [3:0][$clog2(4*BANK_ROWS*NUM_SLOTS)-1:0]   head_value,
    output logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS+1)-1:0] occupancy_after,
    output logic                                  remain_go,
    output logic [3:0][$clog2(2*BANK_ROWS*NUM_SLOTS+1)-1:0] remain,

    // counts for the word just chosen
    output logic                                  chosen_valid,
    output logic [$clog2(NUM_SLOTS+1)-1:0]        chosen_applied,
    output logic [$clog2(4*BANK_ROWS*NUM_SLOTS+NUM_SLOTS+1)-1:0]      chosen_over,

    // stage 5 slots
    output logic [NUM_SLOTS-1:0]                  slot_valid,
    output logic [10*NUM_SLOTS-1:0]               slot_value,
    output logic [4*NUM_SLOTS-1:0]                slot_lane,
    output logic [2*NUM_SLOTS-1:0]                slot_symbol,
    output logic [3:0]                            slot_offset
);

    localparam int NS          = NUM_SLOTS;
    localparam int BANK_SIZE   = BANK_ROWS * NS;
    localparam int PTR_BITS    = $clog2(4 * BANK_SIZE);
    localparam int PLACE_BITS  = $clog2(2 * BANK_SIZE);
    localparam int OCC_BITS    = $clog2(2 * BANK_SIZE + 1);
    localparam int ROW_BITS    = $clog2(2 * BANK_ROWS);
    localparam int SLOT_BITS   = $clog2(NS + 1);
    localparam int TOTAL_BITS  = $clog2(4 * BANK_SIZE + NS + 1);
    localparam int COL_BITS    = (NS > 1) ? $clog2(NS) : 1;

    logic                                 four_way_q;
    logic [PTR_BITS-1:0]                  way_size;
    logic [PTR_BITS-1:0]                  ring_size;
    logic [ROW_BITS-1:0]                  row_mask;
    logic [3:0]                           way_active;

    logic [OCC_BITS-1:0]                  way_due [4];
    logic [OCC_BITS-1:0]                  way_remove [4];
    logic [PLACE_BITS-1:0]                first_place [4];
    logic [PTR_BITS-1:0]                  remove_end [4];
    logic [NS-1:0]                        due_level [4];
    logic [NS-1:0]                        run_level [5][5];
    logic [NS-1:0]                        base_level [4];
    logic [NS-1:0]                        end_level [4];
    logic [NS-1:0]                        early_level;
    logic [COL_BITS-1:0]                  plan_turn_d [4];
    logic [3:0]                           way_late;
    logic [COL_BITS-1:0]                  first_column [4];
    logic [SLOT_BITS-1:0]                 early_count;
    logic [3:0]                           way_select [NS];

    logic                                 plan_go;
    logic [COL_BITS-1:0]                  plan_column [4];
    logic [ROW_BITS-1:0]                  plan_row [4];
    logic [COL_BITS-1:0]                  plan_turn [4];
    logic [3:0]                           plan_late;
    logic [3:0]                           plan_select [NS];
    logic [NS-1:0]                        plan_late_slot;
    logic [SLOT_BITS-1:0]                 plan_early;
    logic [PTR_BITS-1:0]                  plan_end [4];
    logic [OCC_BITS-1:0]                  plan_remain [4];
    logic [OCC_BITS-1:0]                  plan_due [4];
    logic [3:0]                           plan_offset;
    logic [1:0]                           plan_symbol;

    logic [14:0]                          column [4][NS];
    logic [14:0]                          flipped [4][NS];
    logic [14:0]                          placed [4][NS];
    logic [SLOT_BITS-1:0]                 land_late_count;
    logic [SLOT_BITS-1:0]                 land_due_count;
    logic [SLOT_BITS-1:0]                 land_remove_count;
    logic [COL_BITS-1:0]                  land_turn;
    logic [14:0]                          land_placed [NS];
    logic [NS-1:0]                        land_slot;
    logic [SLOT_BITS:0]                   land_end;
    logic [TOTAL_BITS-1:0]                word_total;

    logic [NS-1:0]                        choice_valid;
    logic [14:0]                          choice_data [NS];
    logic [1:0]                           choice_way [NS];

    // ========================================================================
    // Helpers
    // ========================================================================

    // Ring arithmetic. The ring need not be a power of two (12 slots), so
    // sums take one bit more before they are folded back.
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

    // Places within a way's ring
    function automatic logic [OCC_BITS-1:0] place_distance(logic [PLACE_BITS-1:0] from, logic [PLACE_BITS-1:0] to);
        return (to >= from) ? OCC_BITS'(to - from) : OCC_BITS'(OCC_BITS'(to) + OCC_BITS'(way_size) - OCC_BITS'(from));
    endfunction

    function automatic logic [PLACE_BITS-1:0] place_add(logic [PLACE_BITS-1:0] a, logic [PLACE_BITS-1:0] b);
        logic [PLACE_BITS:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return (sum >= (PLACE_BITS+1)'(way_size)) ? PLACE_BITS'(sum - (PLACE_BITS+1)'(way_size)) : PLACE_BITS'(sum);
    endfunction

    function automatic logic [COL_BITS-1:0] column_add(logic [COL_BITS-1:0] a, logic [COL_BITS-1:0] b);
        logic [COL_BITS:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return (sum >= (COL_BITS+1)'(NS)) ? COL_BITS'(sum - (COL_BITS+1)'(NS)) : COL_BITS'(sum);
    endfunction

    // Saturating sum of two thermometer counts.
    function automatic logic [NS-1:0] level_add(logic [NS-1:0] a, logic [NS-1:0] b);
        logic [NS-1:0] sum;
        for (int k = 0; k < NS; k++) begin
            sum[k] = a[k] | b[k];
            for (int j = 0; j < NS; j++) begin
                if (j < k) begin
                    sum[k] = sum[k] | (a[j] & b[k-1-j]);
                end
            end
        end
        return sum;
    endfunction

    function automatic logic [COL_BITS-1:0] column_sub(logic [COL_BITS-1:0] a, logic [COL_BITS-1:0] b);
        return (a >= b) ? (a - b) : COL_BITS'((COL_BITS+1)'(a) + (COL_BITS+1)'(NS) - (COL_BITS+1)'(b));
    endfunction

    // Static configuration, copied beside its loads
    always_ff @(posedge core_clk) begin
        four_way_q <= four_way;
    end

    assign way_size  = four_way_q ? PTR_BITS'(BANK_SIZE) : PTR_BITS'(2*BANK_SIZE);
    assign ring_size = four_way_q ? PTR_BITS'(2*BANK_SIZE) : PTR_BITS'(4*BANK_SIZE);
    assign row_mask  = four_way_q ? ROW_BITS'(BANK_ROWS-1) : ROW_BITS'(2*BANK_ROWS-1);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_active[w] = four_way_q | (w < 2);
        end
    end

    // ========================================================================
    // Plan, in stage 3
    // ========================================================================

    // Per way, from the due marking: the first due event ends the stale
    // run, the removal ends where the removed run does, and the due count
    // comes as a thermometer. The row set written during the marking
    // follows every queued event, so it extends a run that reaches the
    // tail. Exact counts are needed only for the head and the counters.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic                  written;
            logic [2:0]            reach;
            logic [OCC_BITS-1:0]   length [3];
            logic [PLACE_BITS-1:0] stale_end;
            logic [NS-1:0]         written_level;

            written = mark_written & (mark_way == 2'(w));
            for (int r = 0; r < 3; r++) begin
                reach[r]  = mark_found[w][r] ? (mark_bound[w][r] == mark_tail[w]) : (mark_full[w][r] | mark_empty[w]);
                length[r] = mark_found[w][r] ? place_distance(mark_place[w], mark_bound[w][r])
                                             : (mark_full[w][r] ? OCC_BITS'(way_size) : '0);
            end

            stale_end      = mark_found[w][0] ? mark_bound[w][0] : mark_place[w];
            first_place[w] = (reach[0] & written) ? place_add(mark_tail[w], PLACE_BITS'(mark_written_stale)) : stale_end;

            for (int k = 0; k < NS; k++) begin
                written_level[k] = (mark_written_due > SLOT_BITS'(k));
            end
            due_level[w] = (reach[2] & written) ? level_add(mark_level[w], written_level) : mark_level[w];

            way_remove[w] = length[1] + ((reach[1] & written) ? OCC_BITS'(mark_written_remove) : '0);
            way_due[w]    = ((length[2] > length[0]) ? (length[2] - length[0]) : '0)
                          + ((reach[2] & written) ? OCC_BITS'(mark_written_due) : '0);
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            remove_end[w]   = ring_add(mark_head[w], PTR_BITS'(way_remove[w]), ring_size);
            first_column[w] = COL_BITS'(first_place[w] % PLACE_BITS'(NS));
        end
    end

    // The row set arriving now lands after this word's events of its way,
    // so the ways above it ("late" ways) can only be placed once its due
    // count is known. Early ways fill slots upward from 0 and late ways
    // downward from NUM_SLOTS - 1, so neither placement waits for that
    // count.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_late[w] = arrive_valid & (2'(w) > arrive_way);
        end
    end

    // Counts are thermometers from here on (bit k set above k, saturating
    // at NUM_SLOTS), so the slot ranges come from two levels of
    // thermometer sums and a compare-free select. Every run of ways
    // [first, last) is summed, and each way takes the run from the start of
    // its group.
    always_comb begin
        for (int first = 0; first < 5; first++) begin
            run_level[first][0] = '0;
            for (int last = 1; last < 5; last++) begin
                run_level[first][last] = (last > first) ? level_add(run_level[first][last-1], due_level[last-1]) : '0;
            end
        end
    end

    always_comb begin
        early_level = run_level[0][4];
        if (arrive_valid) begin
            early_level = run_level[0][int'(arrive_way) + 1];
        end
        for (int w = 0; w < 4; w++) begin
            base_level[w] = run_level[0][w];
            end_level[w]  = run_level[0][w+1];
            if (way_late[w]) begin
                base_level[w] = run_level[int'(arrive_way) + 1][w];
                end_level[w]  = run_level[int'(arrive_way) + 1][w+1];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < NS; k++) begin
            for (int w = 0; w < 4; w++) begin
                if (way_late[w]) begin
                    way_select[k][w] = ~early_level[k] & end_level[w][NS-1-k] & ~base_level[w][NS-1-k];
                end else begin
                    way_select[k][w] = end_level[w][k] & ~base_level[w][k];
                end
            end
        end
    end

    // The turn of each way is worked out for every possible base while the
    // base is still being summed, and picked by the base at the end.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            plan_turn_d[w] = '0;
            for (int b = 0; b < NS; b++) begin
                logic at_base;
                at_base = ((b == 0) ? 1'b1 : base_level[w][b-1]) & ~base_level[w][b];
                if (at_base) begin
                    plan_turn_d[w] = way_late[w] ? column_sub(COL_BITS'(b), first_column[w])
                                                 : column_sub(first_column[w], COL_BITS'(b));
                end
            end
        end
    end

    always_comb begin
        early_count = '0;
        for (int k = 0; k < NS; k++) begin
            if (early_level[k]) begin
                early_count = SLOT_BITS'(k + 1);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int w = 0; w < 4; w++) begin
            plan_row[w]    <= ROW_BITS'(first_place[w] / PLACE_BITS'(NS));
            plan_column[w] <= first_column[w];
            plan_late[w]   <= way_late[w];
            plan_end[w]    <= remove_end[w];
            plan_remain[w] <= OCC_BITS'(ring_sub(tail[w], remove_end[w], ring_size));
            plan_turn[w]   <= plan_turn_d[w];
            plan_due[w]    <= way_due[w];
        end
        for (int k = 0; k < NS; k++) begin
            plan_select[k]    <= way_select[k];
            plan_late_slot[k] <= |(way_select[k] & way_late);
        end
        plan_early  <= early_count;
        plan_offset <= word_offset;
        plan_symbol <= word_symbol;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || !aligned) begin
            plan_go <= 1'b0;
        end else begin
            plan_go <= go;
        end
    end

    // ========================================================================
    // Choice, in stage 4
    // ========================================================================

    // Each way's columns are read at the rows of its window, reversed for a
    // late way, and turned once so that its due events land on their slots.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            for (int c = 0; c < NS; c++) begin
                logic [ROW_BITS-1:0] row;
                row = (COL_BITS'(c) >= plan_column[w]) ? plan_row[w] : ((plan_row[w] + ROW_BITS'(1)) & row_mask);
                if (four_way_q) begin
                    column[w][c] = entry_data[BANK_SIZE*w + NS*(int'(row) % BANK_ROWS) + c];
                end else if (w < 2) begin
                    column[w][c] = entry_data[2*BANK_SIZE*w + NS*int'(row) + c];
                end else begin
                    column[w][c] = '0;
                end
            end
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            for (int c = 0; c < NS; c++) begin
                flipped[w][c] = plan_late[w] ? column[w][NS-1-c] : column[w][c];
            end
            for (int k = 0; k < NS; k++) begin
                placed[w][k] = flipped[w][column_add(COL_BITS'(k), plan_turn[w])];
            end
        end
    end

    // Events of the landing register follow the early ways' events, after
    // the late events at the front of the row set.
    assign land_late_count   = land_late;
    assign land_due_count    = land_due;
    assign land_remove_count = land_remove;

    assign land_turn = column_add(COL_BITS'(land_late_count % SLOT_BITS'(NS)),
                                  (plan_early == '0) ? '0 : COL_BITS'(SLOT_BITS'(NS) - plan_early));
    assign land_end  = {1'b0, plan_early} + {1'b0, land_due_count};

    always_comb begin
        for (int k = 0; k < NS; k++) begin
            land_placed[k] = land_data[column_add(COL_BITS'(k), land_turn)];
            land_slot[k]   = land_valid
                           & ((SLOT_BITS+1)'(k) >= {1'b0, plan_early})
                           & ((SLOT_BITS+1)'(k) < land_end);
        end
    end

    always_comb begin
        for (int k = 0; k < NS; k++) begin
            choice_data[k] = '0;
            choice_way[k]  = '0;
            for (int w = 0; w < 4; w++) begin
                choice_data[k] = choice_data[k] | (plan_select[k][w] ? placed[w][k] : '0);
                choice_way[k]  = choice_way[k] | (plan_select[k][w] ? 2'(w) : 2'd0);
            end
            if (land_slot[k]) begin
                choice_data[k] = land_placed[k];
                choice_way[k]  = land_way;
            end
            choice_valid[k] = plan_go
                            & (land_slot[k]
                               | (|plan_select[k] & ~plan_late_slot[k])
                               | (plan_late_slot[k] & ((SLOT_BITS+1)'(k) >= land_end)));
        end
    end

    // ========================================================================
    // Stage 5 slots
    // ========================================================================

    always_ff @(posedge core_clk) begin
        for (int k = 0; k < NS; k++) begin
            slot_value[10*k +: 10] <= choice_data[k][14:5];
            slot_symbol[2*k +: 2] <= choice_data[k][4:3] - plan_symbol;
            if (four_way_q) begin
                slot_lane[4*k +: 4] <= {choice_data[k][1:0], choice_way[k]};
            end else begin
                slot_lane[4*k +: 4] <= {choice_data[k][2:0], choice_way[k][0]};
            end
        end
        slot_offset <= plan_offset;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || !aligned) begin
            slot_valid <= '0;
        end else begin
            slot_valid <= choice_valid;
        end
    end

    // ========================================================================
    // Queue updates and counts
    // ========================================================================

    // The head moves past every removed event. When the removal reaches
    // into the landing register, the queued part of that way is gone too.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            head_load[w] = plan_go & way_active[w];
            if (land_valid && (land_way == 2'(w)) && (land_remove_count != '0)) begin
                head_value[w] = ring_add(land_tail, PTR_BITS'(land_remove_count), ring_size);
            end else begin
                head_value[w] = plan_end[w];
            end
            if (!plan_go) begin
                occupancy_after[w] = occupancy[w];
            end else if (land_valid && (land_way == 2'(w))) begin
                occupancy_after[w] = plan_remain[w] + OCC_BITS'(land_kept);
            end else begin
                occupancy_after[w] = plan_remain[w];
            end
        end
    end

    assign choosing   = plan_go;
    assign remain_go  = plan_go;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            remain[w] = plan_remain[w];
        end
    end
    // The word's due events are summed over the ways only here, as they are
    // needed just for the counters.
    assign word_total = (TOTAL_BITS'(plan_due[0]) + TOTAL_BITS'(plan_due[1]))
                      + (TOTAL_BITS'(plan_due[2]) + TOTAL_BITS'(plan_due[3]))
                      + TOTAL_BITS'(land_due_count);

    always_ff @(posedge core_clk) begin
        if (core_rst || !aligned) begin
            chosen_valid   <= 1'b0;
            chosen_applied <= '0;
            chosen_over    <= '0;
        end else begin
            chosen_valid   <= plan_go;
            chosen_applied <= (word_total > TOTAL_BITS'(NS)) ? SLOT_BITS'(NS) : SLOT_BITS'(word_total);
            chosen_over    <= (word_total > TOTAL_BITS'(NS)) ? (word_total - TOTAL_BITS'(NS)) : '0;
        end
    end

endmodule
