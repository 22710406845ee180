// ----------------------------------------------------------------------------
// einj_pkg.sv : shared sizes and marker constants
// ----------------------------------------------------------------------------
package einj_pkg;

    // lanes
    localparam int NUM_LANES   = 16;
    localparam int LANE_BITS   = 32;
    localparam int DATA_BITS   = NUM_LANES * LANE_BITS;

    // alignment markers, first bit received at bit 0
    localparam logic [23:0] AM_CM_LOW  = 24'h264A9A;
    localparam logic [23:0] AM_CM_HIGH = 24'hD9B565;
    localparam int          AM_COMPARE_BITS = 56;

    // UP0 by PCS lane, lane n at bits 8n+7..8n
    localparam logic [8*NUM_LANES-1:0] AM_UP0_TABLE = {
        8'hB4, 8'hD0, 8'h14, 8'h18, 8'h6C, 8'hFA, 8'h6B, 8'h60,
        8'h22, 8'h3D, 8'hF2, 8'hE1, 8'h5A, 8'h46, 8'h04, 8'hB6
    };

    function automatic logic [7:0] am_up0(input int lane);
        return AM_UP0_TABLE[8*lane +: 8];
    endfunction

    // deskew
    localparam int DESKEW_WORDS     = 128;
    localparam int MAX_LEAD_WORDS   = 124;
    localparam int MIN_AM_PERIOD    = 255;
    localparam int AM_PERIOD_BITS   = 20;

    // events
    localparam int EVENT_BITS       = 21;
    localparam int POSITION_BITS    = 10;
    localparam int SYMBOL_BITS      = 10;
    localparam int CODEWORD_SYMBOLS = 544;
    localparam int CARRY_BITS       = 40;
    localparam int MASK_BITS        = 72;

    // ring status codes
    localparam logic [7:0] STATUS_NONE        = 8'h00;
    localparam logic [7:0] STATUS_OK          = 8'h01;
    localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
    localparam logic [7:0] STATUS_REFUSED     = 8'h03;
    localparam logic [7:0] STATUS_IN_RESET    = 8'h04;
    localparam logic [7:0] STATUS_TIMEOUT     = 8'h05;

    // core answer to a request dropped by a reset
    localparam logic [1:0] RESPONSE_DROPPED   = 2'd0;

    localparam logic [31:0] BLOCK_ID = 32'h45494E4A;

endpackage
