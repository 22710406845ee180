// ----------------------------------------------------------------------------
// event_counter.sv : 32-bit saturating event counter with clear
// ----------------------------------------------------------------------------
module event_counter #(
    parameter int STEP_BITS = 4
) (
    input  logic                 core_clk,
    input  logic                 core_rst,
    input  logic                 clear,
    input  logic [STEP_BITS-1:0] step,
    output logic [31:0]          count
);

    logic [32:0] sum;

    assign sum = {1'b0, count} + 33'(step);

    always_ff @(posedge core_clk) begin
        if (core_rst || clear) begin
            count <= '0;
        end else if (sum[32]) begin
            count <= '1;
        end else begin
            count <= sum[31:0];
        end
    end

endmodule
