// Setup multiplier, 32 x 33 signed

module dpe_setup_multiplier (
    input  wire               core_clk,
    input  wire signed [31:0] a,
    input  wire signed [32:0] b,
    output reg  signed [65:0] product
);

    // Stage 1: the multiples of a and the digit selects of b
    // b is cut into fifteen unsigned 2-bit digits and a signed 3-bit top
    // digit, b[32:30]. The selects are registered one-hot, so that stage 2 is
    // an AND-OR choice in front of its adder. Every stage 1 register is kept
    // twice to halve its load: a and its multiples once for each half of the
    // digits, the selects once for each half of the partial's bits.
    reg signed [31:0] a_q [0:1];
    reg signed [33:0] triple_q [0:1];
    reg signed [32:0] minus_q;
    reg signed [33:0] minus_triple_q;
    reg        [14:0] one_q [0:1];
    reg        [14:0] two_q [0:1];
    reg        [14:0] three_q [0:1];
    reg        [6:0]  top_q [0:1];

    wire signed [33:0] triple       = {{2{a[31]}}, a} + {a[31], a, 1'b0};
    wire signed [33:0] minus_triple = {{2{a[31]}}, a} + {~a, 2'b11} + 34'sd1;

    integer c;
    integer d;

    always @(posedge core_clk) begin
        minus_q        <= -{a[31], a};
        minus_triple_q <= minus_triple;
        for (c = 0; c < 2; c = c + 1) begin
            a_q[c]      <= a;
            triple_q[c] <= triple;
            for (d = 0; d < 15; d = d + 1) begin
                one_q[c][d]   <= b[2*d +: 2] == 2'd1;
                two_q[c][d]   <= b[2*d +: 2] == 2'd2;
                three_q[c][d] <= b[2*d +: 2] == 2'd3;
            end
            for (d = 1; d < 8; d = d + 1) begin
                top_q[c][d-1] <= b[32:30] == d[2:0];
            end
        end
    end

    // Spread a pair of select copies over the bits of a partial
    function [36:0] spread;
        input [1:0] copies;
        begin
            spread = {{18{copies[1]}}, {19{copies[0]}}};
        end
    endfunction

    function [36:0] choose;
        input [1:0]  one;
        input [1:0]  two;
        input [1:0]  three;
        input [36:0] value1;
        input [36:0] value2;
        input [36:0] value3;
        begin
            choose = (spread(one) & value1) | (spread(two) & value2) | (spread(three) & value3);
        end
    endfunction

    // Stage 2: a times each 4-bit digit, the top one signed
    reg signed [36:0] partial_q [0:7];

    wire [36:0] minus_single = {{4{minus_q[32]}}, minus_q};
    wire [36:0] minus_double = {{3{minus_q[32]}}, minus_q, 1'b0};
    wire [36:0] minus_thrice = {{3{minus_triple_q[33]}}, minus_triple_q};
    wire [36:0] minus_four   = {{2{minus_q[32]}}, minus_q, 2'b00};

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : digit
            localparam H = k / 4;

            // Multiples on 37 bits
            wire [36:0] single  = {{5{a_q[H][31]}}, a_q[H]};
            wire [36:0] double  = {{4{a_q[H][31]}}, a_q[H], 1'b0};
            wire [36:0] triple3 = {{3{triple_q[H][33]}}, triple_q[H]};

            // The high digit's multiple is shifted by two, so its top two
            // bits fall off the 37-bit partial.
            wire [36:0] low = choose({one_q[1][2*k], one_q[0][2*k]}, {two_q[1][2*k], two_q[0][2*k]},
                                     {three_q[1][2*k], three_q[0][2*k]}, single, double, triple3);
            /* verilator lint_off UNUSEDSIGNAL */
            wire [36:0] high;
            /* verilator lint_on UNUSEDSIGNAL */

            if (k < 7) begin : plain
                assign high = choose({one_q[1][2*k + 1], one_q[0][2*k + 1]}, {two_q[1][2*k + 1], two_q[0][2*k + 1]},
                                     {three_q[1][2*k + 1], three_q[0][2*k + 1]}, single, double, triple3);
            end else begin : signed_top
                assign high = (spread({top_q[1][0], top_q[0][0]}) & single)
                            | (spread({top_q[1][1], top_q[0][1]}) & double)
                            | (spread({top_q[1][2], top_q[0][2]}) & triple3)
                            | (spread({top_q[1][3], top_q[0][3]}) & minus_four)
                            | (spread({top_q[1][4], top_q[0][4]}) & minus_thrice)
                            | (spread({top_q[1][5], top_q[0][5]}) & minus_double)
                            | (spread({top_q[1][6], top_q[0][6]}) & minus_single);
            end

            always @(posedge core_clk) begin
                partial_q[k] <= low + {high[34:0], 2'b00};
            end
        end
    endgenerate

    // Stage 3: pairs of digits
    reg signed [40:0] pair_q [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : pair
            always @(posedge core_clk) begin
                pair_q[k] <= {{4{partial_q[2*k][36]}}, partial_q[2*k]} + {partial_q[2*k + 1], 4'd0};
            end
        end
    endgenerate

    // Stage 4: the low and high halves of b
    reg signed [48:0] lower_q;
    reg signed [48:0] upper_q;

    always @(posedge core_clk) begin
        lower_q <= {{8{pair_q[0][40]}}, pair_q[0]} + {pair_q[1], 8'd0};
        upper_q <= {{8{pair_q[2][40]}}, pair_q[2]} + {pair_q[3], 8'd0};
    end

    // Stage 5: sum
    always @(posedge core_clk) begin
        product <= {{17{lower_q[48]}}, lower_q} + {upper_q[48], upper_q, 16'd0};
    end

endmodule
