// Clocks and resets

module dpe_clk_rst (
    input  wire core_clk,
    input  wire noc_clk,
    input  wire core_rst_n,
    input  wire axil_rst_n,
    input  wire noc_rst_n,
    input  wire scan_mode,

    output wire axil_clk,
    output wire axil_clk_out,

    output wire core_ready_rst_n,
    output wire core_port_rst_n,
    output wire core_out_rst_n,
    output wire core_logic_rst_n,
    output wire [5:0] core_link_rst_n,
    output wire axil_ready_rst_n,
    output wire axil_logic_rst_n,
    output wire noc_ready_rst_n,
    output wire [2:0] noc_stage_rst_n
);

    // Divider reset, asserted only while both resets are low
    wire divider_request_n = core_rst_n | axil_rst_n;
    wire divider_sync_n;

    cell_sync2 u_divider_sync (
        .clk (core_clk),
        .d   (divider_request_n),
        .q   (divider_sync_n)
    );

    // Hold the divider one cycle behind its synchronizer
    // The synchronizer then shows a cycle ahead when the divider starts
    // again, which the register reset stages need.
    reg divider_run_q;

    always @(posedge core_clk) begin
        divider_run_q <= divider_sync_n;
    end

    wire divider_rst_n;

    cell_test_mux u_divider_bypass (
        .functional (divider_run_q),
        .test       (divider_request_n),
        .test_mode  (scan_mode),
        .muxed      (divider_rst_n)
    );

    // Divide core_clk by two
    reg divider_q;

    always @(posedge core_clk) begin
        if (!divider_rst_n) begin
            divider_q <= 1'b0;
        end else begin
            divider_q <= ~divider_q;
        end
    end

    // Follow the divider's phase in a register of its own
    // axil_rise_next_q is 1 when axil_clk rises at the next core edge. The
    // register reset stages read it instead of the divider, so that the
    // divider's output stays a clock net alone.
    reg axil_rise_next_q;

    always @(posedge core_clk) begin
        if (!divider_rst_n) begin
            axil_rise_next_q <= 1'b1;
        end else begin
            axil_rise_next_q <= ~axil_rise_next_q;
        end
    end

    // Buffer, bypass and forward the divided clock
    wire divided_clk;

    cell_clock_buffer u_axil_buffer (
        .clk          (divider_q),
        .buffered_clk (divided_clk)
    );

    cell_clock_mux u_axil_mux (
        .clk0      (divided_clk),
        .clk1      (core_clk),
        .select    (scan_mode),
        .muxed_clk (axil_clk)
    );

    cell_clock_buffer u_axil_out_buffer (
        .clk          (axil_clk),
        .buffered_clk (axil_clk_out)
    );

    // Core reset stages
    // The stream ready ports get a copy of the ready stage of their own, so
    // that the register can stand beside the ports, and the output stream's
    // valid gets another beside its own ports. Each engine link gets one too,
    // and keeps its logic stage beside the engine.
    wire       core_sync_n;
    reg        core_ready_q;
    reg        core_port_q;
    reg        core_out_q;
    reg        core_logic_q;
    reg  [5:0] core_link_q;

    cell_sync2 u_core_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_sync_n)
    );

    always @(posedge core_clk) begin
        core_ready_q <= core_sync_n;
        core_port_q  <= core_sync_n;
        core_out_q   <= core_sync_n;
        core_logic_q <= core_ready_q;
        core_link_q  <= {6{core_sync_n}};
    end

    // Bypass the synchronizers in scan mode
    cell_test_mux u_core_ready_bypass (
        .functional (core_ready_q),
        .test       (core_rst_n),
        .test_mode  (scan_mode),
        .muxed      (core_ready_rst_n)
    );

    cell_test_mux u_core_port_bypass (
        .functional (core_port_q),
        .test       (core_rst_n),
        .test_mode  (scan_mode),
        .muxed      (core_port_rst_n)
    );

    cell_test_mux u_core_out_bypass (
        .functional (core_out_q),
        .test       (core_rst_n),
        .test_mode  (scan_mode),
        .muxed      (core_out_rst_n)
    );

    cell_test_mux u_core_logic_bypass (
        .functional (core_logic_q),
        .test       (core_rst_n),
        .test_mode  (scan_mode),
        .muxed      (core_logic_rst_n)
    );

    genvar core_link_index;

    generate
        for (core_link_index = 0; core_link_index < 6; core_link_index = core_link_index + 1) begin : g_core_link_bypass
            cell_test_mux u_bypass (
                .functional (core_link_q[core_link_index]),
                .test       (core_rst_n),
                .test_mode  (scan_mode),
                .muxed      (core_link_rst_n[core_link_index])
            );
        end
    endgenerate

    // Register reset stages
    // The stages run on core_clk, so that the register domain is reset and
    // its outputs fall while the divider is held. A stage changes only at a
    // core_clk edge that is not followed by a rising edge of axil_clk at the
    // next one, so the paths from the stages into the register domain have
    // two core_clk cycles (multicycle paths in the constraints). After the
    // divider has been held, the ready stage waits for the first rising edge
    // of axil_clk, which clears the ready registers behind the ports, and the
    // logic stage then holds the register file in reset for two more edges.
    wire axil_step = divider_run_q ? axil_rise_next_q : ~divider_sync_n;
    wire axil_sync_n;
    reg  axil_clock_seen_q;
    reg  axil_ready_q;
    reg  axil_logic_q;

    cell_sync2 u_axil_sync (
        .clk (core_clk),
        .d   (axil_rst_n),
        .q   (axil_sync_n)
    );

    always @(posedge core_clk) begin
        if (axil_step) begin
            axil_clock_seen_q <= divider_run_q;
            axil_ready_q      <= axil_sync_n & axil_clock_seen_q;
            axil_logic_q      <= axil_ready_q;
        end
    end

    // Bypass the synchronizers in scan mode
    cell_test_mux u_axil_ready_bypass (
        .functional (axil_ready_q),
        .test       (axil_rst_n),
        .test_mode  (scan_mode),
        .muxed      (axil_ready_rst_n)
    );

    cell_test_mux u_axil_logic_bypass (
        .functional (axil_logic_q),
        .test       (axil_rst_n),
        .test_mode  (scan_mode),
        .muxed      (axil_logic_rst_n)
    );

    // NoC reset stages
    // Each NoC stage gets a ready stage of its own, and keeps its logic stage
    // beside it, so that the reset crosses the spine in two register hops.
    wire       noc_sync_n;
    reg        noc_ready_q;
    reg  [2:0] noc_stage_q;

    cell_sync2 u_noc_sync (
        .clk (noc_clk),
        .d   (noc_rst_n),
        .q   (noc_sync_n)
    );

    always @(posedge noc_clk) begin
        noc_ready_q <= noc_sync_n;
        noc_stage_q <= {3{noc_sync_n}};
    end

    // Bypass the synchronizer in scan mode
    cell_test_mux u_noc_ready_bypass (
        .functional (noc_ready_q),
        .test       (noc_rst_n),
        .test_mode  (scan_mode),
        .muxed      (noc_ready_rst_n)
    );

    genvar noc_stage_index;

    generate
        for (noc_stage_index = 0; noc_stage_index < 3; noc_stage_index = noc_stage_index + 1) begin : g_noc_stage_bypass
            cell_test_mux u_bypass (
                .functional (noc_stage_q[noc_stage_index]),
                .test       (noc_rst_n),
                .test_mode  (scan_mode),
                .muxed      (noc_stage_rst_n[noc_stage_index])
            );
        end
    endgenerate

endmodule
