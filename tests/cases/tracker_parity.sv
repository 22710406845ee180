// ----------------------------------------------------------------------------
// tracker_parity.sv : even start offsets after reset, tracker property
// ----------------------------------------------------------------------------

    // Every start offset is even once the tracker has been reset, because
    // reset, hold and a cut AM load even offsets and a step adds 8 or
    // takes 2. Bit 0 of an offset is then never 1.
    logic seen_reset = 1'b0;

    always_ff @(posedge core_clk) begin
        if (core_rst)
            seen_reset <= 1'b1;
    end

    always_comb begin
        if (seen_reset)
            assert (offset[0][0] == PARITY && offset[1][0] == PARITY && offset[2][0] == PARITY);
    end
