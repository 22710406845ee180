// ----------------------------------------------------------------------------
// icg_model.v : behavioural clock gate for gate-level simulation
// ----------------------------------------------------------------------------

// The kit's model latches through a UDP whose delayed inputs only its
// specify block drives, so gate-level runs take this one instead.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;

    // Transparent while the clock is low
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule
