// Depth propagation engine

module dpe_engine #(
    parameter LANES = 1
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        dist_valid,
    input  wire [63:0] dist_data,
    input  wire        dist_last,
    output wire        dist_credit,

    output wire        coll_valid,
    output wire [63:0] coll_data,
    output wire        coll_last,
    input  wire        coll_credit,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Register the reset at entry
    reg rst_n;

    always @(posedge core_clk) begin
        rst_n <= core_rst_n;
    end

    // Chains are stitched in the layout flow
    assign scan_out = 8'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] unused_scan = {scan_mode, scan_in};
    /* verilator lint_on UNUSEDSIGNAL */

    // Ingress
    wire                header_valid;
    wire [15:0]         header_tile;
    wire [6:0]          header_count;
    wire [2:0]          header_range_shift;
    wire [15:0]         header_splat_confidence;
    wire [15:0]         header_sample_confidence;
    wire [31:0]         a0x;
    wire [31:0]         a0y;
    wire [31:0]         a0z;
    wire [31:0]         dux;
    wire [31:0]         duy;
    wire [31:0]         duz;
    wire [31:0]         dvx;
    wire [31:0]         dvy;
    wire [31:0]         dvz;
    wire [47:0]         ttx;
    wire [47:0]         tty;
    wire [47:0]         ttz;
    wire                load_grant;
    wire                sample_write_enable;
    wire [5:0]          sample_write_addr;
    wire [27:0]         sample_write_data;
    wire                luma_write_enable;
    wire [7:0]          luma_write_addr;
    wire [127:0]        luma_write_data;
    wire                pixel_valid;
    wire [16*LANES-1:0] pixel_depth;
    wire                window_done;
    wire                splat_room;
    wire                advance = pixel_valid && splat_room;

    eng_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk                      (core_clk),
        .rst_n                    (rst_n),
        .scan_en                  (scan_en),
        .dist_valid               (dist_valid),
        .dist_data                (dist_data),
        .dist_last                (dist_last),
        .dist_credit              (dist_credit),
        .header_valid             (header_valid),
        .header_tile              (header_tile),
        .header_count             (header_count),
        .header_range_shift       (header_range_shift),
        .header_splat_confidence  (header_splat_confidence),
        .header_sample_confidence (header_sample_confidence),
        .a0x                      (a0x),
        .a0y                      (a0y),
        .a0z                      (a0z),
        .dux                      (dux),
        .duy                      (duy),
        .duz                      (duz),
        .dvx                      (dvx),
        .dvy                      (dvy),
        .dvz                      (dvz),
        .ttx                      (ttx),
        .tty                      (tty),
        .ttz                      (ttz),
        .load_grant               (load_grant),
        .sample_write_enable      (sample_write_enable),
        .sample_write_addr        (sample_write_addr),
        .sample_write_data        (sample_write_data),
        .luma_write_enable        (luma_write_enable),
        .luma_write_addr          (luma_write_addr),
        .luma_write_data          (luma_write_data),
        .pixel_valid              (pixel_valid),
        .pixel_depth              (pixel_depth),
        .pixel_take               (advance),
        .window_done              (window_done)
    );

    // Control
    wire         lane_start;
    wire         splat_idle;
    wire [15:0]  splat_confidence;
    wire         merge_start;
    wire [6:0]   merge_count;
    wire [15:0]  merge_confidence;
    wire         merge_done;
    wire [3:0]   set_owner;
    wire [7:0]   clear_ce;
    wire [7:0]   clear_we;
    wire [63:0]  clear_addr;
    wire [511:0] clear_wdata;
    wire         propagate_start;
    wire [2:0]   range_shift;
    wire         luma_read_select;
    wire         luma_write_select;
    wire         propagate_done;
    wire         egress_start;
    wire [15:0]  egress_tile;

    eng_ctrl u_ctrl (
        .clk                      (core_clk),
        .rst_n                    (rst_n),
        .header_valid             (header_valid),
        .header_tile              (header_tile),
        .header_count             (header_count),
        .header_range_shift       (header_range_shift),
        .header_splat_confidence  (header_splat_confidence),
        .header_sample_confidence (header_sample_confidence),
        .load_grant               (load_grant),
        .window_done              (window_done),
        .lane_start               (lane_start),
        .splat_idle               (splat_idle),
        .splat_confidence         (splat_confidence),
        .merge_start              (merge_start),
        .merge_count              (merge_count),
        .merge_confidence         (merge_confidence),
        .merge_done               (merge_done),
        .set_owner                (set_owner),
        .clear_ce                 (clear_ce),
        .clear_we                 (clear_we),
        .clear_addr               (clear_addr),
        .clear_wdata              (clear_wdata),
        .propagate_start          (propagate_start),
        .range_shift              (range_shift),
        .luma_read_select         (luma_read_select),
        .luma_write_select        (luma_write_select),
        .propagate_done           (propagate_done),
        .egress_start             (egress_start),
        .egress_tile              (egress_tile)
    );

    // Lanes
    wire [LANES-1:0]    lane_valid;
    wire [6*LANES-1:0]  lane_x;
    wire [6*LANES-1:0]  lane_y;
    wire [16*LANES-1:0] lane_depth;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            eng_lane #(
                .LANE  (lane),
                .LANES (LANES)
            ) u_lane (
                .clk          (core_clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .tile_start   (lane_start),
                .a0x          (a0x),
                .a0y          (a0y),
                .a0z          (a0z),
                .dux          (dux),
                .duy          (duy),
                .duz          (duz),
                .dvx          (dvx),
                .dvy          (dvy),
                .dvz          (dvz),
                .ttx          (ttx),
                .tty          (tty),
                .ttz          (ttz),
                .advance      (advance),
                .pixel_depth  (pixel_depth[16*lane +: 16]),
                .splat_valid  (lane_valid[lane]),
                .splat_x      (lane_x[6*lane +: 6]),
                .splat_y      (lane_y[6*lane +: 6]),
                .splat_depth  (lane_depth[16*lane +: 16])
            );
        end
    endgenerate

    // Splat and merge
    wire         merge_valid;
    wire [5:0]   merge_x;
    wire [5:0]   merge_y;
    wire [15:0]  merge_depth;
    wire [15:0]  merge_entry_confidence;
    wire         merge_ready;
    wire [7:0]   fill_ce;
    wire [7:0]   fill_we;
    wire [63:0]  fill_addr;
    wire [511:0] fill_wdata;
    wire [511:0] fill_rdata;

    eng_splat #(
        .LANES (LANES)
    ) u_splat (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .lane_valid       (lane_valid),
        .lane_x           (lane_x),
        .lane_y           (lane_y),
        .lane_depth       (lane_depth),
        .room             (splat_room),
        .splat_confidence (splat_confidence),
        .merge_valid      (merge_valid),
        .merge_x          (merge_x),
        .merge_y          (merge_y),
        .merge_depth      (merge_depth),
        .merge_confidence (merge_entry_confidence),
        .merge_ready      (merge_ready),
        .idle             (splat_idle),
        .bank_ce          (fill_ce),
        .bank_we          (fill_we),
        .bank_addr        (fill_addr),
        .bank_wdata       (fill_wdata),
        .bank_rdata       (fill_rdata)
    );

    eng_merge u_merge (
        .clk                 (core_clk),
        .rst_n               (rst_n),
        .sample_write_enable (sample_write_enable),
        .sample_write_addr   (sample_write_addr),
        .sample_write_data   (sample_write_data),
        .start               (merge_start),
        .count               (merge_count),
        .confidence          (merge_confidence),
        .merge_valid         (merge_valid),
        .merge_x             (merge_x),
        .merge_y             (merge_y),
        .merge_depth         (merge_depth),
        .merge_confidence    (merge_entry_confidence),
        .merge_ready         (merge_ready),
        .done                (merge_done)
    );

    // Tile store
    wire [7:0]   drain_ce;
    wire [7:0]   drain_we;
    wire [63:0]  drain_addr;
    wire [511:0] drain_wdata;
    wire [511:0] drain_rdata;

    eng_tile_store u_tile_store (
        .clk         (core_clk),
        .set_owner   (set_owner),
        .fill_ce     (fill_ce),
        .fill_we     (fill_we),
        .fill_addr   (fill_addr),
        .fill_wdata  (fill_wdata),
        .fill_rdata  (fill_rdata),
        .drain_ce    (drain_ce),
        .drain_we    (drain_we),
        .drain_addr  (drain_addr),
        .drain_wdata (drain_wdata),
        .drain_rdata (drain_rdata),
        .clear_ce    (clear_ce),
        .clear_we    (clear_we),
        .clear_addr  (clear_addr),
        .clear_wdata (clear_wdata)
    );

    // Propagation
    wire [LANES-1:0]    out_valid;
    wire [16*LANES-1:0] out_depth;
    wire                egress_room;

    eng_propagate #(
        .LANES (LANES)
    ) u_propagate (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .start             (propagate_start),
        .range_shift       (range_shift),
        .luma_read_select  (luma_read_select),
        .luma_write_enable (luma_write_enable),
        .luma_write_addr   (luma_write_addr),
        .luma_write_data   (luma_write_data),
        .luma_write_select (luma_write_select),
        .drain_ce          (drain_ce),
        .drain_we          (drain_we),
        .drain_addr        (drain_addr),
        .drain_wdata       (drain_wdata),
        .drain_rdata       (drain_rdata),
        .out_valid         (out_valid),
        .out_depth         (out_depth),
        .egress_room       (egress_room),
        .done              (propagate_done)
    );

    // Egress
    eng_egress #(
        .LANES (LANES)
    ) u_egress (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .tile_start   (egress_start),
        .tile_number  (egress_tile),
        .pixel_valid  (out_valid),
        .pixel_depth  (out_depth),
        .room         (egress_room),
        .coll_valid   (coll_valid),
        .coll_data    (coll_data),
        .coll_last    (coll_last),
        .coll_credit  (coll_credit)
    );

endmodule
