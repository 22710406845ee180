// ----------------------------------------------------------------------------
// raglan_einj.sv : RS-FEC symbol-error injector slice, top level
// ----------------------------------------------------------------------------
module raglan_einj
    import einj_pkg::*;
#(
    parameter int NUM_SLOTS = 4
) (
    // core clock and reset
    input  logic         core_clk,
    input  logic         core_rst_n,

    // west lanes
    input  logic [511:0] in_data,
    input  logic [15:0]  in_valid,

    // east lanes
    output logic [511:0] out_data,
    output logic [15:0]  out_valid,

    // register ring
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_valid,
    input  logic [2:0]   ring_node_id,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // resets
    logic         core_rst;
    logic         ring_rst;
    logic         core_handshake_rst;
    logic         ring_handshake_rst;

    // lane lock
    logic [511:0] s2_data;
    logic [15:0]  s2_valid;
    logic [15:0]  s2_am;
    logic [15:0]  lane_locked;
    logic [15:0]  period_take;
    logic [63:0]  lane_number;
    logic [79:0]  lane_am_offset;

    // deskew
    logic [15:0]  lane_hold;
    logic [15:0]  lane_am;
    logic [111:0] lane_lead;
    logic [15:0]  lane_quiet;
    logic         buffering;
    logic         start_armed;
    logic         restart;
    logic [7:0]   read_index;
    logic         s3_release;
    logic         s4_release;
    logic         s3_am;
    logic [63:0]  pcs_select;
    logic         aligned;
    logic         aligning;
    logic [79:0]  pcs_am_offset;
    logic         skew_error;
    logic         lane_id_error;
    logic [7:0]   max_lead;
    logic [511:0] s4_data;
    logic [15:0]  s4_valid;

    // reorder
    logic [511:0] s5_data;
    logic [15:0]  s5_valid;
    logic         s5_aligned;

    // configuration
    logic [19:0]  am_period;
    logic         inject_enable;
    logic         four_way;
    logic [31:0]  sched_start;
    logic         max_lead_clear;
    logic [2:0]   count_clear;

    // event path status
    logic         inject_active;
    logic         inject_busy;
    logic [31:0]  count_applied;
    logic [31:0]  count_over_slots;
    logic [31:0]  count_late;

    // table port
    logic         table_request;
    logic         table_write;
    logic [2:0]   table_select;
    logic [7:0]   table_row;
    logic [63:0]  table_wdata;
    logic         table_done;
    logic [63:0]  table_rdata;

    // request handshake
    logic         request_toggle;
    logic [15:0]  request_address;
    logic [31:0]  request_wdata;
    logic         request_write;
    logic         response_toggle;
    logic [31:0]  response_rdata;
    logic [1:0]   response_status;

    // ========================================================================
    // Resets
    // ========================================================================

    reset_ctrl u_reset_ctrl (
        .core_clk           (core_clk),
        .ring_clk           (ring_clk),
        .core_rst_n         (core_rst_n),
        .ring_rst_n         (ring_rst_n),
        .test_mode          (test_mode),
        .core_rst           (core_rst),
        .ring_rst           (ring_rst),
        .core_handshake_rst (core_handshake_rst),
        .ring_handshake_rst (ring_handshake_rst)
    );

    // ========================================================================
    // Lane lock, stages 1 and 2
    // ========================================================================

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
        lane_lock u_lane_lock (
            .core_clk    (core_clk),
            .core_rst    (core_rst),
            .scan_en     (scan_en),
            .in_data     (in_data[32*lane +: 32]),
            .in_valid    (in_valid[lane]),
            .am_period   (am_period),
            .period_take (period_take[lane]),
            .s2_data     (s2_data[32*lane +: 32]),
            .s2_valid    (s2_valid[lane]),
            .s2_am       (s2_am[lane]),
            .locked      (lane_locked[lane]),
            .lane_number (lane_number[4*lane +: 4]),
            .am_offset   (lane_am_offset[5*lane +: 5])
        );
    end

    // ========================================================================
    // Deskew, stages 3 and 4
    // ========================================================================

    for (genvar pair = 0; pair < NUM_LANES / 2; pair++) begin : gen_pair
        deskew_pair u_deskew_pair (
            .core_clk    (core_clk),
            .core_rst    (core_rst),
            .scan_en     (scan_en),
            .s2_data     (s2_data[64*pair +: 64]),
            .s2_valid    (s2_valid[2*pair +: 2]),
            .s2_am       (s2_am[2*pair +: 2]),
            .lane_locked (lane_locked[2*pair +: 2]),
            .buffering   (buffering),
            .start_armed (start_armed),
            .restart     (restart),
            .read_index  (read_index),
            .s3_release  (s3_release),
            .lane_hold   (lane_hold[2*pair +: 2]),
            .lane_am     (lane_am[2*pair +: 2]),
            .lane_lead   (lane_lead[14*pair +: 14]),
            .lane_quiet  (lane_quiet[2*pair +: 2]),
            .s4_data     (s4_data[64*pair +: 64]),
            .s4_valid    (s4_valid[2*pair +: 2])
        );
    end

    deskew_ctrl u_deskew_ctrl (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .lane_locked    (lane_locked),
        .lane_number    (lane_number),
        .lane_am_offset (lane_am_offset),
        .lane_hold      (lane_hold),
        .lane_am        (lane_am),
        .lane_lead      (lane_lead),
        .lane_quiet     (lane_quiet),
        .buffering      (buffering),
        .start_armed    (start_armed),
        .restart        (restart),
        .read_index     (read_index),
        .s3_release     (s3_release),
        .s4_release     (s4_release),
        .pcs_select     (pcs_select),
        .s3_am          (s3_am),
        .aligned        (aligned),
        .aligning       (aligning),
        .pcs_am_offset  (pcs_am_offset),
        .skew_error     (skew_error),
        .lane_id_error  (lane_id_error),
        .max_lead_clear (max_lead_clear),
        .max_lead       (max_lead)
    );

    // ========================================================================
    // Lane reorder, stage 5
    // ========================================================================

    lane_reorder u_lane_reorder (
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .s4_data    (s4_data),
        .s4_valid   (s4_valid),
        .s4_release (s4_release),
        .pcs_select (pcs_select),
        .s5_data    (s5_data),
        .s5_valid   (s5_valid),
        .s5_aligned (s5_aligned)
    );

    // ========================================================================
    // Event path, slot choice at stage 5 and stages 6 to 8
    // ========================================================================

    logic [NUM_SLOTS-1:0]    slot_valid;
    logic [10*NUM_SLOTS-1:0] slot_value;
    logic [4*NUM_SLOTS-1:0]  slot_lane;
    logic [2*NUM_SLOTS-1:0]  slot_symbol;
    logic [3:0]              slot_offset;

    event_engine #(
        .NUM_SLOTS (NUM_SLOTS)
    ) u_event_engine (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .s3_release       (s3_release),
        .s3_am            (s3_am),
        .aligned          (aligned),
        .inject_enable    (inject_enable),
        .four_way         (four_way),
        .am_period        (am_period),
        .sched_start      (sched_start),
        .period_take      (period_take),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_row        (table_row),
        .table_wdata      (table_wdata),
        .table_done       (table_done),
        .table_rdata      (table_rdata),
        .inject_active    (inject_active),
        .inject_busy      (inject_busy),
        .count_clear      (count_clear),
        .count_applied    (count_applied),
        .count_over_slots (count_over_slots),
        .count_late       (count_late),
        .slot_valid       (slot_valid),
        .slot_value       (slot_value),
        .slot_lane        (slot_lane),
        .slot_symbol      (slot_symbol),
        .slot_offset      (slot_offset)
    );

    symbol_steer #(
        .NUM_SLOTS (NUM_SLOTS)
    ) u_symbol_steer (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .aligned       (aligned),
        .s5_data       (s5_data),
        .s5_valid      (s5_valid),
        .s5_aligned    (s5_aligned),
        .pcs_am_offset (pcs_am_offset),
        .slot_valid    (slot_valid),
        .slot_value    (slot_value),
        .slot_lane     (slot_lane),
        .slot_symbol   (slot_symbol),
        .slot_offset   (slot_offset),
        .out_data      (out_data),
        .out_valid     (out_valid)
    );

    // ========================================================================
    // Registers and ring
    // ========================================================================

    reg_bank #(
        .NUM_SLOTS (NUM_SLOTS)
    ) u_reg_bank (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .core_handshake_rst (core_handshake_rst),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .request_write      (request_write),
        .response_toggle    (response_toggle),
        .response_rdata     (response_rdata),
        .response_status    (response_status),
        .am_period          (am_period),
        .inject_enable      (inject_enable),
        .four_way           (four_way),
        .sched_start        (sched_start),
        .max_lead_clear     (max_lead_clear),
        .count_clear        (count_clear),
        .lane_locked        (lane_locked),
        .lane_number        (lane_number),
        .lane_am_offset     (lane_am_offset),
        .aligned            (aligned),
        .aligning           (aligning),
        .skew_error         (skew_error),
        .lane_id_error      (lane_id_error),
        .max_lead           (max_lead),
        .inject_active      (inject_active),
        .inject_busy        (inject_busy),
        .count_applied      (count_applied),
        .count_over_slots   (count_over_slots),
        .count_late         (count_late),
        .table_request      (table_request),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_row          (table_row),
        .table_wdata        (table_wdata),
        .table_done         (table_done),
        .table_rdata        (table_rdata)
    );

    ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst           (ring_rst),
        .ring_handshake_rst (ring_handshake_rst),
        .ring_node_id       (ring_node_id),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .request_write      (request_write),
        .response_toggle    (response_toggle),
        .response_rdata     (response_rdata),
        .response_status    (response_status)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // The chains are stitched after placement, which also gates each output
    // with test_mode.
    assign scan_out = '0;

endmodule
