// Engine control outputs after reset
`timescale 1ns/1ps

module dpe_engine_xcheck;

    localparam int CREDITS = 8;
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_FROM = 4;
    localparam int IDLE_CYCLES = 300;
    localparam int PACKET_BEATS = 9 + 512 + 2304;
    localparam int RESULT_BEATS = 842;
    localparam int TIMEOUT_CYCLES = 20000;

    // Clock
    logic core_clk = 1'b0;
    always #0.37035 core_clk = ~core_clk;

    int cycle = 0;
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Device under test
    logic        core_rst_n = 1'b1;
    logic        dist_valid = 1'b0;
    logic [63:0] dist_data = '0;
    logic        dist_last = 1'b0;
    wire         dist_credit;
    wire         coll_valid;
    wire  [63:0] coll_data;
    wire         coll_last;
    logic        coll_credit = 1'b0;
    wire  [7:0]  scan_out;

    dpe_engine dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .dist_valid  (dist_valid),
        .dist_data   (dist_data),
        .dist_last   (dist_last),
        .dist_credit (dist_credit),
        .coll_valid  (coll_valid),
        .coll_data   (coll_data),
        .coll_last   (coll_last),
        .coll_credit (coll_credit),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    // Results
    int passed = 0;
    int failed = 0;

    task automatic report(input string name, input bit ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // Watch the control outputs
    bit checking = 1'b0;
    int unknown_count = 0;

    always @(negedge core_clk) begin
        if (checking && ($isunknown(dist_credit) || $isunknown(coll_valid) || $isunknown(coll_last))) begin
            unknown_count++;
            if (unknown_count <= 5) begin
                $display("cycle %0d: dist_credit %b, coll_valid %b, coll_last %b", cycle, dist_credit, coll_valid, coll_last);
            end
        end
    end

    task automatic check_known(input string name, input int start_count, input string detail);
        report(name, unknown_count == start_count, $sformatf("%s, %0d cycles with an unknown control output", detail, unknown_count - start_count));
    endtask

    // Packet beat
    // Every window depth is zero, so no pixel splats and the result is the empty tile.
    function automatic logic [63:0] packet_beat(input int index);
        if (index == 0) begin
            return {16'h4000, 16'h1000, 6'd0, 3'd3, 7'd0, 16'd0};
        end
        if (index < 9) begin
            return 64'd0;
        end
        if (index < 9 + 512) begin
            return {8{8'h80}};
        end
        return 64'd0;
    endfunction

    // Send the packet while credits last
    bit sending = 1'b0;
    int sent = 0;
    int credits = CREDITS;
    int credits_returned = 0;

    always @(posedge core_clk) begin
        int available;
        available = credits + (dist_credit === 1'b1 ? 1 : 0);
        if (dist_credit === 1'b1) begin
            credits_returned++;
        end
        dist_valid <= 1'b0;
        dist_last <= 1'b0;
        if (sending && sent < PACKET_BEATS && available > 0) begin
            dist_valid <= 1'b1;
            dist_data <= packet_beat(sent);
            dist_last <= (sent == PACKET_BEATS - 1);
            sent++;
            available--;
        end
        credits <= available;
    end

    // Take result beats and return a collector credit for each
    int received = 0;
    int last_count = 0;
    int last_position = -1;

    always @(posedge core_clk) begin
        coll_credit <= 1'b0;
        if (coll_valid === 1'b1) begin
            coll_credit <= 1'b1;
            if (coll_last === 1'b1) begin
                last_count++;
                last_position = received;
            end
            received++;
        end
    end

    // Sequence
    initial begin
        int mark;
        int start;
        bit no_reset;

        no_reset = $test$plusargs("no_reset");
        $display("xcheck dpe_engine: reset from an unknown state%s", no_reset ? ", reset withheld" : "");

        // Reset
        repeat (2) @(posedge core_clk);
        core_rst_n <= no_reset;
        repeat (CHECK_FROM) @(posedge core_clk);
        checking = 1'b1;
        mark = unknown_count;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        check_known("reset", mark, $sformatf("last %0d cycles of reset", RESET_CYCLES - CHECK_FROM));

        // Idle
        mark = unknown_count;
        repeat (IDLE_CYCLES) @(posedge core_clk);
        check_known("idle", mark, $sformatf("%0d idle cycles", IDLE_CYCLES));

        // Packet in
        $display("sending a packet of %0d beats", PACKET_BEATS);
        mark = unknown_count;
        start = cycle;
        sending = 1'b1;
        while (sent < PACKET_BEATS && cycle - start < TIMEOUT_CYCLES) begin
            @(posedge core_clk);
        end
        check_known("packet", mark, $sformatf("%0d of %0d beats sent in %0d cycles", sent, PACKET_BEATS, cycle - start));

        // Result out
        $display("waiting for %0d result beats", RESULT_BEATS);
        mark = unknown_count;
        start = cycle;
        while (received < RESULT_BEATS && cycle - start < TIMEOUT_CYCLES) begin
            @(posedge core_clk);
        end
        repeat (50) @(posedge core_clk);
        check_known("result", mark, $sformatf("%0d of %0d beats in %0d cycles", received, RESULT_BEATS, cycle - start));
        report("result_framing", received == RESULT_BEATS && last_count == 1 && last_position == RESULT_BEATS - 1,
               $sformatf("%0d beats, %0d with coll_last, the last at beat %0d", received, last_count, last_position));
        report("credits", credits_returned == sent && credits == CREDITS,
               $sformatf("%0d receive credits returned for %0d beats", credits_returned, sent));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("xcheck dpe_engine failed");
        end
        $finish;
    end

endmodule
