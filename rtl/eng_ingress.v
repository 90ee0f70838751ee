// Engine ingress

module eng_ingress #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                dist_valid,
    input  wire [63:0]         dist_data,
    input  wire                dist_last,
    output reg                 dist_credit,

    output reg                 header_valid,
    output reg  [15:0]         header_tile,
    output reg  [6:0]          header_count,
    output reg  [2:0]          header_range_shift,
    output reg  [15:0]         header_splat_confidence,
    output reg  [15:0]         header_sample_confidence,
    output reg  [31:0]         a0x,
    output reg  [31:0]         a0y,
    output reg  [31:0]         a0z,
    output reg  [31:0]         dux,
    output reg  [31:0]         duy,
    output reg  [31:0]         duz,
    output reg  [31:0]         dvx,
    output reg  [31:0]         dvy,
    output reg  [31:0]         dvz,
    output reg  [47:0]         ttx,
    output reg  [47:0]         tty,
    output reg  [47:0]         ttz,

    input  wire                load_grant,

    output reg                 sample_write_enable,
    output reg  [5:0]          sample_write_addr,
    output reg  [27:0]         sample_write_data,

    output reg                 luma_write_enable,
    output reg  [7:0]          luma_write_addr,
    output wire [127:0]        luma_write_data,

    output reg                 pixel_valid,
    output wire [16*LANES-1:0] pixel_depth,
    input  wire                pixel_take,
    output reg                 window_done
);

    localparam [2:0] STATE_HEADER = 3'd0;
    localparam [2:0] STATE_GRANT  = 3'd1;
    localparam [2:0] STATE_SAMPLE = 3'd2;
    localparam [2:0] STATE_LUMA   = 3'd3;
    localparam [2:0] STATE_DEPTH  = 3'd4;
    localparam [2:0] STATE_DRAIN  = 3'd5;

    localparam [2:0]  GROUPS_PER_BEAT = 3'd4 / LANES;
    localparam [11:0] LAST_DEPTH_BEAT = 12'd2303;

    // The next header must not change the lane parameters while the lanes still
    // hold pixels of this tile, so parsing waits this long after the last group.
    localparam [4:0]  DRAIN_CYCLES    = 5'd16;

    // Register the link at entry
    // These registers have no reset, because the engine reset is registered
    // once more than the sender's and a beat sent in its first cycle must stay.
    reg        link_valid_q;
    reg [63:0] link_data_q;

    always @(posedge clk) begin
        link_valid_q <= dist_valid;
        link_data_q  <= dist_data;
    end

    // Receive buffer
    reg  [2:0]   write_pointer_q;
    reg  [2:0]   read_pointer_q;
    reg  [3:0]   buffer_count_q;
    wire [511:0] buffer_flat;
    wire         head_valid = (buffer_count_q != 4'd0);
    wire [63:0]  head       = buffer_flat[64*read_pointer_q +: 64];
    reg          pop;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            localparam [2:0] INDEX = entry;

            wire       entry_write = link_valid_q && (write_pointer_q == INDEX);
            wire       entry_clk;
            reg [63:0] entry_data_q;

            cell_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (entry_write) begin
                    entry_data_q <= link_data_q;
                end
            end

            assign buffer_flat[64*entry +: 64] = entry_data_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 3'd0;
            read_pointer_q  <= 3'd0;
            buffer_count_q  <= 4'd0;
            dist_credit     <= 1'b0;
        end else begin
            if (link_valid_q) begin
                write_pointer_q <= write_pointer_q + 3'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 3'd1;
            end
            if (link_valid_q && !pop) begin
                buffer_count_q <= buffer_count_q + 4'd1;
            end else if (pop && !link_valid_q) begin
                buffer_count_q <= buffer_count_q - 4'd1;
            end
            dist_credit <= pop;
        end
    end

    // Parser state
    reg [2:0]  state_q;
    reg [3:0]  header_index_q;
    reg [5:0]  sample_index_q;
    reg [6:0]  samples_left_q;
    reg [8:0]  luma_index_q;
    reg [11:0] depth_index_q;
    reg [4:0]  drain_count_q;
    reg [2:0]  groups_left_q;
    reg        last_group_q;
    reg        last_beat_q;
    reg [63:0] pixel_beat_q;
    reg [63:0] luma_low_q;
    reg [63:0] luma_high_q;

    wire last_sample  = (samples_left_q == 7'd1);
    wire pixel_free   = !pixel_valid || (pixel_take && last_group_q);
    wire header_pop   = (state_q == STATE_HEADER) && head_valid;
    wire sample_write = (state_q == STATE_SAMPLE) && head_valid;
    wire luma_pop     = (state_q == STATE_LUMA) && head_valid;
    wire depth_pop    = (state_q == STATE_DEPTH) && head_valid && pixel_free;

    always @(*) begin
        pop = header_pop || luma_pop || depth_pop;
        if (sample_write && (sample_index_q[0] || last_sample)) begin
            pop = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q        <= STATE_HEADER;
            header_index_q <= 4'd0;
            sample_index_q <= 6'd0;
            samples_left_q <= 7'd0;
            luma_index_q   <= 9'd0;
            depth_index_q  <= 12'd0;
            drain_count_q  <= 5'd0;
            header_valid   <= 1'b0;
        end else begin
            header_valid <= 1'b0;
            case (state_q)
                STATE_HEADER: begin
                    if (header_pop) begin
                        header_index_q <= header_index_q + 4'd1;
                        if (header_index_q == 4'd8) begin
                            header_index_q <= 4'd0;
                            header_valid   <= 1'b1;
                            state_q        <= STATE_GRANT;
                        end
                    end
                end
                STATE_GRANT: begin
                    sample_index_q <= 6'd0;
                    samples_left_q <= header_count;
                    luma_index_q   <= 9'd0;
                    depth_index_q  <= 12'd0;
                    if (load_grant) begin
                        if (header_count == 7'd0) begin
                            state_q <= STATE_LUMA;
                        end else begin
                            state_q <= STATE_SAMPLE;
                        end
                    end
                end
                STATE_SAMPLE: begin
                    if (sample_write) begin
                        sample_index_q <= sample_index_q + 6'd1;
                        samples_left_q <= samples_left_q - 7'd1;
                        if (last_sample) begin
                            state_q <= STATE_LUMA;
                        end
                    end
                end
                STATE_LUMA: begin
                    if (luma_pop) begin
                        luma_index_q <= luma_index_q + 9'd1;
                        if (luma_index_q == 9'd511) begin
                            state_q <= STATE_DEPTH;
                        end
                    end
                end
                STATE_DEPTH: begin
                    drain_count_q <= 5'd0;
                    if (depth_pop) begin
                        depth_index_q <= depth_index_q + 12'd1;
                        if (depth_index_q == LAST_DEPTH_BEAT) begin
                            state_q <= STATE_DRAIN;
                        end
                    end
                end
                STATE_DRAIN: begin
                    if (!pixel_valid) begin
                        drain_count_q <= drain_count_q + 5'd1;
                    end
                    if (drain_count_q == DRAIN_CYCLES) begin
                        state_q <= STATE_HEADER;
                    end
                end
                default: begin
                    state_q <= STATE_HEADER;
                end
            endcase
        end
    end

    // Capture header fields
    wire header_clk;

    cell_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_pop),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        if (header_pop) begin
            case (header_index_q)
                4'd0: begin
                    header_tile              <= head[15:0];
                    header_count             <= head[22:16];
                    header_range_shift       <= head[25:23];
                    header_splat_confidence  <= head[47:32];
                    header_sample_confidence <= head[63:48];
                end
                4'd1: begin
                    a0x <= head[31:0];
                    a0y <= head[63:32];
                end
                4'd2: begin
                    a0z <= head[31:0];
                    dux <= head[63:32];
                end
                4'd3: begin
                    duy <= head[31:0];
                    duz <= head[63:32];
                end
                4'd4: begin
                    dvx <= head[31:0];
                    dvy <= head[63:32];
                end
                4'd5: begin
                    dvz <= head[31:0];
                end
                4'd6: begin
                    ttx <= head[47:0];
                end
                4'd7: begin
                    tty <= head[47:0];
                end
                4'd8: begin
                    ttz <= head[47:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Write samples, one a cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            sample_write_enable <= 1'b0;
        end else begin
            sample_write_enable <= sample_write;
        end
    end

    always @(posedge clk) begin
        if (sample_write) begin
            sample_write_addr <= sample_index_q;
            if (sample_index_q[0]) begin
                sample_write_data <= head[59:32];
            end else begin
                sample_write_data <= head[27:0];
            end
        end
    end

    // Join luma beats in pairs
    always @(posedge clk) begin
        if (!rst_n) begin
            luma_write_enable <= 1'b0;
        end else begin
            luma_write_enable <= luma_pop && luma_index_q[0];
        end
    end

    always @(posedge clk) begin
        if (luma_pop) begin
            if (luma_index_q[0]) begin
                luma_high_q     <= head;
                luma_write_addr <= luma_index_q[8:1];
            end else begin
                luma_low_q <= head;
            end
        end
    end

    assign luma_write_data = {luma_high_q, luma_low_q};

    // Hand out window pixels in groups
    always @(posedge clk) begin
        if (!rst_n) begin
            pixel_valid   <= 1'b0;
            groups_left_q <= 3'd0;
            last_group_q  <= 1'b0;
            last_beat_q   <= 1'b0;
            window_done   <= 1'b0;
        end else begin
            window_done <= pixel_take && last_group_q && last_beat_q;
            if (depth_pop) begin
                pixel_valid   <= 1'b1;
                groups_left_q <= GROUPS_PER_BEAT;
                last_group_q  <= (GROUPS_PER_BEAT == 3'd1);
                last_beat_q   <= (depth_index_q == LAST_DEPTH_BEAT);
            end else if (pixel_take) begin
                groups_left_q <= groups_left_q - 3'd1;
                last_group_q  <= (groups_left_q == 3'd2);
                if (last_group_q) begin
                    pixel_valid <= 1'b0;
                    last_beat_q <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (depth_pop) begin
            pixel_beat_q <= head;
        end else if (pixel_take) begin
            pixel_beat_q <= pixel_beat_q >> (16 * LANES);
        end
    end

    assign pixel_depth = pixel_beat_q[16*LANES-1:0];

    // Ignore the last flag because the packet length follows from the header
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_last = dist_last;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
