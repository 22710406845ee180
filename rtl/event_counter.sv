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

    // The step is added to the low bits only, at least as many as the
    // step has, and their carry enters the upper bits as an increment,
    // whose carries are prefix ANDs of registered bits.
    localparam int LOW  = (STEP_BITS > 8) ? STEP_BITS : 8;
    localparam int HIGH = 32 - LOW;

    logic [LOW:0]    low_sum;
    logic [HIGH-1:0] high_count;
    logic [HIGH-1:0] high_carry;
    logic            high_full;

    assign low_sum    = {1'b0, count[LOW-1:0]} + (LOW+1)'(step);
    assign high_count = count[31:LOW];

    // Prefix AND of the upper bits in five doubling levels, written out so
    // that synthesis keeps it logarithmic rather than a ripple chain.
    always_comb begin
        logic [HIGH-1:0] prefix;
        prefix = high_count;
        for (int level = 0; level < 5; level++) begin
            logic [HIGH-1:0] next;
            next = prefix;
            for (int i = 0; i < HIGH; i++) begin
                if (i >= (1 << level)) begin
                    next[i] = prefix[i] & prefix[i - (1 << level)];
                end
            end
            prefix = next;
        end
        high_carry = {prefix[HIGH-2:0], 1'b1};
    end

    assign high_full = &high_count;

    always_ff @(posedge core_clk) begin
        if (core_rst || clear) begin
            count <= '0;
        end else if (low_sum[LOW] && high_full) begin
            count <= '1;
        end else if (low_sum[LOW]) begin
            count <= {high_count ^ high_carry, low_sum[LOW-1:0]};
        end else begin
            count <= {high_count, low_sum[LOW-1:0]};
        end
    end

endmodule
