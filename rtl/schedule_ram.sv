// ----------------------------------------------------------------------------
// schedule_ram.sv : 256x32 schedule table
// ----------------------------------------------------------------------------
module schedule_ram (
    input  logic        core_clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  row,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    fakeram7_256x32 u_macro (
        .rd_out  (rdata),
        .addr_in (row),
        .we_in   (write),
        .wd_in   (wdata),
        .clk     (core_clk),
        .ce_in   (enable)
    );

endmodule
