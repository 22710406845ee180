// ----------------------------------------------------------------------------
// lane_lock.sv : input register, marker search and lock of one lane
// ----------------------------------------------------------------------------
module lane_lock
    import einj_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        scan_en,

    // west pins
    input  logic [31:0] in_data,
    input  logic        in_valid,

    // configuration
    input  logic [19:0] am_period,

    // stage 2
    output logic [31:0] s2_data,
    output logic        s2_valid,
    output logic        s2_am,

    // AM spacing taken into the word counter in this cycle
    output logic        period_take,

    // lock status
    output logic        locked,
    output logic [3:0]  lane_number,
    output logic [4:0]  am_offset
);

    logic        search_clk;
    logic        gate_enable;

    logic [31:0] s1_data;
    logic        s1_valid;
    logic [31:0] oldest_data;
    logic        middle_am;
    logic        oldest_am;

    logic [95:0] window;
    logic [31:0] common_hit;
    logic [4:0]  hit_offset;
    logic [7:0]  hit_up0;
    logic        up0_known;
    logic [3:0]  up0_lane;

    logic        found;
    logic [4:0]  found_offset;
    logic [3:0]  found_lane;
    logic        check_due;
    logic        check_pass;

    logic        confirming;
    logic        searching;
    logic        predicted;
    logic [19:0] remaining;
    logic [1:0]  misses;

    // ========================================================================
    // Stage 1 at the west pins
    // ========================================================================

    always_ff @(posedge core_clk) begin
        s1_data <= in_data;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s2_valid <= s1_valid;
        end
    end

    // ========================================================================
    // Clock gate
    // ========================================================================

    // Everything below advances once per valid word, so the search state
    // counts valid words only. core_rst opens the gate to reach the resets.
    assign gate_enable = s1_valid | core_rst;

    clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // ========================================================================
    // Stage 2 and the three-word window
    // ========================================================================

    // s2_data keeps the last valid word, which is the stage 2 word whenever
    // s2_valid is set and the middle word of the search window otherwise.
    always_ff @(posedge search_clk) begin
        s2_data     <= s1_data;
        oldest_data <= s2_data;
    end

    always_ff @(posedge search_clk) begin
        if (core_rst) begin
            middle_am <= 1'b0;
            oldest_am <= 1'b0;
        end else begin
            middle_am <= predicted;
            oldest_am <= middle_am;
        end
    end

    assign s2_am  = s2_valid & middle_am & locked;
    assign window = {s1_data, s2_data, oldest_data};

    // ========================================================================
    // Marker search at 32 offsets
    // ========================================================================

    // The 48 common bits cannot match at two offsets less than 32 bits
    // apart, so at most one bit of common_hit is set and the offset and UP0
    // are gathered with plain OR trees.
    always_comb begin
        for (int o = 0; o < 32; o++) begin
            common_hit[o] = (window[o +: 24] == AM_CM_LOW) && (window[o + 32 +: 24] == AM_CM_HIGH);
        end
    end

    always_comb begin
        hit_offset = '0;
        hit_up0    = '0;
        for (int o = 0; o < 32; o++) begin
            hit_offset = hit_offset | (common_hit[o] ? 5'(o) : 5'd0);
            hit_up0    = hit_up0 | (common_hit[o] ? window[o + 24 +: 8] : 8'd0);
        end
    end

    // No UP0 value is zero, so a window without a marker never decodes.
    always_comb begin
        up0_known = 1'b0;
        up0_lane  = '0;
        for (int n = 0; n < NUM_LANES; n++) begin
            up0_known = up0_known | (hit_up0 == am_up0(n));
            up0_lane  = up0_lane | ((hit_up0 == am_up0(n)) ? 4'(n) : 4'd0);
        end
    end

    // ========================================================================
    // Search result of the oldest window word
    // ========================================================================

    always_ff @(posedge search_clk) begin
        found_offset <= hit_offset;
        found_lane   <= up0_lane;
    end

    always_ff @(posedge search_clk) begin
        if (core_rst) begin
            found      <= 1'b0;
            check_due  <= 1'b0;
            check_pass <= 1'b0;
        end else begin
            found      <= up0_known;
            check_due  <= oldest_am;
            check_pass <= up0_known & (hit_offset == am_offset) & (up0_lane == lane_number);
        end
    end

    // ========================================================================
    // Lock state
    // ========================================================================

    // A result describes the word three valid words before the one now in
    // stage 1, so a new candidate starts the count at AM_PERIOD - 3.
    assign searching = ~confirming & ~locked;
    assign predicted = ~searching & (remaining == 20'd1);

    // The counter loads AM_PERIOD in the valid words in which it searches
    // and at each predicted marker; the engine's group map follows the
    // value taken (period_take).
    assign period_take = s1_valid & ~core_rst & (searching | predicted);

    always_ff @(posedge search_clk) begin
        if (core_rst) begin
            remaining <= '0;
        end else if (searching) begin
            remaining <= am_period - 20'd3;
        end else if (predicted) begin
            remaining <= am_period;
        end else begin
            remaining <= remaining - 20'd1;
        end
    end

    always_ff @(posedge search_clk) begin
        if (core_rst) begin
            lane_number <= '0;
            am_offset   <= '0;
        end else if (searching & found) begin
            lane_number <= found_lane;
            am_offset   <= found_offset;
        end
    end

    always_ff @(posedge search_clk) begin
        if (core_rst) begin
            confirming <= 1'b0;
            locked     <= 1'b0;
            misses     <= '0;
        end else if (searching) begin
            confirming <= found;
            misses     <= '0;
        end else if (check_due & confirming) begin
            confirming <= 1'b0;
            locked     <= check_pass;
        end else if (check_due & check_pass) begin
            misses     <= '0;
        end else if (check_due & (misses == 2'd2)) begin
            locked     <= 1'b0;
        end else if (check_due) begin
            misses     <= misses + 2'd1;
        end
    end

endmodule
