// Merges two sorted lists of four candidates into the top four, largest
// first, list a first on equal values. Every pair is compared once, and each
// candidate's rank is its place in its own list plus the candidates of the
// other list that go before it.
module frame_merge4 (
    input  wire [63:0] a,
    input  wire [63:0] b,
    output wire [63:0] out
);

    wire [15:0] item_a [0:3];
    wire [15:0] item_b [0:3];

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_item
            assign item_a[i] = a[16*i+15:16*i];
            assign item_b[i] = b[16*i+15:16*i];
        end
    endgenerate

    // a_ahead[4*i+j]: a[i] goes before b[j]
    wire [15:0] a_ahead;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_row
            for (j = 0; j < 4; j = j + 1) begin : g_col
                assign a_ahead[4*i+j] = item_a[i] >= item_b[j];
            end
        end
    endgenerate

    // ranks
    wire [2:0] rank_a [0:3];
    wire [2:0] rank_b [0:3];
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_rank
            localparam [2:0] PLACE = i;
            assign rank_a[i] = PLACE + {2'b00, ~a_ahead[4*i]} + {2'b00, ~a_ahead[4*i+1]}
                             + {2'b00, ~a_ahead[4*i+2]} + {2'b00, ~a_ahead[4*i+3]};
            assign rank_b[i] = PLACE + {2'b00, a_ahead[i]} + {2'b00, a_ahead[4+i]}
                             + {2'b00, a_ahead[8+i]} + {2'b00, a_ahead[12+i]};
        end
    endgenerate

    // slot select
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            assign out[16*s+15:16*s] = ({16{rank_a[0] == s}} & item_a[0])
                                     | ({16{rank_a[1] == s}} & item_a[1])
                                     | ({16{rank_a[2] == s}} & item_a[2])
                                     | ({16{rank_a[3] == s}} & item_a[3])
                                     | ({16{rank_b[0] == s}} & item_b[0])
                                     | ({16{rank_b[1] == s}} & item_b[1])
                                     | ({16{rank_b[2] == s}} & item_b[2])
                                     | ({16{rank_b[3] == s}} & item_b[3]);
        end
    endgenerate

endmodule
