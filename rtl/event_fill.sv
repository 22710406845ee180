// ----------------------------------------------------------------------------
// event_fill.sv : schedule following and row set reads per way
// ----------------------------------------------------------------------------
module event_fill #(
    parameter int NUM_SLOTS = 8,
    parameter int ROWS      = 64
) (
    input  logic                                            core_clk,
    input  logic                                            core_rst,
    input  logic                                            four_way,
    input  logic                                            fill_reset,
    input  logic                                            fill_enable,
    input  logic [31:0]                                     sched_start,

    // codeword of the next word's first symbol, and the stopping group
    input  logic [2:0]                                      current_tag,
    input  logic                                            stop_held,
    input  logic [2:0]                                      stop_tag,

    // table rows of each group, the next row to be released, and where
    // the arriving way's next read starts
    input  logic [7:0][8:0]                                 map_row,
    input  logic [7:0][5:0]                                 map_length,
    input  logic [7:0]                                      map_known,
    input  logic [8:0]                                      release_row,
    input  logic [8:0]                                      arrive_frontier,

    // row set to the slot table
    output logic                                            arrive_valid,
    output logic [1:0]                                      arrive_way,
    output logic [2:0]                                      arrive_tag,
    output logic [21*NUM_SLOTS-1:0]                         arrive_events,
    output logic [NUM_SLOTS-1:0]                            arrive_keep,

    // pattern banks
    output logic [3:0]                                      pattern_enable,
    output logic                                            pattern_write,
    output logic [7:0]                                      pattern_row,
    output logic [63:0]                                     pattern_wdata,
    input  logic [3:0][63:0]                                pattern_rdata,

    // schedule table
    output logic                                            schedule_enable,
    output logic                                            schedule_write,
    output logic [7:0]                                      schedule_row,
    output logic [31:0]                                     schedule_wdata,
    input  logic [31:0]                                     schedule_rdata,

    // table port
    input  logic                                            table_request,
    input  logic                                            table_write,
    input  logic [2:0]                                      table_select,
    input  logic [7:0]                                      table_row,
    input  logic [63:0]                                     table_wdata,
    output logic                                            table_done,
    output logic [63:0]                                     table_rdata
);

    localparam int NS        = NUM_SLOTS;

    // schedule entry fields
    localparam int PATTERN_LSB = 0;
    localparam int NONE_BIT    = 8;
    localparam int COUNT_LSB   = 9;
    localparam int NEXT_LSB    = 24;

    logic                    four_way_q;
    logic [31:0]             sched_start_q;
    logic [3:0]              way_active;

    logic [3:0]              entry_valid;
    logic [31:0]             entry           [4];
    logic [11:0]             entry_left      [4];
    logic [3:0]              ahead_valid;
    logic [31:0]             ahead           [4];
    logic [7:0]              entry_address   [4];
    logic                    schedule_busy;
    logic [1:0]              schedule_way;

    logic [3:0]              fill_open;
    logic [2:0]              fill_tag        [4];
    logic [7:0]              fill_row        [4];

    logic [3:0]              entry_valid_d;
    logic [31:0]             entry_d         [4];
    logic [11:0]             entry_left_d    [4];
    logic [3:0]              ahead_valid_d;
    logic [31:0]             ahead_d         [4];
    logic [7:0]              entry_address_d [4];
    logic [3:0]              fill_open_d;
    logic [2:0]              fill_tag_d      [4];
    logic [7:0]              fill_row_d      [4];

    logic                    port_valid;
    logic [1:0]              port_way;
    logic [2:0]              port_tag;
    logic                    bank_valid;
    logic [1:0]              bank_way;
    logic [2:0]              bank_tag;

    logic [20:0]             event_word      [NS];
    logic [NS-1:0]           event_invalid;
    logic [NS-1:0]           event_end;
    logic [NS-1:0]           event_keep;
    logic                    ended;
    logic                    arrive_end;

    logic                    end_seen;
    logic [3:0]              end_way;
    logic                    port_kill;
    logic                    bank_kill;

    logic [3:0]              allowed;
    logic [3:0]              behind;
    logic [3:0]              starting;
    logic [3:0]              chain_seen;
    logic [3:0]              want;
    logic [7:0]              want_row        [4];
    logic [2:0]              want_tag        [4];

    logic [3:0]              frontier_valid;
    logic [2:0]              frontier_tag    [4];
    logic [8:0]              frontier_row    [4];
    logic [6:0]              lead            [4];
    logic [7:0]              group_fits;
    logic [6:0]              group_lead      [8];
    logic [3:0]              eligible;
    logic [3:0]              chosen;
    logic                    issue;
    logic [1:0]              issue_way;
    logic [2:0]              issue_tag;
    logic [7:0]              issue_row;

    logic [3:0]              schedule_need;
    logic                    schedule_issue;
    logic [1:0]              schedule_pick;
    logic [7:0]              schedule_address;

    logic                    table_pattern;
    logic                    table_schedule;
    logic                    table_port;
    logic                    table_bank;
    logic [2:0]              table_source;

    // Static configuration, copied beside its loads. Both registers change
    // only while injection is idle.
    always_ff @(posedge core_clk) begin
        four_way_q    <= four_way;
        sched_start_q <= sched_start;
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_active[w] = four_way_q | (w < 2);
        end
    end

    // ========================================================================
    // Read pipeline
    // ========================================================================

    // A row set chosen in cycle x sits in the bank port registers in x + 1,
    // leaves the banks in x + 2 and is registered here as the arriving row
    // set for x + 3. Its way and codeword travel alongside.
    always_ff @(posedge core_clk) begin
        if (core_rst || fill_reset) begin
            port_valid   <= 1'b0;
            bank_valid   <= 1'b0;
            arrive_valid <= 1'b0;
        end else begin
            port_valid   <= issue;
            bank_valid   <= port_valid & ~port_kill;
            arrive_valid <= bank_valid & ~bank_kill;
        end
    end

    always_ff @(posedge core_clk) begin
        port_way   <= issue_way;
        port_tag   <= issue_tag;
        bank_way   <= port_way;
        bank_tag   <= port_tag;
        arrive_way <= bank_way;
        arrive_tag <= bank_tag;
    end

    // ========================================================================
    // Row set from the banks
    // ========================================================================

    // Event i of a row set is in bank i mod 4, slot i div 4. The row set
    // ends at the event with LAST set or before the first invalid position,
    // and the pattern ends with it.
    always_comb begin
        for (int i = 0; i < NS; i++) begin
            event_word[i]    = pattern_rdata[i % 4][21*(i/4) +: 21];
            event_invalid[i] = (event_word[i][9:0] >= 10'd544);
            event_end[i]     = event_word[i][20] | event_invalid[i];
        end
    end

    always_comb begin
        ended = 1'b0;
        for (int i = 0; i < NS; i++) begin
            event_keep[i] = ~event_invalid[i] & ~ended;
            ended         = ended | event_end[i];
        end
    end

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < NS; i++) begin
            arrive_events[21*i +: 21] <= event_word[i];
        end
        arrive_keep  <= event_keep;
        arrive_end   <= |event_end;
    end

    // ========================================================================
    // Pattern ends
    // ========================================================================

    // Reads behind one that ends a pattern were issued before this was
    // known and are dropped on their way in.
    assign end_seen  = arrive_valid & arrive_end;
    assign port_kill = end_seen & (port_way == arrive_way) & (port_tag == arrive_tag);
    assign bank_kill = end_seen & (bank_way == arrive_way) & (bank_tag == arrive_tag);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            end_way[w] = end_seen & (arrive_way == 2'(w)) & (arrive_tag == fill_tag[w]);
        end
    end

    // ========================================================================
    // Codeword steps per way
    // ========================================================================

    // A way reads the codeword of the next word's first symbol or one of the
    // two after it. The second one ahead is needed after an AM word that
    // cuts a group short, because the next period's group 0 can then start
    // a word or two after the cut group. A codeword that falls behind the
    // tracker is dropped
    // unread, and while stopping nothing after the stopping group is read.
    // A way can read in the cycle in which its codeword starts, and in the
    // cycle in which the previous pattern's end arrives when the entry that
    // follows is already in place. Its first row then comes straight from
    // the entry.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic [2:0]  relative;
            logic [2:0]  relative_next;
            logic        last_count;
            logic        next_valid;
            logic [31:0] next_entry;

            relative      = fill_tag[w] - current_tag;
            relative_next = relative + 3'd1;
            allowed[w]    = ~relative[2] & (relative != 3'd3) & ~(stop_held & (fill_tag[w] != stop_tag));
            behind[w]     = relative[2];

            last_count = (entry[w][COUNT_LSB +: 12] != 12'd0) & (entry_left[w] == 12'd1);
            next_valid = last_count ? ahead_valid[w] : entry_valid[w];
            next_entry = last_count ? ahead[w] : entry[w];

            starting[w]   = way_active[w] & ~fill_open[w] & entry_valid[w] & allowed[w]
                          & ~entry[w][NONE_BIT] & ~behind[w];
            chain_seen[w] = way_active[w] & end_way[w] & next_valid & ~next_entry[NONE_BIT]
                          & ~relative_next[2] & (relative_next != 3'd3)
                          & ~(stop_held & ((fill_tag[w] + 3'd1) != stop_tag));

            want[w] = (way_active[w] & fill_open[w] & allowed[w] & ~end_way[w]) | starting[w] | chain_seen[w];
            if (chain_seen[w]) begin
                want_row[w] = next_entry[PATTERN_LSB +: 8];
                want_tag[w] = fill_tag[w] + 3'd1;
            end else if (fill_open[w]) begin
                want_row[w] = fill_row[w];
                want_tag[w] = fill_tag[w];
            end else begin
                want_row[w] = entry[w][PATTERN_LSB +: 8];
                want_tag[w] = fill_tag[w];
            end
        end
    end

    // Next state of each way
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic closing;
            logic skipping;
            logic consume;
            logic issued;

            entry_valid_d[w]   = entry_valid[w];
            ahead_valid_d[w]   = ahead_valid[w];
            fill_open_d[w]     = fill_open[w];
            entry_d[w]         = entry[w];
            entry_left_d[w]    = entry_left[w];
            ahead_d[w]         = ahead[w];
            entry_address_d[w] = entry_address[w];
            fill_tag_d[w]      = fill_tag[w];
            fill_row_d[w]      = fill_row[w];

            closing  = fill_open[w] & (behind[w] | end_way[w]);
            skipping = ~fill_open[w] & entry_valid[w] & (behind[w] | (allowed[w] & entry[w][NONE_BIT]));
            consume  = way_active[w] & (closing | skipping);
            issued   = issue & (issue_way == 2'(w));

            if (issued && (fill_open[w] || starting[w] || chain_seen[w])) begin
                fill_row_d[w] = want_row[w] + 8'd1;
            end else if (starting[w] || chain_seen[w]) begin
                fill_row_d[w] = want_row[w];
            end

            if (consume) begin
                fill_open_d[w] = 1'b0;
                fill_tag_d[w]  = fill_tag[w] + 3'd1;
                if (entry[w][COUNT_LSB +: 12] != 12'd0) begin
                    if (entry_left[w] == 12'd1) begin
                        if (ahead_valid[w]) begin
                            entry_d[w]       = ahead[w];
                            entry_left_d[w]  = ahead[w][COUNT_LSB +: 12];
                            ahead_valid_d[w] = 1'b0;
                        end else begin
                            entry_valid_d[w]   = 1'b0;
                            entry_address_d[w] = entry[w][NEXT_LSB +: 8];
                        end
                    end else begin
                        entry_left_d[w] = entry_left[w] - 12'd1;
                    end
                end
            end

            if (schedule_busy && (schedule_way == 2'(w))) begin
                if (!entry_valid_d[w]) begin
                    entry_valid_d[w] = 1'b1;
                    entry_d[w]       = schedule_rdata;
                    entry_left_d[w]  = schedule_rdata[COUNT_LSB +: 12];
                end else begin
                    ahead_valid_d[w] = 1'b1;
                    ahead_d[w]       = schedule_rdata;
                end
            end

            if (starting[w] || chain_seen[w]) begin
                fill_open_d[w] = 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || fill_reset) begin
            entry_valid <= '0;
            ahead_valid <= '0;
            fill_open   <= '0;
            for (int w = 0; w < 4; w++) begin
                fill_tag[w]      <= '0;
                entry_address[w] <= sched_start_q[8*w +: 8];
            end
        end else begin
            entry_valid <= entry_valid_d;
            ahead_valid <= ahead_valid_d;
            fill_open   <= fill_open_d;
            for (int w = 0; w < 4; w++) begin
                fill_tag[w]      <= fill_tag_d[w];
                entry_address[w] <= entry_address_d[w];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int w = 0; w < 4; w++) begin
            entry[w]      <= entry_d[w];
            entry_left[w] <= entry_left_d[w];
            ahead[w]      <= ahead_d[w];
            fill_row[w]   <= fill_row_d[w];
        end
    end

    // ========================================================================
    // Row set choice
    // ========================================================================

    // One row set a cycle goes to the way whose next read starts in the
    // earliest table row, lowest way first. That row is the one after the
    // way's last arriving event, or the first row of the group it reads
    // next. A way reads a group only once the map has set the group's rows
    // and length and all of its rows are in the table, so no event can fall
    // beyond it. Both figures are taken per group a cycle ahead. The table
    // only moves on, so a group that fitted still fits, and the priority is
    // off by at most two rows.
    always_ff @(posedge core_clk) begin
        for (int w = 0; w < 4; w++) begin
            if (core_rst || fill_reset) begin
                frontier_valid[w] <= 1'b0;
            end else if (arrive_valid && (arrive_way == 2'(w))) begin
                frontier_valid[w] <= 1'b1;
            end
        end
        if (arrive_valid) begin
            frontier_tag[arrive_way] <= arrive_tag;
            frontier_row[arrive_way] <= arrive_frontier;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int t = 0; t < 8; t++) begin
            logic [8:0] start;
            logic [8:0] reach;
            start = map_row[t] - release_row;
            reach = map_row[t] + 9'(map_length[t]) - release_row;
            if (core_rst || fill_reset) begin
                group_fits[t] <= 1'b0;
            end else begin
                group_fits[t] <= map_known[t] & (reach[8] | (reach <= 9'(ROWS)));
            end
            group_lead[t] <= start[8] ? 7'd0 : (start[7] ? 7'd127 : start[6:0]);
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic [8:0] distance;
            distance = frontier_row[w] - release_row;
            if (frontier_valid[w] && (frontier_tag[w] == want_tag[w])) begin
                lead[w] = distance[8] ? 7'd0 : (distance[7] ? 7'd127 : distance[6:0]);
            end else begin
                lead[w] = group_lead[want_tag[w]];
            end
            eligible[w] = fill_enable & want[w] & group_fits[want_tag[w]];
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            chosen[w] = eligible[w];
            for (int v = 0; v < 4; v++) begin
                if (v < w) begin
                    chosen[w] = chosen[w] & ~(eligible[v] & (lead[v] <= lead[w]));
                end else if (v > w) begin
                    chosen[w] = chosen[w] & ~(eligible[v] & (lead[v] < lead[w]));
                end
            end
        end
    end

    always_comb begin
        issue     = |chosen;
        issue_way = '0;
        issue_tag = '0;
        issue_row = '0;
        for (int w = 0; w < 4; w++) begin
            issue_way = issue_way | (chosen[w] ? 2'(w) : 2'd0);
            issue_tag = issue_tag | (chosen[w] ? want_tag[w] : 3'd0);
            issue_row = issue_row | (chosen[w] ? want_row[w] : 8'd0);
        end
    end

    // ========================================================================
    // Schedule reads
    // ========================================================================

    // Each way holds its current entry and reads the next one ahead, so the
    // entry is in place before the word in which its codeword starts.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            schedule_need[w] = way_active[w] & fill_enable
                             & ~(schedule_busy & (schedule_way == 2'(w)))
                             & (~entry_valid[w] | (~ahead_valid[w] & (entry[w][COUNT_LSB +: 12] != 12'd0)));
        end
    end

    always_comb begin
        schedule_issue   = |schedule_need;
        schedule_pick    = '0;
        schedule_address = '0;
        for (int w = 3; w >= 0; w--) begin
            if (schedule_need[w]) begin
                schedule_pick    = 2'(w);
                schedule_address = entry_valid[w] ? entry[w][NEXT_LSB +: 8] : entry_address[w];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst || fill_reset) begin
            schedule_busy <= 1'b0;
        end else begin
            schedule_busy <= schedule_issue;
        end
    end

    always_ff @(posedge core_clk) begin
        schedule_way <= schedule_pick;
    end

    // ========================================================================
    // Bank and table ports
    // ========================================================================

    // Table accesses come only while injection is idle, so they never meet
    // a fill read. A pattern bank answers one cycle later than the schedule
    // table, whose output then holds, so both are taken at the same time.
    assign table_pattern  = table_request & ~table_select[2];
    assign table_schedule = table_request & table_select[2];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            pattern_enable[b] = table_pattern ? (table_select[1:0] == 2'(b)) : issue;
        end
    end

    assign pattern_write   = table_pattern & table_write;
    assign pattern_row     = table_pattern ? table_row : issue_row;
    assign pattern_wdata   = table_wdata;

    assign schedule_enable = table_schedule | schedule_issue;
    assign schedule_write  = table_schedule & table_write;
    assign schedule_row    = table_schedule ? table_row : schedule_address;
    assign schedule_wdata  = table_wdata[31:0];

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            table_port <= 1'b0;
            table_bank <= 1'b0;
            table_done <= 1'b0;
        end else begin
            table_port <= table_request;
            table_bank <= table_port;
            table_done <= table_bank;
        end
    end

    always_ff @(posedge core_clk) begin
        if (table_request) begin
            table_source <= table_select;
        end
        if (table_bank) begin
            table_rdata <= table_source[2] ? {32'd0, schedule_rdata} : pattern_rdata[table_source[1:0]];
        end
    end

endmodule
