// Input stream distributor

module dpe_distributor (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         core_ready_rst_n,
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
    output reg          setup_first,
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
    localparam BEAT_BITS = 259;

    // Stagger of first tiles, in core cycles per engine
    localparam [12:0] STAGGER     = 13'd1100;
    localparam [12:0] STAGGER_END = 13'd5500;

    localparam [1:0] HEADER_IDLE = 2'd0;
    localparam [1:0] HEADER_WAIT = 2'd1;
    localparam [1:0] HEADER_SEND = 2'd2;

    // Input handshake
    reg  tready_q;
    wire accept      = s_axis_tvalid & s_axis_tready;
    wire bad_dest    = s_axis_tdest[2] & s_axis_tdest[1];
    wire beat_header = s_axis_tuser[0];

    assign s_axis_tready = tready_q & core_ready_rst_n;

    wire [BEAT_BITS-1:0] beat_in = {s_axis_tlast, s_axis_tuser[1], s_axis_tuser[0], s_axis_tdata};

    // Bad destination event, held two cycles for the register clock
    reg [1:0] bad_event_q;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            bad_event_q <= 2'b00;
        end else begin
            bad_event_q <= {bad_event_q[0], accept & bad_dest};
        end
    end

    assign bad_destination = |bad_event_q;

    // Stagger timer, started by the first header of a frame
    reg  [12:0] timer_q;
    wire        frame_start = accept & beat_header & s_axis_tuser[1] & ~bad_dest;
    wire [12:0] timer_step  = (timer_q != STAGGER_END) ? timer_q + 13'd1 : timer_q;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            timer_q <= STAGGER_END;
        end else if (frame_start) begin
            timer_q <= 13'd0;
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
    wire [ENGINES*19-1:0] head_fields;
    wire [ENGINES-1:0] count_room;
    wire [ENGINES-1:0] count_full;

    wire header_sending  = (header_state_q == HEADER_SEND) & credit_ok[owner_q];
    wire header_finished = header_sending & (header_beat_q == 4'd8);

    // Header beats 0 to 8
    reg [63:0] header_word;

    always @(*) begin
        case (header_beat_q)
            4'd0:    header_word = {sample_confidence, splat_confidence, 6'd0, range_shift, count_q, tile_number_q};
            4'd1:    header_word = {a0y, a0x};
            4'd2:    header_word = {dux, a0z};
            4'd3:    header_word = {duz, duy};
            4'd4:    header_word = {dvy, dvx};
            4'd5:    header_word = {32'd0, dvz};
            4'd6:    header_word = {{16{ttx[47]}}, ttx};
            4'd7:    header_word = {{16{tty[47]}}, tty};
            default: header_word = {{16{ttz[47]}}, ttz};
        endcase
    end

    // Per-engine buffers and conversion
    genvar e;
    genvar i;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine

            // Discard after reset up to the next header
            reg discard_q;
            wire for_engine = accept & (s_axis_tdest == e);
            wire store      = for_engine & (~discard_q | beat_header);

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    discard_q <= 1'b1;
                end else if (for_engine && beat_header) begin
                    discard_q <= 1'b0;
                end
            end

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
            wire                 head_last   = head[258];

            assign header_wanted[e]        = head_valid & head_header;
            assign head_fields[19*e +: 19] = {head[257], head[17:0]};

            // Conversion state
            reg       in_tile_q;
            reg [6:0] samples_left_q;
            reg [1:0] segment_q;
            reg [3:0] credits_q;

            assign credit_ok[e] = credits_q != 4'd0;

            wire       header_here  = (header_state_q == HEADER_SEND) & (owner_q == e);
            wire       sample_beat  = samples_left_q != 7'd0;
            wire [3:0] samples_here = (samples_left_q >= 7'd8) ? 4'd8 : samples_left_q[3:0];
            wire [2:0] segments     = sample_beat ? samples_here[3:1] + {2'd0, samples_here[0]} : 3'd4;
            wire       segment_last = ({1'b0, segment_q} == segments - 3'd1);
            wire       data_ready   = head_valid & ~head_header & in_tile_q;
            wire       stray        = head_valid & ~head_header & ~in_tile_q;
            wire       send_header  = header_here & credit_ok[e];
            wire       send_data    = ~header_here & data_ready & credit_ok[e];
            wire       send         = send_header | send_data;
            wire       header_pop   = header_finished & (owner_q == e);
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
            // The room and full flags are worked out for both outcomes of the
            // input handshake, so that the port only selects between them.
            wire [3:0] fill_kept = fill_q - {3'd0, pop};
            wire [3:0] fill_next = core_rst_n ? (fill_kept + {3'd0, store}) : 4'd0;
            wire       room_kept   = fill_kept <= 4'd2;
            wire       room_stored = fill_kept <= 4'd1;
            wire       full_kept   = fill_kept == DEPTH;
            wire       full_stored = fill_kept == DEPTH - 1;

            assign count_room[e] = ~core_rst_n | (store ? room_stored : room_kept);
            assign count_full[e] = core_rst_n & (store ? full_stored : full_kept);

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
            reg  dest_ready_q;
            wire stagger_hold;

            if (e == 0) begin : first
                assign stagger_hold = 1'b0;
            end else begin : later
                wire hold_running = core_rst_n & (timer_step < STAGGER * e);
                assign stagger_hold = frame_start | hold_running;
            end

            always @(posedge core_clk) begin
                dest_ready_q <= core_ready_rst_n & count_room[e] & ~stagger_hold;
            end

            assign s_axis_dest_ready[e] = dest_ready_q & core_ready_rst_n;

            // Credits toward the engine
            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    credits_q <= CREDITS;
                end else begin
                    credits_q <= credits_q - {3'd0, send} + {3'd0, dist_credit[e]};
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

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    out_valid_q <= 1'b0;
                end else begin
                    out_valid_q <= send;
                end
            end

            always @(posedge out_clk) begin
                out_data_q <= send_header ? header_word : data_word;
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

    // Round-robin pick among headers waiting for setup
    reg       pick_valid;
    reg [2:0] pick;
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

    // Header fields of the picked engine
    wire [18:0] picked     = head_fields[19*pick +: 19];
    wire [4:0]  picked_tx  = picked[4:0];
    wire [4:0]  picked_ty  = picked[9:5];
    wire        picked_eye = picked[10];
    wire [6:0]  picked_count = picked[17:11];
    wire        picked_first = picked[18];
    wire [15:0] picked_tile  = (picked_eye ? 16'd324 : 16'd0) + {11'd0, picked_ty} * 16'd18 + {11'd0, picked_tx};

    // Header unit
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            header_state_q <= HEADER_IDLE;
            owner_q        <= 3'd0;
            header_beat_q  <= 4'd0;
            round_robin_q  <= 3'd0;
            setup_request  <= 1'b0;
        end else begin
            setup_request <= 1'b0;
            case (header_state_q)
                HEADER_IDLE: begin
                    if (pick_valid) begin
                        header_state_q <= HEADER_WAIT;
                        owner_q        <= pick;
                        round_robin_q  <= (pick == ENGINES - 1) ? 3'd0 : pick + 3'd1;
                        setup_request  <= 1'b1;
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

    always @(posedge core_clk) begin
        if (header_state_q == HEADER_IDLE && pick_valid) begin
            setup_tx      <= picked_tx;
            setup_ty      <= picked_ty;
            setup_first   <= picked_first;
            tile_number_q <= picked_tile;
            count_q       <= picked_count;
        end
    end

endmodule
