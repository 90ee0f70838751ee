// Setup multiplier, 32 x 33 signed

module dpe_setup_multiplier (
    input  wire               core_clk,
    input  wire signed [31:0] a,
    input  wire signed [32:0] b,
    output reg  signed [65:0] product
);

    // Stage 1: the multiples of a that a 2-bit digit selects
    reg signed [31:0] a_q;
    reg signed [33:0] triple_q;
    reg        [32:0] b_q;

    always @(posedge core_clk) begin
        a_q      <= a;
        triple_q <= {{2{a[31]}}, a} + {a[31], a, 1'b0};
        b_q      <= b;
    end

    function signed [35:0] multiple;
        input [1:0] digit;
        input signed [31:0] single;
        input signed [33:0] triple;
        begin
            case (digit)
                2'd0:    multiple = 36'sd0;
                2'd1:    multiple = {{4{single[31]}}, single};
                2'd2:    multiple = {{3{single[31]}}, single, 1'b0};
                default: multiple = {{2{triple[33]}}, triple};
            endcase
        end
    endfunction

    // Stage 2: a times each 4-bit digit of b, and the sign digit
    reg signed [35:0] partial_q [0:7];
    reg signed [32:0] partial_sign_q;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : digit
            wire signed [35:0] low  = multiple(b_q[4*k +: 2], a_q, triple_q);
            wire signed [35:0] high = multiple(b_q[4*k + 2 +: 2], a_q, triple_q);

            always @(posedge core_clk) begin
                partial_q[k] <= low + (high <<< 2);
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        partial_sign_q <= b_q[32] ? -{a_q[31], a_q} : 33'sd0;
    end

    // Stage 3: three groups of three digits
    reg signed [45:0] group0_q;
    reg signed [45:0] group1_q;
    reg        [41:0] group2_q;

    function signed [45:0] place;
        input signed [35:0] value;
        input integer shift;
        begin
            place = {{10{value[35]}}, value} <<< shift;
        end
    endfunction

    // The top group is kept to 42 bits, the most that stays below bit 66
    // after its shift.
    wire signed [45:0] top_sign = {{13{partial_sign_q[32]}}, partial_sign_q} <<< 8;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [45:0] top_group = place(partial_q[6], 0) + place(partial_q[7], 4) + top_sign;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk) begin
        group0_q <= place(partial_q[0], 0) + place(partial_q[1], 4) + place(partial_q[2], 8);
        group1_q <= place(partial_q[3], 0) + place(partial_q[4], 4) + place(partial_q[5], 8);
        group2_q <= top_group[41:0];
    end

    // Stage 4: the two lower groups
    reg signed [57:0] lower_q;
    reg        [41:0] upper_q;

    always @(posedge core_clk) begin
        lower_q <= {{12{group0_q[45]}}, group0_q} + {group1_q, 12'd0};
        upper_q <= group2_q;
    end

    // Stage 5: sum
    always @(posedge core_clk) begin
        product <= {{8{lower_q[57]}}, lower_q} + {upper_q, 24'd0};
    end

endmodule
