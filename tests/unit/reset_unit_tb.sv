// Reset unit and register file testbench

`timescale 1ns / 1ps

module reset_unit_tb;

    localparam int LATE_EDGES = 4;
    localparam int FALL_EDGES = 4;
    localparam int WAIT_EDGES = 40;
    localparam bit [11:0] CONFIDENCE = 12'h018;
    localparam bit [11:0] IRQ_ENABLE = 12'h010;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic noc_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic axil_rst_n = 1'b0;
    logic noc_rst_n = 1'b0;

    always #0.37035 core_clk = ~core_clk;
    always #0.45455 noc_clk = ~noc_clk;

    wire       axil_clk;
    wire       axil_clk_out;
    wire       core_ready_rst_n;
    wire       core_port_rst_n;
    wire       core_out_rst_n;
    wire       core_logic_rst_n;
    wire [5:0] core_link_rst_n;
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
        .scan_mode        (1'b0),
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

    // Register file with an idle core side
    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic [31:0] wdata = '0;
    logic        wvalid = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    wire         awready;
    wire         wready;
    wire         bvalid;
    wire         arready;
    wire         rvalid;
    wire  [31:0] rdata;
    wire         irq;
    logic        frame_started = 1'b0;

    dpe_regs u_regs (
        .axil_clk          (axil_clk),
        .axil_rst_n        (axil_logic_rst_n),
        .axil_ready_rst_n  (axil_ready_rst_n),
        .core_clk          (core_clk),
        .scan_en           (1'b0),
        .s_axil_awaddr     (awaddr),
        .s_axil_awvalid    (awvalid),
        .s_axil_awready    (awready),
        .s_axil_wdata      (wdata),
        .s_axil_wstrb      (4'hF),
        .s_axil_wvalid     (wvalid),
        .s_axil_wready     (wready),
        .s_axil_bresp      (),
        .s_axil_bvalid     (bvalid),
        .s_axil_bready     (1'b1),
        .s_axil_araddr     (araddr),
        .s_axil_arvalid    (arvalid),
        .s_axil_arready    (arready),
        .s_axil_rdata      (rdata),
        .s_axil_rresp      (),
        .s_axil_rvalid     (rvalid),
        .s_axil_rready     (1'b1),
        .irq               (irq),
        .pose_taken        (1'b0),
        .pose_taken_epoch  (1'b0),
        .frame_started     (frame_started),
        .bad_destination   (1'b0),
        .tile_done         (1'b0),
        .pending_pose      (),
        .pending           (),
        .commit_epoch      (),
        .range_shift       (),
        .splat_confidence  (),
        .sample_confidence ()
    );

    // Failures
    int failures = 0;
    int core_cycle = 0;

    task automatic fail(input string reason);
        failures++;
        $display("FAIL core cycle %0d: %s", core_cycle, reason);
    endtask

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // Break the stage timing on request, to show that the check below fires
`ifdef BAD_STEP
    initial begin
        $display("forcing the register reset stages to step at every core edge");
        force u_clk_rst.axil_step = 1'b1;
    end
