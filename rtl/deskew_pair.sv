// ----------------------------------------------------------------------------
// deskew_pair.sv : deskew buffer of two lanes on one register file
// ----------------------------------------------------------------------------
module deskew_pair
    import einj_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        scan_en,

    // stage 2 of lanes 2k and 2k + 1
    input  logic [63:0] s2_data,
    input  logic [1:0]  s2_valid,
    input  logic [1:0]  s2_am,
    input  logic [1:0]  lane_locked,

    // from deskew_ctrl
    input  logic        buffering,
    input  logic        start_armed,
    input  logic        restart,
    input  logic [7:0]  read_index,
    input  logic        s3_release,

    // to deskew_ctrl
    output logic [1:0]  lane_hold,
    output logic [1:0]  lane_am,
    output logic [13:0] lane_lead,
    output logic [1:0]  lane_quiet,

    // stage 4
    output logic [63:0] s4_data,
    output logic [1:0]  s4_valid
);

    logic        phase;
    logic        landing_valid;
    logic        landing_parity;

    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;

    logic [63:0] row_data      [2];
    logic [6:0]  write_row     [2];
    logic        row_pending   [2];
    logic [6:0]  read_row_next [2];
    logic        read_request  [2];

    logic [6:0]  base_row;
    logic        release_odd;
    logic        release_parity;

    // ========================================================================
    // Release position
    // ========================================================================

    // read_index is the word of the next release decision. The word that
    // stage 4 loads under s3_release is the one before it.
    assign base_row       = read_index[7:1];
    assign release_odd    = ~read_index[0];
    assign release_parity = read_index[1] ^ ~read_index[0];

    // ========================================================================
    // Port slots
    // ========================================================================

    // Lane 2k writes in even cycles and reads in odd cycles, lane 2k + 1 the
    // other way round, so a row can be read in the cycle after its write.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            phase         <= 1'b0;
            landing_valid <= 1'b0;
        end else begin
            phase         <= ~phase;
            landing_valid <= read_enable;
        end
    end

    always_ff @(posedge core_clk) begin
        landing_parity <= read_row_next[~phase][0];
    end

    assign write_enable  = row_pending[phase];
    assign write_address = {phase, write_row[phase][5:0]};
    assign write_data    = row_data[phase];
    assign read_enable   = read_request[~phase];
    assign read_address  = {~phase, read_row_next[~phase][5:0]};

    deskew_ram u_ram (
        .clk           (core_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    for (genvar h = 0; h < 2; h++) begin : lane

        logic        window_clk;
        logic [31:0] window [5];

        logic        write_slot;
        logic        read_slot;
        logic        take;
        logic        started;
        logic [6:0]  lead_count;
        logic        beyond_one;
        logic        lead_zero;
        logic [6:0]  word_count;
        logic [6:0]  read_row;
        logic [6:0]  behind;
        logic        lagging;
        logic [6:0]  base_written;
        logic [6:0]  read_written;
        logic        readable;
        logic        room;

        logic        am_pending;
        logic [6:0]  am_word;
        logic        am_matched;
        logic [6:0]  since_am;

        logic        pass_valid;
        logic [4:0]  from_window;
        logic        from_buffer;
        logic [63:0] release_row;
        logic [31:0] buffer_word;
        logic [31:0] stage4_next;
        logic [31:0] stage4_data;
        logic        stage4_valid;

        assign write_slot = (phase == 1'(h));
        assign read_slot  = ~write_slot;

        // ====================================================================
        // Word count and lead
        // ====================================================================

        // A lane joins at its AM word once the start is armed. Its lead
        // counts words that have left stage 2 and whose release has not
        // taken effect at stage 3.
        assign take       = s2_valid[h] & (started | (s2_am[h] & start_armed)) & buffering;
        assign beyond_one = |lead_count[6:1];
        assign lead_zero  = ~beyond_one & (lead_count[0] == s3_release);

        assign lane_hold[h]        = take | beyond_one | (lead_count[0] & ~s3_release);
        assign lane_am[h]          = (take & s2_am[h] & lead_zero) | (am_pending & (am_word == read_index[6:0]));
        assign lane_lead[7*h +: 7] = lead_count;

        always_ff @(posedge core_clk) begin
            if (core_rst || restart || !buffering) begin
                started    <= 1'b0;
                lead_count <= '0;
            end else begin
                started    <= started | take;
                lead_count <= lead_count + 7'(take) - 7'(s3_release);
            end
        end

        always_ff @(posedge core_clk) begin
            if (core_rst) begin
                word_count     <= '0;
                write_row[h]   <= '0;
                row_pending[h] <= 1'b0;
                read_row       <= '0;
            end else if (!started) begin
                word_count     <= 7'(take);
                write_row[h]   <= '0;
                row_pending[h] <= 1'b0;
                read_row       <= '0;
            end else begin
                word_count     <= word_count + 7'(take);
                write_row[h]   <= write_row[h] + 7'(write_slot & row_pending[h]);
                row_pending[h] <= (row_pending[h] & ~write_slot) | (take & word_count[0]);
                read_row       <= read_slot ? read_row_next[h] + 7'(read_request[h]) : read_row;
            end
        end

        // ====================================================================
        // Words since the last AM word
        // ====================================================================

        // The count starts at lock, a few words after the marker that
        // locked the lane, so it never runs ahead of the marker. A lane is
        // quiet from 124 words on, except in the cycle of its next AM word.
        always_ff @(posedge core_clk) begin
            if (core_rst || !lane_locked[h]) begin
                since_am <= '0;
            end else if (s2_valid[h]) begin
                since_am <= s2_am[h] ? 7'd0 : since_am + 7'(since_am != 7'(MAX_LEAD_WORDS));
            end
        end

        assign lane_quiet[h] = (since_am == 7'(MAX_LEAD_WORDS)) & ~s2_am[h];

        // ====================================================================
        // AM word awaiting release
        // ====================================================================

        // AM words are at least 255 words apart and the lead stays below
        // 126, so one pending AM word per lane is enough.
        always_ff @(posedge core_clk) begin
            if (core_rst) begin
                am_pending <= 1'b0;
                am_matched <= 1'b0;
            end else begin
                am_pending <= (take & s2_am[h]) | (started & am_pending & ~(s3_release & am_matched));
                am_matched <= lane_am[h];
            end
        end

        always_ff @(posedge core_clk) begin
            if (take & s2_am[h]) begin
                am_word <= word_count;
            end
        end

        // ====================================================================
        // Recent-word window, stage 3 at its head
        // ====================================================================

        // The window and the row buffers hold data only and have no reset,
        // so their gates need no core_rst term.
        clock_gate u_window_gate (
            .clk         (core_clk),
            .enable      (s2_valid[h]),
            .test_enable (scan_en),
            .gated_clk   (window_clk)
        );

        always_ff @(posedge window_clk) begin
            window[0] <= s2_data[32*h +: 32];
            for (int k = 1; k < 5; k++) begin
                window[k] <= window[k-1];
            end
        end

        // A completed row waits at most one cycle for its write slot, by
        // which time one more word may have entered the window.
        assign row_data[h] = word_count[0] ? {window[1], window[2]} : {window[0], window[1]};

        // ====================================================================
        // Read requests
        // ====================================================================

        // Rows are read in order, at most two rows ahead of the row of the
        // next decision. A lane that has fallen behind that row, because
        // its words were released from the window, skips to it.
        assign behind           = read_row - base_row;
        assign lagging          = behind[6];
        assign read_row_next[h] = lagging ? base_row : read_row;
        assign base_written     = write_row[h] - base_row;
        assign read_written     = write_row[h] - read_row;
        assign readable         = lagging ? (~base_written[6] & (|base_written)) : (|read_written);
        assign room             = lagging | (behind < 7'd2);
        assign read_request[h]  = started & room & readable;

        // ====================================================================
        // Row buffers
        // ====================================================================

        // Read data lands one cycle after the read, when this lane holds
        // the write slot again.
        for (genvar b = 0; b < 2; b++) begin : buffer
            logic        buffer_clk;
            logic        buffer_enable;
            logic [63:0] row;

            assign buffer_enable = landing_valid & write_slot & (landing_parity == 1'(b));

            clock_gate u_buffer_gate (
                .clk         (core_clk),
                .enable      (buffer_enable),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk)
            );

            always_ff @(posedge buffer_clk) begin
                row <= read_data;
            end
        end

        // ====================================================================
        // Stage 4
        // ====================================================================

        // A released word at lead L sits at window position L - 1. From
        // position 5 on its row is always in a row buffer.
        assign from_window[0] = pass_valid | (s3_release & (lead_count == 7'd1));
        assign from_window[1] = s3_release & (lead_count == 7'd2);
        assign from_window[2] = s3_release & (lead_count == 7'd3);
        assign from_window[3] = s3_release & (lead_count == 7'd4);
        assign from_window[4] = s3_release & (lead_count == 7'd5);
        assign from_buffer    = s3_release & (lead_count > 7'd5);

        assign release_row = release_parity ? buffer[1].row : buffer[0].row;
        assign buffer_word = release_odd ? release_row[63:32] : release_row[31:0];

        always_comb begin
            stage4_next = from_buffer ? buffer_word : 32'd0;
            for (int k = 0; k < 5; k++) begin
                stage4_next = stage4_next | (from_window[k] ? window[k] : 32'd0);
            end
        end

        always_ff @(posedge core_clk) begin
            stage4_data <= stage4_next;
        end

        always_ff @(posedge core_clk) begin
            if (core_rst) begin
                pass_valid   <= 1'b0;
                stage4_valid <= 1'b0;
            end else begin
                pass_valid   <= s2_valid[h] & ~buffering;
                stage4_valid <= pass_valid | s3_release;
            end
        end

        assign s4_data[32*h +: 32] = stage4_data;
        assign s4_valid[h]         = stage4_valid;

    end

endmodule
