// Bilateral filter datapath

module eng_propagate_filter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [2:0]   range_shift,
    input  wire         in_valid,
    input  wire [143:0] in_depth,
    input  wire [143:0] in_confidence,
    input  wire [71:0]  in_luma,

    output reg          out_valid,
    output reg  [15:0]  out_depth,
    output reg  [15:0]  out_confidence
);

    localparam LATENCY = 20;

    // Gate each stage on the valid bit in front of it
    reg  [LATENCY-1:1] valid_q;
    wire [LATENCY-1:0] stage_enable = {valid_q, in_valid};
    wire [LATENCY-1:0] stage_clk;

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

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q   <= {(LATENCY-1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            valid_q   <= {valid_q[LATENCY-2:1], in_valid};
            out_valid <= valid_q[LATENCY-1];
        end
    end

    // Stage 1: range weights from the luma distance to the centre
    wire [7:0] centre_luma = in_luma[32 +: 8];

    reg  [44:0]  range_q;
    reg  [143:0] depth_1_q;
    reg  [143:0] confidence_1_q;

    genvar tap;
    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_range
            wire [7:0] luma     = in_luma[8*tap +: 8];
            wire [7:0] distance = (luma > centre_luma) ? luma - centre_luma : centre_luma - luma;
            wire [7:0] scaled   = distance >> range_shift;
            wire [4:0] weight   = (scaled >= 8'd16) ? 5'd0 : 5'd16 - scaled[4:0];

            always @(posedge stage_clk[0]) begin
                range_q[5*tap +: 5] <= weight;
            end
        end
    endgenerate

    always @(posedge stage_clk[0]) begin
        depth_1_q      <= in_depth;
        confidence_1_q <= in_confidence;
    end

    // Stage 2: tap weights, confidence times range times the spatial weight
    reg [197:0] weight_q;
    reg [143:0] depth_2_q;

    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_weight
            localparam SHIFT = (tap == 4) ? 2 : ((tap % 2) == 1) ? 1 : 0;

            wire [20:0] scaled = confidence_1_q[16*tap +: 16] * range_q[5*tap +: 5];
            wire [21:0] weight = {1'b0, scaled} << SHIFT;

            always @(posedge stage_clk[1]) begin
                weight_q[22*tap +: 22] <= weight;
            end
        end
    endgenerate

    always @(posedge stage_clk[1]) begin
        depth_2_q <= depth_1_q;
    end

    // Stage 3: products with 2d + 1, so that their sum is 2N + W
    // Each product is left as a sum and a carry row from a 3:2 compressor
    // tree, to keep the carry chain out of this stage. Every row stays below
    // the product, so 39 bits hold it.
    reg  [38:0] product_sum_q   [0:8];
    reg  [38:0] product_carry_q [0:8];
    reg  [23:0] weight_sum_3_q;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] tap_sum = weight_q[0 +: 22] + weight_q[22 +: 22] + weight_q[44 +: 22]
                        + weight_q[66 +: 22] + weight_q[88 +: 22] + weight_q[110 +: 22]
                        + weight_q[132 +: 22] + weight_q[154 +: 22] + weight_q[176 +: 22];
    /* verilator lint_on UNUSEDSIGNAL */

    // Rows left after each level of compression, from 17 partial products
    function integer rows_left;
        input integer level;
        integer count;
        integer step;
        begin
            count = 17;
            for (step = 0; step < level; step = step + 1) begin
                count = 2 * (count / 3) + count % 3;
            end
            rows_left = count;
        end
    endfunction

    genvar level;
    genvar group;
    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_product
            wire [16:0] odd_depth = {depth_2_q[16*tap +: 16], 1'b1};
            wire [21:0] weight    = weight_q[22*tap +: 22];
            wire [38:0] row [0:6][0:16] /*verilator split_var*/;

            for (group = 0; group < 17; group = group + 1) begin : g_partial
                assign row[0][group] = odd_depth[group] ? ({17'd0, weight} << group) : 39'd0;
            end

            for (level = 0; level < 6; level = level + 1) begin : g_level
                localparam COUNT  = rows_left(level);
                localparam GROUPS = COUNT / 3;

                for (group = 0; group < GROUPS; group = group + 1) begin : g_compress
                    wire [38:0] a = row[level][3*group];
                    wire [38:0] b = row[level][3*group+1];
                    wire [38:0] c = row[level][3*group+2];

                    assign row[level+1][2*group]   = a ^ b ^ c;
                    assign row[level+1][2*group+1] = {(a[37:0] & b[37:0]) | (a[37:0] & c[37:0]) | (b[37:0] & c[37:0]), 1'b0};
                end

                for (group = 3 * GROUPS; group < COUNT; group = group + 1) begin : g_pass
                    assign row[level+1][group - GROUPS] = row[level][group];
                end
            end

            always @(posedge stage_clk[2]) begin
                product_sum_q[tap]   <= row[6][0];
                product_carry_q[tap] <= row[6][1];
            end
        end
    endgenerate

    // The sum of nine weights of at most 65535 * 16 * 16 fits in 24 bits
    always @(posedge stage_clk[2]) begin
        weight_sum_3_q <= tap_sum[23:0];
    end

    // Stage 4: numerator 2N + W
    reg  [40:0] numerator_q;
    reg  [23:0] weight_sum_4_q;
    reg  [42:0] numerator;

    integer term;

    always @(*) begin
        numerator = 43'd0;
        for (term = 0; term < 9; term = term + 1) begin
            numerator = numerator + {4'd0, product_sum_q[term]} + {4'd0, product_carry_q[term]};
        end
    end

    // The numerator is below 2W * 65536, so 41 bits hold it
    always @(posedge stage_clk[3]) begin
        numerator_q    <= numerator[40:0];
        weight_sum_4_q <= weight_sum_3_q;
    end

    // Stages 5 to 19: quotient bits 15 to 1, one a stage
    // The divide does not restore. A negative remainder is kept and takes the
    // divisor back in the next step, so the sum goes straight into the register
    // and the add or subtract is picked by the sign bit of a register. The sign
    // of each new remainder matches the fit of a restoring step, so the
    // quotient bits are the same.
    wire [41:0] remainder  [4:19];
    wire [15:0] quotient   [4:19];
    wire [23:0] weight_sum [4:19];

    assign remainder[4]  = {1'b0, numerator_q};
    assign quotient[4]   = 16'd0;
    assign weight_sum[4] = weight_sum_4_q;

    genvar bit_index;
    generate
        for (bit_index = 15; bit_index >= 1; bit_index = bit_index - 1) begin : g_divide
            localparam STAGE = 20 - bit_index;
            localparam WIDTH = 26 + bit_index;

            // After this step the remainder lies within 2W << bit_index of zero
            reg [WIDTH-1:0]    remainder_q;
            reg [15:bit_index] quotient_q;
            reg [23:0]         weight_sum_q;

            wire        negative = remainder[STAGE-1][41];
            wire [24:0] upper    = remainder[STAGE-1][bit_index+1 +: 25];
            wire [24:0] divisor  = {1'b0, weight_sum[STAGE-1]};
            wire [24:0] sum      = negative ? upper + divisor : upper - divisor;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] with_bit = quotient[STAGE-1] | ({15'd0, !sum[24]} << bit_index);
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge stage_clk[STAGE-1]) begin
                remainder_q  <= {sum, remainder[STAGE-1][bit_index:0]};
                quotient_q   <= with_bit[15:bit_index];
                weight_sum_q <= weight_sum[STAGE-1];
            end

            assign remainder[STAGE]  = {{(42-WIDTH){remainder_q[WIDTH-1]}}, remainder_q};
            assign quotient[STAGE]   = {quotient_q, {bit_index{1'b0}}};
            assign weight_sum[STAGE] = weight_sum_q;
        end
    endgenerate

    // Stage 20: quotient bit 0 and the confidence
    // A zero weight sum divides by zero and gives all ones with confidence 0,
    // which is the empty entry.
    wire        last_negative = remainder[19][41];
    wire [24:0] last_upper    = remainder[19][25:1];
    wire [24:0] last_divisor  = {1'b0, weight_sum[19]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] last_sum      = last_negative ? last_upper + last_divisor : last_upper - last_divisor;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge stage_clk[LATENCY-1]) begin
        out_depth      <= {quotient[19][15:1], !last_sum[24]};
        out_confidence <= weight_sum[19][23:8];
    end

endmodule
