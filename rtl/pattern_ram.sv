// ----------------------------------------------------------------------------
// pattern_ram.sv : one 256x64 pattern bank
// ----------------------------------------------------------------------------
module pattern_ram (
    input  logic        core_clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  row,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (row),
        .we_in   (write),
        .wd_in   (wdata),
        .clk     (core_clk),
        .ce_in   (enable)
    );

endmodule
