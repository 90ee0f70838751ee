// Engine smoke test

`timescale 1ps / 1ps

module engine_smoke_tb #(
    parameter int LANES = 2
);

    localparam int KEPT_BEATS   = 841;
    localparam int TIMEOUT      = 400000;
    localparam int CREDIT_DELAY = 4;

    // The identity pose with the default intrinsics (fx = cx = 512) gives these
    // ray values for every tile, and window column i lands on tile column i - 16.
    localparam logic [31:0] ONE       = 32'h0001_0000;
    localparam logic [31:0] MINUS_16  = 32'hfff0_0000;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        dist_valid = 1'b0;
    logic [63:0] dist_data = 64'd0;
    logic        dist_last = 1'b0;
    logic        dist_credit;
    logic        coll_valid;
    logic [63:0] coll_data;
    logic        coll_last;
    logic        coll_credit = 1'b0;
    logic [7:0]  scan_out;

    dpe_engine #(
        .LANES (LANES)
    ) u_dut (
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
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    always #370 core_clk = ~core_clk;

    int cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (cycle > TIMEOUT) begin
            $display("FAIL watchdog at cycle %0d", cycle);
            $error("watchdog");
            $finish;
        end
    end

    // Link credits toward the engine
    int credits = 8;
    logic sending = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            credits <= 8;
        end else begin
            credits <= credits + int'(dist_credit) - int'(sending);
        end
    end

    task automatic send_beat(input logic [63:0] data, input logic last);
        while (credits == 0) begin
            @(posedge core_clk);
            #1;
        end
        dist_valid = 1'b1;
        dist_data = data;
        dist_last = last;
        sending = 1'b1;
        @(posedge core_clk);
        #1;
        dist_valid = 1'b0;
        dist_last = 1'b0;
        sending = 1'b0;
    endtask

    // Send a tile packet, or reset the engine part way through its window
    task automatic send_tile(input int tile, input int depth, input int samples,
                             input int reset_after);
        logic [63:0] beat;
        logic [31:0] sample [0:1];
        int index;

        $display("[%0d] send tile %0d, depth %0d, %0d samples", cycle, tile, depth, samples);

        send_beat({16'h4000, 16'h1000, 6'd0, 3'd3, 7'(samples), 16'(tile)}, 1'b0);
        send_beat({MINUS_16, MINUS_16}, 1'b0);
        send_beat({ONE, ONE}, 1'b0);
        send_beat(64'd0, 1'b0);
        send_beat({ONE, 32'd0}, 1'b0);
        send_beat(64'd0, 1'b0);
        send_beat(64'd0, 1'b0);
        send_beat(64'd0, 1'b0);
        send_beat(64'd0, 1'b0);

        for (index = 0; index < samples; index += 2) begin
            for (int half = 0; half < 2; half++) begin
                if (index + half < samples) begin
                    sample[half] = {4'd0, 16'(depth), 6'((7 * (index + half)) % 64), 6'((index + half) % 64)};
                end else begin
                    sample[half] = 32'd0;
                end
            end
            send_beat({sample[1], sample[0]}, 1'b0);
        end

        for (index = 0; index < 512; index++) begin
            for (int pixel = 0; pixel < 8; pixel++) begin
                beat[8*pixel +: 8] = 8'((index * 37 + pixel * 11 + tile) % 251);
            end
            send_beat(beat, 1'b0);
        end

        for (index = 0; index < 2304; index++) begin
            if (reset_after >= 0 && index == reset_after) begin
                $display("[%0d] reset in the window of tile %0d", cycle, tile);
                core_rst_n = 1'b0;
                repeat (6) @(posedge core_clk);
                #1;
                core_rst_n = 1'b1;
                return;
            end
            send_beat({4{16'(depth)}}, index == 2303);
        end
    endtask

    // Collector side
    logic [CREDIT_DELAY-1:0] credit_delay = '0;

    always @(posedge core_clk) begin
        credit_delay <= {credit_delay[CREDIT_DELAY-2:0], coll_valid && core_rst_n};
        coll_credit <= credit_delay[CREDIT_DELAY-1];
    end

    int expect_tile [$];
    int expect_depth [$];
    int beat_index = 0;
    int current_tile = -1;
    int current_depth = 0;
    int bad_pixels = 0;
    int tiles_passed = 0;
    int tiles_failed = 0;
    int header_cycle [int];
    int last_cycle [int];

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (beat_index != 0) begin
                $display("[%0d] result of tile %0d cut by reset after %0d beats", cycle, current_tile, beat_index);
            end
            beat_index = 0;
            expect_tile.delete();
            expect_depth.delete();
        end else if (coll_valid) begin
            if (beat_index == 0) begin
                if (expect_tile.size() == 0) begin
                    $display("FAIL unexpected result header %h", coll_data);
                    tiles_failed++;
                end else begin
                    current_tile = expect_tile.pop_front();
                    current_depth = expect_depth.pop_front();
                    bad_pixels = 0;
                    header_cycle[current_tile] = cycle;
                    if (coll_data !== 64'(current_tile) || coll_last !== 1'b0) begin
                        $display("FAIL header of tile %0d reads %h, last %b", current_tile, coll_data, coll_last);
                        bad_pixels++;
                    end
                end
                beat_index = 1;
            end else begin
                for (int pixel = 0; pixel < 4; pixel++) begin
                    if (coll_data[16*pixel +: 16] !== 16'(current_depth)) begin
                        if (bad_pixels < 5) begin
                            $display("  tile %0d beat %0d pixel %0d: %0d, expected %0d", current_tile,
                                     beat_index, pixel, coll_data[16*pixel +: 16], current_depth);
                        end
                        bad_pixels++;
                    end
                end
                if (coll_last !== (beat_index == KEPT_BEATS)) begin
                    $display("FAIL tile %0d beat %0d has last %b", current_tile, beat_index, coll_last);
                    bad_pixels++;
                end
                if (beat_index == KEPT_BEATS) begin
                    last_cycle[current_tile] = cycle;
                    if (bad_pixels == 0) begin
                        $display("[%0d] PASS tile %0d, 842 beats, every kept depth %0d", cycle, current_tile, current_depth);
                        tiles_passed++;
                    end else begin
                        $display("[%0d] FAIL tile %0d, %0d errors", cycle, current_tile, bad_pixels);
                        tiles_failed++;
                    end
                    beat_index = 0;
                end else begin
                    beat_index++;
                end
            end
        end
    end

    task automatic expect_result(input int tile, input int depth);
        expect_tile.push_back(tile);
        expect_depth.push_back(depth);
    endtask

    task automatic wait_results();
        while (expect_tile.size() != 0 || beat_index != 0) begin
            @(posedge core_clk);
        end

        // Step off the edge so that the next beat is not sampled twice
        #1;
    endtask

    initial begin
        repeat (8) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;

        // Three tiles back to back
        $display("[%0d] phase 1: three tiles after reset", cycle);
        expect_result(0, 1000);
        expect_result(1, 2000);
        expect_result(2, 1500);
        send_tile(0, 1000, 0, -1);
        send_tile(1, 2000, 3, -1);
        send_tile(2, 1500, 64, -1);
        wait_results();

        $display("first result %0d cycles after reset, interval %0d and %0d cycles",
                 last_cycle[0], header_cycle[1] - header_cycle[0], header_cycle[2] - header_cycle[1]);

        // Leave old depths in both sets, then reset
        $display("[%0d] phase 2: reset with both sets in use", cycle);
        expect_result(3, 500);
        send_tile(3, 500, 2, -1);
        send_tile(4, 500, 1, 1500);
        expect_result(5, 3000);
        expect_result(6, 3000);
        expect_result(7, 3000);
        send_tile(5, 3000, 0, -1);
        send_tile(6, 3000, 5, -1);
        send_tile(7, 3000, 0, -1);
        wait_results();

        $display("cycles per tile %0d", header_cycle[7] - header_cycle[6]);
        $display("%0d passed, %0d failed", tiles_passed, tiles_failed);
        if (tiles_failed != 0 || tiles_passed != 6) begin
            $error("smoke test failed");
        end
        $finish;
    end

endmodule
