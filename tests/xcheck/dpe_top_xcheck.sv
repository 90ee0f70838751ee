// Top control outputs after reset
`timescale 1ns/1ps

module dpe_top_xcheck;

    localparam int RESET_CYCLES = 16;
    localparam int CHECK_FROM = 10;
    localparam int AXIL_CHECK_FROM = 4;
    localparam int IDLE_CYCLES = 300;
    localparam int NOC_BEATS = 4;
    localparam int TILE_BEATS = 1 + 128 + 576;
    localparam int RESULT_BEATS = 421;
    localparam int TIMEOUT_CYCLES = 30000;
    localparam real WATCHDOG_NS = 60000.0;

    // Clocks
    logic core_clk = 1'b0;
    logic noc_clk = 1'b0;
    wire  axil_clk_out;

    always #0.37035 core_clk = ~core_clk;
    always #0.45455 noc_clk = ~noc_clk;

    int cycle = 0;
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Device under test
    logic         core_rst_n = 1'b0;
    logic         axil_rst_n = 1'b0;
    logic         noc_rst_n = 1'b0;

    logic [255:0] s_axis_tdata = '0;
    logic [2:0]   s_axis_tdest = '0;
    logic [1:0]   s_axis_tuser = '0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    wire  [5:0]   s_axis_dest_ready;

    wire  [127:0] m_axis_tdata;
    wire  [15:0]  m_axis_tuser;
    wire          m_axis_tlast;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b1;

    logic [11:0]  s_axil_awaddr = '0;
    logic         s_axil_awvalid = 1'b0;
    wire          s_axil_awready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_wvalid = 1'b0;
    wire          s_axil_wready;
    wire  [1:0]   s_axil_bresp;
    wire          s_axil_bvalid;
    logic         s_axil_bready = 1'b0;
    logic [11:0]  s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    wire          s_axil_arready;
    wire  [31:0]  s_axil_rdata;
    wire  [1:0]   s_axil_rresp;
    wire          s_axil_rvalid;
    logic         s_axil_rready = 1'b0;
    wire          irq;

    logic [511:0] noc_in_data = '0;
    logic [5:0]   noc_in_user = '0;
    logic         noc_in_valid = 1'b0;
    wire          noc_in_ready;
    wire  [511:0] noc_out_data;
    wire  [5:0]   noc_out_user;
    wire          noc_out_valid;
    logic         noc_out_ready = 1'b1;

    wire  [9:0]   scan_out;

    dpe_top dut (
        .core_clk          (core_clk),
        .noc_clk           (noc_clk),
        .axil_clk_out      (axil_clk_out),
        .core_rst_n        (core_rst_n),
        .axil_rst_n        (axil_rst_n),
        .noc_rst_n         (noc_rst_n),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tdest      (s_axis_tdest),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_dest_ready (s_axis_dest_ready),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tuser      (m_axis_tuser),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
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
        .noc_in_data       (noc_in_data),
        .noc_in_user       (noc_in_user),
        .noc_in_valid      (noc_in_valid),
        .noc_in_ready      (noc_in_ready),
        .noc_out_data      (noc_out_data),
        .noc_out_user      (noc_out_user),
        .noc_out_valid     (noc_out_valid),
        .noc_out_ready     (noc_out_ready),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (10'd0),
        .scan_out          (scan_out)
    );

    // Watch the control outputs
    localparam int SIGNALS = 13;
    localparam string NAMES [SIGNALS] = '{"s_axis_tready", "s_axis_dest_ready", "m_axis_tvalid", "m_axis_tlast",
                                         "axil_clk_out", "irq", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                         "s_axil_arready", "s_axil_rvalid", "noc_in_ready", "noc_out_valid"};
    bit checking = 1'b0;
    bit checking_axil = 1'b0;
    int unknown_count = 0;
    int unknown_samples [SIGNALS];
    int first_unknown [SIGNALS];
    int last_unknown [SIGNALS];

    initial begin
        for (int i = 0; i < SIGNALS; i++) begin
            unknown_samples[i] = 0;
            first_unknown[i] = -1;
            last_unknown[i] = -1;
        end
    end

    task automatic watch(input int index, input logic [5:0] value);
        if ($isunknown(value)) begin
            unknown_count++;
            unknown_samples[index]++;
            if (first_unknown[index] < 0) begin
                first_unknown[index] = cycle;
                $display("cycle %0d: %s is unknown (%b)", cycle, NAMES[index], value);
            end
            last_unknown[index] = cycle;
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            watch(0, {5'd0, s_axis_tready});
            watch(1, s_axis_dest_ready);
            watch(2, {5'd0, m_axis_tvalid});
            watch(3, {5'd0, m_axis_tlast});
            watch(4, {5'd0, axil_clk_out});
        end
        if (checking_axil) begin
            watch(5, {5'd0, irq});
            watch(6, {5'd0, s_axil_awready});
            watch(7, {5'd0, s_axil_wready});
            watch(8, {5'd0, s_axil_bvalid});
            watch(9, {5'd0, s_axil_arready});
            watch(10, {5'd0, s_axil_rvalid});
        end
    end

    always @(negedge noc_clk) begin
        if (checking) begin
            watch(11, {5'd0, noc_in_ready});
            watch(12, {5'd0, noc_out_valid});
        end
    end

    // Results
    int passed = 0;
    int failed = 0;
    string phase = "start";

    task automatic report(input string name, input bit ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    task automatic finish_run();
        for (int i = 0; i < SIGNALS; i++) begin
            if (unknown_samples[i] > 0) begin
                $display("unknown %s: %0d samples from cycle %0d to %0d", NAMES[i], unknown_samples[i], first_unknown[i], last_unknown[i]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("xcheck dpe_top failed");
        end
        $finish;
    endtask

    // Stop a run that hangs
    // Without a working axil_clk_out the register accesses never end, so the
    // phase that was running counts as failed.
    initial begin
        #(WATCHDOG_NS);
        report(phase, 1'b0, "no end before the watchdog");
        finish_run();
    end

    task automatic check_known(input string name, input int start_count, input string detail);
        report(name, unknown_count == start_count, $sformatf("%s, %0d samples with an unknown control output", detail, unknown_count - start_count));
    endtask

    // Register access
    task automatic axil_write(input bit [11:0] address, input bit [31:0] data);
        bit address_done;
        bit data_done;
        @(negedge axil_clk_out);
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1'b1;
            if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1'b1;
            @(negedge axil_clk_out);
            if (address_done) s_axil_awvalid = 1'b0;
            if (data_done) s_axil_wvalid = 1'b0;
        end
        while (s_axil_bvalid !== 1'b1) @(negedge axil_clk_out);
        @(negedge axil_clk_out);
        s_axil_bready = 1'b0;
    endtask

    task automatic axil_read(input bit [11:0] address, output logic [31:0] data);
        @(negedge axil_clk_out);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        while (s_axil_arready !== 1'b1) @(negedge axil_clk_out);
        @(negedge axil_clk_out);
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1) @(negedge axil_clk_out);
        data = s_axil_rdata;
        @(negedge axil_clk_out);
        s_axil_rready = 1'b0;
    endtask

    // NoC beats in and out
    bit noc_sending = 1'b0;
    int noc_sent = 0;
    int noc_received = 0;
    int noc_mismatches = 0;

    function automatic logic [517:0] noc_beat(input int index);
        return {6'(index + 1), {16{32'hA5C3_0000 + 32'(index)}}};
    endfunction

    always @(posedge noc_clk) begin
        int next;
        next = noc_sent;
        if (noc_in_valid && noc_in_ready === 1'b1) begin
            next++;
        end
        noc_sent <= next;
        noc_in_valid <= noc_sending && next < NOC_BEATS;
        {noc_in_user, noc_in_data} <= noc_beat(next);
        if (noc_out_valid === 1'b1) begin
            if ({noc_out_user, noc_out_data} !== noc_beat(noc_received)) begin
                noc_mismatches++;
            end
            noc_received++;
        end
    end

    // Stream beats of one tile for engine 0
    // Every window depth is zero, so the tile comes back empty.
    bit streaming = 1'b0;
    int stream_sent = 0;

    function automatic logic [258:0] stream_beat(input int index);
        if (index == 0) begin
            return {2'b11, 1'b0, 256'd0};
        end
        if (index <= 128) begin
            return {2'b00, 1'b0, {32{8'h80}}};
        end
        return {2'b00, index == TILE_BEATS - 1, 256'd0};
    endfunction

    always @(posedge core_clk) begin
        int next;
        next = stream_sent;
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            next++;
        end
        stream_sent <= next;
        if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
            s_axis_tvalid <= 1'b1;
        end else if (streaming && next < TILE_BEATS && s_axis_dest_ready[0] === 1'b1) begin
            s_axis_tvalid <= 1'b1;
            {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= stream_beat(next);
            s_axis_tdest <= 3'd0;
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    // Result beats
    int result_received = 0;
    int result_last_count = 0;
    int result_last_position = -1;
    int result_wrong_tile = 0;

    always @(posedge core_clk) begin
        if (m_axis_tvalid === 1'b1) begin
            if (m_axis_tlast === 1'b1) begin
                result_last_count++;
                result_last_position = result_received;
            end
            if (m_axis_tuser !== 16'd0) begin
                result_wrong_tile++;
            end
            result_received++;
        end
    end

    // Sequence
    initial begin
        int mark;
        int start;
        bit no_reset;
        logic [31:0] status;
        logic [31:0] identifier;

        no_reset = $test$plusargs("no_reset");
        $display("xcheck dpe_top: reset from an unknown state%s", no_reset ? ", reset withheld" : "");

        // Hold all three domains in reset from power-up
        phase = "reset";
        core_rst_n = no_reset;
        axil_rst_n = no_reset;
        noc_rst_n = no_reset;
        mark = unknown_count;
        repeat (AXIL_CHECK_FROM) @(posedge core_clk);
        checking_axil = 1'b1;
        repeat (CHECK_FROM - AXIL_CHECK_FROM) @(posedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge core_clk);
        core_rst_n <= 1'b1;
        axil_rst_n <= 1'b1;
        noc_rst_n <= 1'b1;
        @(posedge core_clk);
        check_known("reset", mark, $sformatf("register outputs from core edge %0d and core outputs from edge %0d of a %0d-cycle reset",
                                             AXIL_CHECK_FROM, CHECK_FROM, RESET_CYCLES));

        // Idle
        phase = "idle";
        mark = unknown_count;
        repeat (IDLE_CYCLES) @(posedge core_clk);
        check_known("idle", mark, $sformatf("%0d idle core cycles", IDLE_CYCLES));

        // Registers: enable the interrupts, commit the reset pose, read back
        phase = "registers";
        $display("register writes and reads");
        mark = unknown_count;
        axil_write(12'h010, 32'h0000_0003);
        axil_write(12'h004, 32'h0000_0001);
        axil_read(12'h008, status);
        axil_read(12'h000, identifier);
        check_known("registers", mark, $sformatf("STATUS %h, ID %h", status, identifier));
        report("register_values", status === 32'h0000_0001 && identifier === 32'h4450_4501,
               $sformatf("STATUS %h (commit pending), ID %h", status, identifier));

        // NoC link
        phase = "noc";
        $display("sending %0d NoC beats", NOC_BEATS);
        mark = unknown_count;
        start = cycle;
        noc_sending = 1'b1;
        while ((noc_sent < NOC_BEATS || noc_received < NOC_BEATS) && cycle - start < 1000) begin
            @(posedge core_clk);
        end
        repeat (20) @(posedge core_clk);
        check_known("noc", mark, $sformatf("%0d beats sent, %0d received", noc_sent, noc_received));
        report("noc_beats", noc_sent == NOC_BEATS && noc_received == NOC_BEATS && noc_mismatches == 0,
               $sformatf("%0d of %0d beats out, %0d different from what went in", noc_received, NOC_BEATS, noc_mismatches));

        // Stream in
        phase = "stream";
        $display("sending a tile of %0d beats to engine 0", TILE_BEATS);
        mark = unknown_count;
        start = cycle;
        streaming = 1'b1;
        while (stream_sent < TILE_BEATS && cycle - start < TIMEOUT_CYCLES) begin
            @(posedge core_clk);
        end
        check_known("stream", mark, $sformatf("%0d of %0d beats taken in %0d cycles", stream_sent, TILE_BEATS, cycle - start));

        // Result out
        phase = "result";
        $display("waiting for %0d result beats", RESULT_BEATS);
        mark = unknown_count;
        start = cycle;
        while (result_received < RESULT_BEATS && cycle - start < TIMEOUT_CYCLES) begin
            @(posedge core_clk);
        end
        repeat (50) @(posedge core_clk);
        check_known("result", mark, $sformatf("%0d of %0d beats in %0d cycles", result_received, RESULT_BEATS, cycle - start));
        report("result_framing",
               result_received == RESULT_BEATS && result_last_count == 1 && result_last_position == RESULT_BEATS - 1 && result_wrong_tile == 0,
               $sformatf("%0d beats, %0d with m_axis_tlast, the last at beat %0d, %0d with another tile number",
                         result_received, result_last_count, result_last_position, result_wrong_tile));
        report("irq", irq === 1'b1, $sformatf("irq %b after the pose was taken and the frame started", irq));

        finish_run();
    end

endmodule
