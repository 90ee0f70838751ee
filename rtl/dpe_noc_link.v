// ISP-to-compositor NoC link

module dpe_noc_link (
    input  wire         noc_clk,
    input  wire         noc_ready_rst_n,
    input  wire [2:0]   noc_stage_rst_n,
    input  wire         scan_en,

    input  wire [511:0] noc_in_data,
    input  wire [5:0]   noc_in_user,
    input  wire         noc_in_valid,
    output wire         noc_in_ready,

    output wire [511:0] noc_out_data,
    output wire [5:0]   noc_out_user,
    output wire         noc_out_valid,
    input  wire         noc_out_ready
);

    wire         valid1;
    wire         valid2;
    wire [517:0] data1;
    wire [517:0] data2;
    wire         ready1;
    wire         ready2;
    wire         ready3;

    // Take only beats that were handed over
    wire handed_over = noc_in_valid & noc_in_ready;

    // The reset unit's first stage holds the west ready low, and also keeps
    // it low at release until the stages have left reset.
    assign noc_in_ready = ready1 & noc_ready_rst_n;

    // Stage 1, west end
    dpe_noc_stage u_stage1 (
        .noc_clk         (noc_clk),
        .noc_ready_rst_n (noc_stage_rst_n[0]),
        .scan_en         (scan_en),
        .in_valid        (handed_over),
        .in_data         ({noc_in_user, noc_in_data}),
        .out_valid       (valid1),
        .out_data        (data1),
        .ready_in        (ready2 & noc_ready_rst_n),
        .ready_out       (ready1)
    );

    // Stage 2, middle
    dpe_noc_stage u_stage2 (
        .noc_clk         (noc_clk),
        .noc_ready_rst_n (noc_stage_rst_n[1]),
        .scan_en         (scan_en),
        .in_valid        (valid1),
        .in_data         (data1),
        .out_valid       (valid2),
        .out_data        (data2),
        .ready_in        (ready3),
        .ready_out       (ready2)
    );

    // Stage 3, east end
    dpe_noc_stage u_stage3 (
        .noc_clk         (noc_clk),
        .noc_ready_rst_n (noc_stage_rst_n[2]),
        .scan_en         (scan_en),
        .in_valid        (valid2),
        .in_data         (data2),
        .out_valid       (noc_out_valid),
        .out_data        ({noc_out_user, noc_out_data}),
        .ready_in        (noc_out_ready),
        .ready_out       (ready3)
    );

endmodule
