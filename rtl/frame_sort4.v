// Sorts four candidates, largest first, the lower input first on equal
// values. A candidate is {found, energy[9:0], ~channel[4:0]}, so that the
// lower channel is the larger on equal energies and an empty slot is zero.
// Each candidate's rank is counted from one level of comparators and
// selects its output slot.
module frame_sort4 (
    input  wire [63:0] in,
    output wire [63:0] out
);

    wire [15:0] item [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_item
            assign item[i] = in[16*i+15:16*i];
        end
    endgenerate

    // ahead_ij: candidate i goes before candidate j (i < j)
    wire ahead_01 = item[0] >= item[1];
    wire ahead_02 = item[0] >= item[2];
    wire ahead_03 = item[0] >= item[3];
    wire ahead_12 = item[1] >= item[2];
    wire ahead_13 = item[1] >= item[3];
    wire ahead_23 = item[2] >= item[3];

    // ranks
    wire [1:0] rank [0:3];
    assign rank[0] = {1'b0, ~ahead_01} + {1'b0, ~ahead_02} + {1'b0, ~ahead_03};
    assign rank[1] = {1'b0, ahead_01} + {1'b0, ~ahead_12} + {1'b0, ~ahead_13};
    assign rank[2] = {1'b0, ahead_02} + {1'b0, ahead_12} + {1'b0, ~ahead_23};
    assign rank[3] = {1'b0, ahead_03} + {1'b0, ahead_13} + {1'b0, ahead_23};

    // slot select
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            assign out[16*s+15:16*s] = ({16{rank[0] == s}} & item[0])
                                     | ({16{rank[1] == s}} & item[1])
                                     | ({16{rank[2] == s}} & item[2])
                                     | ({16{rank[3] == s}} & item[3]);
        end
    endgenerate

endmodule
