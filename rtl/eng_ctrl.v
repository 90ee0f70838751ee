// Engine control

module eng_ctrl (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         header_valid,
    input  wire [15:0]  header_tile,
    input  wire [6:0]   header_count,
    input  wire [2:0]   header_range_shift,
    input  wire [15:0]  header_splat_confidence,
    input  wire [15:0]  header_sample_confidence,
    output reg          load_grant,
    input  wire         window_done,

    output reg          lane_start,

    input  wire         splat_idle,
    output reg  [15:0]  splat_confidence,
    output reg          merge_start,
    output reg  [6:0]   merge_count,
    output reg  [15:0]  merge_confidence,
    input  wire         merge_done,

    output reg  [3:0]   set_owner,
    output wire [7:0]   clear_ce,
    output wire [7:0]   clear_we,
    output wire [63:0]  clear_addr,
    output wire [511:0] clear_wdata,

    output reg          propagate_start,
    output reg  [2:0]   range_shift,
    output wire         luma_read_select,
    output wire         luma_write_select,
    input  wire         propagate_done,

    output reg          egress_start,
    output reg  [15:0]  egress_tile
);

    localparam [1:0] OWNER_FILL  = 2'd0;
    localparam [1:0] OWNER_DRAIN = 2'd1;
    localparam [1:0] OWNER_CLEAR = 2'd2;

    localparam [2:0] FILL_WAIT         = 3'd0;
    localparam [2:0] FILL_WINDOW       = 3'd1;
    localparam [2:0] FILL_WINDOW_DRAIN = 3'd2;
    localparam [2:0] FILL_MERGE        = 3'd3;
    localparam [2:0] FILL_MERGE_DRAIN  = 3'd4;
    localparam [2:0] FILL_COMPLETE     = 3'd5;

    // After window_done the lanes still hold up to 14 groups, and splat_idle is
    // a registered flag, so the splat is only trusted to be idle after this wait.
    localparam [4:0] WINDOW_DRAIN_CYCLES = 5'd20;
    localparam [4:0] MERGE_DRAIN_CYCLES  = 5'd4;

    localparam [31:0] EMPTY_ENTRY = 32'h0000_ffff;

    // Clear both sets after reset
    reg       clearing_q;
    reg [7:0] clear_index_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            clearing_q    <= 1'b1;
            clear_index_q <= 8'd0;
        end else if (clearing_q) begin
            clear_index_q <= clear_index_q + 8'd1;
            if (clear_index_q == 8'd255) begin
                clearing_q <= 1'b0;
            end
        end
    end

    assign clear_ce    = {8{clearing_q}};
    assign clear_we    = {8{clearing_q}};
    assign clear_addr  = {8{clear_index_q}};
    assign clear_wdata = {16{EMPTY_ENTRY}};

    // Start a tile load
    reg  header_pending_q;
    wire header_ready = header_valid || header_pending_q;
    wire tile_begin   = header_ready && load_grant;

    // Fill side sequencing
    reg [2:0] fill_state_q;
    reg [4:0] fill_wait_q;
    reg       fill_set_q;
    reg       propagate_busy_q;
    reg [15:0] fill_tile_q;
    reg [2:0]  fill_range_shift_q;

    wire wait_over  = (fill_wait_q == 5'd0);
    wire hand_over  = (fill_state_q == FILL_COMPLETE) && !propagate_busy_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            header_pending_q <= 1'b0;
            load_grant       <= 1'b0;
            lane_start       <= 1'b0;
            merge_start      <= 1'b0;
            fill_state_q     <= FILL_WAIT;
            fill_wait_q      <= 5'd0;
        end else begin
            lane_start  <= 1'b0;
            merge_start <= 1'b0;

            if (clearing_q && clear_index_q == 8'd255) begin
                load_grant <= 1'b1;
            end

            if (tile_begin) begin
                header_pending_q <= 1'b0;
            end else if (header_valid) begin
                header_pending_q <= 1'b1;
            end

            if (!wait_over) begin
                fill_wait_q <= fill_wait_q - 5'd1;
            end

            case (fill_state_q)
                FILL_WAIT: begin
                    if (tile_begin) begin
                        load_grant   <= 1'b0;
                        lane_start   <= 1'b1;
                        fill_state_q <= FILL_WINDOW;
                    end
                end
                FILL_WINDOW: begin
                    if (window_done) begin
                        fill_wait_q  <= WINDOW_DRAIN_CYCLES;
                        fill_state_q <= FILL_WINDOW_DRAIN;
                    end
                end
                FILL_WINDOW_DRAIN: begin
                    if (wait_over && splat_idle) begin
                        merge_start  <= 1'b1;
                        fill_state_q <= FILL_MERGE;
                    end
                end
                FILL_MERGE: begin
                    if (merge_done) begin
                        fill_wait_q  <= MERGE_DRAIN_CYCLES;
                        fill_state_q <= FILL_MERGE_DRAIN;
                    end
                end
                FILL_MERGE_DRAIN: begin
                    if (wait_over && splat_idle) begin
                        fill_state_q <= FILL_COMPLETE;
                    end
                end
                FILL_COMPLETE: begin
                    if (hand_over) begin
                        load_grant   <= 1'b1;
                        fill_state_q <= FILL_WAIT;
                    end
                end
                default: begin
                    fill_state_q <= FILL_WAIT;
                end
            endcase
        end
    end

    // Hold the loading tile's settings
    always @(posedge clk) begin
        if (tile_begin) begin
            fill_tile_q        <= header_tile;
            fill_range_shift_q <= header_range_shift;
            splat_confidence   <= header_splat_confidence;
            merge_count        <= header_count;
            merge_confidence   <= header_sample_confidence;
        end
    end

    // Hand the filled set to propagation
    always @(posedge clk) begin
        if (!rst_n) begin
            set_owner        <= {OWNER_CLEAR, OWNER_CLEAR};
            fill_set_q       <= 1'b0;
            propagate_busy_q <= 1'b0;
            propagate_start  <= 1'b0;
            egress_start     <= 1'b0;
        end else begin
            propagate_start <= 1'b0;
            egress_start    <= 1'b0;

            if (clearing_q && clear_index_q == 8'd255) begin
                set_owner <= {OWNER_DRAIN, OWNER_FILL};
            end

            if (propagate_done) begin
                propagate_busy_q <= 1'b0;
            end

            if (hand_over) begin
                fill_set_q       <= !fill_set_q;
                set_owner        <= {set_owner[1:0], set_owner[3:2]};
                propagate_busy_q <= 1'b1;
                propagate_start  <= 1'b1;
                egress_start     <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (hand_over) begin
            range_shift <= fill_range_shift_q;
            egress_tile <= fill_tile_q;
        end
    end

    assign luma_write_select = fill_set_q;
    assign luma_read_select  = !fill_set_q;

endmodule
