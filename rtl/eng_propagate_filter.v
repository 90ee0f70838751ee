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

    localparam LATENCY = 21;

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
    // Each product is taken in two halves of 2d + 1, the low nine bits and the
    // high eight, so that no carry runs the full product in this stage.
    reg  [30:0] product_low_q  [0:8];
    reg  [29:0] product_high_q [0:8];
    reg  [23:0] weight_sum_3_q;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] tap_sum = weight_q[0 +: 22] + weight_q[22 +: 22] + weight_q[44 +: 22]
                        + weight_q[66 +: 22] + weight_q[88 +: 22] + weight_q[110 +: 22]
                        + weight_q[132 +: 22] + weight_q[154 +: 22] + weight_q[176 +: 22];
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_product
            wire [16:0] odd_depth = {depth_2_q[16*tap +: 16], 1'b1};
            wire [21:0] weight    = weight_q[22*tap +: 22];
            wire [30:0] low       = odd_depth[8:0] * weight;
            wire [29:0] high      = odd_depth[16:9] * weight;

            always @(posedge stage_clk[2]) begin
                product_low_q[tap]  <= low;
                product_high_q[tap] <= high;
            end
        end
    endgenerate

    // The sum of nine weights of at most 65535 * 16 * 16 fits in 24 bits
    always @(posedge stage_clk[2]) begin
        weight_sum_3_q <= tap_sum[23:0];
    end

    // Stage 4: products summed in pairs of taps, the last tap alone
    reg [39:0] pair_sum_q [0:4];
    reg [23:0] weight_sum_4_q;

    genvar pair;
    generate
        for (pair = 0; pair < 5; pair = pair + 1) begin : g_pair
            localparam FIRST = 2 * pair;
            localparam LAST  = (pair == 4) ? 8 : 2 * pair + 1;

            wire [39:0] first_product = {9'd0, product_low_q[FIRST]} + {1'b0, product_high_q[FIRST], 9'd0};
            wire [39:0] last_product  = {9'd0, product_low_q[LAST]} + {1'b0, product_high_q[LAST], 9'd0};
            wire [39:0] sum           = (LAST == FIRST) ? first_product : first_product + last_product;

            always @(posedge stage_clk[3]) begin
                pair_sum_q[pair] <= sum;
            end
        end
    endgenerate

    always @(posedge stage_clk[3]) begin
        weight_sum_4_q <= weight_sum_3_q;
    end

    // Stage 5: numerator 2N + W
    reg  [40:0] numerator_q;
    reg  [23:0] weight_sum_5_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [42:0] numerator = {3'd0, pair_sum_q[0]} + {3'd0, pair_sum_q[1]} + {3'd0, pair_sum_q[2]}
                          + {3'd0, pair_sum_q[3]} + {3'd0, pair_sum_q[4]};
    /* verilator lint_on UNUSEDSIGNAL */

    // The numerator is below 2W * 65536, so 41 bits hold it
    always @(posedge stage_clk[4]) begin
        numerator_q    <= numerator[40:0];
        weight_sum_5_q <= weight_sum_4_q;
    end

    // Stages 6 to 20: quotient bits 15 to 1, one a stage
    // The divide does not restore. A negative remainder is kept and takes the
    // divisor back in the next step, so the sum goes straight into the register
    // and the add or subtract is picked by the sign bit of a register. The sign
    // of each new remainder matches the fit of a restoring step, so the
    // quotient bits are the same.
    wire [41:0] remainder  [5:20];
    wire [15:0] quotient   [5:20];
    wire [23:0] weight_sum [5:20];

    assign remainder[5]  = {1'b0, numerator_q};
    assign quotient[5]   = 16'd0;
    assign weight_sum[5] = weight_sum_5_q;

    genvar bit_index;
    generate
        for (bit_index = 15; bit_index >= 1; bit_index = bit_index - 1) begin : g_divide
            localparam STAGE = LATENCY - bit_index;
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

    // Stage 21: quotient bit 0 and the confidence
    // A zero weight sum divides by zero and gives all ones with confidence 0,
    // which is the empty entry.
    wire        last_negative = remainder[20][41];
    wire [24:0] last_upper    = remainder[20][25:1];
    wire [24:0] last_divisor  = {1'b0, weight_sum[20]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] last_sum      = last_negative ? last_upper + last_divisor : last_upper - last_divisor;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge stage_clk[LATENCY-1]) begin
        out_depth      <= {quotient[20][15:1], !last_sum[24]};
        out_confidence <= weight_sum[20][23:8];
    end

endmodule
