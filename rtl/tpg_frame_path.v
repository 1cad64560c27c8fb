// Frame path of the top: sample distribution, phase and crossing count, fast
// commands, the top-four sorter and frame formatter, the primitive buffer and
// the readout. A five-bit tag (lock start, crossing start, counter reset,
// phase) leaves the input stage with every sample word and travels beside the
// data, so each later stage knows the crossing and phase of what it holds.
module tpg_frame_path (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         rst_input_n,
    input  wire         scan_en,
    input  wire [103:0] smp_data,
    input  wire         smp_mark,
    output wire [103:0] part_smp,
    output wire [1:0]   part_phase,
    input  wire [7:0]   cand_found,
    input  wire [79:0]  cand_energy,
    output wire [31:0]  trg_data,
    output wire         trg_first,
    output wire [15:0]  ro_data,
    output wire         ro_valid,
    output wire         ro_first,
    input  wire         cmd_fast_valid,
    input  wire         cmd_fast_reset,
    input  wire [3:0]   cmd_delay,
    input  wire [8:0]   trig_latency,
    input  wire [2:0]   win_before,
    input  wire [2:0]   win_after,
    input  wire [1:0]   cmd_offset,
    input  wire         reply_valid,
    input  wire [10:0]  reply_addr,
    input  wire [15:0]  reply_data,
    output wire         reply_busy,
    output wire         locked,
    output wire [1:0]   last_phase,
    output wire [11:0]  crossing,
    output wire [15:0]  events,
    output wire         evt_dropped,
    output wire         evt_marked,
    output wire         evt_mark_error,
    output wire         evt_collision,
    output wire         frame_sent,
    output wire [23:0]  frame_hits
);

    // Cycles from the load of part_smp to the load of the partitions'
    // cand_found register. The tag taps below follow from it.
    localparam PARTITION_DELAY = 7;
    localparam CAPTURE_TAP = PARTITION_DELAY + 1;
    localparam LIST_TAP = PARTITION_DELAY + 3;
    localparam HEAD_TAP = PARTITION_DELAY + 4;
    localparam OUT_TAP = PARTITION_DELAY + 5;

    // input stage and command alignment
    wire [1:0]  phase_next;
    wire        crossing_start;
    wire        lock_start;
    wire        crossing_full;
    wire [10:0] crossing_index;
    wire [9:0]  crossing_count;
    wire        apply_reset;
    wire        apply_accept;
    wire [3:0]  apply_delay;

    frame_input_stage u_input (
        .clk(clk_core),
        .rst_n(rst_input_n),
        .smp_data(smp_data),
        .smp_mark(smp_mark),
        .counter_reset(apply_reset),
        .part_smp(part_smp),
        .phase(part_phase),
        .locked(locked),
        .phase_next(phase_next),
        .crossing_start(crossing_start),
        .lock_start(lock_start),
        .crossing_full(crossing_full),
        .crossing(crossing),
        .crossing_index(crossing_index),
        .crossing_count(crossing_count),
        .mark_error(evt_mark_error)
    );

    frame_command_align u_align (
        .clk(clk_core),
        .rst_n(rst_n),
        .locked(locked),
        .phase(part_phase),
        .crossing_start(crossing_start),
        .cmd_fast_valid(cmd_fast_valid),
        .cmd_fast_reset(cmd_fast_reset),
        .cmd_delay(cmd_delay),
        .cmd_offset(cmd_offset),
        .apply_reset(apply_reset),
        .apply_accept(apply_accept),
        .apply_delay(apply_delay),
        .last_phase(last_phase),
        .collision(evt_collision)
    );

    // tag delay line
    reg [4:0] tag [0:OUT_TAP];

    integer t;
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            for (t = 0; t <= OUT_TAP; t = t + 1)
                tag[t] <= 5'd0;
        end else begin
            tag[0] <= {lock_start, crossing_start, apply_reset, phase_next};
            for (t = 1; t <= OUT_TAP; t = t + 1)
                tag[t] <= tag[t-1];
        end
    end

    wire [4:0] capture_tag = tag[CAPTURE_TAP];
    wire [4:0] head_tag = tag[HEAD_TAP];
    wire [4:0] out_tag = tag[OUT_TAP];

    // The phase tests of the list tap are registered one stage early, so that
    // they reach the merge comparators straight from a flop.
    reg list_second;
    reg list_third;

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            list_second <= 1'b0;
            list_third <= 1'b0;
        end else begin
            list_second <= tag[LIST_TAP-1][1:0] == 2'd1;
            list_third <= tag[LIST_TAP-1][1:0] == 2'd2;
        end
    end

    // sorter and formatter
    wire [23:0] hit_map;
    wire [59:0] pulses;
    wire [11:0] head_crossing;
    wire [23:0] head_hits;

    frame_sorter u_sorter (
        .clk(clk_core),
        .rst_n(rst_n),
        .cand_found(cand_found),
        .cand_energy(cand_energy),
        .capture_phase(capture_tag[1:0]),
        .list_second(list_second),
        .list_third(list_third),
        .frame_start(out_tag[3]),
        .hit_map(hit_map),
        .pulses(pulses)
    );

    frame_formatter u_formatter (
        .clk(clk_core),
        .rst_n(rst_n),
        .head_lock_start(head_tag[4]),
        .head_frame_start(head_tag[3]),
        .head_counter_reset(head_tag[2]),
        .out_frame_start(out_tag[3]),
        .out_phase(out_tag[1:0]),
        .hit_map(hit_map),
        .pulses(pulses),
        .head_crossing(head_crossing),
        .head_hits(head_hits),
        .trg_data(trg_data),
        .trg_first(trg_first)
    );

    // sent frames' hit maps, for the hit counter
    assign frame_sent = out_tag[3];
    assign frame_hits = head_hits;

    // accept queue
    wire        pop;
    wire        held;
    wire        started;
    wire [10:0] head_first;
    wire [2:0]  head_before;
    wire [3:0]  head_frames;
    wire [3:0]  head_missing;
    wire [3:0]  fill;
    wire        dropped_flag;
    wire [9:0]  next_count = (crossing_count == 10'd1023) ? crossing_count : crossing_count + {9'd0, crossing_full};

    accept_queue u_queue (
        .clk(clk_core),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .apply(apply_accept),
        .delay(apply_delay),
        .index(crossing_index + {10'd0, crossing_full}),
        .count(next_count),
        .trig_latency(trig_latency),
        .win_before(win_before),
        .win_after(win_after),
        .pop(pop),
        .held(held),
        .started(started),
        .head_first(head_first),
        .head_before(head_before),
        .head_frames(head_frames),
        .head_missing(head_missing),
        .fill(fill),
        .events(events),
        .dropped(evt_dropped),
        .dropped_flag(dropped_flag)
    );

    // primitive buffer and readout
    wire        buffer_write;
    wire        read_frame;
    wire        read_number;
    wire [8:0]  read_addr;
    wire        fill_zero;
    wire [10:0] frame_count;
    wire        frame_pending;
    wire        number_pending;
    wire        frame_capture;
    wire [95:0] read_data;
    wire [11:0] read_crossing;

    frame_buffer u_buffer (
        .clk(clk_core),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .frame_start(out_tag[3]),
        .lock_start(out_tag[4]),
        .write(buffer_write),
        .head_crossing(head_crossing),
        .head_hits(head_hits),
        .pulses(pulses),
        .read_frame(read_frame),
        .read_number(read_number),
        .read_addr(read_addr),
        .fill_zero(fill_zero),
        .frame_count(frame_count),
        .frame_pending(frame_pending),
        .number_pending(number_pending),
        .frame_capture(frame_capture),
        .read_data(read_data),
        .read_crossing(read_crossing)
    );

    readout_builder u_readout (
        .clk(clk_core),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .head_first(head_first),
        .head_before(head_before),
        .head_frames(head_frames),
        .head_missing(head_missing),
        .fill(fill),
        .events(events),
        .dropped_flag(dropped_flag),
        .frame_count(frame_count),
        .buffer_write(buffer_write),
        .frame_pending(frame_pending),
        .number_pending(number_pending),
        .frame_capture(frame_capture),
        .read_data(read_data),
        .read_crossing(read_crossing),
        .reply_valid(reply_valid),
        .reply_addr(reply_addr),
        .reply_data(reply_data),
        .pop(pop),
        .held(held),
        .started(started),
        .read_frame(read_frame),
        .read_number(read_number),
        .read_addr(read_addr),
        .fill_zero(fill_zero),
        .ro_data(ro_data),
        .ro_valid(ro_valid),
        .ro_first(ro_first),
        .reply_busy(reply_busy),
        .marked(evt_marked)
    );

endmodule
