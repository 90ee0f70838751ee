// AXI4-Lite registers

module dpe_regs (
    input  wire         axil_clk,
    input  wire         axil_rst_n,
    input  wire         axil_ready_rst_n,
    input  wire         core_clk,
    input  wire         scan_en,

    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output reg  [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         irq,

    input  wire         pose_taken,
    input  wire         pose_taken_epoch,
    input  wire         frame_started,
    input  wire         bad_destination,
    input  wire         tile_done,

    output wire [575:0] pending_pose,
    output wire         pending,
    output wire         commit_epoch,
    output wire [2:0]   range_shift,
    output wire [15:0]  splat_confidence,
    output wire [15:0]  sample_confidence
);

    localparam [31:0] ID_VALUE = 32'h44504501;

    // Word indices
    localparam [9:0] WORD_ID         = 10'h000;
    localparam [9:0] WORD_COMMIT     = 10'h001;
    localparam [9:0] WORD_STATUS     = 10'h002;
    localparam [9:0] WORD_IRQ_STATUS = 10'h003;
    localparam [9:0] WORD_IRQ_ENABLE = 10'h004;
    localparam [9:0] WORD_FILTER     = 10'h005;
    localparam [9:0] WORD_CONFIDENCE = 10'h006;
    localparam [9:0] WORD_TILES_OUT  = 10'h007;
    localparam [9:0] WORD_POSE_FIRST = 10'h010;
    localparam [9:0] WORD_POSE_LAST  = 10'h021;

    // Pose and intrinsics defaults, R00 in the low word
    localparam [575:0] POSE_DEFAULT = {
        32'h0080_0000, 32'h0080_0000,
        32'h0200_0000, 32'h0200_0000, 32'h0200_0000, 32'h0200_0000,
        32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
        32'h4000_0000, 32'h0000_0000, 32'h0000_0000,
        32'h0000_0000, 32'h4000_0000, 32'h0000_0000,
        32'h0000_0000, 32'h0000_0000, 32'h4000_0000
    };

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // Write address and data holding
    reg        awready_q;
    reg        wready_q;
    reg        aw_full_q;
    reg        w_full_q;
    reg [11:0] awaddr_q;
    reg [31:0] wdata_q;
    reg [3:0]  wstrb_q;

    reg        bvalid_q;

    // Lower the readies and bvalid with the ready stage
    // The ready stage acts while axil_clk is held, so the outputs fall in
    // reset even before the logic has seen a clock edge.
    assign s_axil_awready = awready_q & axil_ready_rst_n;
    assign s_axil_wready  = wready_q & axil_ready_rst_n;
    assign s_axil_bvalid  = bvalid_q & axil_ready_rst_n;

    wire aw_take  = s_axil_awvalid & s_axil_awready;
    wire w_take   = s_axil_wvalid & s_axil_wready;
    wire b_done   = s_axil_bvalid & s_axil_bready;
    wire aw_have  = aw_full_q | aw_take;
    wire w_have   = w_full_q | w_take;
    wire b_free   = ~bvalid_q | b_done;
    wire write_do = aw_have & w_have & b_free;

    wire [11:0] write_addr = aw_full_q ? awaddr_q : s_axil_awaddr;
    wire [31:0] write_data = w_full_q ? wdata_q : s_axil_wdata;
    wire [3:0]  write_strb = w_full_q ? wstrb_q : s_axil_wstrb;
    wire [9:0]  write_word = write_addr[11:2];

    // Byte offsets are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] byte_offsets = {write_addr[1:0], s_axil_araddr[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire aw_full_next = axil_rst_n & aw_have & ~write_do;
    wire w_full_next  = axil_rst_n & w_have & ~write_do;
    wire bvalid_next  = axil_rst_n & (write_do | (bvalid_q & ~b_done));

    always @(posedge axil_clk) begin
        aw_full_q     <= aw_full_next;
        w_full_q      <= w_full_next;
        bvalid_q      <= bvalid_next;
        awready_q     <= axil_ready_rst_n & ~aw_full_next;
        wready_q      <= axil_ready_rst_n & ~w_full_next;
    end

    always @(posedge axil_clk) begin
        if (aw_take) begin
            awaddr_q <= s_axil_awaddr;
        end
        if (w_take) begin
            wdata_q <= s_axil_wdata;
            wstrb_q <= s_axil_wstrb;
        end
    end

    // Byte merge of a write into an old value
    function [31:0] merge;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer b;
        begin
            for (b = 0; b < 4; b = b + 1) begin
                merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
            end
        end
    endfunction

    // Write decode
    wire write_commit     = write_do & (write_word == WORD_COMMIT) & write_strb[0] & write_data[0];
    wire write_irq_status = write_do & (write_word == WORD_IRQ_STATUS) & write_strb[0];
    wire write_irq_enable = write_do & (write_word == WORD_IRQ_ENABLE) & write_strb[0];
    wire write_filter     = write_do & (write_word == WORD_FILTER) & write_strb[0];
    wire write_confidence = write_do & (write_word == WORD_CONFIDENCE);
    wire write_pose       = write_do & (write_word >= WORD_POSE_FIRST) & (write_word <= WORD_POSE_LAST);
    wire [4:0] pose_index = write_word[4:0] - WORD_POSE_FIRST[4:0];

    // Shadows
    wire       shadow_clk;
    reg [575:0] shadow_q;

    cell_clock_gate u_shadow_gate (
        .clk         (axil_clk),
        .enable      (write_pose | ~axil_rst_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    genvar k;
    generate
        for (k = 0; k < 18; k = k + 1) begin : shadow_word
            always @(posedge shadow_clk) begin
                if (!axil_rst_n) begin
                    shadow_q[32*k +: 32] <= POSE_DEFAULT[32*k +: 32];
                end else if (write_pose && pose_index == k) begin
                    shadow_q[32*k +: 32] <= merge(shadow_q[32*k +: 32], write_data, write_strb);
                end
            end
        end
    endgenerate

    // Pending copy, taken from the shadows in one cycle
    wire        pending_clk;
    reg [575:0] pending_q;

    cell_clock_gate u_pending_gate (
        .clk         (axil_clk),
        .enable      (write_commit | ~axil_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (!axil_rst_n) begin
            pending_q <= POSE_DEFAULT;
        end else begin
            pending_q <= shadow_q;
        end
    end

    assign pending_pose = pending_q;

    // Pending flag
    // Each commit flips the epoch. A pose-taken event clears the flag only
    // when the epoch it carries still matches, so a commit that lands between
    // the core's load and this clear keeps the flag set.
    reg pending_flag_q;
    reg epoch_q;

    wire pose_clear = pose_taken & (pose_taken_epoch == epoch_q);

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            pending_flag_q <= 1'b0;
            epoch_q        <= 1'b0;
        end else begin
            if (write_commit) begin
                pending_flag_q <= 1'b1;
                epoch_q        <= ~epoch_q;
            end else if (pose_clear) begin
                pending_flag_q <= 1'b0;
            end
        end
    end

    assign pending      = pending_flag_q;
    assign commit_epoch = epoch_q;

    // Interrupt status and enable
    reg  [2:0] irq_status_q;
    reg  [2:0] irq_enable_q;
    wire [2:0] irq_set   = {bad_destination, frame_started, pose_taken};
    wire [2:0] irq_clear = write_irq_status ? write_data[2:0] : 3'b000;

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            irq_status_q <= 3'b000;
            irq_enable_q <= 3'b000;
        end else begin
            irq_status_q <= irq_set | (irq_status_q & ~irq_clear);
            if (write_irq_enable) begin
                irq_enable_q <= write_data[2:0];
            end
        end
    end

    assign irq = |(irq_status_q & irq_enable_q) & axil_ready_rst_n;

    // Filter and confidence settings
    reg [2:0]  filter_q;
    reg [31:0] confidence_q;

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            filter_q     <= 3'd3;
            confidence_q <= 32'h4000_1000;
        end else begin
            if (write_filter) begin
                filter_q <= write_data[2:0];
            end
            if (write_confidence) begin
                confidence_q <= merge(confidence_q, write_data, write_strb);
            end
        end
    end

    assign range_shift       = filter_q;
    assign splat_confidence  = confidence_q[15:0];
    assign sample_confidence = confidence_q[31:16];

    // Tiles out
    // The counter runs on core_clk so that no tile end is lost between two
    // register clock edges. It belongs to the registers, so it takes their
    // reset and keeps its value through a core reset.
    reg [31:0] tiles_out_q;

    always @(posedge core_clk) begin
        if (!axil_rst_n) begin
            tiles_out_q <= 32'd0;
        end else if (tile_done) begin
            tiles_out_q <= tiles_out_q + 32'd1;
        end
    end

    // Read
    // The address is registered while arready is low, and arready rises only
    // in the cycle after arvalid, so the read decode starts from a register
    // and not from the port.
    reg        arready_q;
    reg        rvalid_q;
    reg [9:0]  read_word_q;
    reg [31:0] read_value;
    reg [31:0] pose_read;
    integer    i;

    assign s_axil_arready = arready_q & axil_ready_rst_n;
    assign s_axil_rvalid  = rvalid_q & axil_ready_rst_n;

    wire       ar_take     = s_axil_arvalid & s_axil_arready;
    wire       r_done      = s_axil_rvalid & s_axil_rready;
    wire [4:0] read_pose   = read_word_q[4:0] - WORD_POSE_FIRST[4:0];
    wire       rvalid_next = axil_rst_n & (ar_take | (rvalid_q & ~r_done));

    always @(posedge axil_clk) begin
        if (!arready_q) begin
            read_word_q <= s_axil_araddr[11:2];
        end
    end

    always @(*) begin
        pose_read = 32'd0;
        for (i = 0; i < 18; i = i + 1) begin
            if (read_pose == i[4:0]) begin
                pose_read = shadow_q[32*i +: 32];
            end
        end
    end

    always @(*) begin
        case (read_word_q)
            WORD_ID:         read_value = ID_VALUE;
            WORD_STATUS:     read_value = {31'd0, pending_flag_q};
            WORD_IRQ_STATUS: read_value = {29'd0, irq_status_q};
            WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable_q};
            WORD_FILTER:     read_value = {29'd0, filter_q};
            WORD_CONFIDENCE: read_value = confidence_q;
            WORD_TILES_OUT:  read_value = tiles_out_q;
            default: begin
                if (read_word_q >= WORD_POSE_FIRST && read_word_q <= WORD_POSE_LAST) begin
                    read_value = pose_read;
                end else begin
                    read_value = 32'd0;
                end
            end
        endcase
    end

    always @(posedge axil_clk) begin
        rvalid_q      <= rvalid_next;
        arready_q     <= axil_ready_rst_n & s_axil_arvalid & ~ar_take & ~rvalid_next;
        if (ar_take) begin
            s_axil_rdata <= read_value;
        end
    end

endmodule
