// Reprojection lane

module eng_lane #(
    parameter LANE  = 0,
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        tile_start,
    input  wire [31:0] a0x,
    input  wire [31:0] a0y,
    input  wire [31:0] a0z,
    input  wire [31:0] dux,
    input  wire [31:0] duy,
    input  wire [31:0] duz,
    input  wire [31:0] dvx,
    input  wire [31:0] dvy,
    input  wire [31:0] dvz,
    input  wire [47:0] ttx,
    input  wire [47:0] tty,
    input  wire [47:0] ttz,

    input  wire        advance,
    input  wire [15:0] pixel_depth,

    output reg         splat_valid,
    output reg  [5:0]  splat_x,
    output reg  [5:0]  splat_y,
    output reg  [15:0] splat_depth
);

    localparam LATENCY = 10;

    localparam [6:0] LAST_COLUMN = (LANES == 2) ? 7'd47 : 7'd95;

    // Gate each pipeline stage on the valid bit in front of it
    wire [LATENCY-1:0] stage_enable;
    wire [LATENCY-1:0] stage_clk;
    reg  [LATENCY-1:1] valid_q;

    assign stage_enable = {valid_q[LATENCY-1:1], advance};

    genvar stage;
    generate
        for (stage = 0; stage < LATENCY; stage = stage + 1) begin : g_gate
            cell_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // Ray stepping
    wire        ray_enable = tile_start || advance;
    wire        ray_clk;
    reg  [31:0] ray_x_q;
    reg  [31:0] ray_y_q;
    reg  [31:0] ray_z_q;
    reg  [31:0] row_x_q;
    reg  [31:0] row_y_q;
    reg  [31:0] row_z_q;
    reg  [6:0]  column_q;

    wire        row_end = (column_q == LAST_COLUMN);

    wire [31:0] first_x = (LANE != 0) ? a0x + dux : a0x;
    wire [31:0] first_y = (LANE != 0) ? a0y + duy : a0y;
    wire [31:0] first_z = (LANE != 0) ? a0z + duz : a0z;

    wire [31:0] step_x = (LANES == 2) ? {dux[30:0], 1'b0} : dux;
    wire [31:0] step_y = (LANES == 2) ? {duy[30:0], 1'b0} : duy;
    wire [31:0] step_z = (LANES == 2) ? {duz[30:0], 1'b0} : duz;

    wire [31:0] next_row_x = row_x_q + dvx;
    wire [31:0] next_row_y = row_y_q + dvy;
    wire [31:0] next_row_z = row_z_q + dvz;

    cell_clock_gate u_ray_gate (
        .clk         (clk),
        .enable      (ray_enable),
        .test_enable (scan_en),
        .gated_clk   (ray_clk)
    );

    always @(posedge ray_clk) begin
        if (tile_start) begin
            ray_x_q  <= first_x;
            ray_y_q  <= first_y;
            ray_z_q  <= first_z;
            row_x_q  <= first_x;
            row_y_q  <= first_y;
            row_z_q  <= first_z;
            column_q <= 7'd0;
        end else if (advance) begin
            if (row_end) begin
                ray_x_q  <= next_row_x;
                ray_y_q  <= next_row_y;
                ray_z_q  <= next_row_z;
                row_x_q  <= next_row_x;
                row_y_q  <= next_row_y;
                row_z_q  <= next_row_z;
                column_q <= 7'd0;
            end else begin
                ray_x_q  <= ray_x_q + step_x;
                ray_y_q  <= ray_y_q + step_y;
                ray_z_q  <= ray_z_q + step_z;
                column_q <= column_q + 7'd1;
            end
        end
    end

    // Stage 1: take the depth with its ray
    reg [15:0] depth_q;
    reg [31:0] ax_q;
    reg [31:0] ay_q;
    reg [31:0] az_q;

    always @(posedge stage_clk[0]) begin
        depth_q <= pixel_depth;
        ax_q    <= ray_x_q;
        ay_q    <= ray_y_q;
        az_q    <= ray_z_q;
    end

    // Stage 2: partial products of the depth multiply, a nibble of the depth each
    reg  [143:0] x_part_q;
    reg  [143:0] y_part_q;
    reg  [143:0] z_part_q;
    reg          depth_nonzero_q;

    genvar nibble;
    generate
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin : g_part
            wire signed [4:0]  digit  = {1'b0, depth_q[4*nibble +: 4]};
            wire signed [35:0] x_part = digit * $signed(ax_q);
            wire signed [35:0] y_part = digit * $signed(ay_q);
            wire signed [35:0] z_part = digit * $signed(az_q);

            always @(posedge stage_clk[1]) begin
                x_part_q[36*nibble +: 36] <= x_part;
                y_part_q[36*nibble +: 36] <= y_part;
                z_part_q[36*nibble +: 36] <= z_part;
            end
        end
    endgenerate

    always @(posedge stage_clk[1]) begin
        depth_nonzero_q <= (depth_q != 16'd0);
    end

    // Stage 3: sum the partial products and the translation on 50 bits
    reg  [49:0] point_x_q;
    reg  [49:0] point_y_q;
    reg  [49:0] point_z_q;
    reg         depth_nonzero_3_q;

    wire [49:0] point_x = {{14{x_part_q[35]}}, x_part_q[35:0]}
                        + {{10{x_part_q[71]}}, x_part_q[71:36], 4'd0}
                        + {{6{x_part_q[107]}}, x_part_q[107:72], 8'd0}
                        + {{2{x_part_q[143]}}, x_part_q[143:108], 12'd0}
                        + {{2{ttx[47]}}, ttx};
    wire [49:0] point_y = {{14{y_part_q[35]}}, y_part_q[35:0]}
                        + {{10{y_part_q[71]}}, y_part_q[71:36], 4'd0}
                        + {{6{y_part_q[107]}}, y_part_q[107:72], 8'd0}
                        + {{2{y_part_q[143]}}, y_part_q[143:108], 12'd0}
                        + {{2{tty[47]}}, tty};
    wire [49:0] point_z = {{14{z_part_q[35]}}, z_part_q[35:0]}
                        + {{10{z_part_q[71]}}, z_part_q[71:36], 4'd0}
                        + {{6{z_part_q[107]}}, z_part_q[107:72], 8'd0}
                        + {{2{z_part_q[143]}}, z_part_q[143:108], 12'd0}
                        + {{2{ttz[47]}}, ttz};

    always @(posedge stage_clk[2]) begin
        point_x_q         <= point_x;
        point_y_q         <= point_y;
        point_z_q         <= point_z;
        depth_nonzero_3_q <= depth_nonzero_q;
    end

    // Stage 4: numerators 2X + Z and 2Y + Z, splat depth, sign test
    reg  [50:0] numerator_x_q;
    reg  [50:0] numerator_y_q;
    reg  [48:0] divisor_q;
    reg  [15:0] depth_4_q;
    reg         candidate_q;

    wire [50:0] numerator_x = {point_x_q, 1'b0} + {point_z_q[49], point_z_q};
    wire [50:0] numerator_y = {point_y_q, 1'b0} + {point_z_q[49], point_z_q};
    wire        z_positive  = !point_z_q[49] && (point_z_q != 50'd0);
    wire [33:0] z_scaled    = point_z_q[49:16];

    reg  [15:0] z_clamped;

    always @(*) begin
        if (z_scaled == 34'd0) begin
            z_clamped = 16'd1;
        end else if (z_scaled >= 34'd65534) begin
            z_clamped = 16'd65534;
        end else begin
            z_clamped = z_scaled[15:0];
        end
    end

    always @(posedge stage_clk[3]) begin
        numerator_x_q <= numerator_x;
        numerator_y_q <= numerator_y;
        divisor_q     <= point_z_q[48:0];
        depth_4_q     <= z_clamped;
        candidate_q   <= depth_nonzero_3_q && z_positive;
    end

    // Stage 5: tile test and quotient bit 5
    // The test 0 <= 2X + Z < 128 Z runs beside the first divide step, and from
    // here on both remainders are below 64 Z, so 56 bits hold them.
    wire [57:0] bound_128 = {2'b00, divisor_q, 7'd0};
    wire [57:0] bound_64  = {3'b000, divisor_q, 6'd0};
    wire [57:0] wide_x    = {{7{numerator_x_q[50]}}, numerator_x_q};
    wire [57:0] wide_y    = {{7{numerator_y_q[50]}}, numerator_y_q};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [57:0] above_x   = wide_x - bound_128;
    wire [57:0] above_y   = wide_y - bound_128;
    wire [57:0] trial_x   = wide_x - bound_64;
    wire [57:0] trial_y   = wide_y - bound_64;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        in_tile    = candidate_q
                            && !numerator_x_q[50] && above_x[57]
                            && !numerator_y_q[50] && above_y[57];

    reg        in_tile_q;
    reg [55:0] first_x_q;
    reg [55:0] first_y_q;
    reg [5:0]  first_quotient_x_q;
    reg [5:0]  first_quotient_y_q;
    reg [48:0] first_divisor_q;
    reg [15:0] first_depth_q;

    always @(posedge stage_clk[4]) begin
        in_tile_q           <= in_tile;
        first_x_q          <= trial_x[57] ? wide_x[55:0] : trial_x[55:0];
        first_y_q          <= trial_y[57] ? wide_y[55:0] : trial_y[55:0];
        first_quotient_x_q <= {!trial_x[57], 5'd0};
        first_quotient_y_q <= {!trial_y[57], 5'd0};
        first_divisor_q    <= divisor_q;
        first_depth_q      <= depth_4_q;
    end

    // Stages 6 to 9: quotient bits 4 to 1, one a stage
    wire [55:0] remainder_x [5:9];
    wire [55:0] remainder_y [5:9];
    wire [5:0]  quotient_x  [5:9];
    wire [5:0]  quotient_y  [5:9];
    wire [48:0] divisor     [5:9];
    wire [15:0] depth       [5:9];
    wire        hit         [5:9];

    assign remainder_x[5] = first_x_q;
    assign remainder_y[5] = first_y_q;
    assign quotient_x[5]  = first_quotient_x_q;
    assign quotient_y[5]  = first_quotient_y_q;
    assign divisor[5]     = first_divisor_q;
    assign depth[5]       = first_depth_q;
    assign hit[5]         = in_tile_q;

    genvar bit_index;
    generate
        for (bit_index = 4; bit_index >= 1; bit_index = bit_index - 1) begin : g_divide
            localparam STAGE = 10 - bit_index;

            reg [55:0] remainder_x_q;
            reg [55:0] remainder_y_q;
            reg [5:0]  quotient_x_q;
            reg [5:0]  quotient_y_q;
            reg [48:0] stage_divisor_q;
            reg [15:0] stage_depth_q;
            reg        hit_q;

            wire [56:0] shifted = {8'd0, divisor[STAGE-1]} << (bit_index + 1);
            wire [56:0] difference_x  = {1'b0, remainder_x[STAGE-1]} - shifted;
            wire [56:0] difference_y  = {1'b0, remainder_y[STAGE-1]} - shifted;

            always @(posedge stage_clk[STAGE-1]) begin
                remainder_x_q <= difference_x[56] ? remainder_x[STAGE-1] : difference_x[55:0];
                remainder_y_q <= difference_y[56] ? remainder_y[STAGE-1] : difference_y[55:0];
                quotient_x_q  <= quotient_x[STAGE-1] | ({5'd0, !difference_x[56]} << bit_index);
                quotient_y_q  <= quotient_y[STAGE-1] | ({5'd0, !difference_y[56]} << bit_index);
                stage_divisor_q     <= divisor[STAGE-1];
                stage_depth_q       <= depth[STAGE-1];
                hit_q         <= hit[STAGE-1];
            end

            assign remainder_x[STAGE] = remainder_x_q;
            assign remainder_y[STAGE] = remainder_y_q;
            assign quotient_x[STAGE]  = quotient_x_q;
            assign quotient_y[STAGE]  = quotient_y_q;
            assign divisor[STAGE]     = stage_divisor_q;
            assign depth[STAGE]       = stage_depth_q;
            assign hit[STAGE]         = hit_q;
        end
    endgenerate

    // Stage 10: quotient bit 0 into the output registers
    wire [56:0] last_shifted = {7'd0, divisor[9], 1'b0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [56:0] last_x       = {1'b0, remainder_x[9]} - last_shifted;
    wire [56:0] last_y       = {1'b0, remainder_y[9]} - last_shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q     <= {(LATENCY-1){1'b0}};
            splat_valid <= 1'b0;
        end else begin
            valid_q     <= {valid_q[LATENCY-2:1], advance};
            splat_valid <= valid_q[LATENCY-1] && hit[LATENCY-1];
        end
    end

    always @(posedge stage_clk[LATENCY-1]) begin
        splat_x     <= quotient_x[9] | {5'd0, !last_x[56]};
        splat_y     <= quotient_y[9] | {5'd0, !last_y[56]};
        splat_depth <= depth[9];
    end

endmodule
