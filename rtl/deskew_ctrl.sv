// ----------------------------------------------------------------------------
// deskew_ctrl.sv : alignment state, release decision and skew status
// ----------------------------------------------------------------------------
module deskew_ctrl
    import einj_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst,

    // lane lock status
    input  logic [15:0]  lane_locked,
    input  logic [63:0]  lane_number,
    input  logic [79:0]  lane_am_offset,

    // lanes in the deskew pairs
    input  logic [15:0]  lane_hold,
    input  logic [15:0]  lane_am,
    input  logic [111:0] lane_lead,
    input  logic [15:0]  lane_quiet,

    // deskew pairs and reorder
    output logic         buffering,
    output logic         start_armed,
    output logic         restart,
    output logic [7:0]   read_index,
    output logic         s3_release,
    output logic         s4_release,
    output logic [63:0]  pcs_select,

    // event path
    output logic         s3_am,
    output logic         aligned,
    output logic         aligning,
    output logic [79:0]  pcs_am_offset,

    // registers
    output logic         skew_error,
    output logic         lane_id_error,
    input  logic         max_lead_clear,
    output logic [7:0]   max_lead
);

    localparam logic [6:0] LEAD_ERROR = 7'(MAX_LEAD_WORDS + 1);

    logic        all_locked;
    logic        all_hold;
    logic        any_am;
    logic        all_am;
    logic [15:0] lead_over;
    logic        am_split;
    logic        release_now;
    logic [7:0]  next_index;

    logic [3:0]  scan_lane;
    logic [3:0]  scan_number;
    logic [4:0]  scan_offset;
    logic [15:0] scan_seen;
    logic [15:0] seen_now;
    logic        round_end;
    logic        distinct;
    logic        clash;
    logic        clash_seen;

    logic [6:0]  quad_lead [4];
    logic        quad_release;
    logic [6:0]  peak_lead;

    function automatic logic [6:0] larger(logic [6:0] a, logic [6:0] b);
        return (a > b) ? a : b;
    endfunction

    // ========================================================================
    // Release decision
    // ========================================================================

    // A lane's lead is lane_lead minus the release now taking effect. A
    // lead of 125 words, or an AM word on some lanes only, stops the release
    // and sends the block back to aligning.
    always_comb begin
        for (int l = 0; l < NUM_LANES; l++) begin
            lead_over[l] = (lane_lead[7*l +: 7] > LEAD_ERROR)
                         | ((lane_lead[7*l +: 7] == LEAD_ERROR) & ~s3_release);
        end
    end

    assign all_locked  = &lane_locked;
    assign all_hold    = &lane_hold;
    assign any_am      = |lane_am;
    assign all_am      = &lane_am;
    assign am_split    = all_hold & any_am & ~all_am;
    assign restart     = (|lead_over) | am_split;
    assign release_now = all_hold & ~restart;
    assign buffering   = aligning | aligned;

    always_ff @(posedge core_clk) begin
        if (core_rst || !all_locked) begin
            aligning <= 1'b0;
            aligned  <= 1'b0;
        end else if (restart) begin
            aligning <= 1'b1;
            aligned  <= 1'b0;
        end else if (aligning & release_now) begin
            aligning <= 1'b0;
            aligned  <= 1'b1;
        end else if (!buffering & distinct) begin
            aligning <= 1'b1;
        end
    end

    // Lanes start at their next AM word once every lane is quiet. The skew
    // is at most 124 words, so the lanes' last AM words then belong to one
    // marker generation and their next AM words to the following one.
    always_ff @(posedge core_clk) begin
        if (core_rst || restart || !aligning) begin
            start_armed <= 1'b0;
        end else if (&lane_quiet) begin
            start_armed <= 1'b1;
        end
    end

    // The increment is formed ahead of the decision, which arrives late.
    assign next_index = read_index + 8'd1;

    always_ff @(posedge core_clk) begin
        if (core_rst || restart || !buffering) begin
            read_index <= '0;
        end else if (release_now) begin
            read_index <= next_index;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            s3_release <= 1'b0;
            s3_am      <= 1'b0;
            s4_release <= 1'b0;
            skew_error <= 1'b0;
        end else begin
            s3_release <= release_now;
            s3_am      <= release_now & all_am;
            s4_release <= s3_release;
            skew_error <= restart;
        end
    end

    // ========================================================================
    // Lane map
    // ========================================================================

    // While unlocked, one west lane a cycle is entered in the map under its
    // lane number. A lane number is stable for at least AM_PERIOD words
    // before its lane locks, so when the last lane locks the map and the
    // distinct flag come from lock-time numbers. The map is frozen from
    // aligning on.
    always_comb begin
        scan_number = '0;
        scan_offset = '0;
        for (int l = 0; l < NUM_LANES; l++) begin
            scan_number = scan_number | ((scan_lane == 4'(l)) ? lane_number[4*l +: 4] : 4'd0);
            scan_offset = scan_offset | ((scan_lane == 4'(l)) ? lane_am_offset[5*l +: 5] : 5'd0);
        end
    end

    assign seen_now  = scan_seen | (16'd1 << scan_number);
    assign round_end = (scan_lane == 4'd15);

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            scan_lane <= '0;
            scan_seen <= '0;
            distinct  <= 1'b0;
        end else if (!buffering) begin
            scan_lane <= scan_lane + 4'd1;
            scan_seen <= round_end ? 16'd0 : seen_now;
            distinct  <= round_end ? (&seen_now) : distinct;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            pcs_select    <= '0;
            pcs_am_offset <= '0;
        end else if (!buffering) begin
            for (int n = 0; n < NUM_LANES; n++) begin
                if (scan_number == 4'(n)) begin
                    pcs_select[4*n +: 4]    <= scan_lane;
                    pcs_am_offset[5*n +: 5] <= scan_offset;
                end
            end
        end
    end

    assign clash = all_locked & ~buffering & ~distinct;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            clash_seen    <= 1'b0;
            lane_id_error <= 1'b0;
        end else begin
            clash_seen    <= clash;
            lane_id_error <= clash & ~clash_seen;
        end
    end

    // ========================================================================
    // Greatest lead
    // ========================================================================

    // Three registered steps keep the comparisons short. The value trails
    // the leads by three cycles.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            for (int q = 0; q < 4; q++) begin
                quad_lead[q] <= '0;
            end
            quad_release <= 1'b0;
            peak_lead    <= '0;
            max_lead     <= '0;
        end else begin
            for (int q = 0; q < 4; q++) begin
                quad_lead[q] <= larger(larger(lane_lead[28*q +: 7], lane_lead[28*q + 7 +: 7]),
                                       larger(lane_lead[28*q + 14 +: 7], lane_lead[28*q + 21 +: 7]));
            end
            quad_release <= s3_release;
            peak_lead    <= larger(larger(quad_lead[0], quad_lead[1]), larger(quad_lead[2], quad_lead[3]))
                          - 7'(quad_release);
            max_lead     <= max_lead_clear ? 8'd0 : ((8'(peak_lead) > max_lead) ? 8'(peak_lead) : max_lead);
        end
    end

endmodule
