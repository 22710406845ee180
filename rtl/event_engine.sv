// ----------------------------------------------------------------------------
// event_engine.sv : schedule, pattern banks, slot table and slot choice
// ----------------------------------------------------------------------------
module event_engine
    import einj_pkg::*;
#(
    parameter int NUM_SLOTS = 8
) (
    input  logic                      core_clk,
    input  logic                      core_rst,
    input  logic                      scan_en,

    // front end
    input  logic                      s3_release,
    input  logic                      s3_am,
    input  logic                      aligned,

    // configuration
    input  logic                      inject_enable,
    input  logic                      four_way,
    input  logic [19:0]               am_period,
    input  logic [31:0]               sched_start,
    input  logic [15:0]               period_take,

    // table port
    input  logic                      table_request,
    input  logic                      table_write,
    input  logic [2:0]                table_select,
    input  logic [7:0]                table_row,
    input  logic [63:0]               table_wdata,
    output logic                      table_done,
    output logic [63:0]               table_rdata,

    // status and counters
    output logic                      inject_active,
    output logic                      inject_busy,
    input  logic [2:0]                count_clear,
    output logic [31:0]               count_applied,
    output logic [31:0]               count_over_slots,
    output logic [31:0]               count_late,

    // stage 5 slots
    output logic [NUM_SLOTS-1:0]      slot_valid,
    output logic [10*NUM_SLOTS-1:0]   slot_value,
    output logic [4*NUM_SLOTS-1:0]    slot_lane,
    output logic [2*NUM_SLOTS-1:0]    slot_symbol,
    output logic [3:0]                slot_offset
);

    // The slot table holds 128 rows, one for each word and group that a
    // group touches, which covers the most that the fill must read ahead
    // under the load bound at every slot count and interleave.
    localparam int NS         = NUM_SLOTS;
    localparam int ROWS       = 128;
    localparam int SLOT_BITS  = $clog2(NS + 1);
    // A row counts every event that the load bound of the interface
    // specification (section 3.3) lets one group's reads bring to a word:
    // 42 row sets of NUM_SLOTS events at most.
    localparam int COUNT_BITS = $clog2(42 * NS + 1);

    typedef enum logic [2:0] {
        IDLE,
        ARM,
        RUN,
        STOP,
        DRAIN
    } run_state_t;

    run_state_t                    state;
    logic [6:0]                    arm_count;
    logic [1:0]                    drain_count;
    logic [2:0]                    stop_tag;
    logic                          start_now;
    logic                          go;
    logic                          stop_next;
    logic [2:0]                    stop_tag_next;
    logic                          stop_now;
    logic [2:0]                    stop_tag_now;
    logic                          queue_active;
    logic                          queue_clk;

    logic                          track_hold;
    logic                          am_cut;
    logic [2:0][2:0]               start_tag;
    logic [2:0][7:0]               start_symbol;
    logic [2:0]                    cut_tag;
    logic                          track_step;
    logic                          stop_held;
    logic [3:0]                    start_offset;
    logic [2:0]                    next_tag;

    logic [7:0][8:0]               map_row;
    logic [7:0][5:0]               map_length;
    logic [7:0]                    map_known;
    logic [19:0]                   am_period_taken;
    logic [7:0][4:0]               map_offset;
    logic [7:0]                    map_blocked;
    logic [7:0]                    map_straddle;

    logic                          arrive_valid;
    logic [1:0]                    arrive_way;
    logic [2:0]                    arrive_tag;
    logic [21*NS-1:0]              arrive_events;
    logic [NS-1:0]                 arrive_keep;
    logic [8:0]                    arrive_frontier;
    logic [$clog2(2*NS+1)-1:0]     arrive_late;
    logic [8:0]                    release_row;

    logic [3:0]                    pattern_enable;
    logic                          pattern_write;
    logic [7:0]                    pattern_row;
    logic [63:0]                   pattern_wdata;
    logic [3:0][63:0]              pattern_rdata;
    logic                          schedule_enable;
    logic                          schedule_write;
    logic [7:0]                    schedule_row;
    logic [31:0]                   schedule_wdata;
    logic [31:0]                   schedule_rdata;

    logic                          chosen_valid;
    logic [SLOT_BITS-1:0]          chosen_applied;
    logic [COUNT_BITS:0]           chosen_over;
    logic [$clog2(2*NS+1)-1:0]     late_step;
    logic                          count_valid;
    logic [SLOT_BITS-1:0]          count_applied_step;
    logic [COUNT_BITS:0]           count_over_step;

    // ========================================================================
    // AM spacing taken by the lanes
    // ========================================================================

    // Each lane loads AM_PERIOD into its word counter at its expected
    // marker, for the period that the marker starts. The value taken is
    // kept here for the group map, so that the map and the lanes use one
    // spacing for each AM period, whenever AM_PERIOD is written. Lanes that
    // take different values split and are realigned by the deskew.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            am_period_taken <= 20'(MIN_AM_PERIOD);
        end else if (|period_take) begin
            am_period_taken <= am_period;
        end
    end

    // ========================================================================
    // Start and stop
    // ========================================================================

    // Injection starts at the first AM word released after at least 64
    // further words, which gives the fill time for the reads of a whole
    // group at the load bound (42 at most) and their latency before group
    // 0's first word is due. It stops at the end of the group of the first
    // symbol of the next word to be marked. Two more released words carry
    // the tails of that group's symbols before the engine is idle again.
    assign start_now = (state == ARM) & inject_enable & s3_release & s3_am & (arm_count == 7'd64);
    assign go        = aligned & s3_release & ~am_cut & ((state == RUN) | (state == STOP) | start_now);

    always_ff @(posedge core_clk) begin
        if (core_rst || !aligned) begin
            state       <= IDLE;
            arm_count   <= '0;
            drain_count <= '0;
            stop_tag    <= '0;
        end else begin
            case (state)
                IDLE: begin
                    arm_count <= '0;
                    if (inject_enable) begin
                        state <= ARM;
                    end
                end
                ARM: begin
                    if (!inject_enable) begin
                        state <= IDLE;
                    end else if (start_now) begin
                        state <= RUN;
                    end else if (s3_release && (arm_count != 7'd64)) begin
                        arm_count <= arm_count + 7'd1;
                    end
                end
                RUN: begin
                    if (!inject_enable) begin
                        state    <= STOP;
                        stop_tag <= next_tag;
                    end
                end
                STOP: begin
                    drain_count <= '0;
                    if (s3_release && (am_cut || (next_tag != stop_tag))) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (s3_release) begin
                        drain_count <= drain_count + 2'd1;
                        if (drain_count == 2'd1) begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The stopping group applies to the word after the one in stage 3,
    // from the cycle in which the disable is seen, so the table reads it one
    // cycle behind. The fill follows the stop from the next cycle, and a row
    // set read in between for the following group is never released.
    assign stop_next     = (state == STOP) | ((state == RUN) & ~inject_enable);
    assign stop_tag_next = (state == STOP) ? stop_tag : next_tag;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            stop_now     <= 1'b0;
            stop_tag_now <= '0;
        end else begin
            stop_now     <= stop_next;
            stop_tag_now <= stop_tag_next;
        end
    end

    assign track_hold    = ~((state == RUN) | (state == STOP) | (state == DRAIN) | start_now);
    assign track_step    = s3_release & ~track_hold;
    assign stop_held     = (state == STOP);
    assign inject_active = (state == RUN) | (state == STOP);
    assign inject_busy   = inject_enable | (state != IDLE);

    // ========================================================================
    // Units
    // ========================================================================

    codeword_tracker u_tracker (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .four_way     (four_way),
        .hold         (track_hold),
        .advance      (s3_release),
        .am           (s3_am),
        .am_cut       (am_cut),
        .start_tag    (start_tag),
        .start_symbol (start_symbol),
        .start_offset (start_offset),
        .cut_tag      (cut_tag),
        .next_tag     (next_tag)
    );

    group_map u_map (
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .four_way     (four_way),
        .am_period_taken (am_period_taken),
        .map_reset    (state == IDLE),
        .am_step      (s3_release & s3_am),
        .current_tag  (start_tag[0]),
        .map_row      (map_row),
        .map_length   (map_length),
        .map_known    (map_known),
        .map_offset   (map_offset),
        .map_blocked  (map_blocked),
        .map_straddle (map_straddle)
    );

    event_fill #(
        .NUM_SLOTS (NS),
        .ROWS      (ROWS)
    ) u_fill (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .four_way        (four_way),
        .fill_reset      (state == IDLE),
        .fill_enable     ((state == ARM) | (state == RUN) | (state == STOP)),
        .sched_start     (sched_start),
        .current_tag     (start_tag[0]),
        .stop_held       (stop_held),
        .stop_tag        (stop_tag),
        .map_row         (map_row),
        .map_length      (map_length),
        .map_known       (map_known),
        .release_row     (release_row),
        .arrive_frontier (arrive_frontier),
        .arrive_valid    (arrive_valid),
        .arrive_way      (arrive_way),
        .arrive_tag      (arrive_tag),
        .arrive_events   (arrive_events),
        .arrive_keep     (arrive_keep),
        .pattern_enable  (pattern_enable),
        .pattern_write   (pattern_write),
        .pattern_row     (pattern_row),
        .pattern_wdata   (pattern_wdata),
        .pattern_rdata   (pattern_rdata),
        .schedule_enable (schedule_enable),
        .schedule_write  (schedule_write),
        .schedule_row    (schedule_row),
        .schedule_wdata  (schedule_wdata),
        .schedule_rdata  (schedule_rdata),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_select    (table_select),
        .table_row       (table_row),
        .table_wdata     (table_wdata),
        .table_done      (table_done),
        .table_rdata     (table_rdata)
    );

    for (genvar b = 0; b < 4; b++) begin : g_pattern
        pattern_ram u_pattern (
            .core_clk (core_clk),
            .enable   (pattern_enable[b]),
            .write    (pattern_write),
            .row      (pattern_row),
            .wdata    (pattern_wdata),
            .rdata    (pattern_rdata[b])
        );
    end

    schedule_ram u_schedule (
        .core_clk (core_clk),
        .enable   (schedule_enable),
        .write    (schedule_write),
        .row      (schedule_row),
        .wdata    (schedule_wdata),
        .rdata    (schedule_rdata)
    );

    // The table storage is clocked only while injection is armed or running,
    // and during reset so that a reset of minimum length reaches it.
    assign queue_active = (state != IDLE) | core_rst;

    clock_gate u_queue_gate (
        .clk         (core_clk),
        .enable      (queue_active),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    event_table #(
        .NUM_SLOTS  (NS),
        .ROWS       (ROWS),
        .COUNT_BITS (COUNT_BITS)
    ) u_table (
        .core_clk        (core_clk),
        .queue_clk       (queue_clk),
        .core_rst        (core_rst),
        .four_way        (four_way),
        .flush           (state == IDLE),
        .map_row         (map_row),
        .map_length      (map_length),
        .map_offset      (map_offset),
        .map_blocked     (map_blocked),
        .map_straddle    (map_straddle),
        .arrive_valid    (arrive_valid),
        .arrive_way      (arrive_way),
        .arrive_tag      (arrive_tag),
        .arrive_events   (arrive_events),
        .arrive_keep     (arrive_keep),
        .arrive_frontier (arrive_frontier),
        .arrive_late     (arrive_late),
        .release_row     (release_row),
        .aligned         (aligned),
        .hold            (track_hold),
        .step            (track_step),
        .go              (go),
        .word_offset     (start_offset),
        .stop_now        (stop_now),
        .stop_tag_now    (stop_tag_now),
        .chosen_valid    (chosen_valid),
        .chosen_applied  (chosen_applied),
        .chosen_over     (chosen_over),
        .slot_valid      (slot_valid),
        .slot_value      (slot_value),
        .slot_lane       (slot_lane),
        .slot_symbol     (slot_symbol),
        .slot_offset     (slot_offset)
    );

    // ========================================================================
    // Counters
    // ========================================================================

    // A word's events are counted in the cycle in which its data is XORed
    // (stage 6 to 7), so the events of words still in flight when alignment
    // is lost are counted nowhere, like the rest of the cleared events.
    // Each counter saturates, and a clear wins over the increment of its
    // cycle.
    always_ff @(posedge core_clk) begin
        if (core_rst || !aligned) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= chosen_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        count_applied_step <= chosen_applied;
        count_over_step    <= chosen_over;
    end

    // Late events are counted one cycle after they arrive, to keep the
    // arrival's row compares apart from the counter's adder.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            late_step <= '0;
        end else begin
            late_step <= arrive_late;
        end
    end

    event_counter #(
        .STEP_BITS (SLOT_BITS)
    ) u_applied (
        .core_clk (core_clk),
        .core_rst (core_rst),
        .clear    (count_clear[0]),
        .step     ((count_valid & aligned) ? count_applied_step : '0),
        .count    (count_applied)
    );

    event_counter #(
        .STEP_BITS (COUNT_BITS + 1)
    ) u_over_slots (
        .core_clk (core_clk),
        .core_rst (core_rst),
        .clear    (count_clear[1]),
        .step     ((count_valid & aligned) ? count_over_step : '0),
        .count    (count_over_slots)
    );

    event_counter #(
        .STEP_BITS ($clog2(2*NS+1))
    ) u_late (
        .core_clk (core_clk),
        .core_rst (core_rst),
        .clear    (count_clear[2]),
        .step     (late_step),
        .count    (count_late)
    );

endmodule
