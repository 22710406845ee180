// ----------------------------------------------------------------------------
// codeword_tracker.sv : lane symbols that start in each released word
// ----------------------------------------------------------------------------
module codeword_tracker (
    input  logic            core_clk,
    input  logic            core_rst,
    input  logic            four_way,

    // released word in stage 3
    input  logic            hold,
    input  logic            advance,
    input  logic            am,
    output logic            am_cut,

    // starts of the next three words, and the codeword after an AM cut
    output logic [2:0][2:0] start_tag,
    output logic [2:0][7:0] start_symbol,
    output logic [3:0]      start_offset,
    output logic [2:0]      cut_tag,

    // codeword of the next start after this cycle
    output logic [2:0]      next_tag
);

    logic            four_way_q;
    logic [2:0][2:0] tag;
    logic [2:0][7:0] symbol;
    logic [2:0][3:0] offset;

    logic [2:0][2:0] tag_d;
    logic [2:0][7:0] symbol_d;
    logic [2:0][3:0] offset_d;

    logic [2:0]      step_tag;
    logic [7:0]      step_symbol;
    logic [3:0]      step_offset;
    logic [8:0]      step_sum;
    logic [7:0]      group_symbols;
    logic            four_starts;
    logic [2:0]      am_tag;
    logic            at_boundary;
    logic            group_unstarted;

    // Static configuration, copied beside its loads
    always_ff @(posedge core_clk) begin
        four_way_q <= four_way;
    end

    // ========================================================================
    // One word of symbols
    // ========================================================================

    // A word starts four symbols when its first one is at bit 0 or 1, else
    // three. The last word's next start is stepped on, wrapping at 34W
    // symbols into the next group.
    assign group_symbols = four_way_q ? 8'd136 : 8'd68;
    assign four_starts   = (offset[2] <= 4'd1);
    assign step_sum      = {1'b0, symbol[2]} + (four_starts ? 9'd4 : 9'd3);

    always_comb begin
        if (step_sum >= {1'b0, group_symbols}) begin
            step_symbol = 8'(step_sum - {1'b0, group_symbols});
            step_tag    = tag[2] + 3'd1;
        end else begin
            step_symbol = step_sum[7:0];
            step_tag    = tag[2];
        end
    end

    assign step_offset = four_starts ? (offset[2] + 4'd8) : (offset[2] - 4'd2);

    // ========================================================================
    // Alignment marker words
    // ========================================================================

    // Group 0 starts at the first bit of every AM. An AM at a group boundary
    // changes nothing. An AM inside a group cuts it short, and its codeword
    // number moves on unless no symbol of the group has started yet. Both
    // tests are registered with the next start.
    assign am_cut = am & ~at_boundary;
    assign am_tag = group_unstarted ? tag[0] : (tag[0] + 3'd1);

    // ========================================================================
    // Next state
    // ========================================================================

    always_comb begin
        tag_d    = tag;
        symbol_d = symbol;
        offset_d = offset;
        if (hold) begin
            tag_d    = '0;
            symbol_d = {8'd7, 8'd4, 8'd0};
            offset_d = {4'd6, 4'd8, 4'd0};
        end else if (advance && am_cut) begin
            tag_d    = {am_tag, am_tag, am_tag};
            symbol_d = {8'd10, 8'd7, 8'd4};
            offset_d = {4'd4, 4'd6, 4'd8};
        end else if (advance) begin
            tag_d    = {step_tag, tag[2], tag[1]};
            symbol_d = {step_symbol, symbol[2], symbol[1]};
            offset_d = {step_offset, offset[2], offset[1]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            tag             <= '0;
            symbol          <= {8'd7, 8'd4, 8'd0};
            offset          <= {4'd6, 4'd8, 4'd0};
            at_boundary     <= 1'b1;
            group_unstarted <= 1'b1;
        end else begin
            tag             <= tag_d;
            symbol          <= symbol_d;
            offset          <= offset_d;
            at_boundary     <= (symbol_d[0] == 8'd0) & (offset_d[0] == 4'd0);
            group_unstarted <= (symbol_d[0] == 8'd0);
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    assign start_tag    = tag;
    assign start_symbol = symbol;
    assign cut_tag      = am_tag;
    assign start_offset = offset[0];
    assign next_tag     = tag_d[0];

endmodule
