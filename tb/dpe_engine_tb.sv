// Engine testbench
`timescale 1ns/1ps

module dpe_engine_tb;

    localparam int BLOCK = 896;
    localparam int EXPECT_OFFSET = 48;
    localparam int RESULT_BEATS = 842;
    localparam int LINK_CREDITS = 8;
    localparam int MAX_SEQUENCE = 8;

    // Engine as built. The bench can't read LANES, so keep these equal to the RTL default and its tile interval.
    localparam int LANES = 1;
    localparam int TILE_CYCLES = 11775;

    // Clock and reset
    real period_ns;
    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    longint cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.7407;
        end
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Device under test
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

    // Failure reporting
    int failures = 0;

    task automatic fail(input string reason);
        failures++;
        $display("BENCH FAIL %s", reason);
        $error("%s", reason);
        $finish;
    endtask

    // Scene formulas, equal to the model's
    function automatic bit [31:0] mix(input bit [31:0] value);
        value = value * 32'h9E3779B1;
        value = value ^ (value >> 16);
        value = value * 32'h85EBCA6B;
        value = value ^ (value >> 13);
        return value;
    endfunction

    function automatic bit in_box(input int x, input int y, input int eye);
        return (((x + 40 * eye) & 255) < 88) && ((y & 127) < 56);
    endfunction

    function automatic bit [15:0] source_depth(input int scene, input int eye, input int u, input int v);
        bit [31:0] h;
        if (u < 0 || v < 0 || u > 1023 || v > 1023) return 16'd0;
        h = mix(u + (v << 10) + (eye << 20) + (scene << 21));
        case (scene)
            0: begin
                if ((h & 31) == 0) return 16'd0;
                if (in_box(u, v, eye)) return 16'(900 + ((u + v) & 63) + ((h >> 12) & 3));
                return 16'(2400 + 2 * u + v + ((h >> 8) & 15));
            end
            1: return 16'(200 + ((h >> 8) & 63));
            2: begin
                if ((h & 15) == 0) return 16'd0;
                return 16'(6000 + ((h >> 8) & 255));
            end
            default: begin
                if ((h & 7) == 0) return 16'd0;
                return 16'(1 + ((h >> 4) & 32'h7FFF));
            end
        endcase
    endfunction

    function automatic bit [7:0] luma_at(input int scene, input int eye, input int x, input int y);
        bit [31:0] h;
        h = mix(((y + 64) << 11) + (x + 64) + (eye << 22) + (scene << 24));
        return 8'((in_box(x, y, eye) ? 48 : 168) + (h & 31));
    endfunction

    // Case file
    string test_name;
    string case_name;
    logic [63:0] case_words [0:8191];
    int case_tiles;

    function automatic int block_base(input int tile);
        return 1 + tile * BLOCK;
    endfunction

    function automatic int header_beats(input int tile);
        return int'(case_words[block_base(tile)][47:32]);
    endfunction

    function automatic int packet_beats(input int tile);
        return header_beats(tile) + 512 + 2304;
    endfunction

    // Packet beat of a case tile, luma and depth computed from the scene
    function automatic logic [63:0] packet_beat(input int tile, input int index);
        logic [63:0] descriptor;
        logic [63:0] beat;
        int scene, eye, tx, ty, head, pixel;
        descriptor = case_words[block_base(tile)];
        scene = int'(descriptor[7:0]);
        eye = int'(descriptor[8]);
        tx = int'(descriptor[20:16]);
        ty = int'(descriptor[28:24]);
        head = int'(descriptor[47:32]);
        beat = '0;
        if (index < head) begin
            beat = case_words[block_base(tile) + 1 + index];
        end else if (index < head + 512) begin
            pixel = (index - head) * 8;
            for (int n = 0; n < 8; n++) begin
                beat[8 * n +: 8] = luma_at(scene, eye, 58 * tx - 3 + (pixel + n) % 64,
                                           58 * ty - 3 + (pixel + n) / 64);
            end
        end else begin
            pixel = (index - head - 512) * 4;
            for (int n = 0; n < 4; n++) begin
                beat[16 * n +: 16] = source_depth(scene, eye, 58 * tx - 19 + (pixel + n) % 96,
                                                  58 * ty - 19 + (pixel + n) / 96);
            end
        end
        return beat;
    endfunction

    function automatic logic [63:0] expected_beat(input int tile, input int index);
        return case_words[block_base(tile) + EXPECT_OFFSET + index];
    endfunction

    // Run plan
    int send_order [MAX_SEQUENCE];
    int send_count;
    int expect_order [MAX_SEQUENCE];
    int expect_count;
    bit starve_credits = 1'b0;
    longint watchdog_cycles = 10 * TILE_CYCLES;

    // Source side: distributor credits and one spine register
    int send_position = 0;
    int send_beat = 0;
    longint send_after = 0;
    int dist_credits = LINK_CREDITS;
    logic dist_credit_q = 1'b0;

    // Collector side: one spine register and an eight-entry buffer
    logic        coll_valid_q = 1'b0;
    logic [63:0] coll_data_q = '0;
    logic        coll_last_q = 1'b0;
    logic [64:0] result_buffer [$];
    logic        release_q = 1'b0;
    int expect_position = 0;
    int expect_beat = 0;
    longint last_tile_cycle [MAX_SEQUENCE];
    int tiles_done = 0;

    function automatic bit drain_allowed();
        if (!starve_credits) return 1'b1;
        if ((cycle % 5000) < 1200) return 1'b0;
        return (cycle % 13) == 0;
    endfunction

    // Send packet beats while credits last
    logic hold_reset = 1'b1;

    always @(posedge core_clk) begin
        core_rst_n <= !hold_reset;
        dist_credit_q <= hold_reset ? 1'b0 : dist_credit;
        if (hold_reset) begin
            dist_valid <= 1'b0;
            dist_last <= 1'b0;
            dist_credits <= LINK_CREDITS;
        end else begin
            int credits;
            int tile;
            credits = dist_credits + (dist_credit_q ? 1 : 0);
            dist_valid <= 1'b0;
            dist_last <= 1'b0;
            if (send_position < send_count && credits > 0 && cycle >= send_after) begin
                tile = send_order[send_position];
                dist_valid <= 1'b1;
                dist_data <= packet_beat(tile, send_beat);
                dist_last <= (send_beat == packet_beats(tile) - 1);
                credits--;
                if (send_beat == packet_beats(tile) - 1) begin
                    send_beat <= 0;
                    send_position <= send_position + 1;
                end else begin
                    send_beat <= send_beat + 1;
                end
            end
            if (credits > LINK_CREDITS) begin
                fail($sformatf("cycle %0d: engine returned more than %0d receive credits", cycle, LINK_CREDITS));
            end
            dist_credits <= credits;
        end
    end

    // Take result beats, check them and return collector credits
    always @(posedge core_clk) begin
        coll_valid_q <= hold_reset ? 1'b0 : coll_valid;
        coll_data_q <= coll_data;
        coll_last_q <= coll_last;
        coll_credit <= release_q;
        release_q <= 1'b0;
        if (hold_reset) begin
            result_buffer.delete();
            coll_credit <= 1'b0;
        end else begin
            if (coll_valid_q) begin
                if (result_buffer.size() >= LINK_CREDITS) begin
                    fail($sformatf("cycle %0d: result beat sent without a collector credit", cycle));
                end
                result_buffer.push_back({coll_last_q, coll_data_q});
            end
            if (result_buffer.size() > 0 && drain_allowed()) begin
                check_result(result_buffer.pop_front());
                release_q <= 1'b1;
            end
        end
    end

    task automatic check_result(input logic [64:0] entry);
        int tile;
        logic [63:0] expected;
        logic last_expected;
        if (expect_position >= expect_count) begin
            fail($sformatf("cycle %0d: result beat %h after the last expected tile", cycle, entry[63:0]));
            return;
        end
        tile = expect_order[expect_position];
        expected = expected_beat(tile, expect_beat);
        last_expected = (expect_beat == RESULT_BEATS - 1);
        if (entry[63:0] !== expected || entry[64] !== last_expected) begin
            fail($sformatf("cycle %0d: tile %0d of case %s, result beat %0d: got %h last %b, expected %h last %b",
                           cycle, tile, case_name, expect_beat, entry[63:0], entry[64], expected, last_expected));
        end
        if (last_expected) begin
            $display("cycle %0d: tile %0d (number %0d) checked, %0d beats", cycle, tile,
                     expected_beat(tile, 0), RESULT_BEATS);
            last_tile_cycle[expect_position] = cycle;
            tiles_done++;
            expect_position++;
            expect_beat = 0;
        end else begin
            expect_beat++;
        end
    endtask

    // Unknown outputs after reset
    always @(posedge core_clk) begin
        if (core_rst_n && cycle > 4) begin
            if ($isunknown(coll_valid) || $isunknown(dist_credit)) begin
                fail($sformatf("cycle %0d: coll_valid or dist_credit unknown", cycle));
            end
            if (coll_valid && ($isunknown(coll_data) || $isunknown(coll_last))) begin
                fail($sformatf("cycle %0d: unknown result beat", cycle));
            end
        end
    end

    // Watchdog
    always @(posedge core_clk) begin
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: %0d cycles, %0d of %0d tiles checked, tile position %0d beat %0d",
                           cycle, tiles_done, expect_count, expect_position, expect_beat));
        end
    end

    // Enter reset; the source and collector stop at the next edge
    task automatic enter_reset();
        @(negedge core_clk);
        hold_reset = 1'b1;
        repeat (3) @(negedge core_clk);
    endtask

    // Leave reset; the first beat goes out in the first cycle the engine can take it
    task automatic leave_reset(input int cycles);
        repeat (cycles) @(negedge core_clk);
        hold_reset = 1'b0;
        @(posedge core_clk);
    endtask

    task automatic wait_for_tiles();
        while (expect_position < expect_count) @(posedge core_clk);
    endtask

    task automatic plan_all();
        send_count = case_tiles;
        expect_count = case_tiles;
        for (int k = 0; k < case_tiles; k++) begin
            send_order[k] = k;
            expect_order[k] = k;
        end
    endtask

    initial begin
        longint interval, worst;

        if (!$value$plusargs("test=%s", test_name)) test_name = "zero";
        case (test_name)
            "zero", "one_pixel", "samples", "outside", "low_confidence", "first", "workload", "transpose":
                case_name = test_name;
            "odd_shift": case_name = "shift";
            "starved": case_name = "zero";
            "reset_mid": case_name = "reset";
            default: begin
                case_name = "zero";
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
        $readmemh({"tests/cases/eng_", case_name, ".hex"}, case_words);
        case_tiles = int'(case_words[0]);
        $display("test %s: case %s with %0d tiles, clock period %0.4f ns", test_name, case_name,
                 case_tiles, period_ns);
        plan_all();

        case (test_name)
            "starved": begin
                starve_credits = 1'b1;
            end
            "reset_mid": begin
                // Near tiles 0 and 1, reset during tile 1, then far tiles 2 and 3 on the same places
                send_count = 4;
                expect_count = 3;
                expect_order[0] = 0;
                expect_order[1] = 2;
                expect_order[2] = 3;
            end
            "first": begin
                send_count = 2;
                expect_count = 2;
                send_order[1] = 0;
                expect_order[1] = 0;
            end
            default: ;
        endcase

        // Allow the pipeline fill and two spare tiles, twice that with starved credits
        watchdog_cycles = (expect_count + 3) * TILE_CYCLES;
        if (starve_credits) watchdog_cycles = 2 * watchdog_cycles;

        // Power-up reset with a beat in the first cycle
        leave_reset(8);
        $display("cycle %0d: reset released, beat 0 on dist_data", cycle);

        case (test_name)
            "reset_mid": begin
                while (!(send_position == 1 && send_beat >= 1500)) @(posedge core_clk);
                $display("cycle %0d: core reset during tile 1, beat %0d, %0d tiles checked", cycle,
                         send_beat, tiles_done);
                enter_reset();
                if (expect_position == 0 && expect_beat > 0) begin
                    $display("cycle %0d: tile 0 cut off after %0d result beats", cycle, expect_beat);
                end
                send_position = 2;
                send_beat = 0;
                expect_position = 1;
                expect_beat = 0;

                // Hold tile 2 until the clear after reset has ended, so that its header meets an idle engine
                send_after = cycle + 6 + 400;
                leave_reset(6);
                $display("cycle %0d: reset released, tile 2 held until cycle %0d", cycle, send_after);
            end
            "first": begin
                while (expect_position < 1) @(posedge core_clk);
                repeat (50) @(posedge core_clk);
                enter_reset();
                send_position = 1;
                send_beat = 0;
                leave_reset(5);
                $display("cycle %0d: second reset released, beat 0 on dist_data", cycle);
            end
            default: ;
        endcase
        wait_for_tiles();

        // Nothing more may arrive
        repeat (300) @(posedge core_clk);
        if (coll_valid_q || result_buffer.size() > 0) begin
            fail($sformatf("cycle %0d: result beats after the last tile", cycle));
        end
        if (dist_credits != LINK_CREDITS) begin
            fail($sformatf("cycle %0d: %0d receive credits back at the end, expected %0d", cycle,
                           dist_credits, LINK_CREDITS));
        end

        if (test_name == "workload") begin
            worst = 0;
            for (int k = 2; k < expect_count; k++) begin
                interval = last_tile_cycle[k] - last_tile_cycle[k - 1];
                $display("interval between tiles %0d and %0d: %0d cycles", k - 1, k, interval);
                if (interval > worst) worst = interval;
            end
            $display("FIGURE tile_cycles %0d", worst);
            $display("FIGURE lanes %0d", LANES);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
