// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------
module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset
);

    logic meta_q;
    logic sync_q;

    // Asserted at once, released on the second clock edge. These are the
    // only flops of the block with an asynchronous reset, so they are not
    // scan flops and test_mode bypasses them.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    assign reset = test_mode ? !reset_n : !sync_q;

endmodule
