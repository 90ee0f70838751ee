// Depth propagator top level

module dpe_top (
    input  wire         core_clk,
    input  wire         noc_clk,
    output wire         axil_clk_out,
    input  wire         core_rst_n,
    input  wire         axil_rst_n,
    input  wire         noc_rst_n,

    input  wire [255:0] s_axis_tdata,
    input  wire [2:0]   s_axis_tdest,
    input  wire [1:0]   s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output wire [5:0]   s_axis_dest_ready,

    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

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
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         irq,

    input  wire [511:0] noc_in_data,
    input  wire [5:0]   noc_in_user,
    input  wire         noc_in_valid,
    output wire         noc_in_ready,
    output wire [511:0] noc_out_data,
    output wire [5:0]   noc_out_user,
    output wire         noc_out_valid,
    input  wire         noc_out_ready,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out
);

    // Clocks and resets
    wire       axil_clk;
    wire       core_ready_rst_n;
    wire       core_port_rst_n;
    wire       core_out_rst_n;
    wire       core_logic_rst_n;
    wire [5:0] core_link_rst_n;
    wire [5:0] engine_rst_n;
    wire       axil_ready_rst_n;
    wire       axil_logic_rst_n;
    wire       noc_ready_rst_n;
    wire [2:0] noc_stage_rst_n;

    dpe_clk_rst u_clk_rst (
        .core_clk         (core_clk),
        .noc_clk          (noc_clk),
        .core_rst_n       (core_rst_n),
        .axil_rst_n       (axil_rst_n),
        .noc_rst_n        (noc_rst_n),
        .scan_mode        (scan_mode),
        .axil_clk         (axil_clk),
        .axil_clk_out     (axil_clk_out),
        .core_ready_rst_n (core_ready_rst_n),
        .core_port_rst_n  (core_port_rst_n),
        .core_out_rst_n   (core_out_rst_n),
        .core_logic_rst_n (core_logic_rst_n),
        .core_link_rst_n  (core_link_rst_n),
        .axil_ready_rst_n (axil_ready_rst_n),
        .axil_logic_rst_n (axil_logic_rst_n),
        .noc_ready_rst_n  (noc_ready_rst_n),
        .noc_stage_rst_n  (noc_stage_rst_n)
    );

    // Registers
    wire [575:0] pending_pose;
    wire         pending;
    wire         commit_epoch;
    wire [2:0]   range_shift;
    wire [15:0]  splat_confidence;
    wire [15:0]  sample_confidence;
    wire         pose_taken;
    wire         pose_taken_epoch;
    wire         frame_started;
    wire         bad_destination;
    wire         tile_done;

    dpe_regs u_regs (
        .axil_clk          (axil_clk),
        .axil_rst_n        (axil_logic_rst_n),
        .axil_ready_rst_n  (axil_ready_rst_n),
        .core_clk          (core_clk),
        .scan_en           (scan_en),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .pose_taken        (pose_taken),
        .pose_taken_epoch  (pose_taken_epoch),
        .frame_started     (frame_started),
        .bad_destination   (bad_destination),
        .tile_done         (tile_done),
        .pending_pose      (pending_pose),
        .pending           (pending),
        .commit_epoch      (commit_epoch),
        .range_shift       (range_shift),
        .splat_confidence  (splat_confidence),
        .sample_confidence (sample_confidence)
    );

    // Setup
    wire        setup_request;
    wire [4:0]  setup_tx;
    wire [4:0]  setup_ty;
    wire        setup_slot;
    wire        setup_new_frame;
    wire        setup_done;
    wire [31:0] a0x;
    wire [31:0] a0y;
    wire [31:0] a0z;
    wire [31:0] dux;
    wire [31:0] duy;
    wire [31:0] duz;
    wire [31:0] dvx;
    wire [31:0] dvy;
    wire [31:0] dvz;
    wire [47:0] ttx;
    wire [47:0] tty;
    wire [47:0] ttz;

    dpe_setup u_setup (
        .core_clk          (core_clk),
        .core_rst_n        (core_logic_rst_n),
        .scan_en           (scan_en),
        .pending_pose      (pending_pose),
        .pending           (pending),
        .commit_epoch      (commit_epoch),
        .pose_taken        (pose_taken),
        .pose_taken_epoch  (pose_taken_epoch),
        .frame_started     (frame_started),
        .request           (setup_request),
        .request_tx        (setup_tx),
        .request_ty        (setup_ty),
        .request_slot      (setup_slot),
        .request_new_frame (setup_new_frame),
        .done              (setup_done),
        .a0x               (a0x),
        .a0y               (a0y),
        .a0z               (a0z),
        .dux               (dux),
        .duy               (duy),
        .duz               (duz),
        .dvx               (dvx),
        .dvy               (dvy),
        .dvz               (dvz),
        .ttx               (ttx),
        .tty               (tty),
        .ttz               (ttz)
    );

    // Distributor
    wire [5:0]   dist_valid;
    wire [383:0] dist_data;
    wire [5:0]   dist_last;
    wire [5:0]   dist_credit;

    dpe_distributor u_distributor (
        .core_clk          (core_clk),
        .core_rst_n        (core_logic_rst_n),
        .core_ready_rst_n  (core_ready_rst_n),
        .core_port_rst_n   (core_port_rst_n),
        .link_rst_n        (engine_rst_n),
        .scan_en           (scan_en),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tdest      (s_axis_tdest),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_dest_ready (s_axis_dest_ready),
        .range_shift       (range_shift),
        .splat_confidence  (splat_confidence),
        .sample_confidence (sample_confidence),
        .setup_request     (setup_request),
        .setup_tx          (setup_tx),
        .setup_ty          (setup_ty),
        .setup_slot        (setup_slot),
        .setup_new_frame   (setup_new_frame),
        .setup_done        (setup_done),
        .a0x               (a0x),
        .a0y               (a0y),
        .a0z               (a0z),
        .dux               (dux),
        .duy               (duy),
        .duz               (duz),
        .dvx               (dvx),
        .dvy               (dvy),
        .dvz               (dvz),
        .ttx               (ttx),
        .tty               (tty),
        .ttz               (ttz),
        .bad_destination   (bad_destination),
        .dist_valid        (dist_valid),
        .dist_data         (dist_data),
        .dist_last         (dist_last),
        .dist_credit       (dist_credit)
    );

    // Collector
    wire [5:0]   coll_valid;
    wire [383:0] coll_data;
    wire [5:0]   coll_last;
    wire [5:0]   coll_credit;

    dpe_collector u_collector (
        .core_clk        (core_clk),
        .core_rst_n      (core_logic_rst_n),
        .core_out_rst_n  (core_out_rst_n),
        .scan_en         (scan_en),
        .coll_valid      (coll_valid),
        .coll_data       (coll_data),
        .coll_last       (coll_last),
        .coll_credit     (coll_credit),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .tile_done       (tile_done)
    );

    // Engine-side link wires
    wire [5:0]   engine_dist_valid;
    wire [383:0] engine_dist_data;
    wire [5:0]   engine_dist_last;
    wire [5:0]   engine_dist_credit;
    wire [5:0]   engine_coll_valid;
    wire [383:0] engine_coll_data;
    wire [5:0]   engine_coll_last;
    wire [5:0]   engine_coll_credit;

    // Scan chains 0 to 7 run through the engines in order
    wire [7:0] chain1;
    wire [7:0] chain2;
    wire [7:0] chain3;
    wire [7:0] chain4;
    wire [7:0] chain5;
    wire [7:0] chain6;

    assign scan_out = {2'b00, chain6};

    // The layout flow stitches the top's own flip-flops into chains 0 to 7
    // and the NoC flip-flops into chains 8 and 9.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] noc_chain_in = scan_in[9:8];
    /* verilator lint_on UNUSEDSIGNAL */

    // Engine 0 and its link stage
    dpe_link_stage u_link0 (
        .core_clk         (core_clk),
        .core_ready_rst_n (core_link_rst_n[0]),
        .scan_en          (scan_en),
        .engine_rst_n     (engine_rst_n[0]),
        .dist_valid_in    (dist_valid[0]),
        .dist_data_in     (dist_data[63:0]),
        .dist_last_in     (dist_last[0]),
        .dist_valid_out   (engine_dist_valid[0]),
        .dist_data_out    (engine_dist_data[63:0]),
        .dist_last_out    (engine_dist_last[0]),
        .dist_credit_in   (engine_dist_credit[0]),
        .dist_credit_out  (dist_credit[0]),
        .coll_valid_in    (engine_coll_valid[0]),
        .coll_data_in     (engine_coll_data[63:0]),
        .coll_last_in     (engine_coll_last[0]),
        .coll_valid_out   (coll_valid[0]),
        .coll_data_out    (coll_data[63:0]),
        .coll_last_out    (coll_last[0]),
        .coll_credit_in   (coll_credit[0]),
        .coll_credit_out  (engine_coll_credit[0])
    );

    dpe_engine u_engine0 (
        .core_clk    (core_clk),
        .core_rst_n  (engine_rst_n[0]),
        .dist_valid  (engine_dist_valid[0]),
        .dist_data   (engine_dist_data[63:0]),
        .dist_last   (engine_dist_last[0]),
        .dist_credit (engine_dist_credit[0]),
        .coll_valid  (engine_coll_valid[0]),
        .coll_data   (engine_coll_data[63:0]),
        .coll_last   (engine_coll_last[0]),
        .coll_credit (engine_coll_credit[0]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[7:0]),
        .scan_out    (chain1)
    );

    // Engine 1 and its link stage
    dpe_link_stage u_link1 (
        .core_clk         (core_clk),
        .core_ready_rst_n (core_link_rst_n[1]),
        .scan_en          (scan_en),
        .engine_rst_n     (engine_rst_n[1]),
        .dist_valid_in    (dist_valid[1]),
        .dist_data_in     (dist_data[127:64]),
        .dist_last_in     (dist_last[1]),
        .dist_valid_out   (engine_dist_valid[1]),
        .dist_data_out    (engine_dist_data[127:64]),
        .dist_last_out    (engine_dist_last[1]),
        .dist_credit_in   (engine_dist_credit[1]),
        .dist_credit_out  (dist_credit[1]),
        .coll_valid_in    (engine_coll_valid[1]),
        .coll_data_in     (engine_coll_data[127:64]),
        .coll_last_in     (engine_coll_last[1]),
        .coll_valid_out   (coll_valid[1]),
        .coll_data_out    (coll_data[127:64]),
        .coll_last_out    (coll_last[1]),
        .coll_credit_in   (coll_credit[1]),
        .coll_credit_out  (engine_coll_credit[1])
    );

    dpe_engine u_engine1 (
        .core_clk    (core_clk),
        .core_rst_n  (engine_rst_n[1]),
        .dist_valid  (engine_dist_valid[1]),
        .dist_data   (engine_dist_data[127:64]),
        .dist_last   (engine_dist_last[1]),
        .dist_credit (engine_dist_credit[1]),
        .coll_valid  (engine_coll_valid[1]),
        .coll_data   (engine_coll_data[127:64]),
        .coll_last   (engine_coll_last[1]),
        .coll_credit (engine_coll_credit[1]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (chain1),
        .scan_out    (chain2)
    );

    // Engine 2 and its link stage
    dpe_link_stage u_link2 (
        .core_clk         (core_clk),
        .core_ready_rst_n (core_link_rst_n[2]),
        .scan_en          (scan_en),
        .engine_rst_n     (engine_rst_n[2]),
        .dist_valid_in    (dist_valid[2]),
        .dist_data_in     (dist_data[191:128]),
        .dist_last_in     (dist_last[2]),
        .dist_valid_out   (engine_dist_valid[2]),
        .dist_data_out    (engine_dist_data[191:128]),
        .dist_last_out    (engine_dist_last[2]),
        .dist_credit_in   (engine_dist_credit[2]),
        .dist_credit_out  (dist_credit[2]),
        .coll_valid_in    (engine_coll_valid[2]),
        .coll_data_in     (engine_coll_data[191:128]),
        .coll_last_in     (engine_coll_last[2]),
        .coll_valid_out   (coll_valid[2]),
        .coll_data_out    (coll_data[191:128]),
        .coll_last_out    (coll_last[2]),
        .coll_credit_in   (coll_credit[2]),
        .coll_credit_out  (engine_coll_credit[2])
    );

    dpe_engine u_engine2 (
        .core_clk    (core_clk),
        .core_rst_n  (engine_rst_n[2]),
        .dist_valid  (engine_dist_valid[2]),
        .dist_data   (engine_dist_data[191:128]),
        .dist_last   (engine_dist_last[2]),
        .dist_credit (engine_dist_credit[2]),
        .coll_valid  (engine_coll_valid[2]),
        .coll_data   (engine_coll_data[191:128]),
        .coll_last   (engine_coll_last[2]),
        .coll_credit (engine_coll_credit[2]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (chain2),
        .scan_out    (chain3)
    );

    // Engine 3 and its link stage
    dpe_link_stage u_link3 (
        .core_clk         (core_clk),
        .core_ready_rst_n (core_link_rst_n[3]),
        .scan_en          (scan_en),
        .engine_rst_n     (engine_rst_n[3]),
        .dist_valid_in    (dist_valid[3]),
        .dist_data_in     (dist_data[255:192]),
        .dist_last_in     (dist_last[3]),
        .dist_valid_out   (engine_dist_valid[3]),
        .dist_data_out    (engine_dist_data[255:192]),
        .dist_last_out    (engine_dist_last[3]),
        .dist_credit_in   (engine_dist_credit[3]),
        .dist_credit_out  (dist_credit[3]),
        .coll_valid_in    (engine_coll_valid[3]),
        .coll_data_in     (engine_coll_data[255:192]),
        .coll_last_in     (engine_coll_last[3]),
        .coll_valid_out   (coll_valid[3]),
        .coll_data_out    (coll_data[255:192]),
        .coll_last_out    (coll_last[3]),
        .coll_credit_in   (coll_credit[3]),
        .coll_credit_out  (engine_coll_credit[3])
    );

    dpe_engine u_engine3 (
        .core_clk    (core_clk),
        .core_rst_n  (engine_rst_n[3]),
        .dist_valid  (engine_dist_valid[3]),
        .dist_data   (engine_dist_data[255:192]),
        .dist_last   (engine_dist_last[3]),
        .dist_credit (engine_dist_credit[3]),
        .coll_valid  (engine_coll_valid[3]),
        .coll_data   (engine_coll_data[255:192]),
        .coll_last   (engine_coll_last[3]),
        .coll_credit (engine_coll_credit[3]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (chain3),
        .scan_out    (chain4)
    );

    // Engine 4 and its link stage
    dpe_link_stage u_link4 (
        .core_clk         (core_clk),
        .core_ready_rst_n (core_link_rst_n[4]),
        .scan_en          (scan_en),
        .engine_rst_n     (engine_rst_n[4]),
        .dist_valid_in    (dist_valid[4]),
        .dist_data_in     (dist_data[319:256]),
        .dist_last_in     (dist_last[4]),
        .dist_valid_out   (engine_dist_valid[4]),
        .dist_data_out    (engine_dist_data[319:256]),
        .dist_last_out    (engine_dist_last[4]),
        .dist_credit_in   (engine_dist_credit[4]),
        .dist_credit_out  (dist_credit[4]),
        .coll_valid_in    (engine_coll_valid[4]),
        .coll_data_in     (engine_coll_data[319:256]),
        .coll_last_in     (engine_coll_last[4]),
        .coll_valid_out   (coll_valid[4]),
        .coll_data_out    (coll_data[319:256]),
        .coll_last_out    (coll_last[4]),
        .coll_credit_in   (coll_credit[4]),
        .coll_credit_out  (engine_coll_credit[4])
    );

    dpe_engine u_engine4 (
        .core_clk    (core_clk),
        .core_rst_n  (engine_rst_n[4]),
        .dist_valid  (engine_dist_valid[4]),
        .dist_data   (engine_dist_data[319:256]),
        .dist_last   (engine_dist_last[4]),
        .dist_credit (engine_dist_credit[4]),
        .coll_valid  (engine_coll_valid[4]),
        .coll_data   (engine_coll_data[319:256]),
        .coll_last   (engine_coll_last[4]),
        .coll_credit (engine_coll_credit[4]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (chain4),
        .scan_out    (chain5)
    );

    // Engine 5 and its link stage
    dpe_link_stage u_link5 (
        .core_clk         (core_clk),
        .core_ready_rst_n (core_link_rst_n[5]),
        .scan_en          (scan_en),
        .engine_rst_n     (engine_rst_n[5]),
        .dist_valid_in    (dist_valid[5]),
        .dist_data_in     (dist_data[383:320]),
        .dist_last_in     (dist_last[5]),
        .dist_valid_out   (engine_dist_valid[5]),
        .dist_data_out    (engine_dist_data[383:320]),
        .dist_last_out    (engine_dist_last[5]),
        .dist_credit_in   (engine_dist_credit[5]),
        .dist_credit_out  (dist_credit[5]),
        .coll_valid_in    (engine_coll_valid[5]),
        .coll_data_in     (engine_coll_data[383:320]),
        .coll_last_in     (engine_coll_last[5]),
        .coll_valid_out   (coll_valid[5]),
        .coll_data_out    (coll_data[383:320]),
        .coll_last_out    (coll_last[5]),
        .coll_credit_in   (coll_credit[5]),
        .coll_credit_out  (engine_coll_credit[5])
    );

    dpe_engine u_engine5 (
        .core_clk    (core_clk),
        .core_rst_n  (engine_rst_n[5]),
        .dist_valid  (engine_dist_valid[5]),
        .dist_data   (engine_dist_data[383:320]),
        .dist_last   (engine_dist_last[5]),
        .dist_credit (engine_dist_credit[5]),
        .coll_valid  (engine_coll_valid[5]),
        .coll_data   (engine_coll_data[383:320]),
        .coll_last   (engine_coll_last[5]),
        .coll_credit (engine_coll_credit[5]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (chain5),
        .scan_out    (chain6)
    );

    // NoC link
    dpe_noc_link u_noc_link (
        .noc_clk         (noc_clk),
        .noc_ready_rst_n (noc_ready_rst_n),
        .noc_stage_rst_n (noc_stage_rst_n),
        .scan_en         (scan_en),
        .noc_in_data     (noc_in_data),
        .noc_in_user     (noc_in_user),
        .noc_in_valid    (noc_in_valid),
        .noc_in_ready    (noc_in_ready),
        .noc_out_data    (noc_out_data),
        .noc_out_user    (noc_out_user),
        .noc_out_valid   (noc_out_valid),
        .noc_out_ready   (noc_out_ready)
    );

endmodule
