// Frame and tile setup

module dpe_setup (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire [575:0] pending_pose,
    input  wire         pending,
    input  wire         commit_epoch,
    output wire         pose_taken,
    output reg          pose_taken_epoch,
    output wire         frame_started,

    input  wire         request,
    input  wire [4:0]   request_tx,
    input  wire [4:0]   request_ty,
    input  wire         request_slot,
    input  wire         request_new_frame,
    output reg          done,

    output reg  [31:0]  a0x,
    output reg  [31:0]  a0y,
    output wire [31:0]  a0z,
    output reg  [31:0]  dux,
    output reg  [31:0]  duy,
    output wire [31:0]  duz,
    output reg  [31:0]  dvx,
    output reg  [31:0]  dvy,
    output wire [31:0]  dvz,
    output reg  [47:0]  ttx,
    output reg  [47:0]  tty,
    output wire [47:0]  ttz
);

    // Operation kinds
    localparam KIND_MUL = 1'b0;
    localparam KIND_ADD = 1'b1;

    // Product shifts
    localparam [1:0] SHIFT_NONE  = 2'd0;
    localparam [1:0] SHIFT_R16   = 2'd1;
    localparam [1:0] SHIFT_R32   = 2'd2;
    localparam [1:0] SHIFT_L32   = 2'd3;

    // Multiplier A operands, and addends for additions
    localparam [4:0] A_R00 = 5'd0;
    localparam [4:0] A_R01 = 5'd1;
    localparam [4:0] A_R10 = 5'd3;
    localparam [4:0] A_R11 = 5'd4;
    localparam [4:0] A_R20 = 5'd6;
    localparam [4:0] A_R21 = 5'd7;
    localparam [4:0] A_FX  = 5'd9;
    localparam [4:0] A_FY  = 5'd10;
    localparam [4:0] A_CX  = 5'd11;
    localparam [4:0] A_CY  = 5'd12;
    localparam [4:0] A_WR0 = 5'd13;
    localparam [4:0] A_WR1 = 5'd14;
    localparam [4:0] A_W20 = 5'd15;
    localparam [4:0] A_W21 = 5'd16;
    localparam [4:0] A_M00 = 5'd17;
    localparam [4:0] A_M01 = 5'd18;
    localparam [4:0] A_M10 = 5'd19;
    localparam [4:0] A_M11 = 5'd20;
    localparam [4:0] A_M20 = 5'd21;
    localparam [4:0] A_M21 = 5'd22;
    localparam [4:0] A_TA2 = 5'd23;
    localparam [4:0] A_T2  = 5'd24;

    localparam [4:0] ADD_R02 = 5'd0;
    localparam [4:0] ADD_R12 = 5'd1;
    localparam [4:0] ADD_R22 = 5'd2;
    localparam [4:0] ADD_M02 = 5'd3;
    localparam [4:0] ADD_M12 = 5'd4;
    localparam [4:0] ADD_M22 = 5'd5;
    localparam [4:0] ADD_M00 = 5'd6;
    localparam [4:0] ADD_M10 = 5'd7;
    localparam [4:0] ADD_M01 = 5'd8;
    localparam [4:0] ADD_M11 = 5'd9;
    localparam [4:0] ADD_FT0 = 5'd10;
    localparam [4:0] ADD_FT1 = 5'd11;
    localparam [4:0] ADD_TA0 = 5'd12;
    localparam [4:0] ADD_TA1 = 5'd13;

    // Multiplier B operands
    localparam [4:0] B_IFX   = 5'd0;
    localparam [4:0] B_IFY   = 5'd1;
    localparam [4:0] B_CX    = 5'd2;
    localparam [4:0] B_CY    = 5'd3;
    localparam [4:0] B_WR0   = 5'd4;
    localparam [4:0] B_WR1   = 5'd5;
    localparam [4:0] B_WR2LO = 5'd6;
    localparam [4:0] B_WR2HI = 5'd7;
    localparam [4:0] B_W20   = 5'd8;
    localparam [4:0] B_W21   = 5'd9;
    localparam [4:0] B_W22LO = 5'd10;
    localparam [4:0] B_W22HI = 5'd11;
    localparam [4:0] B_T0    = 5'd12;
    localparam [4:0] B_T1    = 5'd13;
    localparam [4:0] B_T2    = 5'd14;
    localparam [4:0] B_U0    = 5'd15;
    localparam [4:0] B_V0    = 5'd16;
    localparam [4:0] B_OX    = 5'd17;
    localparam [4:0] B_OY    = 5'd18;
    localparam [4:0] B_ZERO  = 5'd31;

    // Destinations
    localparam [4:0] D_W20 = 5'd0;
    localparam [4:0] D_W21 = 5'd1;
    localparam [4:0] D_W22 = 5'd2;
    localparam [4:0] D_WR0 = 5'd3;
    localparam [4:0] D_WR1 = 5'd4;
    localparam [4:0] D_WR2 = 5'd5;
    localparam [4:0] D_M00 = 5'd6;
    localparam [4:0] D_M01 = 5'd7;
    localparam [4:0] D_M02 = 5'd8;
    localparam [4:0] D_M10 = 5'd9;
    localparam [4:0] D_M11 = 5'd10;
    localparam [4:0] D_M12 = 5'd11;
    localparam [4:0] D_FT0 = 5'd12;
    localparam [4:0] D_FT1 = 5'd13;
    localparam [4:0] D_TA0 = 5'd14;
    localparam [4:0] D_TA1 = 5'd15;
    localparam [4:0] D_TA2 = 5'd16;
    localparam [4:0] D_A0X = 5'd17;
    localparam [4:0] D_A0Y = 5'd18;
    localparam [4:0] D_DUX = 5'd19;
    localparam [4:0] D_DUY = 5'd20;
    localparam [4:0] D_DVX = 5'd21;
    localparam [4:0] D_DVY = 5'd22;
    localparam [4:0] D_TTX = 5'd23;
    localparam [4:0] D_TTY = 5'd24;
    localparam [4:0] D_NONE = 5'd31;

    localparam [5:0] FRAME_START = 6'd0;
    localparam [5:0] TILE_START  = 6'd35;

    // Active pose and intrinsics, loaded from the pending copy
    wire         load = request & request_new_frame & pending & core_rst_n;
    wire         active_clk;
    reg  [575:0] active_q;

    cell_clock_gate u_active_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    // No reset, so that the pose of a frame survives a core reset
    always @(posedge active_clk) begin
        active_q <= pending_pose;
    end

    wire [31:0] r00 = active_q[0 +: 32];
    wire [31:0] r01 = active_q[32 +: 32];
    wire [31:0] r02 = active_q[64 +: 32];
    wire [31:0] r10 = active_q[96 +: 32];
    wire [31:0] r11 = active_q[128 +: 32];
    wire [31:0] r12 = active_q[160 +: 32];
    wire [31:0] r20 = active_q[192 +: 32];
    wire [31:0] r21 = active_q[224 +: 32];
    wire [31:0] r22 = active_q[256 +: 32];
    wire [31:0] t0  = active_q[288 +: 32];
    wire [31:0] t1  = active_q[320 +: 32];
    wire [31:0] t2  = active_q[352 +: 32];
    wire [31:0] fx  = active_q[384 +: 32];
    wire [31:0] fy  = active_q[416 +: 32];
    wire [31:0] cx  = active_q[448 +: 32];
    wire [31:0] cy  = active_q[480 +: 32];
    wire [31:0] ifx = active_q[512 +: 32];
    wire [31:0] ify = active_q[544 +: 32];

    // Events, held two cycles for the register clock
    reg [1:0] pose_event_q;
    reg [1:0] frame_event_q;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            pose_event_q  <= 2'b00;
            frame_event_q <= 2'b00;
        end else begin
            pose_event_q  <= {pose_event_q[0], load};
            frame_event_q <= {frame_event_q[0], request & request_new_frame};
        end
        if (load) begin
            pose_taken_epoch <= commit_epoch;
        end
    end

    assign pose_taken    = |pose_event_q;
    assign frame_started = |frame_event_q;

    // Tile origins
    reg signed [12:0] u0_q;
    reg signed [12:0] v0_q;
    reg signed [12:0] ox_q;
    reg signed [12:0] oy_q;

    wire [12:0] tx_by_58 = {8'd0, request_tx} * 13'd58;
    wire [12:0] ty_by_58 = {8'd0, request_ty} * 13'd58;

    always @(posedge core_clk) begin
        if (request) begin
            u0_q <= tx_by_58 - 13'd19;
            v0_q <= ty_by_58 - 13'd19;
            ox_q <= tx_by_58 - 13'd3;
            oy_q <= ty_by_58 - 13'd3;
        end
    end

    // Microprogram
    reg [5:0] pc_q;
    reg       op_kind;
    reg [4:0] op_a;
    reg [4:0] op_b;
    reg       op_neg;
    reg [1:0] op_shift;
    reg       op_first;
    reg       op_last;
    reg [4:0] op_dest;
    reg       op_hold;
    reg       op_stop;

    always @(*) begin
        op_kind  = KIND_MUL;
        op_a     = 5'd0;
        op_b     = B_ZERO;
        op_neg   = 1'b0;
        op_shift = SHIFT_NONE;
        op_first = 1'b0;
        op_last  = 1'b0;
        op_dest  = D_NONE;
        op_hold  = 1'b0;
        op_stop  = 1'b0;
        case (pc_q)
            // W20, W21 and the first row's W00, W01
            6'd0: begin op_a = A_R20; op_b = B_IFX; op_shift = SHIFT_R32; op_first = 1'b1; op_last = 1'b1; op_dest = D_W20; end
            6'd1: begin op_a = A_R21; op_b = B_IFY; op_shift = SHIFT_R32; op_first = 1'b1; op_last = 1'b1; op_dest = D_W21; end
            6'd2: begin op_a = A_R00; op_b = B_IFX; op_shift = SHIFT_R32; op_first = 1'b1; op_last = 1'b1; op_dest = D_WR0; end
            6'd3: begin op_a = A_R01; op_b = B_IFY; op_shift = SHIFT_R32; op_first = 1'b1; op_last = 1'b1; op_dest = D_WR1; end
            // T0 and T1
            6'd4: begin op_a = A_FX; op_b = B_T0; op_first = 1'b1; end
            6'd5: begin op_a = A_CX; op_b = B_T2; op_last = 1'b1; op_dest = D_FT0; end
            6'd6: begin op_a = A_FY; op_b = B_T1; op_first = 1'b1; end
            6'd7: begin op_a = A_CY; op_b = B_T2; op_last = 1'b1; op_dest = D_FT1; end
            // W22
            6'd8:  begin op_kind = KIND_ADD; op_a = ADD_R22; op_first = 1'b1; op_hold = 1'b1; end
            6'd9:  begin op_a = A_W20; op_b = B_CX; op_shift = SHIFT_R16; op_neg = 1'b1; end
            6'd10: begin op_a = A_W21; op_b = B_CY; op_shift = SHIFT_R16; op_neg = 1'b1; op_last = 1'b1; op_dest = D_W22; end
            // W02
            6'd11: begin op_kind = KIND_ADD; op_a = ADD_R02; op_first = 1'b1; end
            6'd12: begin op_a = A_WR0; op_b = B_CX; op_shift = SHIFT_R16; op_neg = 1'b1; end
            6'd13: begin op_a = A_WR1; op_b = B_CY; op_shift = SHIFT_R16; op_neg = 1'b1; op_last = 1'b1; op_dest = D_WR2; end
            // M00, M01, M02
            6'd14: begin op_a = A_FX; op_b = B_WR0; op_first = 1'b1; op_hold = 1'b1; end
            6'd15: begin op_a = A_CX; op_b = B_W20; op_last = 1'b1; op_dest = D_M00; end
            6'd16: begin op_a = A_FX; op_b = B_WR1; op_first = 1'b1; end
            6'd17: begin op_a = A_CX; op_b = B_W21; op_last = 1'b1; op_dest = D_M01; end
            6'd18: begin op_a = A_FX; op_b = B_WR2LO; op_first = 1'b1; end
            6'd19: begin op_a = A_FX; op_b = B_WR2HI; op_shift = SHIFT_L32; end
            6'd20: begin op_a = A_CX; op_b = B_W22LO; end
            6'd21: begin op_a = A_CX; op_b = B_W22HI; op_shift = SHIFT_L32; op_last = 1'b1; op_dest = D_M02; end
            // W10, W11, W12
            6'd22: begin op_a = A_R10; op_b = B_IFX; op_shift = SHIFT_R32; op_first = 1'b1; op_last = 1'b1; op_dest = D_WR0; end
            6'd23: begin op_a = A_R11; op_b = B_IFY; op_shift = SHIFT_R32; op_first = 1'b1; op_last = 1'b1; op_dest = D_WR1; end
            6'd24: begin op_kind = KIND_ADD; op_a = ADD_R12; op_first = 1'b1; op_hold = 1'b1; end
            6'd25: begin op_a = A_WR0; op_b = B_CX; op_shift = SHIFT_R16; op_neg = 1'b1; end
            6'd26: begin op_a = A_WR1; op_b = B_CY; op_shift = SHIFT_R16; op_neg = 1'b1; op_last = 1'b1; op_dest = D_WR2; end
            // M10, M11, M12
            6'd27: begin op_a = A_FY; op_b = B_WR0; op_first = 1'b1; op_hold = 1'b1; end
            6'd28: begin op_a = A_CY; op_b = B_W20; op_last = 1'b1; op_dest = D_M10; end
            6'd29: begin op_a = A_FY; op_b = B_WR1; op_first = 1'b1; end
            6'd30: begin op_a = A_CY; op_b = B_W21; op_last = 1'b1; op_dest = D_M11; end
            6'd31: begin op_a = A_FY; op_b = B_WR2LO; op_first = 1'b1; end
            6'd32: begin op_a = A_FY; op_b = B_WR2HI; op_shift = SHIFT_L32; end
            6'd33: begin op_a = A_CY; op_b = B_W22LO; end
            6'd34: begin op_a = A_CY; op_b = B_W22HI; op_shift = SHIFT_L32; op_last = 1'b1; op_dest = D_M12; end
            // Tile rays a0, a1, a2
            6'd35: begin op_a = A_M00; op_b = B_U0; op_first = 1'b1; op_hold = 1'b1; end
            6'd36: begin op_a = A_M01; op_b = B_V0; end
            6'd37: begin op_kind = KIND_ADD; op_a = ADD_M02; op_last = 1'b1; op_dest = D_TA0; end
            6'd38: begin op_a = A_M10; op_b = B_U0; op_first = 1'b1; end
            6'd39: begin op_a = A_M11; op_b = B_V0; end
            6'd40: begin op_kind = KIND_ADD; op_a = ADD_M12; op_last = 1'b1; op_dest = D_TA1; end
            6'd41: begin op_a = A_M20; op_b = B_U0; op_first = 1'b1; end
            6'd42: begin op_a = A_M21; op_b = B_V0; end
            6'd43: begin op_kind = KIND_ADD; op_a = ADD_M22; op_last = 1'b1; op_dest = D_TA2; end
            // Increments and translation
            6'd44: begin op_kind = KIND_ADD; op_a = ADD_M00; op_first = 1'b1; end
            6'd45: begin op_a = A_M20; op_b = B_OX; op_neg = 1'b1; op_last = 1'b1; op_dest = D_DUX; end
            6'd46: begin op_kind = KIND_ADD; op_a = ADD_M10; op_first = 1'b1; end
            6'd47: begin op_a = A_M20; op_b = B_OY; op_neg = 1'b1; op_last = 1'b1; op_dest = D_DUY; end
            6'd48: begin op_kind = KIND_ADD; op_a = ADD_M01; op_first = 1'b1; end
            6'd49: begin op_a = A_M21; op_b = B_OX; op_neg = 1'b1; op_last = 1'b1; op_dest = D_DVX; end
            6'd50: begin op_kind = KIND_ADD; op_a = ADD_M11; op_first = 1'b1; end
            6'd51: begin op_a = A_M21; op_b = B_OY; op_neg = 1'b1; op_last = 1'b1; op_dest = D_DVY; end
            6'd52: begin op_kind = KIND_ADD; op_a = ADD_FT0; op_first = 1'b1; end
            6'd53: begin op_a = A_T2; op_b = B_OX; op_neg = 1'b1; op_last = 1'b1; op_dest = D_TTX; end
            6'd54: begin op_kind = KIND_ADD; op_a = ADD_FT1; op_first = 1'b1; end
            6'd55: begin op_a = A_T2; op_b = B_OY; op_neg = 1'b1; op_last = 1'b1; op_dest = D_TTY; end
            // Start rays with the tile store origin folded in
            6'd56: begin op_kind = KIND_ADD; op_a = ADD_TA0; op_first = 1'b1; op_hold = 1'b1; end
            6'd57: begin op_a = A_TA2; op_b = B_OX; op_neg = 1'b1; op_last = 1'b1; op_dest = D_A0X; end
            6'd58: begin op_kind = KIND_ADD; op_a = ADD_TA1; op_first = 1'b1; end
            6'd59: begin op_a = A_TA2; op_b = B_OY; op_neg = 1'b1; op_last = 1'b1; op_dest = D_A0Y; op_stop = 1'b1; end
            default: begin op_stop = 1'b1; end
        endcase
    end

    // Frame temporaries
    reg [31:0] w20_q;
    reg [31:0] w21_q;
    reg [63:0] w22_q;
    reg [31:0] wr0_q;
    reg [31:0] wr1_q;
    reg [63:0] wr2_q;

    // Frame results, one slot for each of two frames
    // A tile of the previous frame can reach setup after the next frame has
    // started, so each slot keeps M, T0, T1 and t2 of its own frame.
    reg        slot_q;
    reg [31:0] m00_q [0:1];
    reg [31:0] m01_q [0:1];
    reg [31:0] m02_q [0:1];
    reg [31:0] m10_q [0:1];
    reg [31:0] m11_q [0:1];
    reg [31:0] m12_q [0:1];
    reg [31:0] m20_q [0:1];
    reg [31:0] m21_q [0:1];
    reg [31:0] m22_q [0:1];
    reg [47:0] ft0_q [0:1];
    reg [47:0] ft1_q [0:1];
    reg [31:0] t2_q  [0:1];

    wire [31:0] m00     = m00_q[slot_q];
    wire [31:0] m01     = m01_q[slot_q];
    wire [31:0] m02     = m02_q[slot_q];
    wire [31:0] m10     = m10_q[slot_q];
    wire [31:0] m11     = m11_q[slot_q];
    wire [31:0] m12     = m12_q[slot_q];
    wire [31:0] m20     = m20_q[slot_q];
    wire [31:0] m21     = m21_q[slot_q];
    wire [31:0] m22     = m22_q[slot_q];
    wire [47:0] ft0     = ft0_q[slot_q];
    wire [47:0] ft1     = ft1_q[slot_q];
    wire [31:0] tile_t2 = t2_q[slot_q];

    // Tile temporaries
    reg [31:0] ta0_q;
    reg [31:0] ta1_q;
    reg [31:0] ta2_q;

    // Sequencer
    reg       running_q;
    reg       finishing_q;
    reg [1:0] slot_valid_q;
    reg s1_valid_q;
    reg s2_valid_q;
    reg s3_valid_q;
    reg s4_valid_q;
    reg s5_valid_q;
    reg s6_valid_q;
    reg store_valid_q;

    wire in_flight = s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q | s5_valid_q | s6_valid_q | store_valid_q;
    wire issue     = running_q & ~(op_hold & in_flight);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            running_q    <= 1'b0;
            finishing_q  <= 1'b0;
            slot_valid_q <= 2'b00;
            done         <= 1'b0;
            pc_q         <= FRAME_START;
        end else begin
            done <= 1'b0;
            if (request) begin
                running_q <= 1'b1;
                if (request_new_frame || !slot_valid_q[request_slot]) begin
                    pc_q                       <= FRAME_START;
                    slot_valid_q[request_slot] <= 1'b0;
                end else begin
                    pc_q <= TILE_START;
                end
            end else if (issue) begin
                pc_q <= pc_q + 6'd1;
                if (op_stop) begin
                    running_q   <= 1'b0;
                    finishing_q <= 1'b1;
                end
            end else if (finishing_q && !in_flight) begin
                finishing_q          <= 1'b0;
                slot_valid_q[slot_q] <= 1'b1;
                done                 <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (request) begin
            slot_q <= request_slot;
        end
    end

    // Operand select
    function [32:0] widen;
        input [31:0] value;
        begin
            widen = {value[31], value};
        end
    endfunction

    function [32:0] widen_origin;
        input [12:0] value;
        begin
            widen_origin = {{20{value[12]}}, value};
        end
    endfunction

    reg [31:0] operand_a;
    reg [32:0] operand_b;

    always @(*) begin
        case (op_a)
            A_R00:   operand_a = r00;
            A_R01:   operand_a = r01;
            A_R10:   operand_a = r10;
            A_R11:   operand_a = r11;
            A_R20:   operand_a = r20;
            A_R21:   operand_a = r21;
            A_FX:    operand_a = fx;
            A_FY:    operand_a = fy;
            A_CX:    operand_a = cx;
            A_CY:    operand_a = cy;
            A_WR0:   operand_a = wr0_q;
            A_WR1:   operand_a = wr1_q;
            A_W20:   operand_a = w20_q;
            A_W21:   operand_a = w21_q;
            A_M00:   operand_a = m00;
            A_M01:   operand_a = m01;
            A_M10:   operand_a = m10;
            A_M11:   operand_a = m11;
            A_M20:   operand_a = m20;
            A_M21:   operand_a = m21;
            A_TA2:   operand_a = ta2_q;
            A_T2:    operand_a = tile_t2;
            default: operand_a = 32'd0;
        endcase
    end

    always @(*) begin
        case (op_b)
            B_IFX:   operand_b = {1'b0, ifx};
            B_IFY:   operand_b = {1'b0, ify};
            B_CX:    operand_b = widen(cx);
            B_CY:    operand_b = widen(cy);
            B_WR0:   operand_b = widen(wr0_q);
            B_WR1:   operand_b = widen(wr1_q);
            B_WR2LO: operand_b = {1'b0, wr2_q[31:0]};
            B_WR2HI: operand_b = widen(wr2_q[63:32]);
            B_W20:   operand_b = widen(w20_q);
            B_W21:   operand_b = widen(w21_q);
            B_W22LO: operand_b = {1'b0, w22_q[31:0]};
            B_W22HI: operand_b = widen(w22_q[63:32]);
            B_T0:    operand_b = widen(t0);
            B_T1:    operand_b = widen(t1);
            B_T2:    operand_b = widen(t2);
            B_U0:    operand_b = widen_origin(u0_q);
            B_V0:    operand_b = widen_origin(v0_q);
            B_OX:    operand_b = widen_origin(ox_q);
            B_OY:    operand_b = widen_origin(oy_q);
            default: operand_b = 33'd0;
        endcase
    end

    // Operand registers and the control that follows the multiplier
    reg [31:0] operand_a_q;
    reg [32:0] operand_b_q;
    reg [10:0] s1_control_q;
    reg [10:0] s2_control_q;
    reg [10:0] s3_control_q;
    reg [10:0] s4_control_q;
    reg [10:0] s5_control_q;
    reg [9:5]  s6_control_q;

    wire [10:0] op_control = {op_kind, op_neg, op_shift, op_first, op_last, op_a};

    always @(posedge core_clk) begin
        operand_a_q  <= operand_a;
        operand_b_q  <= operand_b;
        s1_control_q <= op_control;
        s2_control_q <= s1_control_q;
        s3_control_q <= s2_control_q;
        s4_control_q <= s3_control_q;
        s5_control_q <= s4_control_q;
        s6_control_q <= s5_control_q[9:5];
    end

    wire       s5_kind  = s5_control_q[10];
    wire       s6_neg   = s6_control_q[9];
    wire [1:0] s6_shift = s6_control_q[8:7];
    wire       s6_first = s6_control_q[6];
    wire       s6_last  = s6_control_q[5];
    wire [4:0] s5_add   = s5_control_q[4:0];

    reg [4:0] s1_dest_q;
    reg [4:0] s2_dest_q;
    reg [4:0] s3_dest_q;
    reg [4:0] s4_dest_q;
    reg [4:0] s5_dest_q;
    reg [4:0] s6_dest_q;
    reg [4:0] store_dest_q;

    always @(posedge core_clk) begin
        s1_dest_q <= op_dest;
        s2_dest_q <= s1_dest_q;
        s3_dest_q <= s2_dest_q;
        s4_dest_q <= s3_dest_q;
        s5_dest_q <= s4_dest_q;
        s6_dest_q <= s5_dest_q;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            s1_valid_q    <= 1'b0;
            s2_valid_q    <= 1'b0;
            s3_valid_q    <= 1'b0;
            s4_valid_q    <= 1'b0;
            s5_valid_q    <= 1'b0;
            s6_valid_q    <= 1'b0;
            store_valid_q <= 1'b0;
        end else begin
            s1_valid_q    <= issue;
            s2_valid_q    <= s1_valid_q;
            s3_valid_q    <= s2_valid_q;
            s4_valid_q    <= s3_valid_q;
            s5_valid_q    <= s4_valid_q;
            s6_valid_q    <= s5_valid_q;
            store_valid_q <= s6_valid_q & s6_last;
        end
    end

    wire signed [65:0] product;

    dpe_setup_multiplier u_multiplier (
        .core_clk (core_clk),
        .a        (operand_a_q),
        .b        (operand_b_q),
        .product  (product)
    );

    // Accumulate

    // Addends are chosen a stage early, so that the slot select and the
    // addend choice stay out of the accumulator's cycle. Every addend was
    // stored before its operation issued. An addition multiplies by zero and
    // a product has a zero addend, so the two terms are simply ORed.
    reg [63:0] shifted;
    reg [63:0] addend;
    reg [63:0] addend_q;

    always @(posedge core_clk) begin
        addend_q <= (s5_kind == KIND_ADD) ? addend : 64'd0;
    end

    always @(*) begin
        case (s6_shift)
            SHIFT_R16: shifted = {{14{product[65]}}, product[65:16]};
            SHIFT_R32: shifted = {{30{product[65]}}, product[65:32]};
            SHIFT_L32: shifted = {product[31:0], 32'd0};
            default:   shifted = product[63:0];
        endcase
    end

    always @(*) begin
        case (s5_add)
            ADD_R02: addend = {{32{r02[31]}}, r02};
            ADD_R12: addend = {{32{r12[31]}}, r12};
            ADD_R22: addend = {{32{r22[31]}}, r22};
            ADD_M02: addend = {{32{m02[31]}}, m02};
            ADD_M12: addend = {{32{m12[31]}}, m12};
            ADD_M22: addend = {{32{m22[31]}}, m22};
            ADD_M00: addend = {{32{m00[31]}}, m00};
            ADD_M10: addend = {{32{m10[31]}}, m10};
            ADD_M01: addend = {{32{m01[31]}}, m01};
            ADD_M11: addend = {{32{m11[31]}}, m11};
            ADD_FT0: addend = {{16{ft0[47]}}, ft0};
            ADD_FT1: addend = {{16{ft1[47]}}, ft1};
            ADD_TA0: addend = {{32{ta0_q[31]}}, ta0_q};
            ADD_TA1: addend = {{32{ta1_q[31]}}, ta1_q};
            default: addend = 64'd0;
        endcase
    end

    reg  [63:0] accumulator_q;
    wire [63:0] term        = addend_q | shifted;
    wire [63:0] base        = s6_first ? 64'd0 : accumulator_q;
    wire [63:0] signed_term = term ^ {64{s6_neg}};

    always @(posedge core_clk) begin
        if (s6_valid_q) begin
            accumulator_q <= base + signed_term + {63'd0, s6_neg};
        end
        store_dest_q <= s6_dest_q;
    end

    // Store
    always @(posedge core_clk) begin
        if (store_valid_q) begin
            case (store_dest_q)
                D_W20: begin w20_q <= accumulator_q[31:0]; m20_q[slot_q] <= accumulator_q[45:14]; end
                D_W21: begin w21_q <= accumulator_q[31:0]; m21_q[slot_q] <= accumulator_q[45:14]; end
                D_W22: begin w22_q <= accumulator_q; m22_q[slot_q] <= accumulator_q[45:14]; end
                D_WR0: wr0_q <= accumulator_q[31:0];
                D_WR1: wr1_q <= accumulator_q[31:0];
                D_WR2: wr2_q <= accumulator_q;
                D_M00: m00_q[slot_q] <= accumulator_q[61:30];
                D_M01: m01_q[slot_q] <= accumulator_q[61:30];
                D_M02: m02_q[slot_q] <= accumulator_q[61:30];
                D_M10: m10_q[slot_q] <= accumulator_q[61:30];
                D_M11: m11_q[slot_q] <= accumulator_q[61:30];
                D_M12: m12_q[slot_q] <= accumulator_q[61:30];
                D_FT0: begin ft0_q[slot_q] <= accumulator_q[63:16]; t2_q[slot_q] <= t2; end
                D_FT1: ft1_q[slot_q] <= accumulator_q[63:16];
                D_TA0: ta0_q <= accumulator_q[31:0];
                D_TA1: ta1_q <= accumulator_q[31:0];
                D_TA2: ta2_q <= accumulator_q[31:0];
                D_A0X: a0x <= accumulator_q[31:0];
                D_A0Y: a0y <= accumulator_q[31:0];
                D_DUX: dux <= accumulator_q[31:0];
                D_DUY: duy <= accumulator_q[31:0];
                D_DVX: dvx <= accumulator_q[31:0];
                D_DVY: dvy <= accumulator_q[31:0];
                D_TTX: ttx <= accumulator_q[47:0];
                D_TTY: tty <= accumulator_q[47:0];
                default: begin end
            endcase
        end
    end

    // Parameters that need no arithmetic
    // These stay valid while the distributor sends them, because the next
    // request comes only after the header has gone.
    assign a0z = ta2_q;
    assign duz = m20;
    assign dvz = m21;
    assign ttz = {{16{tile_t2[31]}}, tile_t2};

endmodule
