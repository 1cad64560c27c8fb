// Hit counter as it is inserted into the released top's netlist. Every input
// is a net of the released netlist, and reply_next replaces the D inputs of
// u_regs.reply_top_data. A read of 8'h0E or 8'h0F finds released_next at 0,
// since those addresses decode to no register in release 1.0, so an OR with
// the counter's read value gives the reply of release 1.1.
module hit_counter_patch (
    input         clk_core,
    input         rst_n,
    input         stage_write,
    input         stage_read,
    input  [10:0] stage_address,
    input  [4:0]  stage_data,
    input         frame_sent,
    input  [23:0] frame_hits,
    input  [15:0] released_next,
    output [15:0] reply_next
);

localparam [10:0] ADDR_CLEAR = 11'h00C;
localparam [10:0] ADDR_HIT_SELECT = 11'h00E;
localparam [10:0] ADDR_HIT_COUNT = 11'h00F;

wire clear = stage_write & (stage_address == ADDR_CLEAR);
wire hit_select_write = stage_write & (stage_address == ADDR_HIT_SELECT);

reg  [4:0]  hit_select;
reg  [15:0] hit_count;
wire [31:0] hit_lines = {8'd0, frame_hits};
wire        hit = frame_sent & hit_lines[hit_select];

always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
        hit_select <= 5'd0;
        hit_count <= 16'd0;
    end else if (hit_select_write) begin
        hit_select <= stage_data;
        hit_count <= 16'd0;
    end else if (clear) begin
        hit_count <= {15'd0, hit};
    end else if (hit & ~&hit_count) begin
        hit_count <= hit_count + 16'd1;
    end
end

// read
wire read_select = stage_read & (stage_address == ADDR_HIT_SELECT);
wire read_count = stage_read & (stage_address == ADDR_HIT_COUNT);

assign reply_next = released_next | ({16{read_select}} & {11'd0, hit_select}) | ({16{read_count}} & hit_count);

endmodule
