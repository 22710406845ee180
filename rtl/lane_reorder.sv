// ----------------------------------------------------------------------------
// lane_reorder.sv : lane crossbar into PCS lane order, stage 5
// ----------------------------------------------------------------------------
module lane_reorder
    import einj_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst,

    // stage 4, west lane order
    input  logic [511:0] s4_data,
    input  logic [15:0]  s4_valid,
    input  logic         s4_release,

    // west lane of each PCS lane, 4 bits per PCS lane
    input  logic [63:0]  pcs_select,

    // stage 5
    output logic [511:0] s5_data,
    output logic [15:0]  s5_valid,
    output logic         s5_aligned
);

    logic [15:0]  source [NUM_LANES];
    logic [511:0] ordered;

    // ========================================================================
    // Crossbar
    // ========================================================================

    // Released words take the map built at alignment and pass-through words
    // keep their lane. Released words have equal valid bits, so the valid
    // bits never move.
    always_comb begin
        for (int n = 0; n < NUM_LANES; n++) begin
            for (int l = 0; l < NUM_LANES; l++) begin
                source[n][l] = s4_release ? (pcs_select[4*n +: 4] == 4'(l)) : (n == l);
            end
        end
    end

    always_comb begin
        ordered = '0;
        for (int n = 0; n < NUM_LANES; n++) begin
            for (int l = 0; l < NUM_LANES; l++) begin
                ordered[32*n +: 32] = ordered[32*n +: 32] | (source[n][l] ? s4_data[32*l +: 32] : 32'd0);
            end
        end
    end

    // ========================================================================
    // Stage 5
    // ========================================================================

    always_ff @(posedge core_clk) begin
        s5_data <= ordered;
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            s5_valid   <= '0;
            s5_aligned <= 1'b0;
        end else begin
            s5_valid   <= s4_valid;
            s5_aligned <= s4_release;
        end
    end

endmodule
