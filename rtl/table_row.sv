// ----------------------------------------------------------------------------
// table_row.sv : one slot table row, kept in way order
// ----------------------------------------------------------------------------
module table_row #(
    parameter int NUM_SLOTS  = 8,
    parameter int COUNT_BITS = 9
) (
    input  logic                       core_clk,
    input  logic                       queue_clk,
    input  logic                       clear,
    input  logic                       four_way,
    input  logic                       write,
    input  logic [1:0]                 way,
    input  logic [NUM_SLOTS-1:0]       match,
    input  logic [16*NUM_SLOTS-1:0]    fresh,
    output logic [COUNT_BITS-1:0]      count,
    output logic [16*NUM_SLOTS-1:0]    entry
);

    // A slot is {value, lane, symbol index}, 16 bits, and its way is the
    // low bits of its PCS lane. The events that
    // match this row are merged behind the stored events of their way or a
    // lower one, and those pushed past the last slot are only counted.

    /* verilator no_inline_module */

    localparam int NS        = NUM_SLOTS;
    localparam int SLOT_BITS = $clog2(NS + 1);

    logic [SLOT_BITS-1:0] added;
    logic [SLOT_BITS-1:0] first;
    logic [SLOT_BITS-1:0] below;
    logic [15:0]          merged   [NS];
    logic [COUNT_BITS:0]  sum;

    // The matching events are consecutive in the row set, which the table
    // orders by word.
    always_comb begin
        added = '0;
        first = '0;
        for (int i = NS - 1; i >= 0; i--) begin
            added = added + SLOT_BITS'(match[i]);
            if (match[i]) begin
                first = SLOT_BITS'(i);
            end
        end
    end

    // Stored events of a way up to this one
    always_comb begin
        below = '0;
        for (int k = 0; k < NS; k++) begin
            logic [1:0] stored_way;
            stored_way = four_way ? entry[16*k + 2 +: 2] : {1'b0, entry[16*k + 2]};
            if ((COUNT_BITS'(k) < count) && (stored_way <= way)) begin
                below = SLOT_BITS'(k + 1);
            end
        end
    end

    always_comb begin
        for (int k = 0; k < NS; k++) begin
            int fresh_index;
            int stored_index;
            fresh_index  = int'(first) + k - int'(below);
            stored_index = k - int'(added);
            merged[k]    = entry[16*k +: 16];
            if (k >= int'(below) + int'(added)) begin
                for (int j = 0; j < NS; j++) begin
                    if (j == stored_index) begin
                        merged[k] = entry[16*j +: 16];
                    end
                end
            end else if (k >= int'(below)) begin
                for (int i = 0; i < NS; i++) begin
                    if (i == fresh_index) begin
                        merged[k] = fresh[16*i +: 16];
                    end
                end
            end
        end
    end

    // The count covers every event that the load bound of the interface
    // specification (section 3.3) can bring to one word, and saturates.
    assign sum = (COUNT_BITS+1)'(count) + (COUNT_BITS+1)'(added);

    always_ff @(posedge core_clk) begin
        if (clear) begin
            count <= '0;
        end else if (write) begin
            count <= sum[COUNT_BITS] ? '1 : sum[COUNT_BITS-1:0];
        end
    end

    always_ff @(posedge queue_clk) begin
        if (write && (added != '0)) begin
            for (int k = 0; k < NS; k++) begin
                entry[16*k +: 16] <= merged[k];
            end
        end
    end

endmodule
