// ----------------------------------------------------------------------------
// reset_ctrl.sv : reset synchronizers and distribution for both domains
// ----------------------------------------------------------------------------
module reset_ctrl (
    input  logic core_clk,
    input  logic ring_clk,
    input  logic core_rst_n,
    input  logic ring_rst_n,
    input  logic test_mode,
    output logic core_rst,
    output logic ring_rst,
    output logic core_handshake_rst,
    output logic ring_handshake_rst
);

    logic core_reset_in_core;
    logic ring_reset_in_core;
    logic ring_reset_in_ring;
    logic core_reset_in_ring;

    logic core_rst_stage_q;
    logic core_rst_q;
    logic ring_copy_stage_q;
    logic ring_copy_q;
    logic ring_rst_q;
    logic core_copy_q;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    reset_sync u_core_in_core (
        .clk       (core_clk),
        .reset_n   (core_rst_n),
        .test_mode (test_mode),
        .reset     (core_reset_in_core)
    );

    reset_sync u_ring_in_core (
        .clk       (core_clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset_in_core)
    );

    reset_sync u_ring_in_ring (
        .clk       (ring_clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset_in_ring)
    );

    reset_sync u_core_in_ring (
        .clk       (ring_clk),
        .reset_n   (core_rst_n),
        .test_mode (test_mode),
        .reset     (core_reset_in_ring)
    );

    // ========================================================================
    // Core domain, two stages
    // ========================================================================

    always_ff @(posedge core_clk) begin
        core_rst_stage_q  <= core_reset_in_core;
        core_rst_q        <= core_rst_stage_q;
        ring_copy_stage_q <= ring_reset_in_core;
        ring_copy_q       <= ring_copy_stage_q;
    end

    assign core_rst           = core_rst_q;
    assign core_handshake_rst = core_rst_q | ring_copy_q;

    // ========================================================================
    // Ring domain, one stage
    // ========================================================================

    always_ff @(posedge ring_clk) begin
        ring_rst_q  <= ring_reset_in_ring;
        core_copy_q <= core_reset_in_ring;
    end

    assign ring_rst           = ring_rst_q;
    assign ring_handshake_rst = ring_rst_q | core_copy_q;

endmodule
