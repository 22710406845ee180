// ----------------------------------------------------------------------------
// raglan_einj.sv : RS-FEC symbol-error injector slice, top level
// ----------------------------------------------------------------------------
module raglan_einj #(
    parameter int NUM_SLOTS = 8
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

endmodule
