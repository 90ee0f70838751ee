// Engine egress

module eng_egress #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                tile_start,
    input  wire [15:0]         tile_number,

    input  wire [LANES-1:0]    pixel_valid,
    input  wire [16*LANES-1:0] pixel_depth,
    output reg                 room,

    output reg                 coll_valid,
    output reg  [63:0]         coll_data,
    output reg                 coll_last,
    input  wire                coll_credit
);

    localparam [5:0] DEPTH       = 6'd32;
    localparam [9:0] LAST_BEAT   = 10'd840;
    localparam [3:0] CREDITS     = 4'd8;

    // Room for 64 pixels means 16 free beats besides a header and a partly
    // filled beat
    localparam [5:0] ROOM_LIMIT  = DEPTH - 6'd18;

    // Register the credit at entry
    reg credit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= coll_credit;
        end
    end

    // Pack incoming depths four to a beat, first pixel in the low bits
    reg  [47:0] pack_q;
    reg  [1:0]  pack_count_q;
    reg  [9:0]  beat_count_q;

    wire [1:0]  incoming_count = (LANES == 2) ? {1'b0, pixel_valid[0]} + {1'b0, pixel_valid[LANES-1]}
                                              : {1'b0, pixel_valid[0]};
    wire [2:0]  total_count    = {1'b0, pack_count_q} + {1'b0, incoming_count};
    wire [47:0] pack_mask      = ~(48'hffff_ffff_ffff << (16 * pack_count_q));
    wire [79:0] combined       = {32'd0, pack_q & pack_mask}
                                 | ({{(80-16*LANES){1'b0}}, pixel_depth} << (16 * pack_count_q));
    wire        beat_ready     = total_count[2];
    wire        beat_last      = (beat_count_q == LAST_BEAT);

    always @(posedge clk) begin
        if (!rst_n) begin
            pack_count_q <= 2'd0;
            beat_count_q <= 10'd0;
        end else begin
            pack_count_q <= total_count[1:0];
            if (beat_ready) begin
                beat_count_q <= beat_last ? 10'd0 : beat_count_q + 10'd1;
            end
        end
    end

    always @(posedge clk) begin
        pack_q <= beat_ready ? {32'd0, combined[79:64]} : combined[47:0];
    end

    // Header beat, written between packets in a cycle without a pixel beat
    reg        header_pending_q;
    reg [15:0] header_tile_q;

    wire between_packets = (beat_count_q == 10'd0) && (pack_count_q == 2'd0);
    wire header_write    = header_pending_q && between_packets && !beat_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            header_pending_q <= 1'b0;
        end else if (tile_start) begin
            header_pending_q <= 1'b1;
        end else if (header_write) begin
            header_pending_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (tile_start) begin
            header_tile_q <= tile_number;
        end
    end

    // Result buffer
    reg  [4:0]    write_pointer_q;
    reg  [4:0]    read_pointer_q;
    reg  [5:0]    count_q;
    reg  [3:0]    credits_q;
    wire [64:0]   entry_data [0:31];

    wire          buffer_write = beat_ready || header_write;
    wire [64:0]   write_data   = beat_ready ? {beat_last, combined[63:0]} : {49'd0, header_tile_q};
    wire          send         = (count_q != 6'd0) && (credits_q != 4'd0);
    wire [5:0]    count_next   = count_q + {5'd0, buffer_write} - {5'd0, send};

    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
            wire       entry_write = buffer_write && (write_pointer_q == entry);
            wire       entry_clk;
            reg [64:0] data_q;

            cell_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (entry_write) begin
                    data_q <= write_data;
                end
            end

            assign entry_data[entry] = data_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 5'd0;
            read_pointer_q  <= 5'd0;
            count_q         <= 6'd0;
            credits_q       <= CREDITS;
            room            <= 1'b0;
        end else begin
            if (buffer_write) begin
                write_pointer_q <= write_pointer_q + 5'd1;
            end
            if (send) begin
                read_pointer_q <= read_pointer_q + 5'd1;
            end
            count_q   <= count_next;
            credits_q <= credits_q + {3'd0, credit_q} - {3'd0, send};
            room      <= (count_next <= ROOM_LIMIT);
        end
    end

    // Link sender
    always @(posedge clk) begin
        if (!rst_n) begin
            coll_valid <= 1'b0;
            coll_last  <= 1'b0;
        end else begin
            coll_valid <= send;
            coll_last  <= send && entry_data[read_pointer_q][64];
        end
    end

    always @(posedge clk) begin
        if (send) begin
            coll_data <= entry_data[read_pointer_q][63:0];
        end
    end

endmodule
