// ----------------------------------------------------------------------------
// fakeregfile_128x64.v : behavioural model of the 128x64 register file
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [63:0] wdata_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wmask_in,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire        wclk,
    input  wire        rclk
);

    reg [63:0] mem [0:127];

    // ========================================================================
    // Write port
    // ========================================================================

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // ========================================================================
    // Read port
    // ========================================================================

    // The address is sampled at the edge and the data follows it. The write
    // above lands after this read, so a row written at the same edge reads
    // back its old contents.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
