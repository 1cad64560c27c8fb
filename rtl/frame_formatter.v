// Frame formatter: frame header (crossing number and hit map) and the output
// register. The crossing number is counted again here from the delayed
// crossing starts and counter resets, so it needs no wide delay line.
module frame_formatter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_lock_start,
    input  wire        head_frame_start,
    input  wire        head_counter_reset,
    input  wire        out_frame_start,
    input  wire [1:0]  out_phase,
    input  wire [23:0] hit_map,
    input  wire [59:0] pulses,
    output reg  [11:0] head_crossing,
    output reg  [23:0] head_hits,
    output reg  [31:0] trg_data,
    output reg         trg_first
);

    // header
    reg [11:0] crossing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing <= 12'd0;
            head_crossing <= 12'd0;
            head_hits <= 24'd0;
        end else if (head_lock_start) begin
            crossing <= 12'd0;
        end else if (head_frame_start) begin
            crossing <= head_counter_reset ? 12'd0 : crossing + 12'd1;
            head_crossing <= crossing;
            head_hits <= hit_map;
        end
    end

    // output words
    reg         sending;
    wire        send = sending | out_frame_start;
    wire [95:0] frame = {head_crossing, head_hits, pulses};
    reg  [31:0] word;

    always @(*) begin
        case (out_phase)
            2'd0: word = frame[95:64];
            2'd1: word = frame[63:32];
            default: word = frame[31:0];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            trg_data <= 32'd0;
            trg_first <= 1'b0;
        end else begin
            sending <= send;
            trg_data <= send ? word : 32'd0;
            trg_first <= send & (out_phase == 2'd0);
        end
    end

endmodule
