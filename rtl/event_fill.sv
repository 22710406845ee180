// ----------------------------------------------------------------------------
// event_fill.sv : schedule following and row set reads per way
// ----------------------------------------------------------------------------
module event_fill #(
    parameter int NUM_SLOTS = 8
) (
    input  logic                                  core_clk,
    input  logic                                  core_rst,
    input  logic                                  four_way,
    input  logic                                  fill_reset,
    input  logic                                  fill_enable,
    input  logic [31:0]                           sched_start,

    // codeword of the next word's first symbol, and the stopping group
    input  logic [1:0]                            current_tag,
    input  logic                                  stop_held,
    input  logic [1:0]                            stop_tag,

    // events queued per way once this cycle's word is removed
    input  logic [3:0][$clog2(4*NUM_SLOTS+1)-1:0] occupancy_after,

    // row set to the queues
    output logic                                  arrive_valid,
    output logic [1:0]                            arrive_way,
    output logic [1:0]                            arrive_tag,
    output logic [21*NUM_SLOTS-1:0]               arrive_events,
    output logic [NUM_SLOTS-1:0]                  arrive_keep,

    // pattern banks
    output logic [3:0]                            pattern_enable,
    output logic                                  pattern_write,
    output logic [7:0]                            pattern_row,
    output logic [63:0]                           pattern_wdata,
    input  logic [3:0][63:0]                      pattern_rdata,

    // schedule table
    output logic                                  schedule_enable,
    output logic                                  schedule_write,
    output logic [7:0]                            schedule_row,
    output logic [31:0]                           schedule_wdata,
    input  logic [31:0]                           schedule_rdata,

    // table port
    input  logic                                  table_request,
    input  logic                                  table_write,
    input  logic [2:0]                            table_select,
    input  logic [7:0]                            table_row,
    input  logic [63:0]                           table_wdata,
    output logic                                  table_done,
    output logic [63:0]                           table_rdata
);

    localparam int NS       = NUM_SLOTS;
    localparam int CNT_BITS = $clog2(5 * NS + 1);

    // schedule entry fields
    localparam int PATTERN_LSB = 0;
    localparam int NONE_BIT    = 8;
    localparam int COUNT_LSB   = 9;
    localparam int NEXT_LSB    = 24;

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
    logic [1:0]              fill_tag        [4];
    logic [7:0]              fill_row        [4];

    logic [3:0]              entry_valid_d;
    logic [31:0]             entry_d         [4];
    logic [11:0]             entry_left_d    [4];
    logic [3:0]              ahead_valid_d;
    logic [31:0]             ahead_d         [4];
    logic [7:0]              entry_address_d [4];
    logic [3:0]              fill_open_d;
    logic [1:0]              fill_tag_d      [4];
    logic [7:0]              fill_row_d      [4];

    logic [63:0]             bank_data       [4];
    logic [20:0]             event_word      [NS];
    logic [NS-1:0]           event_invalid;
    logic [NS-1:0]           event_end;
    logic                    arrive_end;
    logic                    ended;

    logic [3:0]              want;
    logic [CNT_BITS-1:0]     way_count       [4];
    logic [3:0]              eligible;
    logic [3:0]              chosen;
    logic                    issue;
    logic                    overrun;
    logic [1:0]              issue_way;
    logic                    read_valid;
    logic [1:0]              read_way;
    logic [1:0]              read_tag;

    logic [3:0]              schedule_need;
    logic                    schedule_issue;
    logic [1:0]              schedule_pick;
    logic [7:0]              schedule_address;

    logic                    table_pattern;
    logic                    table_schedule;
    logic                    table_reading;
    logic [2:0]              table_source;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_active[w] = four_way | (w < 2);
        end
    end

    // ========================================================================
    // Row set from the banks
    // ========================================================================

    // Event i of a row set is in bank i mod 4, slot i div 4. The row set
    // ends at the event with LAST set or before the first invalid position,
    // and the pattern ends with it.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_data[b] = pattern_rdata[b];
        end
        for (int i = 0; i < NS; i++) begin
            event_word[i]    = bank_data[i % 4][21*(i/4) +: 21];
            event_invalid[i] = (event_word[i][9:0] >= 10'd544);
            event_end[i]     = event_word[i][20] | event_invalid[i];
        end
    end

    always_comb begin
        ended = 1'b0;
        for (int i = 0; i < NS; i++) begin
            arrive_keep[i]            = ~event_invalid[i] & ~ended;
            ended                     = ended | event_end[i];
            arrive_events[21*i +: 21] = event_word[i];
        end
    end

    assign arrive_end   = |event_end;
    assign arrive_valid = read_valid;
    assign arrive_way   = read_way;
    assign arrive_tag   = read_tag;

    // ========================================================================
    // Codeword steps per way
    // ========================================================================

    // A way reads the codeword of the next word's first symbol or the one
    // after it. A codeword that falls behind the tracker is dropped
    // unread, and while stopping nothing after the stopping group is read.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic [1:0] relative;
            relative = fill_tag[w] - current_tag;
            want[w]  = way_active[w] & fill_open[w]
                     & ((relative == 2'd0) | (relative == 2'd1))
                     & ~(stop_held & (fill_tag[w] != stop_tag));
        end
    end

    always_comb begin
        entry_valid_d = entry_valid;
        ahead_valid_d = ahead_valid;
        fill_open_d   = fill_open;
        for (int w = 0; w < 4; w++) begin
            logic [1:0] relative;
            logic       allowed;
            logic       behind;
            logic       closing;
            logic       skipping;
            logic       consume;

            entry_d[w]         = entry[w];
            entry_left_d[w]    = entry_left[w];
            ahead_d[w]         = ahead[w];
            entry_address_d[w] = entry_address[w];
            fill_tag_d[w]      = fill_tag[w];
            fill_row_d[w]      = fill_row[w];

            relative = fill_tag[w] - current_tag;
            allowed  = ((relative == 2'd0) | (relative == 2'd1)) & ~(stop_held & (fill_tag[w] != stop_tag));
            behind   = (relative == 2'd3);

            closing  = fill_open[w]
                     & (behind | (read_valid & arrive_end & (read_way == 2'(w)) & (read_tag == fill_tag[w])));
            skipping = ~fill_open[w] & entry_valid[w] & (behind | (allowed & entry[w][NONE_BIT]));
            consume  = way_active[w] & (closing | skipping);

            if (issue && (issue_way == 2'(w))) begin
                fill_row_d[w] = fill_row[w] + 8'd1;
            end

            if (consume) begin
                fill_open_d[w] = 1'b0;
                fill_tag_d[w]  = fill_tag[w] + 2'd1;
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

            // A codeword starts once the previous one is closed and its
            // entry is in place. Closing and starting in one cycle would put
            // the bank outputs in front of the schedule entry switch.
            if (way_active[w] && !fill_open[w] && entry_valid[w] && !skipping && allowed && !entry[w][NONE_BIT]) begin
                fill_open_d[w] = 1'b1;
                fill_row_d[w]  = entry[w][PATTERN_LSB +: 8];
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
                entry_address[w] <= sched_start[8*w +: 8];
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

    // One row set a cycle goes to the way with the fewest events queued or
    // in flight, lowest way first, among the ways with room for NUM_SLOTS
    // more. A read in flight holds NUM_SLOTS places until it lands.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_count[w] = CNT_BITS'(occupancy_after[w])
                         + ((read_valid && (read_way == 2'(w))) ? CNT_BITS'(NS) : '0);
            eligible[w]  = fill_enable & want[w]
                         & (way_count[w] <= (four_way ? CNT_BITS'(NS) : CNT_BITS'(3*NS)));
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            chosen[w] = eligible[w];
            for (int v = 0; v < 4; v++) begin
                if (v < w) begin
                    chosen[w] = chosen[w] & ~(eligible[v] & (way_count[v] <= way_count[w]));
                end else if (v > w) begin
                    chosen[w] = chosen[w] & ~(eligible[v] & (way_count[v] < way_count[w]));
                end
            end
        end
    end

    always_comb begin
        issue     = |chosen;
        issue_way = '0;
        for (int w = 0; w < 4; w++) begin
            if (chosen[w]) begin
                issue_way = 2'(w);
            end
        end
    end

    // A read issued in the cycle in which its way's pattern is seen to end
    // was one row too far and is dropped.
    assign overrun = read_valid & arrive_end & (read_way == issue_way) & (read_tag == fill_tag[issue_way]);

    always_ff @(posedge core_clk) begin
        if (core_rst || fill_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue & ~overrun;
        end
    end

    always_ff @(posedge core_clk) begin
        read_way <= issue_way;
        read_tag <= fill_tag[issue_way];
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
    // a fill read.
    assign table_pattern  = table_request & ~table_select[2];
    assign table_schedule = table_request & table_select[2];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            pattern_enable[b] = table_pattern ? (table_select[1:0] == 2'(b)) : issue;
        end
    end

    assign pattern_write   = table_pattern & table_write;
    assign pattern_row     = table_pattern ? table_row : fill_row[issue_way];
    assign pattern_wdata   = table_wdata;

    assign schedule_enable = table_schedule | schedule_issue;
    assign schedule_write  = table_schedule & table_write;
    assign schedule_row    = table_schedule ? table_row : schedule_address;
    assign schedule_wdata  = table_wdata[31:0];

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            table_reading <= 1'b0;
            table_done    <= 1'b0;
        end else begin
            table_reading <= table_request;
            table_done    <= table_reading;
        end
    end

    always_ff @(posedge core_clk) begin
        if (table_request) begin
            table_source <= table_select;
        end
        if (table_reading) begin
            table_rdata <= table_source[2] ? {32'd0, schedule_rdata} : pattern_rdata[table_source[1:0]];
        end
    end

endmodule
