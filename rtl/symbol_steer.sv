// ----------------------------------------------------------------------------
// symbol_steer.sv : event placement, carry, XOR and east output register
// ----------------------------------------------------------------------------
module symbol_steer
    import einj_pkg::*;
#(
    parameter int NUM_SLOTS = 8
) (
    input  logic                      core_clk,
    input  logic                      core_rst,
    input  logic                      aligned,

    // stage 5 lanes
    input  logic [511:0]              s5_data,
    input  logic [15:0]               s5_valid,
    input  logic                      s5_aligned,
    input  logic [79:0]               pcs_am_offset,

    // stage 5 slots
    input  logic [NUM_SLOTS-1:0]      slot_valid,
    input  logic [10*NUM_SLOTS-1:0]   slot_value,
    input  logic [4*NUM_SLOTS-1:0]    slot_lane,
    input  logic [2*NUM_SLOTS-1:0]    slot_symbol,
    input  logic [3:0]                slot_offset,

    // east pins
    output logic [511:0]              out_data,
    output logic [15:0]               out_valid
);

    localparam int SPREAD_BITS = 4 * SYMBOL_BITS;

    logic [15:0]                         slot_hit    [NUM_SLOTS];
    logic [SPREAD_BITS-1:0]              slot_spread [NUM_SLOTS];
    logic [SPREAD_BITS-1:0]              lane_spread [NUM_LANES];

    logic [511:0]                        s6_data;
    logic [15:0]                         s6_valid;
    logic [SPREAD_BITS-1:0]              s6_spread   [NUM_LANES];
    logic [5:0]                          s6_shift    [NUM_LANES];
    logic [NUM_LANES-1:0]                s6_apply;
    logic [NUM_LANES-1:0]                s6_clear;
    logic [MASK_BITS-1:0]                lane_mask   [NUM_LANES];

    logic [CARRY_BITS-1:0]               carry       [NUM_LANES];
    logic [CARRY_BITS-1:0]               carry_now   [NUM_LANES];
    logic [LANE_BITS-1:0]                lane_flip   [NUM_LANES];
    logic [511:0]                        s7_data;
    logic [15:0]                         s7_valid;

    // ========================================================================
    // Stage 6: spread slots over the lanes
    // ========================================================================

    // Each slot's value is placed at its symbol in the word (bits 0, 10, 20
    // or 30 of a 40-bit field) and XORed into its lane. Two slots on one
    // symbol both take effect, so the lanes combine by XOR, not OR.
    always_comb begin
        for (int k = 0; k < NUM_SLOTS; k++) begin
            for (int n = 0; n < NUM_LANES; n++) begin
                slot_hit[k][n] = slot_valid[k] & (slot_lane[4*k +: 4] == 4'(n));
            end
            for (int j = 0; j < 4; j++) begin
                slot_spread[k][SYMBOL_BITS*j +: SYMBOL_BITS] = (slot_symbol[2*k +: 2] == 2'(j))
                                                             ? slot_value[SYMBOL_BITS*k +: SYMBOL_BITS]
                                                             : '0;
            end
        end
    end

    always_comb begin
        for (int n = 0; n < NUM_LANES; n++) begin
            lane_spread[n] = '0;
            for (int k = 0; k < NUM_SLOTS; k++) begin
                lane_spread[n] = lane_spread[n] ^ (slot_hit[k][n] ? slot_spread[k] : '0);
            end
        end
    end

    // The shift of stage 7 is summed here, per lane, from the word's first
    // symbol offset (0 to 9) and the lane's AM offset (0 to 31).
    always_ff @(posedge core_clk) begin
        s6_data <= s5_data;
        for (int n = 0; n < NUM_LANES; n++) begin
            s6_spread[n] <= lane_spread[n];
            s6_shift[n]  <= {2'b00, slot_offset} + {1'b0, pcs_am_offset[5*n +: 5]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            s6_valid <= '0;
        end else begin
            s6_valid <= s5_valid;
        end
    end

    // Each lane keeps its own copy of whether its word is applied and
    // whether its carry is void, so that the reset and alignment state
    // reach the 72 flops of a lane from a flop beside them. The copies are
    // kept apart in synthesis for that reason. A carry made void here reads
    // as zero in the next cycle, which is when the reset or loss of
    // alignment of this cycle would have cleared it.
    for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane_state
        (* keep *) always_ff @(posedge core_clk) begin
            s6_apply[n] <= ~core_rst & s5_aligned & aligned;
            s6_clear[n] <= core_rst | ~aligned;
        end
    end

    // ========================================================================
    // Stage 7: XOR and carry
    // ========================================================================

    // The field moves to bit 0 to 40 of a 72-bit mask. The shift is done
    // here rather than in stage 6 so that stage 6 holds 40 bits a lane.
    always_comb begin
        for (int n = 0; n < NUM_LANES; n++) begin
            lane_mask[n] = {{(MASK_BITS-SPREAD_BITS){1'b0}}, s6_spread[n]} << s6_shift[n];
            carry_now[n] = s6_clear[n] ? '0 : carry[n];
        end
    end

    // The carry holds bits 32 to 71 of earlier masks. It moves only with a
    // released word, waits through gaps while aligned, and is void as soon
    // as the block is not aligned.
    always_comb begin
        for (int n = 0; n < NUM_LANES; n++) begin
            lane_flip[n] = (s6_apply[n] & aligned) ? (lane_mask[n][LANE_BITS-1:0] ^ carry_now[n][LANE_BITS-1:0]) : '0;
        end
    end

    always_ff @(posedge core_clk) begin
        for (int n = 0; n < NUM_LANES; n++) begin
            s7_data[LANE_BITS*n +: LANE_BITS] <= s6_data[LANE_BITS*n +: LANE_BITS] ^ lane_flip[n];
            if (s6_apply[n]) begin
                carry[n] <= lane_mask[n][MASK_BITS-1:LANE_BITS]
                          ^ {{LANE_BITS{1'b0}}, carry_now[n][CARRY_BITS-1:LANE_BITS]};
            end else begin
                carry[n] <= carry_now[n];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            s7_valid <= '0;
        end else begin
            s7_valid <= s6_valid;
        end
    end

    // ========================================================================
    // Stage 8: east pins
    // ========================================================================

    // A lane leaves as zero whenever its valid bit is low, including in
    // the cycle in which a reset clears the valid bits.
    always_ff @(posedge core_clk) begin
        for (int n = 0; n < NUM_LANES; n++) begin
            out_data[LANE_BITS*n +: LANE_BITS] <= s7_data[LANE_BITS*n +: LANE_BITS]
                                                & {LANE_BITS{s7_valid[n] & ~core_rst}};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            out_valid <= '0;
        end else begin
            out_valid <= s7_valid;
        end
    end

endmodule
