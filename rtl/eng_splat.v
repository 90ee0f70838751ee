// Splat read-modify-write

module eng_splat #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [LANES-1:0]    lane_valid,
    input  wire [6*LANES-1:0]  lane_x,
    input  wire [6*LANES-1:0]  lane_y,
    input  wire [16*LANES-1:0] lane_depth,
    output reg                 room,
    input  wire [15:0]         splat_confidence,

    input  wire                merge_valid,
    input  wire [5:0]          merge_x,
    input  wire [5:0]          merge_y,
    input  wire [15:0]         merge_depth,
    input  wire [15:0]         merge_confidence,
    output reg                 merge_ready,

    output reg                 idle,

    output reg  [7:0]          bank_ce,
    output reg  [7:0]          bank_we,
    output reg  [63:0]         bank_addr,
    output wire [511:0]        bank_wdata,
    input  wire [511:0]        bank_rdata
);

    localparam QUEUE_DEPTH = 32;
    localparam QUEUE_SPACE = QUEUE_DEPTH + 1;
    localparam ROOM_GROUPS = 16;
    localparam GROUP_BITS  = 59;
    localparam MERGE_BITS  = 44;

    integer lane;
    integer slot;
    integer bank;
    integer entry;

    // Pad the lane inputs to two lanes
    wire [1:0]  in_valid;
    wire [11:0] in_x;
    wire [11:0] in_y;
    wire [31:0] in_depth;

    generate
        if (LANES == 2) begin : g_two_lanes
            assign in_valid = lane_valid;
            assign in_x     = lane_x;
            assign in_y     = lane_y;
            assign in_depth = lane_depth;
        end else begin : g_one_lane
            assign in_valid = {1'b0, lane_valid};
            assign in_x     = {6'd0, lane_x};
            assign in_y     = {6'd0, lane_y};
            assign in_depth = {16'd0, lane_depth};
        end
    endgenerate

    // Input queue and head group
    reg [GROUP_BITS-1:0] queue_store [0:QUEUE_DEPTH-1];
    reg [4:0]            queue_write_ptr;
    reg [4:0]            queue_read_ptr;
    reg [5:0]            queue_count;

    reg                  head_valid;
    reg [1:0]            head_pending;
    reg [11:0]           head_x;
    reg [11:0]           head_y;
    reg [31:0]           head_depth;
    reg                  head_same_word;

    // Compare the lane words before the group is queued
    wire                  in_push      = |in_valid;
    wire                  in_same_word = (in_x[5:1] == in_x[11:7]) & (in_y[5:0] == in_y[11:6]);
    wire [GROUP_BITS-1:0] in_group     = {in_same_word, in_depth, in_y, in_x, in_valid};
    wire [GROUP_BITS-1:0] queue_out = queue_store[queue_read_ptr];

    // Merge buffer, two entries
    reg [MERGE_BITS-1:0] merge_store [0:1];
    reg                  merge_write_ptr;
    reg                  merge_read_ptr;
    reg [1:0]            merge_count;

    wire                  merge_push = merge_valid & merge_ready;
    wire [MERGE_BITS-1:0] merge_in   = {merge_confidence, merge_depth, merge_y, merge_x};
    wire [MERGE_BITS-1:0] merge_head = merge_store[merge_read_ptr];

    // Pipeline stages, two slots each
    // Slot 0 carries lane 0, a joined pair or a merge sample, and slot 1 carries
    // lane 1 alone. The two slots of one stage always use different banks.
    reg [1:0]  stage0_valid;
    reg [21:0] stage0_word;
    reg [3:0]  stage0_update;
    reg [63:0] stage0_depth;
    reg [1:0]  stage0_overwrite;
    reg [31:0] stage0_confidence;
    reg [13:0] stage0_forward;
    reg [15:0] stage0_second;
    reg [1:0]  stage0_lower;

    reg [1:0]  stage1_valid;
    reg [21:0] stage1_word;
    reg [3:0]  stage1_update;
    reg [63:0] stage1_depth;
    reg [1:0]  stage1_overwrite;
    reg [31:0] stage1_confidence;
    reg [13:0] stage1_forward;

    reg [1:0]  stage2_valid;
    reg [21:0] stage2_word;
    reg [3:0]  stage2_update;
    reg [63:0] stage2_depth;
    reg [1:0]  stage2_overwrite;
    reg [31:0] stage2_confidence;
    reg [13:0] stage2_forward;
    reg [15:0] stage2_select;

    reg [1:0]  stage3_valid;
    reg [1:0]  stage4_valid;

    wire [127:0] result_age1;
    wire [127:0] result_age2;
    wire [127:0] result_age3;

    reg [7:0]   bank_write_slot;
    reg [7:0]   bank_read_done;
    wire [511:0] read_word;

    // Select the candidates
    reg [1:0]  candidate_pending;
    reg [11:0] candidate_x;
    reg [11:0] candidate_y;
    reg [31:0] candidate_depth;
    reg [21:0] candidate_word;
    reg        candidate_overwrite;
    reg [15:0] candidate_confidence;

    always @* begin
        if (head_valid) begin
            candidate_pending    = head_pending;
            candidate_x          = head_x;
            candidate_y          = head_y;
            candidate_depth      = head_depth;
            candidate_overwrite  = 1'b0;
            candidate_confidence = splat_confidence;
        end else begin
            candidate_pending    = {1'b0, merge_count != 2'd0};
            candidate_x          = {6'd0, merge_head[5:0]};
            candidate_y          = {6'd0, merge_head[11:6]};
            candidate_depth      = {16'd0, merge_head[27:12]};
            candidate_overwrite  = 1'b1;
            candidate_confidence = merge_head[43:28];
        end
        for (lane = 0; lane < 2; lane = lane + 1) begin
            candidate_word[11*lane +: 11] = {candidate_y[6*lane +: 6], candidate_x[6*lane+4 +: 2], candidate_x[6*lane+1 +: 3]};
        end
    end

    // Compare with the operations in flight
    reg [1:0]  hit_age1 [0:1];
    reg [1:0]  hit_age2 [0:1];
    reg [1:0]  hit_age3 [0:1];
    reg [1:0]  in_flight;
    reg [1:0]  bank_busy;
    reg [1:0]  blocked;
    reg [13:0] candidate_forward;

    always @* begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                hit_age1[lane][slot] = stage0_valid[slot] & (stage0_word[11*slot +: 11] == candidate_word[11*lane +: 11]);
                hit_age2[lane][slot] = stage1_valid[slot] & (stage1_word[11*slot +: 11] == candidate_word[11*lane +: 11]);
                hit_age3[lane][slot] = stage2_valid[slot] & (stage2_word[11*slot +: 11] == candidate_word[11*lane +: 11]);
            end
            in_flight[lane] = |{hit_age1[lane], hit_age2[lane], hit_age3[lane]};
            bank_busy[lane] = (stage2_valid[0] & (stage2_word[2:0] == candidate_word[11*lane +: 3])) |
                              (stage2_valid[1] & (stage2_word[13:11] == candidate_word[11*lane +: 3]));
            // Stall only a candidate that must read, because a word in flight is forwarded
            blocked[lane] = bank_busy[lane] & ~in_flight[lane];

            // Take the youngest match, else the bank
            if (|hit_age1[lane]) begin
                candidate_forward[7*lane +: 7] = {4'b0000, hit_age1[lane], 1'b0};
            end else if (|hit_age2[lane]) begin
                candidate_forward[7*lane +: 7] = {2'b00, hit_age2[lane], 3'b000};
            end else if (|hit_age3[lane]) begin
                candidate_forward[7*lane +: 7] = {hit_age3[lane], 5'b00000};
            end else begin
                candidate_forward[7*lane +: 7] = 7'b0000001;
            end
        end
    end

    // Arbitrate
    reg        join_lanes;
    reg        same_bank;
    reg [1:0]  go;
    reg [1:0]  head_pending_next;
    reg        head_pop;
    reg        merge_pop;

    // Lane 1 waits while lane 0 is pending on its bank, even when lane 0 stalls.
    always @* begin
        join_lanes = head_valid & (head_pending == 2'b11) & head_same_word;
        same_bank  = candidate_word[2:0] == candidate_word[13:11];
        go[0]      = candidate_pending[0] & ~blocked[0];
        go[1]      = candidate_pending[1] & ~join_lanes & ~blocked[1] & ~(candidate_pending[0] & same_bank);

        head_pending_next[0] = head_pending[0] & ~go[0];
        head_pending_next[1] = head_pending[1] & ~go[1] & ~(join_lanes & go[0]);
        head_pop  = head_valid & (head_pending_next == 2'b00);
        merge_pop = ~head_valid & go[0];
    end

    // Build the slot operations
    // When both lanes hit one entry, the entry keeps lane 0 and is marked to
    // take the lower depth in cycle 0, so no depth compare sits in arbitration.
    reg [3:0]  slot_update;
    reg [63:0] slot_depth;
    reg [1:0]  slot_lower;
    reg        use_lane0;
    reg        use_lane1;

    always @* begin
        for (entry = 0; entry < 2; entry = entry + 1) begin
            use_lane0 = candidate_x[0] == entry[0];
            use_lane1 = join_lanes & (candidate_x[6] == entry[0]);
            slot_update[entry] = use_lane0 | use_lane1;
            slot_lower[entry]  = use_lane0 & use_lane1;
            if (use_lane1 & ~use_lane0) begin
                slot_depth[16*entry +: 16] = candidate_depth[31:16];
            end else begin
                slot_depth[16*entry +: 16] = candidate_depth[15:0];
            end
            slot_update[2+entry] = candidate_x[6] == entry[0];
            slot_depth[32+16*entry +: 16] = candidate_depth[31:16];
        end
    end

    // Resolve joined updates of one entry
    reg [63:0] stage0_resolved;

    always @* begin
        stage0_resolved = stage0_depth;
        for (entry = 0; entry < 2; entry = entry + 1) begin
            if (stage0_lower[entry] & (stage0_second < stage0_depth[16*entry +: 16])) begin
                stage0_resolved[16*entry +: 16] = stage0_second;
            end
        end
    end

    // Decode the base word source for cycle 2
    reg [15:0] base_select;

    always @* begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                base_select[8*slot+bank] = stage1_forward[7*slot] & (stage1_word[11*slot +: 3] == bank[2:0]);
            end
        end
    end

    // Update the queue
    wire       head_free   = ~head_valid | head_pop;
    wire       queue_pop   = head_free & (queue_count != 6'd0);
    wire       bypass      = head_free & (queue_count == 6'd0) & in_push;
    wire       queue_push  = in_push & ~bypass;
    wire       head_valid_next  = head_free ? (queue_pop | bypass) : 1'b1;

    // Count both outcomes of the head before it is known
    // A freed head takes one group from the queue, or the arriving group when
    // the queue is empty, so the count and the room follow from the queue
    // count and the push alone, and the late head_pop only picks the result.
    wire [5:0] count_held       = queue_count + {5'd0, in_push};
    wire [5:0] count_freed      = (queue_count == 6'd0) ? 6'd0 : queue_count - 6'd1 + {5'd0, in_push};
    wire       room_held        = (queue_count + {5'd0, in_push}) <= QUEUE_SPACE - ROOM_GROUPS - 1;
    wire       room_freed       = (queue_count + {5'd0, in_push}) <= QUEUE_SPACE - ROOM_GROUPS;
    wire [5:0] queue_count_next = head_free ? count_freed : count_held;
    wire [5:0] queue_total_next = queue_count_next + {5'd0, head_valid_next};

    // Write every group that arrives, bypassed ones too, to keep the late
    // head_pop off the write enables. A bypass comes only with the queue
    // empty, so its copy lands in a free entry that the next push overwrites.
    always @(posedge clk) begin
        if (in_push) begin
            queue_store[queue_write_ptr] <= in_group;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write_ptr <= 5'd0;
            queue_read_ptr  <= 5'd0;
            queue_count     <= 6'd0;
            head_valid      <= 1'b0;
            head_pending    <= 2'b00;
            room            <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_write_ptr <= queue_write_ptr + 5'd1;
            end
            if (queue_pop) begin
                queue_read_ptr <= queue_read_ptr + 5'd1;
            end
            queue_count <= queue_count_next;
            head_valid  <= head_valid_next;
            if (queue_pop) begin
                head_pending <= queue_out[1:0];
            end else if (bypass) begin
                head_pending <= in_valid;
            end else begin
                head_pending <= head_pending_next;
            end
            room <= head_free ? room_freed : room_held;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            head_x         <= queue_out[13:2];
            head_y         <= queue_out[25:14];
            head_depth     <= queue_out[57:26];
            head_same_word <= queue_out[58];
        end else if (bypass) begin
            head_x         <= in_x;
            head_y         <= in_y;
            head_depth     <= in_depth;
            head_same_word <= in_same_word;
        end
    end

    // Update the merge buffer
    wire [1:0] merge_count_next = merge_count + {1'b0, merge_push} - {1'b0, merge_pop};

    always @(posedge clk) begin
        if (merge_push) begin
            merge_store[merge_write_ptr] <= merge_in;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_write_ptr <= 1'b0;
            merge_read_ptr  <= 1'b0;
            merge_count     <= 2'd0;
            merge_ready     <= 1'b0;
        end else begin
            if (merge_push) begin
                merge_write_ptr <= ~merge_write_ptr;
            end
            if (merge_pop) begin
                merge_read_ptr <= ~merge_read_ptr;
            end
            merge_count <= merge_count_next;
            merge_ready <= merge_count_next != 2'd2;
        end
    end

    // Advance the pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            stage0_valid <= 2'b00;
            stage1_valid <= 2'b00;
            stage2_valid <= 2'b00;
            stage3_valid <= 2'b00;
            stage4_valid <= 2'b00;
            idle         <= 1'b0;
        end else begin
            stage0_valid <= go;
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            idle         <= ~head_valid_next & (queue_count_next == 6'd0) & (merge_count_next == 2'd0) &
                            ~(|go) & ~(|stage0_valid) & ~(|stage1_valid) & ~(|stage2_valid);
        end
    end

    always @(posedge clk) begin
        stage0_word       <= candidate_word;
        stage0_update     <= slot_update;
        stage0_depth      <= slot_depth;
        stage0_overwrite  <= {1'b0, candidate_overwrite};
        stage0_confidence <= {splat_confidence, candidate_confidence};
        stage0_forward    <= candidate_forward;
        stage0_second     <= candidate_depth[31:16];
        stage0_lower      <= slot_lower;

        stage1_word       <= stage0_word;
        stage1_update     <= stage0_update;
        stage1_depth      <= stage0_resolved;
        stage1_overwrite  <= stage0_overwrite;
        stage1_confidence <= stage0_confidence;
        stage1_forward    <= stage0_forward;

        stage2_word       <= stage1_word;
        stage2_update     <= stage1_update;
        stage2_depth      <= stage1_depth;
        stage2_overwrite  <= stage1_overwrite;
        stage2_confidence <= stage1_confidence;
        stage2_forward    <= stage1_forward;
        stage2_select     <= base_select;
    end

    // Drive the banks
    reg [7:0]  bank_ce_next;
    reg [7:0]  bank_we_next;
    reg [63:0] bank_addr_next;
    reg [7:0]  bank_write_slot_next;
    reg        write_hit0;
    reg        write_hit1;
    reg        read_hit0;
    reg        read_hit1;

    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            write_hit0 = stage2_valid[0] & (stage2_word[2:0] == bank[2:0]);
            write_hit1 = stage2_valid[1] & (stage2_word[13:11] == bank[2:0]);
            read_hit0  = go[0] & ~in_flight[0] & (candidate_word[2:0] == bank[2:0]);
            read_hit1  = go[1] & ~in_flight[1] & (candidate_word[13:11] == bank[2:0]);

            bank_ce_next[bank]         = write_hit0 | write_hit1 | read_hit0 | read_hit1;
            bank_we_next[bank]         = write_hit0 | write_hit1;
            bank_write_slot_next[bank] = write_hit1;
            if (write_hit0) begin
                bank_addr_next[8*bank +: 8] = stage2_word[10:3];
            end else if (write_hit1) begin
                bank_addr_next[8*bank +: 8] = stage2_word[21:14];
            end else if (read_hit1) begin
                bank_addr_next[8*bank +: 8] = candidate_word[21:14];
            end else begin
                bank_addr_next[8*bank +: 8] = candidate_word[10:3];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_ce        <= 8'd0;
            bank_we        <= 8'd0;
            bank_read_done <= 8'd0;
        end else begin
            bank_ce        <= bank_ce_next;
            bank_we        <= bank_we_next;
            bank_read_done <= bank_ce & ~bank_we;
        end
    end

    always @(posedge clk) begin
        bank_addr       <= bank_addr_next;
        bank_write_slot <= bank_write_slot_next;
    end

    // Every captured word and kept result is read only by the operation that
    // loaded it, so these register groups stay correct with their gates open.
    genvar gb;
    generate
        for (gb = 0; gb < 8; gb = gb + 1) begin : g_bank
            wire       read_clk;
            reg [63:0] captured;

            assign bank_wdata[64*gb +: 64] = bank_write_slot[gb] ? result_age1[127:64] : result_age1[63:0];

            // Capture read data
            cell_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (bank_read_done[gb]),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                captured <= bank_rdata[64*gb +: 64];
            end

            assign read_word[64*gb +: 64] = captured;
        end
    endgenerate

    // Form the new words
    reg [63:0]  base_word;
    reg [31:0]  old_entry;
    reg [127:0] new_word;
    reg [5:0]   forward;

    always @* begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            forward   = stage2_forward[7*slot+1 +: 6];
            base_word = 64'd0;
            for (bank = 0; bank < 8; bank = bank + 1) begin
                base_word = base_word | ({64{stage2_select[8*slot+bank]}} & read_word[64*bank +: 64]);
            end
            base_word = base_word |
                        ({64{forward[0]}} & result_age1[63:0]) | ({64{forward[1]}} & result_age1[127:64]) |
                        ({64{forward[2]}} & result_age2[63:0]) | ({64{forward[3]}} & result_age2[127:64]) |
                        ({64{forward[4]}} & result_age3[63:0]) | ({64{forward[5]}} & result_age3[127:64]);

            for (entry = 0; entry < 2; entry = entry + 1) begin
                old_entry = base_word[32*entry +: 32];
                if (stage2_update[2*slot+entry] &
                    (stage2_overwrite[slot] | (stage2_depth[32*slot+16*entry +: 16] < old_entry[15:0]))) begin
                    new_word[64*slot+32*entry +: 32] = {stage2_confidence[16*slot +: 16], stage2_depth[32*slot+16*entry +: 16]};
                end else begin
                    new_word[64*slot+32*entry +: 32] = old_entry;
                end
            end
        end
    end

    // Keep the results of the last three operations
    genvar gs;
    generate
        for (gs = 0; gs < 2; gs = gs + 1) begin : g_slot
            wire age1_clk;
            wire age2_clk;
            wire age3_clk;
            reg [63:0] age1_word;
            reg [63:0] age2_word;
            reg [63:0] age3_word;

            cell_clock_gate u_age1_gate (
                .clk         (clk),
                .enable      (stage2_valid[gs]),
                .test_enable (scan_en),
                .gated_clk   (age1_clk)
            );

            cell_clock_gate u_age2_gate (
                .clk         (clk),
                .enable      (stage3_valid[gs]),
                .test_enable (scan_en),
                .gated_clk   (age2_clk)
            );

            cell_clock_gate u_age3_gate (
                .clk         (clk),
                .enable      (stage4_valid[gs]),
                .test_enable (scan_en),
                .gated_clk   (age3_clk)
            );

            always @(posedge age1_clk) begin
                age1_word <= new_word[64*gs +: 64];
            end

            always @(posedge age2_clk) begin
                age2_word <= age1_word;
            end

            always @(posedge age3_clk) begin
                age3_word <= age2_word;
            end

            assign result_age1[64*gs +: 64] = age1_word;
            assign result_age2[64*gs +: 64] = age2_word;
            assign result_age3[64*gs +: 64] = age3_word;
        end
    endgenerate

endmodule
