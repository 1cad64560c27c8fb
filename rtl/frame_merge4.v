// Merges two sorted lists of four candidates into the top four, largest
// first, list a first on equal values. Every pair is compared once. Because
// both lists are sorted, the candidates of the other list that go before a
// given one form a thermometer code, and its slot is found from two adjacent
// bits of that code instead of from a count. A low b_valid empties list b.
module frame_merge4 (
    input  wire [63:0] a,
    input  wire [63:0] b,
    input  wire        b_valid,
    output wire [63:0] out
);

    wire [15:0] item_a [0:3];
    wire [15:0] item_b [0:3];

    genvar i;
    genvar j;
    genvar s;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_item
            assign item_a[i] = a[16*i+15:16*i];
            assign item_b[i] = b[16*i+15:16*i];
        end
    endgenerate

    // a_ahead[i][j]: a[i] goes before b[j]
    wire [3:0] a_ahead [0:3];
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_row
            for (j = 0; j < 4; j = j + 1) begin : g_col
                assign a_ahead[i][j] = (item_a[i] >= item_b[j]) | ~b_valid;
            end
        end
    endgenerate

    // slot select: a[i] takes slot s when exactly s-i of list b go before it,
    // b[j] takes slot s when exactly s-j of list a go before it
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            wire [15:0] from_a [0:3];
            wire [15:0] from_b [0:3];
            for (i = 0; i < 4; i = i + 1) begin : g_pick
                if (i > s) begin : g_none
                    assign from_a[i] = 16'd0;
                    assign from_b[i] = 16'd0;
                end else if (i == s) begin : g_first
                    assign from_a[i] = {16{a_ahead[i][0]}} & item_a[i];
                    assign from_b[i] = {16{~a_ahead[0][i]}} & item_b[i];
                end else begin : g_later
                    assign from_a[i] = {16{~a_ahead[i][s-i-1] & a_ahead[i][s-i]}} & item_a[i];
                    assign from_b[i] = {16{a_ahead[s-i-1][i] & ~a_ahead[s-i][i]}} & item_b[i];
                end
            end
            assign out[16*s+15:16*s] = from_a[0] | from_a[1] | from_a[2] | from_a[3]
                                     | from_b[0] | from_b[1] | from_b[2] | from_b[3];
        end
    endgenerate

endmodule
