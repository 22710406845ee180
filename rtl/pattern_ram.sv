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

    logic        enable_q;
    logic        write_q;
    logic [7:0]  row_q;
    logic [63:0] wdata_q;

    // The banks sit at the die edge, about 100 um from the engine, so every
    // macro input comes from a flop placed beside the bank. A row requested
    // in cycle x is read at the end of x + 1 and its data is valid in x + 2.
    always_ff @(posedge core_clk) begin
        enable_q <= enable;
        write_q  <= write;
        row_q    <= row;
        wdata_q  <= wdata;
    end

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (row_q),
        .we_in   (write_q),
        .wd_in   (wdata_q),
        .clk     (core_clk),
        .ce_in   (enable_q)
    );

endmodule
