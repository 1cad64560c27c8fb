// Fast-command alignment. A command is held in one of two slots, for the
// next crossing start or the one after, chosen by its arrival phase plus
// CMD_OFFSET. A command for a slot that is already taken is dropped as a
// collision. A command for the next start may apply at the same edge.
module frame_command_align (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       locked,
    input  wire [1:0] phase,
    input  wire       crossing_start,
    input  wire       cmd_fast_valid,
    input  wire       cmd_fast_reset,
    input  wire [3:0] cmd_delay,
    input  wire [1:0] cmd_offset,
    output wire       apply_reset,
    output wire       apply_accept,
    output wire [3:0] apply_delay,
    output reg  [1:0] last_phase,
    output reg        collision
);

    reg       next_valid;
    reg       next_reset;
    reg [3:0] next_delay;
    reg       after_valid;
    reg       after_reset;
    reg [3:0] after_delay;

    // target slot
    wire       command = cmd_fast_valid & locked;
    wire [2:0] sum = {1'b0, phase} + {1'b0, cmd_offset};
    wire       to_next = command & (sum < 3'd3);
    wire       to_after = command & ~(sum < 3'd3);

    // slots merged with the arriving command
    wire       merged_next_valid = next_valid | to_next;
    wire       merged_next_reset = next_valid ? next_reset : cmd_fast_reset;
    wire [3:0] merged_next_delay = next_valid ? next_delay : cmd_delay;
    wire       merged_after_valid = after_valid | to_after;
    wire       merged_after_reset = after_valid ? after_reset : cmd_fast_reset;
    wire [3:0] merged_after_delay = after_valid ? after_delay : cmd_delay;

    assign apply_reset = crossing_start & merged_next_valid & merged_next_reset;
    assign apply_accept = crossing_start & merged_next_valid & ~merged_next_reset;
    assign apply_delay = merged_next_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_reset <= 1'b0;
            next_delay <= 4'd0;
            after_valid <= 1'b0;
            after_reset <= 1'b0;
            after_delay <= 4'd0;
            last_phase <= 2'd0;
            collision <= 1'b0;
        end else begin
            collision <= (to_next & next_valid) | (to_after & after_valid);
            if (command)
                last_phase <= phase;
            if (crossing_start) begin
                next_valid <= merged_after_valid;
                next_reset <= merged_after_reset;
                next_delay <= merged_after_delay;
                after_valid <= 1'b0;
                after_reset <= 1'b0;
                after_delay <= 4'd0;
            end else begin
                next_valid <= merged_next_valid;
                next_reset <= merged_next_reset;
                next_delay <= merged_next_delay;
                after_valid <= merged_after_valid;
                after_reset <= merged_after_reset;
                after_delay <= merged_after_delay;
            end
        end
    end

endmodule
