// Propagation and egress unit testbench

`timescale 1ns / 1ps

module propagate_tb;

    parameter LANES = 2;

    localparam [63:0] EMPTY_WORD = 64'h0000ffff_0000ffff;
    localparam        KEPT       = 58 * 58;

    reg clk = 1'b0;
    always #0.5 clk = !clk;

    reg          rst_n = 1'b0;
    reg          start = 1'b0;
    reg  [2:0]   range_shift = 3'd0;
    reg          luma_read_select = 1'b0;
    reg          luma_write_enable = 1'b0;
    reg  [7:0]   luma_write_addr = 8'd0;
    reg  [127:0] luma_write_data = 128'd0;
    reg          luma_write_select = 1'b1;
    reg          tile_start = 1'b0;
    reg  [15:0]  tile_number = 16'd0;
    reg          coll_credit = 1'b0;

    wire [7:0]          drain_ce;
    wire [7:0]          drain_we;
    wire [63:0]         drain_addr;
    wire [511:0]        drain_wdata;
    wire [511:0]        drain_rdata;
    wire [LANES-1:0]    out_valid;
    wire [16*LANES-1:0] out_depth;
    wire                egress_room;
    wire                done;
    wire                coll_valid;
    wire [63:0]         coll_data;
    wire                coll_last;

    eng_propagate #(
        .LANES (LANES)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .start             (start),
        .range_shift       (range_shift),
        .luma_read_select  (luma_read_select),
        .luma_write_enable (luma_write_enable),
        .luma_write_addr   (luma_write_addr),
        .luma_write_data   (luma_write_data),
        .luma_write_select (luma_write_select),
        .drain_ce          (drain_ce),
        .drain_we          (drain_we),
        .drain_addr        (drain_addr),
        .drain_wdata       (drain_wdata),
        .drain_rdata       (drain_rdata),
        .out_valid         (out_valid),
        .out_depth         (out_depth),
        .egress_room       (egress_room),
        .done              (done)
    );

    eng_egress #(
        .LANES (LANES)
    ) u_egress (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .tile_start  (tile_start),
        .tile_number (tile_number),
        .pixel_valid (out_valid),
        .pixel_depth (out_depth),
        .room        (egress_room),
        .coll_valid  (coll_valid),
        .coll_data   (coll_data),
        .coll_last   (coll_last),
        .coll_credit (coll_credit)
    );

    // Tile store set, loaded and read through the bank models
    reg [63:0] image [0:2047];
    reg [63:0] snapshot [0:2047];
    event      load_image;
    event      take_snapshot;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            mem_sp_256x64 u_bank (
                .clk   (clk),
                .ce    (drain_ce[bank]),
                .we    (drain_we[bank]),
                .addr  (drain_addr[8*bank +: 8]),
                .wdata (drain_wdata[64*bank +: 64]),
                .rdata (drain_rdata[64*bank +: 64])
            );

            always @(load_image) begin : load
                integer address;
                for (address = 0; address < 256; address = address + 1) begin
                    u_bank.u_macro.mem[address] = image[256 * bank + address];
                end
            end

            always @(take_snapshot) begin : save
                integer address;
                for (address = 0; address < 256; address = address + 1) begin
                    snapshot[256 * bank + address] = u_bank.u_macro.mem[address];
                end
            end
        end
    endgenerate

    // Vectors
    reg [31:0]  entries [0:4095];
    reg [127:0] luma_words [0:255];
    reg [127:0] next_luma_words [0:255];
    reg [15:0]  kept [0:KEPT-1];
    reg [3:0]   shift_file [0:0];
    reg [31:0]  count_file [0:0];
    string      folder;
    string      name;
    integer     case_count;
    integer     passed = 0;
    integer     failed = 0;
    integer     errors;
    integer     seed;
    integer     credit_gap;

    function automatic integer word_index(input integer x, input integer y);
        integer word;
        word = x / 2;
        word_index = 256 * (word % 8) + 4 * y + word / 8;
    endfunction

    task automatic entries_to_image;
        integer x;
        integer y;
        for (y = 0; y < 64; y = y + 1) begin
            for (x = 0; x < 64; x = x + 2) begin
                image[word_index(x, y)] = {entries[64 * y + x + 1], entries[64 * y + x]};
            end
        end
    endtask

    task automatic compare_snapshot(input string label);
        integer x;
        integer y;
        integer mismatches;
        reg [63:0] word;
        mismatches = 0;
        -> take_snapshot;
        #0;
        for (y = 0; y < 64; y = y + 1) begin
            for (x = 0; x < 64; x = x + 2) begin
                word = snapshot[word_index(x, y)];
                if (word !== {entries[64 * y + x + 1], entries[64 * y + x]}) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 4) begin
                        $display("  %s: x %0d..%0d y %0d is %h, expected %h", label, x, x + 1, y, word,
                                 {entries[64 * y + x + 1], entries[64 * y + x]});
                    end
                end
            end
        end
        if (mismatches != 0) begin
            $display("  %s: %0d words differ", label, mismatches);
        end
        errors = errors + mismatches;
    endtask

    // Collector model: checks the packet and returns credits, sometimes slowly
    integer beat_count = 0;
    integer packet_errors = 0;
    integer packet_pixels = 0;
    integer packets_done = 0;
    integer expected_tile = 0;
    integer credit_queue [$];
    integer now = 0;
    integer slow_credits = 0;

    always @(posedge clk) begin
        if (rst_n && coll_valid) begin
            if (beat_count == 0) begin
                if (coll_data !== {48'd0, expected_tile[15:0]} || coll_last !== 1'b0) begin
                    packet_errors = packet_errors + 1;
                    $display("  header beat %h, expected tile %0d", coll_data, expected_tile);
                end
            end else begin
                for (int lane = 0; lane < 4; lane = lane + 1) begin
                    if (coll_data[16 * lane +: 16] !== kept[packet_pixels]) begin
                        packet_errors = packet_errors + 1;
                        if (packet_errors <= 4) begin
                            $display("  kept pixel %0d (x %0d y %0d) is %0d, expected %0d", packet_pixels,
                                     3 + packet_pixels % 58, 3 + packet_pixels / 58,
                                     coll_data[16 * lane +: 16], kept[packet_pixels]);
                        end
                    end
                    packet_pixels = packet_pixels + 1;
                end
                if (coll_last !== (beat_count == 841)) begin
                    packet_errors = packet_errors + 1;
                    $display("  beat %0d has last %b", beat_count, coll_last);
                end
            end
            beat_count = (beat_count == 841) ? 0 : beat_count + 1;
            if (beat_count == 0) begin
                packets_done = packets_done + 1;
            end
            credit_queue.push_back(now + (slow_credits ? 6 + ($urandom(seed) % credit_gap) : 6));
            seed = seed + 1;
        end
    end

    // Return one credit a cycle at most, each once its time has come

    always @(posedge clk) begin
        now = now + 1;
        coll_credit <= 1'b0;
        if (credit_queue.size() != 0 && credit_queue[0] <= now) begin
            void'(credit_queue.pop_front());
            coll_credit <= 1'b1;
        end
    end

    // Check that a read is never displaced by a write to its bank, and that
    // the egress buffer never overflows
    integer hazard_count = 0;
    integer stall_cycles = 0;

    always @(posedge clk) begin
        if (rst_n && dut.issue && dut.next_we[dut.order_word[2:0]]) begin
            hazard_count = hazard_count + 1;
        end
        if (rst_n && u_egress.count_q > 6'd32) begin
            hazard_count = hazard_count + 1;
        end
        if (rst_n && dut.order_active && (dut.order_pass == 2'd3) && !egress_room) begin
            stall_cycles = stall_cycles + 1;
        end
    end

    task automatic load_luma(input reg select);
        integer address;
        luma_write_select = select;
        for (address = 0; address < 256; address = address + 1) begin
            @(negedge clk);
            luma_write_enable = 1'b1;
            luma_write_addr   = address[7:0];
            luma_write_data   = next_luma_words[address];
            if (address % 5 == 4) begin
                @(negedge clk);
                luma_write_enable = 1'b0;
            end
        end
        @(negedge clk);
        luma_write_enable = 1'b0;
    endtask

    integer index;
    integer word;
    integer cycles;
    integer first_cycles;
    integer hazards_before;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) folder = ".";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        $readmemh({folder, "/cases.txt"}, count_file);
        case_count = count_file[0];

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("propagation test, LANES = %0d, %0d cases", LANES, case_count);

        // Load the first tile's luma into memory 0
        $sformat(name, "%s/luma_0.hex", folder);
        $readmemh(name, next_luma_words);
        load_luma(1'b0);

        for (index = 0; index < case_count; index = index + 1) begin
            errors = 0;
            hazards_before = hazard_count;
            slow_credits = (index % 2);
            credit_gap = 4 + 28 * (index % 3);

            // The set must be empty from the previous tile
            if (index > 0) begin
                -> take_snapshot;
                #0;
                for (word = 0; word < 2048; word = word + 1) begin
                    if (snapshot[word] !== EMPTY_WORD) errors = errors + 1;
                end
                if (errors != 0) $display("  %0d words not cleared after the previous tile", errors);
            end

            $sformat(name, "%s/tile_in_%0d.hex", folder, index);
            $readmemh(name, entries);
            entries_to_image();
            -> load_image;
            #0;
            $sformat(name, "%s/kept_%0d.hex", folder, index);
            $readmemh(name, kept);
            $sformat(name, "%s/shift_%0d.hex", folder, index);
            $readmemh(name, shift_file);
            expected_tile = 100 + index;
            packet_pixels = 0;
            packet_errors = 0;

            @(negedge clk);
            start            = 1'b1;
            tile_start       = 1'b1;
            tile_number      = 16'(expected_tile);
            range_shift      = shift_file[0][2:0];
            luma_read_select = index[0];
            luma_write_select = !index[0];
            @(negedge clk);
            start            = 1'b0;
            tile_start       = 1'b0;
            range_shift      = 3'bx;
            luma_read_select = 1'bx;
            cycles           = 1;

            fork
                // Load the next tile's luma into the other memory meanwhile
                begin
                    if (index + 1 < case_count) begin
                        $sformat(name, "%s/luma_%0d.hex", folder, index + 1);
                        $readmemh(name, next_luma_words);
                        load_luma(!index[0]);
                    end
                end
                begin
                    // State after pass 1
                    while (dut.order_pass != 2'd2) begin
                        @(negedge clk);
                        cycles = cycles + 1;
                    end
                    repeat (40) begin
                        @(negedge clk);
                        cycles = cycles + 1;
                    end
                    $sformat(name, "%s/tile_pass1_%0d.hex", folder, index);
                    $readmemh(name, entries);
                    compare_snapshot("after pass 1");

                    // State after pass 2, once its last write has landed
                    while (!(dut.order_pass == 2'd3 && dut.settle_q == 5'd0)) begin
                        @(negedge clk);
                        cycles = cycles + 1;
                    end
                    @(negedge clk);
                    cycles = cycles + 1;
                    $sformat(name, "%s/tile_pass2_%0d.hex", folder, index);
                    $readmemh(name, entries);
                    compare_snapshot("after pass 2");

                    while (!done) begin
                        @(negedge clk);
                        cycles = cycles + 1;
                    end
                end
            join

            // Wait for the packet to leave
            repeat (2000) begin
                @(negedge clk);
                if (beat_count == 0 && packet_pixels == KEPT) break;
            end
            if (packet_pixels != KEPT) begin
                $display("  %0d kept pixels arrived, expected %0d", packet_pixels, KEPT);
                errors = errors + 1;
            end
            errors = errors + packet_errors + (hazard_count - hazards_before);
            if (hazard_count != hazards_before) $display("  %0d bank or buffer hazards", hazard_count - hazards_before);

            if (index == 0) first_cycles = cycles;
            if (errors == 0) begin
                passed = passed + 1;
                $display("case %0d: pass, %0d cycles from start to done, %0d cycles without egress room",
                         index, cycles, stall_cycles);
            end else begin
                failed = failed + 1;
                $display("case %0d: FAIL, %0d errors, %0d cycles", index, errors, cycles);
            end
            stall_cycles = 0;
        end

        // Check the last clear
        -> take_snapshot;
        #0;
        errors = 0;
        for (word = 0; word < 2048; word = word + 1) begin
            if (snapshot[word] !== EMPTY_WORD) errors = errors + 1;
        end
        if (errors == 0) begin
            passed = passed + 1;
            $display("final clear: pass");
        end else begin
            failed = failed + 1;
            $display("final clear: FAIL, %0d words not empty", errors);
        end

        $display("tile cycles at LANES = %0d: %0d", LANES, first_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
