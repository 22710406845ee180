// ----------------------------------------------------------------------------
// sync_bit.sv : two-flop synchronizer for one bit
// ----------------------------------------------------------------------------
module sync_bit (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta_q;
    logic sync_q;

    // No reset: while either side of the handshake is held in reset the
    // source is held low, and the stages settle long before the release.
    always_ff @(posedge clk) begin
        meta_q <= d;
        sync_q <= meta_q;
    end

    assign q = sync_q;

endmodule
