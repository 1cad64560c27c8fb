// Readout packet builder. The fetch side takes a window from the accept
// queue, reads the requested frame's crossing number for the header and
// then the window's frames one at a time into the read data register. The
// send side writes the packets word by word, with a reply packet between
// event packets, and the fetch side moves on to the next window while the
// last frame of a packet is being sent.
module readout_builder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [10:0] head_first,
    input  wire [2:0]  head_before,
    input  wire [3:0]  head_frames,
    input  wire [3:0]  head_missing,
    input  wire [3:0]  fill,
    input  wire [15:0] events,
    input  wire        dropped_flag,
    input  wire [10:0] frame_count,
    input  wire        buffer_write,
    input  wire        frame_pending,
    input  wire        number_pending,
    input  wire        frame_capture,
    input  wire [95:0] read_data,
    input  wire [11:0] read_crossing,
    input  wire        reply_valid,
    input  wire [10:0] reply_addr,
    input  wire [15:0] reply_data,
    output wire        pop,
    output wire        held,
    output wire        started,
    output wire        read_frame,
    output wire        read_number,
    output wire [8:0]  read_addr,
    output wire        fill_zero,
    output reg  [15:0] ro_data,
    output reg         ro_valid,
    output reg         ro_first,
    output wire        reply_busy,
    output reg         marked
);

    // fetch side
    reg        fetch_active;
    reg        fetch_started;
    reg [10:0] fetch_index;
    reg [3:0]  fetch_left;
    reg [3:0]  fetch_missing;
    reg        number_wanted;
    reg [8:0]  number_addr;
    reg        frame_full;

    // send side
    reg        event_mode;
    reg        reply_mode;
    reg [1:0]  header_step;
    reg [2:0]  frame_word;
    reg [3:0]  send_left;
    reg        last_frame;
    reg        last_reply;

    wire take = event_mode & (header_step == 2'd3) & (frame_word == 3'd0);
    wire frame_free = ~frame_full | take;

    // window taken from the queue
    assign pop = (fill != 4'd0)
               & (~fetch_active
                  | ((fetch_left == 4'd0) & ~frame_pending & fetch_started
                     & (~event_mode | last_frame)));

    // The overwritten flag leaves in word 0, before the window is read, so it
    // is decided here: the oldest present frame's age plus w + 2, the most
    // that the ages grow until the newest frame is read at one frame written
    // a crossing, must stay under 512.
    wire [10:0] present_first = head_first + {7'd0, head_missing};
    wire [10:0] age = frame_count - 11'd1 - present_first;
    wire [11:0] age_at_end = {1'b0, age} + {8'd0, head_frames} + 12'd2;
    wire        overwritten = (head_missing < head_frames) & (age_at_end[11:9] != 3'd0);
    wire        number_missing = head_missing > {1'b0, head_before};
    wire [10:0] number_index = head_first + {8'd0, head_before};

    assign held = fetch_active & ~fetch_started;

    // reads and zero frames
    assign read_number = fetch_active & number_wanted & ~buffer_write;
    assign read_frame = fetch_active & (fetch_left != 4'd0) & (fetch_missing == 4'd0) & frame_free
                      & ~frame_pending & ~buffer_write & ~read_number;
    assign fill_zero = fetch_active & (fetch_left != 4'd0) & (fetch_missing != 4'd0) & frame_free
                     & ~frame_pending;
    assign read_addr = read_number ? number_addr : fetch_index[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_index <= 11'd0;
            fetch_left <= 4'd0;
            fetch_missing <= 4'd0;
            number_wanted <= 1'b0;
            number_addr <= 9'd0;
            frame_full <= 1'b0;
            marked <= 1'b0;
        end else begin
            marked <= pop & ((head_missing != 4'd0) | overwritten);
            if (pop) begin
                fetch_active <= 1'b1;
                fetch_index <= head_first;
                fetch_left <= head_frames;
                fetch_missing <= head_missing;
                number_wanted <= ~number_missing;
                number_addr <= number_index[8:0];
            end else begin
                if (read_number)
                    number_wanted <= 1'b0;
                if (read_frame | fill_zero) begin
                    fetch_index <= fetch_index + 11'd1;
                    fetch_left <= fetch_left - 4'd1;
                end
                if (fill_zero)
                    fetch_missing <= fetch_missing - 4'd1;
            end
            if (pop)
                frame_full <= 1'b0;
            else if (frame_capture | fill_zero)
                frame_full <= 1'b1;
            else if (take)
                frame_full <= 1'b0;
        end
    end

    // packet header, clocked only on a pop
    wire        header_clk;
    reg  [15:0] header_event;
    reg         header_missing;
    reg         header_overwritten;
    reg  [3:0]  header_frames;
    reg         header_zero;

    clock_gate u_header_gate (
        .clk(clk),
        .enable(pop),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_event <= 16'd0;
            header_missing <= 1'b0;
            header_overwritten <= 1'b0;
            header_frames <= 4'd0;
            header_zero <= 1'b0;
        end else if (pop) begin
            header_event <= events - {12'd0, fill};
            header_missing <= head_missing != 4'd0;
            header_overwritten <= overwritten;
            header_frames <= head_frames;
            header_zero <= number_missing;
        end
    end

    // reply buffer
    reg         reply_full;
    wire        reply_clk;
    wire        reply_load = reply_valid & ~reply_full;
    reg  [10:0] reply_addr_q;
    reg  [15:0] reply_data_q;

    clock_gate u_reply_gate (
        .clk(clk),
        .enable(reply_load),
        .test_enable(scan_en),
        .gated_clk(reply_clk)
    );

    always @(posedge reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_addr_q <= 11'd0;
            reply_data_q <= 16'd0;
        end else if (reply_load) begin
            reply_addr_q <= reply_addr;
            reply_data_q <= reply_data;
        end
    end

    assign reply_busy = reply_full;

    // packet start
    wire event_ready = fetch_active & ~fetch_started & ~number_wanted & ~number_pending & frame_full;
    wire start_free = ~event_mode & ~reply_mode & ~ro_valid;
    // After a reply, a waiting window goes next even while its first frame is
    // still being read, so that at most one reply stands between two event packets.
    wire event_waiting = held | (fill != 4'd0);
    wire start_reply = start_free & reply_full & ~(last_reply & event_waiting);
    wire start_event = start_free & ~start_reply & event_ready;

    assign started = start_event;

    // send side
    reg [79:0] send_data;
    wire       send_clk;

    clock_gate u_send_gate (
        .clk(clk),
        .enable(event_mode),
        .test_enable(scan_en),
        .gated_clk(send_clk)
    );

    always @(posedge send_clk or negedge rst_n) begin
        if (!rst_n) begin
            send_data <= 80'd0;
        end else if (event_mode) begin
            if (take)
                send_data <= read_data[79:0];
            else
                send_data <= {send_data[63:0], 16'd0};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_mode <= 1'b0;
            reply_mode <= 1'b0;
            header_step <= 2'd0;
            frame_word <= 3'd0;
            send_left <= 4'd0;
            last_frame <= 1'b0;
            last_reply <= 1'b0;
            fetch_started <= 1'b0;
            reply_full <= 1'b0;
            ro_data <= 16'd0;
            ro_valid <= 1'b0;
            ro_first <= 1'b0;
        end else begin
            if (reply_load)
                reply_full <= 1'b1;
            if (pop)
                fetch_started <= 1'b0;
            ro_first <= start_reply | start_event;
            if (~event_mode & ~reply_mode) begin
                ro_valid <= start_reply | start_event;
                if (start_reply) begin
                    ro_data <= {5'b11000, reply_addr_q};
                    reply_mode <= 1'b1;
                    last_reply <= 1'b1;
                end else if (start_event) begin
                    ro_data <= {2'b10, dropped_flag, header_missing, header_overwritten,
                                7'd0, header_frames};
                    event_mode <= 1'b1;
                    header_step <= 2'd1;
                    send_left <= header_frames;
                    last_frame <= 1'b0;
                    last_reply <= 1'b0;
                    fetch_started <= 1'b1;
                end else begin
                    ro_data <= 16'd0;
                end
            end else if (reply_mode) begin
                ro_valid <= 1'b1;
                ro_data <= reply_data_q;
                reply_full <= 1'b0;
                reply_mode <= 1'b0;
            end else begin
                ro_valid <= 1'b1;
                if (header_step == 2'd1) begin
                    ro_data <= header_event;
                    header_step <= 2'd2;
                end else if (header_step == 2'd2) begin
                    ro_data <= header_zero ? 16'd0 : {4'd0, read_crossing};
                    header_step <= 2'd3;
                    frame_word <= 3'd0;
                end else if (take) begin
                    ro_data <= read_data[95:80];
                    send_left <= send_left - 4'd1;
                    last_frame <= send_left == 4'd1;
                    frame_word <= 3'd1;
                end else begin
                    ro_data <= send_data[79:64];
                    if (frame_word == 3'd5) begin
                        frame_word <= 3'd0;
                        if (send_left == 4'd0)
                            event_mode <= 1'b0;
                    end else begin
                        frame_word <= frame_word + 3'd1;
                    end
                end
            end
        end
    end

endmodule
