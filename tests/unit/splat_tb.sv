// Splat and tile store unit test

`timescale 1ps / 1ps

module splat_tb #(
    parameter int LANES = 2
);

    localparam int GROUPS       = 9216 / LANES;
    localparam int LANE_LATENCY = 14;
    localparam int TIMEOUT      = 200000;
    localparam int QUEUE_SPACE  = 33;

    localparam logic [15:0] SPLAT_CONF  = 16'h1000;
    localparam logic [15:0] SAMPLE_CONF = 16'h4000;
    localparam logic [31:0] EMPTY_ENTRY = 32'h0000_ffff;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #370 clk = ~clk;

    // Lane side
    logic [LANES-1:0]    lane_valid = '0;
    logic [6*LANES-1:0]  lane_x = '0;
    logic [6*LANES-1:0]  lane_y = '0;
    logic [16*LANES-1:0] lane_depth = '0;
    logic                room;
    logic                idle;

    // Merge side
    logic        sample_write_enable = 1'b0;
    logic [5:0]  sample_write_addr = '0;
    logic [27:0] sample_write_data = '0;
    logic        merge_start = 1'b0;
    logic [6:0]  merge_count = '0;
    logic        merge_valid;
    logic [5:0]  merge_x;
    logic [5:0]  merge_y;
    logic [15:0] merge_depth;
    logic [15:0] merge_confidence;
    logic        merge_ready;
    logic        merge_done;

    // Bank bundles
    logic [3:0]   set_owner = 4'hf;
    logic [7:0]   fill_ce;
    logic [7:0]   fill_we;
    logic [63:0]  fill_addr;
    logic [511:0] fill_wdata;
    logic [511:0] fill_rdata;
    logic [7:0]   drain_ce = '0;
    logic [63:0]  drain_addr = '0;
    logic [511:0] drain_rdata;
    logic [7:0]   clear_ce = '0;
    logic [63:0]  clear_addr = '0;

    eng_splat #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .lane_valid       (lane_valid),
        .lane_x           (lane_x),
        .lane_y           (lane_y),
        .lane_depth       (lane_depth),
        .room             (room),
        .splat_confidence (SPLAT_CONF),
        .merge_valid      (merge_valid),
        .merge_x          (merge_x),
        .merge_y          (merge_y),
        .merge_depth      (merge_depth),
        .merge_confidence (merge_confidence),
        .merge_ready      (merge_ready),
        .idle             (idle),
        .bank_ce          (fill_ce),
        .bank_we          (fill_we),
        .bank_addr        (fill_addr),
        .bank_wdata       (fill_wdata),
        .bank_rdata       (fill_rdata)
    );

    eng_merge u_merge (
        .clk                 (clk),
        .rst_n               (rst_n),
        .sample_write_enable (sample_write_enable),
        .sample_write_addr   (sample_write_addr),
        .sample_write_data   (sample_write_data),
        .start               (merge_start),
        .count               (merge_count),
        .confidence          (SAMPLE_CONF),
        .merge_valid         (merge_valid),
        .merge_x             (merge_x),
        .merge_y             (merge_y),
        .merge_depth         (merge_depth),
        .merge_confidence    (merge_confidence),
        .merge_ready         (merge_ready),
        .done                (merge_done)
    );

    eng_tile_store u_store (
        .clk         (clk),
        .set_owner   (set_owner),
        .fill_ce     (fill_ce),
        .fill_we     (fill_we),
        .fill_addr   (fill_addr),
        .fill_wdata  (fill_wdata),
        .fill_rdata  (fill_rdata),
        .drain_ce    (drain_ce),
        .drain_we    (8'd0),
        .drain_addr  (drain_addr),
        .drain_wdata (512'd0),
        .drain_rdata (drain_rdata),
        .clear_ce    (clear_ce),
        .clear_we    (clear_ce),
        .clear_addr  (clear_addr),
        .clear_wdata ({16{EMPTY_ENTRY}})
    );

    // Stimulus and reference
    logic [1:0]  group_valid [GROUPS];
    logic [11:0] group_x     [GROUPS];
    logic [11:0] group_y     [GROUPS];
    logic [31:0] group_depth [GROUPS];
    int          group_total;

    logic [31:0] reference [4096];

    logic [5:0]  sample_x     [64];
    logic [5:0]  sample_y     [64];
    logic [15:0] sample_depth [64];
    int          sample_total;

    int passed = 0;
    int failed = 0;

    function automatic int entry_index(input logic [5:0] x, input logic [5:0] y);
        return {y, x};
    endfunction

    function automatic logic [15:0] random_depth();
        return 16'(1 + ($urandom % 65534));
    endfunction

    task automatic clear_reference();
        for (int i = 0; i < 4096; i++) begin
            reference[i] = EMPTY_ENTRY;
        end
        group_total  = 0;
        sample_total = 0;
    endtask

    // Add a group and splat it into the reference
    task automatic add_group(input logic [1:0] valid, input logic [11:0] x, input logic [11:0] y,
                             input logic [31:0] depth);
        int index;
        group_valid[group_total] = valid;
        group_x[group_total]     = x;
        group_y[group_total]     = y;
        group_depth[group_total] = depth;
        group_total++;
        for (int lane = 0; lane < 2; lane++) begin
            if (valid[lane]) begin
                index = entry_index(x[6*lane +: 6], y[6*lane +: 6]);
                if (depth[16*lane +: 16] < reference[index][15:0]) begin
                    reference[index] = {SPLAT_CONF, depth[16*lane +: 16]};
                end
            end
        end
    endtask

    task automatic add_sample(input logic [5:0] x, input logic [5:0] y, input logic [15:0] depth);
        sample_x[sample_total]     = x;
        sample_y[sample_total]     = y;
        sample_depth[sample_total] = depth;
        sample_total++;
        reference[entry_index(x, y)] = {SAMPLE_CONF, depth};
    endtask

    // Split a flat pixel stream into lane groups
    logic        pixel_valid [9216];
    logic [5:0]  pixel_x     [9216];
    logic [5:0]  pixel_y     [9216];
    logic [15:0] pixel_depth [9216];

    task automatic pixels_to_groups();
        logic [1:0]  valid;
        logic [11:0] x;
        logic [11:0] y;
        logic [31:0] depth;
        for (int g = 0; g < GROUPS; g++) begin
            valid = '0;
            x     = '0;
            y     = '0;
            depth = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                valid[lane]          = pixel_valid[g*LANES+lane];
                x[6*lane +: 6]       = pixel_x[g*LANES+lane];
                y[6*lane +: 6]       = pixel_y[g*LANES+lane];
                depth[16*lane +: 16] = pixel_depth[g*LANES+lane];
            end
            add_group(valid, x, y, depth);
        end
    endtask

    // Build the window of a translated image
    task automatic build_shift(input int shift_x, input int shift_y);
        int tx;
        int ty;
        int p;
        for (int j = 0; j < 96; j++) begin
            for (int i = 0; i < 96; i++) begin
                p  = 96*j + i;
                tx = i - 16 + shift_x;
                ty = j - 16 + shift_y;
                pixel_valid[p] = (tx >= 0) && (tx < 64) && (ty >= 0) && (ty < 64);
                pixel_x[p]     = 6'(tx);
                pixel_y[p]     = 6'(ty);
                pixel_depth[p] = random_depth();
            end
        end
        pixels_to_groups();
    endtask

    task automatic build_one_pixel(input logic [5:0] x, input logic [5:0] y);
        for (int p = 0; p < 9216; p++) begin
            pixel_valid[p] = 1'b1;
            pixel_x[p]     = x;
            pixel_y[p]     = y;
            pixel_depth[p] = 16'(65534 - p);
        end
        pixels_to_groups();
    endtask

    task automatic build_random();
        for (int p = 0; p < 9216; p++) begin
            pixel_valid[p] = 1'b1;
            pixel_x[p]     = 6'($urandom);
            pixel_y[p]     = 6'($urandom);
            pixel_depth[p] = random_depth();
        end
        pixels_to_groups();
    endtask

    // Keep every target in banks 0 and 1, so most pairs and neighbours collide.
    task automatic build_conflicts();
        for (int p = 0; p < 9216; p++) begin
            pixel_valid[p] = ($urandom % 8) != 0;
            pixel_x[p]     = {2'($urandom), 2'b00, 1'($urandom), 1'($urandom)};
            pixel_y[p]     = 6'($urandom);
            pixel_depth[p] = random_depth();
        end
        pixels_to_groups();
    endtask

    // Return to one word every `distance` groups with falling depths, and fill
    // the groups between with words of the other banks in turn.
    task automatic build_distance(input int distance);
        int          filler;
        logic [1:0]  column;
        logic [5:0]  hot_y;
        logic [15:0] hot_depth;
        filler    = 0;
        hot_y     = 6'd5;
        hot_depth = 16'd65000;
        for (int g = 0; g < GROUPS; g++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                pixel_valid[g*LANES+lane] = 1'b1;
            end
            if (g % distance == 0) begin
                if (g % 256 == 0) begin
                    hot_y = 6'($urandom);
                end
                hot_depth = hot_depth - 16'(1 + $urandom % 4);
                if (hot_depth < 16'd100) begin
                    hot_depth = 16'd65000;
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    pixel_x[g*LANES+lane]     = 6'($urandom % 2);
                    pixel_y[g*LANES+lane]     = hot_y;
                    pixel_depth[g*LANES+lane] = hot_depth - 16'(lane * ($urandom % 2));
                end
            end else begin
                column = 2'($urandom);
                for (int lane = 0; lane < LANES; lane++) begin
                    pixel_x[g*LANES+lane]     = {column, 3'(1 + filler % 7), 1'(lane)};
                    pixel_y[g*LANES+lane]     = 6'(filler);
                    pixel_depth[g*LANES+lane] = random_depth();
                end
                filler++;
            end
        end
        pixels_to_groups();
    endtask

    // Drive the lanes through a fixed-latency pipeline gated by room
    logic [1:0]  pipe_valid [LANE_LATENCY];
    logic [11:0] pipe_x     [LANE_LATENCY];
    logic [11:0] pipe_y     [LANE_LATENCY];
    logic [31:0] pipe_depth [LANE_LATENCY];
    logic        lanes_run = 1'b0;
    int          next_group = 0;
    int          cycle = 0;
    int          overflow = 0;
    int          stall_cycles = 0;
    int          forwards [1:3];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int k = LANE_LATENCY - 1; k > 0; k--) begin
            pipe_valid[k] <= pipe_valid[k-1];
            pipe_x[k]     <= pipe_x[k-1];
            pipe_y[k]     <= pipe_y[k-1];
            pipe_depth[k] <= pipe_depth[k-1];
        end
        if (lanes_run && room && next_group < group_total) begin
            pipe_valid[0] <= group_valid[next_group];
            pipe_x[0]     <= group_x[next_group];
            pipe_y[0]     <= group_y[next_group];
            pipe_depth[0] <= group_depth[next_group];
            next_group    <= next_group + 1;
        end else begin
            pipe_valid[0] <= 2'b00;
        end
        if (dut.queue_total_next > QUEUE_SPACE) begin
            overflow <= overflow + 1;
        end
        if (dut.head_valid && !dut.head_pop) begin
            stall_cycles <= stall_cycles + 1;
        end
        for (int slot = 0; slot < 2; slot++) begin
            for (int age = 1; age <= 3; age++) begin
                if (dut.stage0_valid[slot] && (dut.stage0_forward[7*slot+2*age-1 +: 2] != 2'b00)) begin
                    forwards[age] <= forwards[age] + 1;
                end
            end
        end
    end

    always_comb begin
        lane_valid = pipe_valid[LANE_LATENCY-1][LANES-1:0];
        lane_x     = pipe_x[LANE_LATENCY-1][6*LANES-1:0];
        lane_y     = pipe_y[LANE_LATENCY-1][6*LANES-1:0];
        lane_depth = pipe_depth[LANE_LATENCY-1][16*LANES-1:0];
    end

    initial begin
        for (int k = 0; k < LANE_LATENCY; k++) begin
            pipe_valid[k] = 2'b00;
        end
    end

    // Fill set 0 with the empty entry
    task automatic clear_store();
        set_owner <= 4'b1110;
        for (int a = 0; a < 256; a++) begin
            @(negedge clk);
            clear_ce   <= 8'hff;
            clear_addr <= {8{8'(a)}};
        end
        @(negedge clk);
        clear_ce <= 8'h00;
        @(negedge clk);
        set_owner <= 4'b1100;
        @(negedge clk);
    endtask

    // Wait until the splat has written everything
    task automatic wait_idle(output int timed_out);
        int waited;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!(idle && (!lanes_run || next_group == group_total) && pipe_empty()) && waited < TIMEOUT);
        timed_out = waited >= TIMEOUT;
    endtask

    function automatic logic pipe_empty();
        for (int k = 0; k < LANE_LATENCY; k++) begin
            if (pipe_valid[k] != 2'b00) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic run_splat(output int cycles, output int timed_out);
        int start;
        stall_cycles <= 0;
        next_group   <= 0;
        for (int age = 1; age <= 3; age++) begin
            forwards[age] <= 0;
        end
        @(negedge clk);
        start = cycle;
        lanes_run <= 1'b1;
        wait_idle(timed_out);
        lanes_run <= 1'b0;
        cycles = cycle - start;
    endtask

    task automatic run_merge(output int cycles, output int timed_out);
        int start;
        int waited;
        for (int k = 0; k < sample_total; k++) begin
            @(negedge clk);
            sample_write_enable <= 1'b1;
            sample_write_addr   <= 6'(k);
            sample_write_data   <= {sample_depth[k], sample_y[k], sample_x[k]};
        end
        @(negedge clk);
        sample_write_enable <= 1'b0;
        start = cycle;
        merge_start <= 1'b1;
        merge_count <= 7'(sample_total);
        @(negedge clk);
        merge_start <= 1'b0;
        waited = 0;
        while (!merge_done && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        wait_idle(timed_out);
        timed_out = timed_out | (waited >= TIMEOUT);
        cycles = cycle - start;
    endtask

    // Read set 0 back and compare every entry
    task automatic check_store(output int errors);
        logic [63:0] word;
        int          x;
        int          index;
        errors = 0;
        set_owner <= 4'b1101;
        @(negedge clk);
        for (int a = 0; a <= 256; a++) begin
            @(negedge clk);
            drain_ce   <= (a < 256) ? 8'hff : 8'h00;
            drain_addr <= {8{8'(a)}};
            if (a > 0) begin
                for (int bank = 0; bank < 8; bank++) begin
                    word = drain_rdata[64*bank +: 64];
                    for (int entry = 0; entry < 2; entry++) begin
                        x     = 16 * ((a - 1) % 4) + 2 * bank + entry;
                        index = 64 * ((a - 1) / 4) + x;
                        if (word[32*entry +: 32] !== reference[index]) begin
                            if (errors < 5) begin
                                $display("  entry (%0d, %0d): got %h, expected %h",
                                         x, (a - 1) / 4, word[32*entry +: 32], reference[index]);
                            end
                            errors++;
                        end
                    end
                end
            end
        end
        drain_ce  <= 8'h00;
        set_owner <= 4'b1100;
        @(negedge clk);
    endtask

    task automatic report(input string name, input int errors, input int timed_out);
        if (errors == 0 && timed_out == 0 && overflow == 0) begin
            $display("PASS %s", name);
            passed++;
        end else begin
            $display("FAIL %s: %0d entries wrong, timeout %0d, queue overflow %0d", name, errors, timed_out, overflow);
            failed++;
        end
    endtask

    task automatic splat_case(input string name);
        int cycles;
        int timed_out;
        int errors;
        clear_store();
        run_splat(cycles, timed_out);
        $display("%s: %0d cycles for 9216 pixels, %0d stall cycles, forwarded from 1/2/3 back: %0d/%0d/%0d",
                 name, cycles, stall_cycles, forwards[1], forwards[2], forwards[3]);
        check_store(errors);
        report(name, errors, timed_out);
    endtask

    initial begin
        int cycles;
        int timed_out;
        int errors;
        int splat_cycles;
        int index;

        if (!$value$plusargs("seed=%d", index)) begin
            index = 1;
        end
        void'($urandom(index));
        $display("splat unit test, LANES=%0d", LANES);

        repeat (4) @(negedge clk);
        rst_n <= 1'b1;
        repeat (2) @(negedge clk);

        clear_reference();
        build_shift(0, 0);
        splat_case("zero motion");

        clear_reference();
        build_shift(1, 0);
        splat_case("odd shift");

        clear_reference();
        build_shift(-7, 5);
        splat_case("shift (-7, 5)");

        clear_reference();
        build_one_pixel(6'd37, 6'd21);
        splat_case("one pixel");

        clear_reference();
        build_random();
        splat_case("random targets");

        clear_reference();
        build_conflicts();
        splat_case("bank conflicts");

        for (int distance = 1; distance <= 4; distance++) begin
            clear_reference();
            build_distance(distance);
            splat_case($sformatf("same word at distance %0d", distance));
        end

        // Splat, then overwrite with samples
        clear_reference();
        build_shift(0, 0);
        clear_store();
        run_splat(splat_cycles, timed_out);
        for (int k = 0; k < 60; k++) begin
            add_sample(6'($urandom), 6'($urandom), 16'($urandom));
        end
        add_sample(6'd10, 6'd10, 16'd500);
        add_sample(6'd10, 6'd10, 16'd40000);
        add_sample(6'd11, 6'd10, 16'd0);
        add_sample(6'd11, 6'd10, 16'd65535);
        run_merge(cycles, errors);
        timed_out = timed_out | errors;
        $display("merge: %0d samples, %0d cycles from start to idle", sample_total, cycles);
        check_store(errors);
        report("merge overwrites", errors, timed_out);

        // Samples only, with none at all first
        clear_reference();
        clear_store();
        run_merge(cycles, timed_out);
        $display("merge of no samples: %0d cycles", cycles);
        for (int k = 0; k < 64; k++) begin
            add_sample(6'(k % 3), 6'd7, 16'(k));
        end
        run_merge(cycles, errors);
        timed_out = timed_out | errors;
        $display("merge: %0d samples on three pixels, %0d cycles", sample_total, cycles);
        check_store(errors);
        report("samples on one pixel", errors, timed_out);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