`endif

    // Check the register reset stages against axil_clk
    // Both stages reach the register domain through a two-cycle path in the
    // constraints, so neither may change at a core edge that is followed by a
    // rising edge of axil_clk at the next. Changes from or to X are skipped.
    logic [1:0] stages_seen = 2'bxx;
    logic       divider_seen = 1'bx;
    bit         stages_changed = 1'b0;
    int         stage_changes = 0;

    always @(negedge core_clk) begin
        logic [1:0] stages;
        stages = {u_clk_rst.axil_ready_q, u_clk_rst.axil_logic_q};
        if (stages_changed && divider_seen === 1'b0 && u_clk_rst.divider_q === 1'b1) begin
            fail($sformatf("a register reset stage changed at core edge %0d and axil_clk rose at the next", core_cycle - 1));
        end
        stages_changed = !$isunknown({stages, stages_seen}) && stages != stages_seen;
        if (stages_changed) stage_changes++;
        stages_seen = stages;
        divider_seen = u_clk_rst.divider_q;
    end

    // Check the register port during a register reset
    int axil_reset_edges = 0;

    always @(posedge core_clk) axil_reset_edges <= axil_rst_n ? 0 : axil_reset_edges + 1;

    always @(negedge core_clk) begin
        if (!axil_rst_n && axil_reset_edges >= FALL_EDGES
            && {awready, wready, arready, bvalid, rvalid, irq} !== 6'b0) begin
            fail($sformatf("%0d core edges into a register reset, awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                           axil_reset_edges, awready, wready, arready, bvalid, rvalid, irq));
        end
    end

    // Write one register and wait for its response
    task automatic write_register(input bit [11:0] address, input bit [31:0] value);
        bit address_taken = 1'b0;
        bit data_taken = 1'b0;
        int edges = 0;
        awaddr = address;
        wdata = value;
        awvalid = 1'b1;
        wvalid = 1'b1;
        while (!(address_taken && data_taken) && edges < WAIT_EDGES) begin
            @(posedge axil_clk_out);
            edges++;
            if (awvalid && awready) address_taken = 1'b1;
            if (wvalid && wready) data_taken = 1'b1;
            #0.05;
            if (address_taken) awvalid = 1'b0;
            if (data_taken) wvalid = 1'b0;
        end
        if (!(address_taken && data_taken)) fail("a write was not taken");
        while (!bvalid && edges < 2 * WAIT_EDGES) begin
            @(posedge axil_clk_out);
            edges++;
        end
        if (!bvalid) fail("a taken write got no response");
        awvalid = 1'b0;
        wvalid = 1'b0;
    endtask

    // Read one register
    task automatic read_register(input bit [11:0] address, output bit [31:0] value);
        int edges = 0;
        araddr = address;
        arvalid = 1'b1;
        do begin
            @(posedge axil_clk_out);
            edges++;
        end while (!arready && edges < WAIT_EDGES);
        #0.05 arvalid = 1'b0;
        while (!rvalid && edges < 2 * WAIT_EDGES) begin
            @(posedge axil_clk_out);
            edges++;
        end
        if (!rvalid) fail("a read got no data");
        value = rdata;
    endtask

    // Count axil_clk_out edges until the write readies are up
    task automatic wait_readies(input string sequence_name);
        int edges = 0;
        while (!(awready && wready) && edges <= WAIT_EDGES) begin
            @(posedge axil_clk_out);
            edges++;
            #0.05;
        end
        if (edges > LATE_EDGES) fail($sformatf("%s: readies up after %0d axil_clk_out edges", sequence_name, edges));
    endtask

    // Write a value after a release and read it back
    // The frame-started interrupt is then raised, so that the next reset
    // must lower irq.
    task automatic check_write(input string sequence_name, input bit [31:0] value);
        bit [31:0] seen;
        write_register(CONFIDENCE, value);
        read_register(CONFIDENCE, seen);
        if (seen !== value) fail($sformatf("%s: CONFIDENCE reads %h, %h written", sequence_name, seen, value));
        write_register(IRQ_ENABLE, 32'h2);
        @(posedge core_clk);
        frame_started = 1'b1;
        after_core_edges(2);
        frame_started = 1'b0;
        after_core_edges(4);
        if (irq !== 1'b1) fail($sformatf("%s: irq %b after a frame-started event", sequence_name, irq));
    endtask

    // Assert resets between two core edges
    task automatic after_core_edges(input int edges);
        repeat (edges) @(posedge core_clk);
        #0.1;
    endtask

    initial begin
        automatic int sequences = 0;

        // Power-up with every reset low from the start
        $display("power-up with all resets low for 20 core cycles");
        after_core_edges(20);
        core_rst_n = 1'b1;
        axil_rst_n = 1'b1;
        noc_rst_n = 1'b1;
        wait_readies("power-up");
        check_write("power-up", 32'h1111_2222);
        sequences++;

        // Resets together, released up to four core cycles apart
        $display("resets asserted together, released -4 to +4 core cycles apart");
        for (int spacing = -4; spacing <= 4; spacing++) begin
            for (int hold = 12; hold <= 40; hold += 28) begin
                automatic string name = $sformatf("together, hold %0d, spacing %0d", hold, spacing);
                after_core_edges(1);
                core_rst_n = 1'b0;
                axil_rst_n = 1'b0;
                after_core_edges(hold);
                if (spacing < 0) begin
                    axil_rst_n = 1'b1;
                    after_core_edges(-spacing);
                    core_rst_n = 1'b1;
                end else begin
                    core_rst_n = 1'b1;
                    after_core_edges(spacing);
                    axil_rst_n = 1'b1;
                end
                wait_readies(name);
                check_write(name, 32'hA000_0000 + 32'(hold * 16 + spacing + 4));
                sequences++;
            end
        end

        // Register reset falling after the core reset, both released together
        $display("register reset 2 to 14 core cycles after the core reset");
        for (int delay = 2; delay <= 14; delay++) begin
            automatic string name = $sformatf("register reset %0d cycles later", delay);
            after_core_edges(1);
            core_rst_n = 1'b0;
            after_core_edges(delay);
            axil_rst_n = 1'b0;
            after_core_edges(12);
            core_rst_n = 1'b1;
            axil_rst_n = 1'b1;
            wait_readies(name);
            check_write(name, 32'hB000_0000 + 32'(delay));
            sequences++;
        end

        // Overlapping resets released up to twelve core cycles apart
        $display("overlapping resets, releases -12 to +12 core cycles apart");
        for (int spacing = -12; spacing <= 12; spacing++) begin
            automatic string name = $sformatf("overlap, spacing %0d", spacing);
            after_core_edges(1);
            axil_rst_n = 1'b0;
            after_core_edges(1);
            core_rst_n = 1'b0;
            after_core_edges(11);
            if (spacing < 0) begin
                core_rst_n = 1'b1;
                after_core_edges(-spacing);
                axil_rst_n = 1'b1;
                wait_readies(name);
            end else begin
                axil_rst_n = 1'b1;
                fork
                    wait_readies(name);
                    begin
                        after_core_edges(spacing);
                        core_rst_n = 1'b1;
                    end
                join
            end
            after_core_edges(12);
            check_write(name, 32'hC000_0000 + 32'(spacing + 12));
            sequences++;
        end

        if (stage_changes == 0) fail("the register reset stages never changed");
        $display("%0d sequences, %0d stage changes, %0d failures", sequences, stage_changes, failures);
        if (failures != 0) $fatal(1, "RESET UNIT FAIL");
        $display("RESET UNIT PASS");
        $finish;
    end

endmodule
