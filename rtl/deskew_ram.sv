// ----------------------------------------------------------------------------
// deskew_ram.sv : 128x64 register file of one deskew pair
// ----------------------------------------------------------------------------
module deskew_ram (
    input  logic        clk,

    // write port
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,

    // read port, data valid in the cycle after the address
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    // Rows are always written whole, so every mask bit is set.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
