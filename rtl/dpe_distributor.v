// Input stream distributor

module dpe_distributor (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         core_ready_rst_n,
    input  wire         core_port_rst_n,
    input  wire [5:0]   link_rst_n,
    input  wire         scan_en,

    input  wire [255:0] s_axis_tdata,
    input  wire [2:0]   s_axis_tdest,
    input  wire [1:0]   s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output wire [5:0]   s_axis_dest_ready,

    input  wire [2:0]   range_shift,
    input  wire [15:0]  splat_confidence,
    input  wire [15:0]  sample_confidence,

    output reg          setup_request,
    output reg  [4:0]   setup_tx,
    output reg  [4:0]   setup_ty,
    output reg          setup_slot,
    output reg          setup_new_frame,
    input  wire         setup_done,
    input  wire [31:0]  a0x,
    input  wire [31:0]  a0y,
    input  wire [31:0]  a0z,
    input  wire [31:0]  dux,
    input  wire [31:0]  duy,
    input  wire [31:0]  duz,
    input  wire [31:0]  dvx,
    input  wire [31:0]  dvy,
    input  wire [31:0]  dvz,
    input  wire [47:0]  ttx,
    input  wire [47:0]  tty,
    input  wire [47:0]  ttz,

    output wire         bad_destination,

    output wire [5:0]   dist_valid,
    output wire [383:0] dist_data,
    output wire [5:0]   dist_last,
    input  wire [5:0]   dist_credit
);

    localparam ENGINES   = 6;
    localparam DEPTH     = 10;
    localparam CREDITS   = 8;
    localparam BEAT_BITS = 258;

    // Stagger of first tiles, in core cycles per engine
    localparam [12:0] STAGGER     = 13'd1100;
    localparam [12:0] STAGGER_END = 13'd5500;

    localparam [1:0] HEADER_IDLE  = 2'd0;
    localparam [1:0] HEADER_WAIT  = 2'd1;
    localparam [1:0] HEADER_SEND  = 2'd2;
    localparam [1:0] HEADER_FETCH = 2'd3;

    // Input handshake
    reg  tready_q;
    wire accept = s_axis_tvalid & s_axis_tready;

    assign s_axis_tready = tready_q & core_port_rst_n;

    // Input register
    // Every port goes to this register alone. The data take the port in every
    // cycle with s_axis_tvalid high, and only in_valid_q looks at the ready.
    // The header and last flags are kept twice, once for the 60 buffer
    // entries and once for the control logic.
    reg         in_valid_q;
    reg [255:0] in_data_q;
    reg [2:0]   in_dest_q;
    reg         in_header_q;
    reg         in_first_q;
    reg         in_last_q;
    reg         stored_header_q;
    reg         stored_last_q;
    wire        in_clk;

    cell_clock_gate u_in_gate (
        .clk         (core_clk),
        .enable      (s_axis_tvalid),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        in_data_q       <= s_axis_tdata;
        in_dest_q       <= s_axis_tdest;
        in_header_q     <= s_axis_tuser[0];
        in_first_q      <= s_axis_tuser[1];
        in_last_q       <= s_axis_tlast;
        stored_header_q <= s_axis_tuser[0];
        stored_last_q   <= s_axis_tlast;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= accept;
        end
    end

    wire in_bad = in_dest_q[2] & in_dest_q[1];

    wire [BEAT_BITS-1:0] beat_in = {stored_last_q, stored_header_q, in_data_q};

    // Bad destination event, held two cycles for the register clock
    reg [1:0] bad_event_q;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            bad_event_q <= 2'b00;
        end else begin
            bad_event_q <= {bad_event_q[0], in_valid_q & in_bad};
        end
    end

    assign bad_destination = |bad_event_q;

    // Frame numbers
    // Each header takes the number of its frame in stream order. The header
    // unit lets through headers of the newest frame at setup, of the frame
    // before it, and of the next frame once no header of the frame before is
    // left, so setup never needs more than two frames at once.
    reg  [2:0] stream_frame_q;
    reg  [2:0] setup_frame_q;
    wire       in_frame_header = in_valid_q & in_header_q & ~in_bad;
    wire [2:0] header_frame    = in_first_q ? stream_frame_q + 3'd1 : stream_frame_q;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            stream_frame_q <= 3'd0;
        end else if (in_frame_header) begin
            stream_frame_q <= header_frame;
        end
    end

    // Stagger timer, started by the first header of a frame
    // The header is seen in the input register, a cycle after it was taken.
    // The count reads 0 in that cycle, and the register runs a step behind.
    reg  [12:0] timer_q;
    wire        frame_started = in_frame_header & in_first_q;
    wire [12:0] stagger_count = frame_started ? 13'd0 : timer_q;
    wire [12:0] timer_step    = (stagger_count != STAGGER_END) ? stagger_count + 13'd1 : stagger_count;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            timer_q <= STAGGER_END;
        end else begin
            timer_q <= timer_step;
        end
    end

    // Header unit state
    reg [1:0]  header_state_q;
    reg [2:0]  owner_q;
    reg [3:0]  header_beat_q;
    reg [2:0]  round_robin_q;
    reg [15:0] tile_number_q;
    reg [6:0]  count_q;

    // Per-engine signals seen by the header unit
    wire [ENGINES-1:0] header_wanted;
    wire [ENGINES-1:0] credit_ok;
    wire [ENGINES*18-1:0] head_fields;
    wire [ENGINES-1:0] waiting;
    wire [ENGINES*3-1:0] waiting_frame;
    wire [ENGINES-1:0] count_room;
    wire [ENGINES-1:0] count_full;
    reg  [ENGINES-1:0] header_allowed;
    reg  [ENGINES-1:0] allowed_q;
    reg  [ENGINES-1:0] frame_next_q;
    reg                pick_valid;
    reg  [2:0]         pick;

    // Credit of the header's engine, worked out a cycle ahead
    // The owner does not change from the pick to the end of the header, so
    // the register stands for credit_ok[owner_q] whenever a header is sent.
    wire [ENGINES-1:0] credit_next_ok;
    reg                owner_credit_q;

    always @(posedge core_clk) begin
        owner_credit_q <= credit_next_ok[owner_q];
    end

    wire header_sending  = (header_state_q == HEADER_SEND) & owner_credit_q;
    wire header_finished = header_sending & (header_beat_q == 4'd8);

    // Header state of the next cycle, for the engines' own decodes
    wire next_send = ((header_state_q == HEADER_WAIT) & setup_done)
                   | ((header_state_q == HEADER_SEND) & ~header_finished);
    wire next_last = (header_state_q == HEADER_SEND)
                   & (header_sending ? (header_beat_q == 4'd7) : (header_beat_q == 4'd8));

    // Header words, registered a beat ahead
    // The word of the next beat is chosen while the present one is sent, so
    // that the output registers beside the engines take it from a register
    // and not through the beat select across the spine.
    wire        header_load = (header_state_q == HEADER_WAIT) & setup_done;
    wire [3:0]  next_beat   = header_beat_q + 4'd1;
    wire [63:0] first_word  = {sample_confidence, splat_confidence, 6'd0, range_shift, count_q, tile_number_q};
    reg  [63:0] next_word;
    reg  [63:0] header_word_q;

    always @(*) begin
        case (next_beat)
            4'd1:    next_word = {a0y, a0x};
            4'd2:    next_word = {dux, a0z};
            4'd3:    next_word = {duz, duy};
            4'd4:    next_word = {dvy, dvx};
            4'd5:    next_word = {32'd0, dvz};
            4'd6:    next_word = {{16{ttx[47]}}, ttx};
            4'd7:    next_word = {{16{tty[47]}}, tty};
            default: next_word = {{16{ttz[47]}}, ttz};
        endcase
    end

    always @(posedge core_clk) begin
        if (header_load) begin
            header_word_q <= first_word;
        end else if (header_sending) begin
            header_word_q <= next_word;
        end
    end

    // Per-engine buffers and conversion
    genvar e;
    genvar i;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine

            // Discard after reset up to the next header
            reg  discard_q;
            wire for_engine = in_valid_q & (in_dest_q == e);
            wire store      = for_engine & (~discard_q | in_header_q);

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    discard_q <= 1'b1;
                end else if (for_engine && in_header_q) begin
                    discard_q <= 1'b0;
                end
            end

            // Header waiting for setup, and its frame
            // A tile is longer than the buffer, so a buffer holds one header
            // at most.
            reg       waiting_q;
            reg       settled_q;
            reg [2:0] frame_q;
            wire      picked_here = (header_state_q == HEADER_IDLE) & pick_valid & (pick == e);

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    waiting_q <= 1'b0;
                    settled_q <= 1'b0;
                end else begin
                    if (store && in_header_q) begin
                        waiting_q <= 1'b1;
                    end else if (picked_here) begin
                        waiting_q <= 1'b0;
                    end
                    settled_q <= waiting_q & ~picked_here;
                end
                if (store && in_header_q) begin
                    frame_q <= header_frame;
                end
            end

            assign waiting[e]              = waiting_q;
            assign waiting_frame[3*e +: 3] = frame_q;

            // Buffer entries, each clocked only when written
            reg  [3:0] write_ptr_q;
            reg  [3:0] read_ptr_q;
            reg  [3:0] fill_q;
            wire [BEAT_BITS-1:0] entry_data [0:DEPTH-1];

            for (i = 0; i < DEPTH; i = i + 1) begin : entry
                wire entry_clk;
                reg  [BEAT_BITS-1:0] data_q;

                cell_clock_gate u_gate (
                    .clk         (core_clk),
                    .enable      (store & (write_ptr_q == i)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    data_q <= beat_in;
                end

                assign entry_data[i] = data_q;
            end

            // Head of the buffer
            wire [BEAT_BITS-1:0] head        = entry_data[read_ptr_q];
            wire                 head_valid  = fill_q != 4'd0;
            wire                 head_header = head[256];
            wire                 head_last   = head[257];

            // Header ready for the pick, registered
            // Register the flag so that the pick does not wait on the head
            // select of the buffer. A header stays at the head and settled
            // until it is picked, so the flag is only a cycle late, and it
            // falls while the unit waits for setup, long before it is idle.
            reg wanted_q;

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    wanted_q <= 1'b0;
                end else begin
                    wanted_q <= head_valid & head_header & settled_q & allowed_q[e];
                end
            end

            assign header_wanted[e]        = wanted_q;
            assign head_fields[18*e +: 18] = head[17:0];

            // Conversion state
            reg       in_tile_q;
            reg [6:0] samples_left_q;
            reg [1:0] segment_q;
            reg [3:0] credits_q;

            assign credit_ok[e] = credits_q != 4'd0;

            // Header beats of this engine, decoded a cycle ahead
            // The owner holds from the pick to the end of its header, so both
            // registers follow the header unit exactly, and the send and pop
            // of this engine depend on its own registers alone.
            reg header_here_q;
            reg header_last_q;

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    header_here_q <= 1'b0;
                    header_last_q <= 1'b0;
                end else begin
                    header_here_q <= next_send & (owner_q == e);
                    header_last_q <= next_last & (owner_q == e);
                end
            end

            wire       sample_beat  = samples_left_q != 7'd0;
            wire [3:0] samples_here = (samples_left_q >= 7'd8) ? 4'd8 : samples_left_q[3:0];
            wire [2:0] segments     = sample_beat ? samples_here[3:1] + {2'd0, samples_here[0]} : 3'd4;
            wire       segment_last = ({1'b0, segment_q} == segments - 3'd1);
            wire       data_ready   = head_valid & ~head_header & in_tile_q;
            wire       stray        = head_valid & ~head_header & ~in_tile_q;
            wire       send_header  = header_here_q & credit_ok[e];
            wire       send_data    = ~header_here_q & data_ready & credit_ok[e];
            wire       send         = send_header | send_data;
            wire       header_pop   = send_header & header_last_q;
            wire       data_pop     = send_data & segment_last;
            wire       pop          = header_pop | data_pop | stray;

            // Segment of the head beat, upper half cleared after an odd last sample
            reg  [63:0] segment_word;

            always @(*) begin
                case (segment_q)
                    2'd0:    segment_word = head[63:0];
                    2'd1:    segment_word = head[127:64];
                    2'd2:    segment_word = head[191:128];
                    default: segment_word = head[255:192];
                endcase
            end

            wire        zero_upper = sample_beat & segment_last & samples_here[0];
            wire [63:0] data_word  = zero_upper ? {32'd0, segment_word[31:0]} : segment_word;

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    in_tile_q      <= 1'b0;
                    samples_left_q <= 7'd0;
                    segment_q      <= 2'd0;
                end else if (header_pop) begin
                    in_tile_q      <= 1'b1;
                    samples_left_q <= count_q;
                    segment_q      <= 2'd0;
                end else if (send_data) begin
                    if (segment_last) begin
                        segment_q      <= 2'd0;
                        samples_left_q <= samples_left_q - {3'd0, samples_here};
                        if (head_last) begin
                            in_tile_q <= 1'b0;
                        end
                    end else begin
                        segment_q <= segment_q + 2'd1;
                    end
                end
            end

            // Buffer pointers and fill
            // The beat taken at the port in this cycle is not counted yet, so
            // dest_ready asks for room for nine beats and tready for two.
            // tready leaves the pop out, which can only lower it early.
            // The pop comes last, so it selects between two sums.
            wire [3:0] fill_stored = fill_q + {3'd0, store};
            wire [3:0] fill_popped = fill_stored - 4'd1;
            wire [3:0] fill_next   = ~core_rst_n ? 4'd0 : pop ? fill_popped : fill_stored;

            assign count_room[e] = ~core_rst_n | (pop ? (fill_stored <= 4'd2) : (fill_stored <= 4'd1));
            assign count_full[e] = core_rst_n & (fill_stored > DEPTH - 2);

            always @(posedge core_clk) begin
                fill_q <= fill_next;
                if (!core_rst_n) begin
                    write_ptr_q <= 4'd0;
                    read_ptr_q  <= 4'd0;
                end else begin
                    if (store) begin
                        write_ptr_q <= (write_ptr_q == DEPTH - 1) ? 4'd0 : write_ptr_q + 4'd1;
                    end
                    if (pop) begin
                        read_ptr_q <= (read_ptr_q == DEPTH - 1) ? 4'd0 : read_ptr_q + 4'd1;
                    end
                end
            end

            // Destination ready, held low for the stagger
            // Only engines between packets when the frame's first header is
            // taken are held. An engine still receiving a tile keeps its place.
            // The header is seen a cycle after it was taken, so the port is
            // lowered in that cycle from the input register, and held_q
            // takes over from the next one.
            reg  room_q;
            wire stagger_hold;

            if (e == 0) begin : first
                assign stagger_hold = 1'b0;
            end else begin : later
                reg  receiving_q;
                reg  hold_q;
                reg  held_q;
                wire start_hold = frame_started & ~receiving_q;
                wire holding    = frame_started ? ~receiving_q : hold_q;

                always @(posedge core_clk) begin
                    if (!core_rst_n) begin
                        receiving_q <= 1'b0;
                        hold_q      <= 1'b0;
                        held_q      <= 1'b0;
                    end else begin
                        if (for_engine) begin
                            receiving_q <= ~in_last_q;
                        end
                        hold_q <= holding;
                        held_q <= holding & (timer_step < STAGGER * e);
                    end
                end

                assign stagger_hold = start_hold | held_q;
            end

            always @(posedge core_clk) begin
                room_q <= core_ready_rst_n & count_room[e];
            end

            assign s_axis_dest_ready[e] = room_q & ~stagger_hold & core_port_rst_n;

            // Credits toward the engine
            // The header's engine sends no data beat from the pick to the end
            // of its header, so its count for the header unit leaves them out.
            wire [3:0] credits_next   = credits_q - {3'd0, send} + {3'd0, dist_credit[e]};
            wire [3:0] header_credits = credits_q - {3'd0, send_header} + {3'd0, dist_credit[e]};

            assign credit_next_ok[e] = header_credits != 4'd0;

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    credits_q <= CREDITS;
                end else begin
                    credits_q <= credits_next;
                end
            end

            // Link output register
            reg        out_valid_q;
            reg [63:0] out_data_q;
            reg        out_last_q;
            wire       out_clk;

            cell_clock_gate u_out_gate (
                .clk         (core_clk),
                .enable      (send),
                .test_enable (scan_en),
                .gated_clk   (out_clk)
            );

            // Reset from the link stage beside the register
            always @(posedge core_clk) begin
                if (!link_rst_n[e]) begin
                    out_valid_q <= 1'b0;
                end else begin
                    out_valid_q <= send;
                end
            end

            always @(posedge out_clk) begin
                out_data_q <= send_header ? header_word_q : data_word;
                out_last_q <= send_data & segment_last & head_last;
            end

            assign dist_valid[e]         = out_valid_q;
            assign dist_data[64*e +: 64] = out_data_q;
            assign dist_last[e]          = out_last_q;
        end
    endgenerate

    // Input ready, low while any buffer lacks room for the next beat
    always @(posedge core_clk) begin
        tready_q <= core_ready_rst_n & ~(|count_full);
    end

    // Frames that setup can take
    // The flags are registered. A header waits a cycle before it can be
    // picked, so that its own flag has been worked out, and setup_frame_q
    // changes only while the header unit is busy with a header.
    wire [2:0] frame_before = setup_frame_q - 3'd1;
    wire [2:0] frame_after  = setup_frame_q + 3'd1;
    reg        before_waiting;
    integer    k;

    always @(*) begin
        before_waiting = 1'b0;
        for (k = 0; k < ENGINES; k = k + 1) begin
            if (waiting[k] && waiting_frame[3*k +: 3] == frame_before) begin
                before_waiting = 1'b1;
            end
        end
        for (k = 0; k < ENGINES; k = k + 1) begin
            header_allowed[k] = (waiting_frame[3*k +: 3] == setup_frame_q)
                              | (waiting_frame[3*k +: 3] == frame_before)
                              | ((waiting_frame[3*k +: 3] == frame_after) & ~before_waiting);
        end
    end

    always @(posedge core_clk) begin
        allowed_q <= header_allowed;
        for (k = 0; k < ENGINES; k = k + 1) begin
            frame_next_q[k] <= waiting_frame[3*k +: 3] == frame_after;
        end
    end

    // Round-robin pick among headers waiting for setup
    reg [3:0] position;
    reg [2:0] candidate;
    integer   j;

    always @(*) begin
        pick_valid = 1'b0;
        pick       = 3'd0;
        for (j = 0; j < ENGINES; j = j + 1) begin
            position  = {1'b0, round_robin_q} + j[3:0];
            candidate = (position >= 4'd6) ? position[2:0] - 3'd6 : position[2:0];
            if (!pick_valid && header_wanted[candidate]) begin
                pick_valid = 1'b1;
                pick       = candidate;
            end
        end
    end

    // Header unit
    // The pick and the setup request are a cycle apart, so that the header
    // fields are fetched from the buffer of the engine already picked.
    reg [17:0] fetched;
    reg        fetched_slot;
    reg        fetched_next;
    reg        setup_eye;

    always @(*) begin
        fetched      = head_fields[18*owner_q +: 18];
        fetched_slot = waiting_frame[3*owner_q];
        fetched_next = frame_next_q[owner_q];
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            header_state_q <= HEADER_IDLE;
            owner_q        <= 3'd0;
            header_beat_q  <= 4'd0;
            round_robin_q  <= 3'd0;
            setup_request  <= 1'b0;
            setup_frame_q  <= 3'd0;
        end else begin
            setup_request <= 1'b0;
            case (header_state_q)
                HEADER_IDLE: begin
                    if (pick_valid) begin
                        header_state_q <= HEADER_FETCH;
                        owner_q        <= pick;
                        round_robin_q  <= (pick == ENGINES - 1) ? 3'd0 : pick + 3'd1;
                    end
                end
                HEADER_FETCH: begin
                    header_state_q <= HEADER_WAIT;
                    setup_request  <= 1'b1;
                    if (fetched_next) begin
                        setup_frame_q <= frame_after;
                    end
                end
                HEADER_WAIT: begin
                    if (setup_done) begin
                        header_state_q <= HEADER_SEND;
                        header_beat_q  <= 4'd0;
                    end
                end
                default: begin
                    if (header_sending) begin
                        if (header_finished) begin
                            header_state_q <= HEADER_IDLE;
                        end else begin
                            header_beat_q <= header_beat_q + 4'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Fields of the header in progress
    always @(posedge core_clk) begin
        if (header_state_q == HEADER_FETCH) begin
            setup_tx        <= fetched[4:0];
            setup_ty        <= fetched[9:5];
            setup_eye       <= fetched[10];
            count_q         <= fetched[17:11];
            setup_slot      <= fetched_slot;
            setup_new_frame <= fetched_next;
        end
    end

    // Tile number, ready long before beat 0 is sent
    always @(posedge core_clk) begin
        tile_number_q <= (setup_eye ? 16'd324 : 16'd0) + {11'd0, setup_ty} * 16'd18 + {11'd0, setup_tx};
    end

endmodule
