// ----------------------------------------------------------------------------
// group_map.sv : table rows and word geometry of each codeword group
// ----------------------------------------------------------------------------
module group_map (
    input  logic                 core_clk,
    input  logic                 core_rst,
    input  logic                 four_way,
    input  logic [19:0]          am_period_taken,
    input  logic                 map_reset,
    input  logic                 am_step,
    input  logic [2:0]           current_tag,

    output logic [7:0][8:0]      map_row,
    output logic [7:0][5:0]      map_length,
    output logic [7:0]           map_known,
    output logic [7:0][4:0]      map_offset,
    output logic [7:0]           map_blocked,
    output logic [7:0]           map_straddle
);

    // Group g of an AM period starts at AM-relative lane bit 340W x g, and
    // the group that an AM word cuts short ends before that word. Each
    // group takes one table row for every released word that it touches,
    // so a word that holds the end of one group and the start of the next
    // has two rows. The map runs three groups ahead of the tracker, one
    // group a cycle, in the tags that the fill and the table use. A group's
    // first row is set when the map moves onto it, and its number of rows
    // one step later, when the map has found where the next group starts;
    // map_known marks the groups whose rows and length are both set.

    logic                four_way_q;
    logic [19:0]         am_period_q;
    logic [2:0]          frontier;
    logic [19:0]         word          [8];
    logic [10:0]         group_end;
    logic [5:0]          next_words;
    logic [4:0]          next_offset;
    logic [20:0]         next_word;
    logic                at_am;
    logic                exact;
    logic [2:0]          relative;
    logic                extend;

    // The AM spacing can change while lanes are locked, and each lane takes
    // it at its expected marker for the period that the marker starts.
    // am_period_taken holds the spacing that the lanes last took, and the
    // map takes it as each AM word is released, after the last lane's
    // marker of that word and well before it maps the end of the period.
    // The next marker of any lane comes at least AM_PERIOD - 124 words
    // after the last one, so the value is the one taken for this AM word.
    always_ff @(posedge core_clk) begin
        four_way_q <= four_way;
        if (map_reset || am_step) begin
            am_period_q <= am_period_taken;
        end
    end

    // ========================================================================
    // Next group
    // ========================================================================

    assign group_end   = {6'd0, map_offset[frontier]} + (four_way_q ? 11'd1360 : 11'd680);
    assign next_words  = group_end[10:5];
    assign next_offset = group_end[4:0];
    // The sum takes one bit more than AM_PERIOD, so that the last whole
    // group of a period of up to 2^20 - 1 words still reaches the AM word.
    assign next_word   = {1'b0, word[frontier]} + 21'(next_words);
    assign at_am       = (next_word >= {1'b0, am_period_q});
    assign exact       = (next_word == {1'b0, am_period_q}) & (next_offset == 5'd0);

    assign relative = frontier - current_tag;
    assign extend   = ~relative[2] & (relative != 3'd3);

    always_ff @(posedge core_clk) begin
        if (core_rst || map_reset) begin
            frontier        <= '0;
            word[0]         <= '0;
            map_row[0]      <= '0;
            map_offset[0]   <= '0;
            map_blocked[0]  <= 1'b0;
            map_known       <= '0;
            map_length      <= '0;
            map_straddle    <= '0;
        end else if (extend) begin
            frontier <= frontier + 3'd1;
            map_known[frontier]        <= 1'b1;
            map_known[frontier + 3'd1] <= 1'b0;
            if (at_am) begin
                word[frontier + 3'd1]         <= '0;
                map_offset[frontier + 3'd1]   <= '0;
                map_blocked[frontier + 3'd1]  <= ~exact;
                map_length[frontier]          <= 6'(am_period_q - word[frontier]);
                map_straddle[frontier]        <= 1'b0;
                map_row[frontier + 3'd1]      <= map_row[frontier] + 9'(am_period_q - word[frontier]);
            end else begin
                word[frontier + 3'd1]         <= next_word[19:0];
                map_offset[frontier + 3'd1]   <= next_offset;
                map_blocked[frontier + 3'd1]  <= 1'b0;
                map_length[frontier]          <= next_words + 6'(next_offset != 5'd0);
                map_straddle[frontier]        <= (next_offset != 5'd0);
                map_row[frontier + 3'd1]      <= map_row[frontier] + 9'(next_words) + 9'(next_offset != 5'd0);
            end
        end
    end

endmodule
