// ----------------------------------------------------------------------------
// reg_bank.sv : registers, table access and core side of requests
// ----------------------------------------------------------------------------
module reg_bank
    import einj_pkg::*;
#(
    parameter int NUM_SLOTS = 8
) (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        core_handshake_rst,
    input  logic        scan_en,

    // request from the ring domain
    input  logic        request_toggle,
    input  logic [15:0] request_address,
    input  logic [31:0] request_wdata,
    input  logic        request_write,

    // response to the ring domain
    output logic        response_toggle,
    output logic [31:0] response_rdata,
    output logic [1:0]  response_status,

    // configuration
    output logic [19:0] am_period,
    output logic        inject_enable,
    output logic        four_way,
    output logic [31:0] sched_start,
    output logic        max_lead_clear,
    output logic [2:0]  count_clear,

    // front end status
    input  logic [15:0] lane_locked,
    input  logic [63:0] lane_number,
    input  logic [79:0] lane_am_offset,
    input  logic        aligned,
    input  logic        aligning,
    input  logic        skew_error,
    input  logic        lane_id_error,
    input  logic [7:0]  max_lead,

    // event path status
    input  logic        inject_active,
    input  logic        inject_busy,
    input  logic [31:0] count_applied,
    input  logic [31:0] count_over_slots,
    input  logic [31:0] count_late,

    // table port
    output logic        table_request,
    output logic        table_write,
    output logic [2:0]  table_select,
    output logic [7:0]  table_row,
    output logic [63:0] table_wdata,
    input  logic        table_done,
    input  logic [63:0] table_rdata
);

    // register indices, address bits 4:0
    localparam logic [4:0] REG_ID          = 5'h00;
    localparam logic [4:0] REG_CTRL        = 5'h01;
    localparam logic [4:0] REG_STATUS      = 5'h02;
    localparam logic [4:0] REG_LOCK        = 5'h03;
    localparam logic [4:0] REG_AM_PERIOD   = 5'h04;
    localparam logic [4:0] REG_SCHED_START = 5'h05;
    localparam logic [4:0] REG_ERRORS      = 5'h06;
    localparam logic [4:0] REG_CONFIG      = 5'h07;
    localparam logic [4:0] REG_LANE_ID_0   = 5'h08;
    localparam logic [4:0] REG_LANE_ID_1   = 5'h09;
    localparam logic [4:0] REG_AM_OFFSET_0 = 5'h0A;
    localparam logic [4:0] REG_AM_OFFSET_1 = 5'h0B;
    localparam logic [4:0] REG_AM_OFFSET_2 = 5'h0C;
    localparam logic [4:0] REG_AM_OFFSET_3 = 5'h0D;
    localparam logic [4:0] REG_MAX_LEAD    = 5'h0E;
    localparam logic [4:0] REG_APPLIED     = 5'h10;
    localparam logic [4:0] REG_OVER_SLOTS  = 5'h11;
    localparam logic [4:0] REG_LATE        = 5'h12;

    // table windows, address bits 15:11 and 15:8
    localparam logic [4:0] PATTERN_BASE    = 5'b00010;
    localparam logic [7:0] SCHEDULE_BASE   = 8'h20;
    localparam logic [2:0] SCHEDULE_SELECT = 3'd4;

    localparam logic [1:0] CODE_OK          = STATUS_OK[1:0];
    localparam logic [1:0] CODE_BAD_ADDRESS = STATUS_BAD_ADDRESS[1:0];
    localparam logic [1:0] CODE_REFUSED     = STATUS_REFUSED[1:0];

    localparam logic [19:0] AM_PERIOD_RESET = 20'(MIN_AM_PERIOD);
    localparam logic [31:0] CONFIG_VALUE    = 32'(NUM_SLOTS);

    logic        register_clk;
    logic        gate_enable;

    logic        request_sync;
    logic        request_seen;
    logic        request_new;

    logic [15:0] capture_address;
    logic [31:0] capture_wdata;
    logic        capture_write;
    logic        decode_valid;

    logic [4:0]  register_index;
    logic        register_space;
    logic        pattern_space;
    logic        schedule_space;
    logic        table_space;
    logic        tables_locked;
    logic        register_known;
    logic        register_read_only;
    logic        address_bad;
    logic        request_refused;
    logic        request_accepted;
    logic        write_accepted;
    logic        staging_select;
    logic        table_go;
    logic [1:0]  decode_code;

    logic        respond_now;
    logic [1:0]  perform_code;
    logic        ctrl_write;
    logic        am_period_write;
    logic        sched_start_write;
    logic        staging_write;
    logic        errors_write;
    logic        table_issue;
    logic        table_waiting;
    logic        table_answer;
    logic        upper_half;

    logic [31:0] staging;
    logic [1:0]  errors;
    logic [31:0] am_offset_words [4];
    logic [31:0] read_word;

    // ========================================================================
    // Clock gate
    // ========================================================================

    // Every flop except the synchronizer and ERRORS runs on the gated clock.
    // The handshake reset, which contains core_rst, opens the gate so that
    // the reset reaches these flops while the bank is idle.
    assign gate_enable = request_new
                       | decode_valid
                       | respond_now
                       | table_waiting
                       | core_handshake_rst;

    clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    // ========================================================================
    // Request capture
    // ========================================================================

    sync_bit u_request_sync (
        .clk (core_clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    assign request_new = request_sync ^ request_seen;

    // In reset the seen toggle still follows the request toggle, so that a
    // request open or arriving then is taken without being performed.
    always_ff @(posedge register_clk) begin
        request_seen <= request_sync;
        if (core_handshake_rst) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= request_new;
        end
    end

    // The ring domain holds these words until it sees the response, so
    // they are stable whenever request_new is set.
    always_ff @(posedge register_clk) begin
        if (core_rst) begin
            capture_address <= '0;
            capture_write   <= 1'b0;
        end else if (request_new) begin
            capture_address <= request_address;
            capture_write   <= request_write;
        end
    end

    always_ff @(posedge register_clk) begin
        if (request_new) begin
            capture_wdata <= request_wdata;
        end
    end

    // ========================================================================
    // Decode
    // ========================================================================

    assign register_index = capture_address[4:0];
    assign register_space = capture_address[15:5] == '0;
    assign pattern_space  = capture_address[15:11] == PATTERN_BASE;
    assign schedule_space = capture_address[15:8] == SCHEDULE_BASE;
    assign table_space    = pattern_space || schedule_space;
    assign tables_locked  = inject_enable || inject_busy;

    always_comb begin
        unique case (register_index)
            REG_ID,
            REG_STATUS,
            REG_LOCK,
            REG_CONFIG,
            REG_LANE_ID_0,
            REG_LANE_ID_1,
            REG_AM_OFFSET_0,
            REG_AM_OFFSET_1,
            REG_AM_OFFSET_2,
            REG_AM_OFFSET_3: begin
                register_known     = register_space;
                register_read_only = 1'b1;
            end
            REG_CTRL,
            REG_AM_PERIOD,
            REG_SCHED_START,
            REG_ERRORS,
            REG_MAX_LEAD,
            REG_APPLIED,
            REG_OVER_SLOTS,
            REG_LATE: begin
                register_known     = register_space;
                register_read_only = 1'b0;
            end
            default: begin
                register_known     = 1'b0;
                register_read_only = 1'b0;
            end
        endcase
    end

    // Of the state read here only BUSY can change before the perform cycle,
    // and only by falling, which leaves a refusal safe.
    assign address_bad     = !(register_known || table_space);
    assign request_refused = (table_space && tables_locked)
                          || (capture_write && register_known && register_read_only)
                          || (capture_write && register_space && register_index == REG_CTRL
                              && capture_wdata[1] != four_way && tables_locked)
                          || (capture_write && register_space && register_index == REG_SCHED_START
                              && tables_locked)
                          || (capture_write && register_space && register_index == REG_AM_PERIOD
                              && capture_wdata[AM_PERIOD_BITS-1:0] < AM_PERIOD_RESET);

    assign request_accepted = decode_valid && !address_bad && !request_refused;
    assign write_accepted   = request_accepted && capture_write && register_space;
    assign staging_select   = pattern_space && !capture_address[0];
    assign table_go         = request_accepted && table_space && !(capture_write && staging_select);

    always_comb begin
        if (address_bad) begin
            decode_code = CODE_BAD_ADDRESS;
        end else if (request_refused) begin
            decode_code = CODE_REFUSED;
        end else begin
            decode_code = CODE_OK;
        end
    end

    // ========================================================================
    // Perform
    // ========================================================================

    always_ff @(posedge register_clk) begin
        if (core_handshake_rst) begin
            respond_now       <= 1'b0;
            ctrl_write        <= 1'b0;
            am_period_write   <= 1'b0;
            sched_start_write <= 1'b0;
            staging_write     <= 1'b0;
            errors_write      <= 1'b0;
            max_lead_clear    <= 1'b0;
            count_clear       <= '0;
            table_issue       <= 1'b0;
            table_waiting     <= 1'b0;
        end else begin
            respond_now       <= decode_valid && !(table_go && !capture_write);
            ctrl_write        <= write_accepted && register_index == REG_CTRL;
            am_period_write   <= write_accepted && register_index == REG_AM_PERIOD;
            sched_start_write <= write_accepted && register_index == REG_SCHED_START;
            staging_write     <= request_accepted && capture_write && staging_select;
            errors_write      <= write_accepted && register_index == REG_ERRORS;
            max_lead_clear    <= write_accepted && register_index == REG_MAX_LEAD;
            count_clear[0]    <= write_accepted && register_index == REG_APPLIED;
            count_clear[1]    <= write_accepted && register_index == REG_OVER_SLOTS;
            count_clear[2]    <= write_accepted && register_index == REG_LATE;
            table_issue       <= table_go;
            if (table_go && !capture_write) begin
                table_waiting <= 1'b1;
            end else if (table_done) begin
                table_waiting <= 1'b0;
            end
        end
    end

    // The decode result is held because the perform cycle may change the
    // state that it was taken from.
    always_ff @(posedge register_clk) begin
        if (decode_valid) begin
            perform_code <= decode_code;
        end
    end

    // Configuration registers
    always_ff @(posedge register_clk) begin
        if (core_rst) begin
            inject_enable <= 1'b0;
            four_way      <= 1'b0;
        end else if (ctrl_write) begin
            inject_enable <= capture_wdata[0];
            four_way      <= capture_wdata[1];
        end
    end

    always_ff @(posedge register_clk) begin
        if (core_rst) begin
            am_period <= AM_PERIOD_RESET;
        end else if (am_period_write) begin
            am_period <= capture_wdata[AM_PERIOD_BITS-1:0];
        end
    end

    always_ff @(posedge register_clk) begin
        if (core_rst) begin
            sched_start <= '0;
        end else if (sched_start_write) begin
            sched_start <= capture_wdata;
        end
    end

    always_ff @(posedge register_clk) begin
        if (core_rst) begin
            staging <= '0;
        end else if (staging_write) begin
            staging <= capture_wdata;
        end
    end

    // Error bits see every cycle, so they stay on the free-running clock. An
    // error in the cycle of a clear leaves its bit set.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            errors <= '0;
        end else begin
            errors <= (errors & ~(errors_write ? capture_wdata[1:0] : 2'b00))
                    | {lane_id_error, skew_error};
        end
    end

    // ========================================================================
    // Table port
    // ========================================================================

    // A core reset in the perform cycle cancels a table access as it cancels
    // a register write, so no access is performed without its answer.
    assign table_request = table_issue && !core_rst;
    assign table_write   = capture_write;
    assign table_select  = pattern_space ? {1'b0, capture_address[10:9]} : SCHEDULE_SELECT;
    assign table_row     = pattern_space ? capture_address[8:1] : capture_address[7:0];
    assign table_wdata   = {capture_wdata, pattern_space ? staging : capture_wdata};
    assign table_answer  = table_waiting && table_done;
    assign upper_half    = pattern_space && capture_address[0];

    // ========================================================================
    // Response
    // ========================================================================

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_am_offset
        assign am_offset_words[lane / 4][8 * (lane % 4) +: 8] = {3'b000, lane_am_offset[5 * lane +: 5]};
    end

    always_comb begin
        unique case (register_index)
            REG_ID:          read_word = BLOCK_ID;
            REG_CTRL:        read_word = {30'b0, four_way, inject_enable};
            REG_STATUS:      read_word = {28'b0, aligning, inject_busy, inject_active, aligned};
            REG_LOCK:        read_word = {16'b0, lane_locked};
            REG_AM_PERIOD:   read_word = {12'b0, am_period};
            REG_SCHED_START: read_word = sched_start;
            REG_ERRORS:      read_word = {30'b0, errors};
            REG_CONFIG:      read_word = CONFIG_VALUE;
            REG_LANE_ID_0:   read_word = lane_number[31:0];
            REG_LANE_ID_1:   read_word = lane_number[63:32];
            REG_AM_OFFSET_0: read_word = am_offset_words[0];
            REG_AM_OFFSET_1: read_word = am_offset_words[1];
            REG_AM_OFFSET_2: read_word = am_offset_words[2];
            REG_AM_OFFSET_3: read_word = am_offset_words[3];
            REG_MAX_LEAD:    read_word = {24'b0, max_lead};
            REG_APPLIED:     read_word = count_applied;
            REG_OVER_SLOTS:  read_word = count_over_slots;
            REG_LATE:        read_word = count_late;
            default:         read_word = '0;
        endcase
    end

    // The response words change only in the cycle in which the toggle flips.
    // In reset the toggle follows the request toggle, and a request taken
    // then is answered as dropped. One answered before the reset keeps its
    // answer.
    always_ff @(posedge register_clk) begin
        if (core_handshake_rst) begin
            response_toggle <= request_sync;
        end else if (respond_now || table_answer) begin
            response_toggle <= !response_toggle;
        end
    end

    always_ff @(posedge register_clk) begin
        if (core_handshake_rst) begin
            if (response_toggle != request_sync) begin
                response_status <= RESPONSE_DROPPED;
            end
        end else if (respond_now) begin
            response_rdata  <= read_word;
            response_status <= perform_code;
        end else if (table_answer) begin
            response_rdata  <= upper_half ? table_rdata[63:32] : table_rdata[31:0];
            response_status <= CODE_OK;
        end
    end

endmodule
