// Downlink byte decoder.
//
// Fast commands are decoded straight from the byte on dl_data, and a
// configuration packet is collected six payload bits a byte. cmd_valid is
// high for the byte that completes a command, so the FIFO takes the command
// on the same clk_dl edge that samples that byte.
module dl_decoder (
    input             clk_dl,
    input             rst_n,
    input      [7:0]  dl_data,
    output            cmd_valid,
    output reg [28:0] cmd_data
);

localparam [2:0] IDLE = 3'd0;
localparam [2:0] ADDRESS = 3'd1;
localparam [2:0] DATA_UPPER = 3'd2;
localparam [2:0] DATA_MIDDLE = 3'd3;
localparam [2:0] DATA_LOWER = 3'd4;

reg [2:0] stage;
reg       write;
reg [4:0] address_high;
reg [5:0] address_low;
reg [5:0] data_upper;
reg [5:0] data_middle;

wire [5:0] payload = dl_data[5:0];
wire       is_accept = dl_data[7:4] == 4'b0100;
wire       is_counter_reset = dl_data == 8'h50;
wire       is_first = dl_data[7:6] == 2'b11;
wire       is_next = dl_data[7:6] == 2'b10;
wire       read_done = is_next & (stage == ADDRESS) & ~write;
wire       write_done = is_next & (stage == DATA_LOWER);

// command word
assign cmd_valid = is_accept | is_counter_reset | read_done | write_done;

always @* begin
    if (is_accept)
        cmd_data = {2'b00, 23'd0, dl_data[3:0]};
    else if (is_counter_reset)
        cmd_data = {2'b01, 27'd0};
    else if (write_done)
        cmd_data = {2'b11, address_high, address_low, data_upper, data_middle, payload[5:2]};
    else
        cmd_data = {2'b10, address_high, payload, 16'd0};
end

// packet state
always @(posedge clk_dl or negedge rst_n) begin
    if (!rst_n) begin
        stage <= IDLE;
        write <= 1'b0;
        address_high <= 5'd0;
        address_low <= 6'd0;
        data_upper <= 6'd0;
        data_middle <= 6'd0;
    end else if (is_first) begin
        stage <= ADDRESS;
        write <= payload[5];
        address_high <= payload[4:0];
    end else if (is_next) begin
        case (stage)
            ADDRESS: begin
                address_low <= payload;
                stage <= write ? DATA_UPPER : IDLE;
            end
            DATA_UPPER: begin
                data_upper <= payload;
                stage <= DATA_MIDDLE;
            end
            DATA_MIDDLE: begin
                data_middle <= payload;
                stage <= DATA_LOWER;
            end
            default: begin
                stage <= IDLE;
            end
        endcase
    end
end

endmodule
