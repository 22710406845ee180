// ----------------------------------------------------------------------------
// table_row.sv : one slot table row, kept in way order
// ----------------------------------------------------------------------------
module table_row #(
    parameter int NUM_SLOTS = 8
) (
    input  logic                       core_clk,
    input  logic                       queue_clk,
    input  logic                       clear,
    input  logic                       write,
    input  logic [1:0]                 way,
    input  logic [NUM_SLOTS-1:0]       match,
    input  logic [18*NUM_SLOTS-1:0]    fresh,
    output logic [6:0]                 count,
    output logic [18*NUM_SLOTS-1:0]    entry
);

    // A slot is {value, lane, symbol index, way}, 18 bits. The events that
    // match this row are merged behind the stored events of their way or a
    // lower one, and those pushed past the last slot are only counted.

    /* verilator no_inline_module */

    localparam int NS        = NUM_SLOTS;
    localparam int SLOT_BITS = $clog2(NS + 1);

    logic [SLOT_BITS-1:0] added;
    logic [SLOT_BITS-1:0] below;
    logic [17:0]          incoming [NS];
    logic [17:0]          merged   [NS];
    logic [7:0]           sum;

    // Matching events, packed down
    always_comb begin
        logic [SLOT_BITS-1:0] index;
        index = '0;
        for (int m = 0; m < NS; m++) begin
            incoming[m] = '0;
        end
        for (int i = 0; i < NS; i++) begin
            for (int m = 0; m < NS; m++) begin
                if (match[i] && (index == SLOT_BITS'(m))) begin
                    incoming[m] = fresh[18*i +: 18];
                end
            end
            index = index + SLOT_BITS'(match[i]);
        end
        added = index;
    end

    // Stored events of a way up to this one
    always_comb begin
        below = '0;
        for (int k = 0; k < NS; k++) begin
            if ((7'(k) < count) && (entry[18*k +: 2] <= way)) begin
                below = SLOT_BITS'(k + 1);
            end
        end
    end

    always_comb begin
        for (int k = 0; k < NS; k++) begin
            merged[k] = entry[18*k +: 18];
            if (SLOT_BITS'(k) >= below) begin
                for (int m = 0; m < NS; m++) begin
                    if ((k == int'(below) + m) && (m < int'(added))) begin
                        merged[k] = incoming[m];
                    end
                end
                for (int j = 0; j < NS; j++) begin
                    if ((k == j + int'(added)) && (j >= int'(below)) && (added != '0)) begin
                        merged[k] = entry[18*j +: 18];
                    end
                end
            end
        end
    end

    assign sum = 8'(count) + 8'(added);

    always_ff @(posedge core_clk) begin
        if (clear) begin
            count <= '0;
        end else if (write) begin
            count <= sum[7] ? 7'd127 : sum[6:0];
        end
    end

    always_ff @(posedge queue_clk) begin
        if (write && (added != '0)) begin
            for (int k = 0; k < NS; k++) begin
                entry[18*k +: 18] <= merged[k];
            end
        end
    end

endmodule
