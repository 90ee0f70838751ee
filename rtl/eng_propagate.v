// Depth propagation

module eng_propagate #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 start,
    input  wire [2:0]           range_shift,
    input  wire                 luma_read_select,

    input  wire                 luma_write_enable,
    input  wire [7:0]           luma_write_addr,
    input  wire [127:0]         luma_write_data,
    input  wire                 luma_write_select,

    output reg  [7:0]           drain_ce,
    output reg  [7:0]           drain_we,
    output reg  [63:0]          drain_addr,
    output wire [511:0]         drain_wdata,
    input  wire [511:0]         drain_rdata,

    output reg  [LANES-1:0]     out_valid,
    output reg  [16*LANES-1:0]  out_depth,
    input  wire                 egress_room,

    output reg                  done
);

    localparam [63:0] EMPTY_WORD = 64'h0000ffff_0000ffff;

    // The last pass 2 write lands 26 cycles after its read, so pass 3 waits
    // this long, because its reads may stall and then meet a late write.
    localparam [4:0] SETTLE_CYCLES = 5'd26;

    localparam [6:0] LAST_CLEAR = 7'd75;

    // Tile settings
    reg [2:0] range_shift_q;
    reg       luma_select_q;

    always @(posedge clk) begin
        if (start) begin
            range_shift_q <= range_shift;
            luma_select_q <= luma_read_select;
        end
    end

    // Read order
    wire       issue;
    wire       order_active;
    wire [1:0] order_pass;
    wire [5:0] order_row;
    wire [4:0] order_word;
    wire       order_row_first;
    wire       order_pass_last;
    wire       order_last;

    eng_propagate_order #(
        .STRIDE (1)
    ) u_issue_order (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .step          (issue),
        .active_q      (order_active),
        .pass_q        (order_pass),
        .row_q         (order_row),
        .word_q        (order_word),
        .row_first     (order_row_first),
        .pass_last     (order_pass_last),
        .sequence_last (order_last)
    );

    // Issue a read when its luma segment is loaded and, in pass 3, when the
    // egress has room and the last pass 2 writes have landed
    reg        luma_full_q;
    reg  [4:0] settle_q;
    reg        read_valid_q;

    wire segment_first = order_row_first || (order_word[2:0] == 3'd0);
    wire slot_free     = (LANES == 2) || !read_valid_q;
    wire pass3_ready   = egress_room && (settle_q == 5'd0);

    assign issue = order_active && slot_free
                   && (luma_full_q || !segment_first)
                   && ((order_pass != 2'd3) || pass3_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            settle_q <= 5'd0;
        end else if (issue && order_pass_last && (order_pass == 2'd2)) begin
            settle_q <= SETTLE_CYCLES;
        end else if (settle_q != 5'd0) begin
            settle_q <= settle_q - 5'd1;
        end
    end

    // Track each read to the window
    reg [1:0] read_pass_q;
    reg [5:0] read_row_q;
    reg [4:0] read_word_q;
    reg       read_last_q;
    reg       tag1_valid_q;
    reg       tag1_first_q;
    reg [1:0] tag1_row_q;
    reg [4:0] tag1_word_q;
    reg       tag2_valid_q;
    reg       tag2_first_q;
    reg [1:0] tag2_row_q;
    reg [4:0] tag2_word_q;
    reg       tag3_valid_q;
    reg [1:0] tag3_row_q;
    reg [4:0] tag3_word_q;
    reg       read_first_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            tag1_valid_q <= 1'b0;
            tag2_valid_q <= 1'b0;
            tag3_valid_q <= 1'b0;
        end else begin
            read_valid_q <= issue;
            tag1_valid_q <= read_valid_q;
            tag2_valid_q <= tag1_valid_q;
            tag3_valid_q <= tag2_valid_q;
        end
    end

    always @(posedge clk) begin
        read_pass_q  <= order_pass;
        read_row_q   <= order_row;
        read_word_q  <= order_word;
        read_first_q <= segment_first;
        read_last_q  <= issue && order_last;
        tag1_first_q <= read_first_q;
        tag1_row_q   <= read_row_q[1:0];
        tag1_word_q  <= read_word_q;
        tag2_first_q <= tag1_first_q;
        tag2_row_q   <= tag1_row_q;
        tag2_word_q  <= tag1_word_q;
        tag3_row_q   <= tag2_row_q;
        tag3_word_q  <= tag2_word_q;
    end

    // Decode the window selects a cycle early
    // Each 16-bit slice of the window and each luma row has its own copy,
    // because one select register fanned out to the whole window.
    reg [7:0] bank_pick_q [0:3];
    reg [7:0] luma_pick_q [0:2];
    reg [3:0] line_swap_q;

    integer slice;

    always @(posedge clk) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            bank_pick_q[slice] <= 8'd1 << tag2_word_q[2:0];
            line_swap_q[slice] <= tag2_row_q[0];
        end
        for (slice = 0; slice < 3; slice = slice + 1) begin
            luma_pick_q[slice] <= 8'd1 << tag2_word_q[2:0];
        end
    end

    // Luma segments, fetched one segment ahead of the reads
    wire       luma_order_active;
    wire [5:0] luma_order_row;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] luma_order_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       luma_refill = issue && segment_first;
    reg  [1:0] fetch_index_q;
    wire       fetch = luma_order_active && (luma_refill || (fetch_index_q != 2'd3));
    wire [1:0] fetch_row_index = luma_refill ? 2'd0 : fetch_index_q;

    /* verilator lint_off PINCONNECTEMPTY */
    eng_propagate_order #(
        .STRIDE (8)
    ) u_luma_order (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .step          (fetch && (fetch_row_index == 2'd2)),
        .active_q      (luma_order_active),
        .pass_q        (),
        .row_q         (luma_order_row),
        .word_q        (luma_order_word),
        .row_first     (),
        .pass_last     (),
        .sequence_last ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reg  [1:0]   luma_read_ce_q;
    reg  [7:0]   luma_read_addr_q;
    reg  [2:0]   luma_read_row_q;
    reg  [2:0]   luma_return_row_q;
    reg  [2:0]   luma_capture_q;
    reg  [127:0] luma_data_q;

    wire [5:0] fetch_luma_row = luma_order_row - 6'd2 + {4'd0, fetch_row_index};

    always @(posedge clk) begin
        if (!rst_n || start) begin
            fetch_index_q <= 2'd0;
        end else if (fetch) begin
            fetch_index_q <= fetch_row_index + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            luma_read_ce_q    <= 2'b00;
            luma_read_row_q   <= 3'b000;
            luma_return_row_q <= 3'b000;
            luma_capture_q    <= 3'b000;
            luma_full_q       <= 1'b0;
        end else begin
            luma_read_ce_q    <= {fetch && luma_select_q, fetch && !luma_select_q};
            luma_read_row_q   <= fetch ? (3'b001 << fetch_row_index) : 3'b000;
            luma_return_row_q <= luma_read_row_q;
            luma_capture_q    <= luma_return_row_q;
            if (start || luma_refill) begin
                luma_full_q <= 1'b0;
            end else if (luma_capture_q[2]) begin
                luma_full_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        luma_read_addr_q <= {fetch_luma_row, luma_order_word[4:3]};
    end

    // Luma memories: the ingress fills one while this tile reads the other
    wire [127:0] luma_rdata [0:1];

    genvar memory;
    generate
        for (memory = 0; memory < 2; memory = memory + 1) begin : g_luma
            wire filling = (luma_write_select == memory);

            mem_sp_256x128 u_luma (
                .clk   (clk),
                .ce    (filling ? luma_write_enable : luma_read_ce_q[memory]),
                .we    (filling && luma_write_enable),
                .addr  (filling ? luma_write_addr : luma_read_addr_q),
                .wdata (luma_write_data),
                .rdata (luma_rdata[memory])
            );
        end
    endgenerate

    always @(posedge clk) begin
        luma_data_q <= luma_select_q ? luma_rdata[1] : luma_rdata[0];
    end

    // Next and current segment of the three window rows
    wire         luma_advance = tag2_valid_q && tag2_first_q;
    wire         luma_current_clk;
    wire [127:0] luma_current [0:2];

    cell_clock_gate u_luma_current_gate (
        .clk         (clk),
        .enable      (luma_advance),
        .test_enable (scan_en),
        .gated_clk   (luma_current_clk)
    );

    genvar window_row;
    generate
        for (window_row = 0; window_row < 3; window_row = window_row + 1) begin : g_luma_row
            wire        next_clk;
            reg [127:0] next_q;
            reg [127:0] current_q;

            cell_clock_gate u_gate (
                .clk         (clk),
                .enable      (luma_capture_q[window_row]),
                .test_enable (scan_en),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk) begin
                if (luma_capture_q[window_row]) begin
                    next_q <= luma_data_q;
                end
            end

            always @(posedge luma_current_clk) begin
                if (luma_advance) begin
                    current_q <= next_q;
                end
            end

            assign luma_current[window_row] = current_q;
        end
    endgenerate

    // Bank commands: reads from the issue, writes from the filter, the pass 3
    // clear and the border clear
    reg         write_valid;
    reg  [2:0]  write_bank;
    reg  [7:0]  write_addr;
    reg  [63:0] write_word;
    reg         clear_active_q;
    reg  [6:0]  clear_index_q;
    reg  [63:0] drain_word_q;

    wire        pass3_clear = read_valid_q && (read_pass_q == 2'd3);
    wire [7:0]  read_addr   = {order_row, order_word[4:3]};
    wire [7:0]  cleared_addr = {read_row_q, read_word_q[4:3]};

    // Border clear: rows 0, 1, 62 and 63 on every bank, then words 0 and 31
    // of rows 2 to 61 on banks 0 and 7
    wire        clear_rows   = (clear_index_q < 7'd16);
    wire [5:0]  clear_row    = clear_rows ? {{5{clear_index_q[3]}}, clear_index_q[2]}
                                          : clear_index_q[5:0] - 6'd14;
    wire [7:0]  clear_mask   = clear_rows ? 8'hff : 8'h81;

    reg [7:0]  next_ce;
    reg [7:0]  next_we;
    reg [63:0] next_addr;

    integer bank;

    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            next_ce[bank]          = issue && (order_word[2:0] == bank);
            next_we[bank]          = 1'b0;
            next_addr[8*bank +: 8] = read_addr;
            if (clear_active_q && clear_mask[bank]) begin
                next_ce[bank]          = 1'b1;
                next_we[bank]          = 1'b1;
                next_addr[8*bank +: 8] = {clear_row, clear_rows ? clear_index_q[1:0] : ((bank == 7) ? 2'b11 : 2'b00)};
            end
            if (pass3_clear && (read_word_q[2:0] == bank)) begin
                next_ce[bank]          = 1'b1;
                next_we[bank]          = 1'b1;
                next_addr[8*bank +: 8] = cleared_addr;
            end
            if (write_valid && (write_bank == bank)) begin
                next_ce[bank]          = 1'b1;
                next_we[bank]          = 1'b1;
                next_addr[8*bank +: 8] = write_addr;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_ce <= 8'd0;
            drain_we <= 8'd0;
        end else begin
            drain_ce <= next_ce;
            drain_we <= next_we;
        end
    end

    always @(posedge clk) begin
        drain_addr   <= next_addr;
        drain_word_q <= write_valid ? write_word : EMPTY_WORD;
    end

    assign drain_wdata = {8{drain_word_q}};

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_active_q <= 1'b0;
            clear_index_q  <= 7'd0;
        end else if (read_last_q) begin
            clear_active_q <= 1'b1;
            clear_index_q  <= 7'd0;
        end else if (clear_active_q) begin
            clear_active_q <= (clear_index_q != LAST_CLEAR);
            clear_index_q  <= clear_index_q + 7'd1;
        end
    end

    // Register the read data of the bank read last cycle
    reg  [7:0]  bank_read_q;
    wire [63:0] bank_data [0:7];

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_read_q <= 8'd0;
        end else begin
            bank_read_q <= drain_ce & ~drain_we;
        end
    end

    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank
            wire       data_clk;
            reg [63:0] data_q;

            cell_clock_gate u_gate (
                .clk         (clk),
                .enable      (bank_read_q[bank_index]),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            // The word is taken two cycles later, before the bank is read again
            always @(posedge data_clk) begin
                data_q <= drain_rdata[64*bank_index +: 64];
            end

            assign bank_data[bank_index] = data_q;
        end
    endgenerate

    // Line buffers: row r goes to buffer r[0], half r[1], so the two rows above
    // are in different buffers and never in the half being written
    reg  [1:0]  line_read_q;
    reg  [5:0]  line_read_addr_q [0:1];
    reg  [1:0]  line_write_q;
    reg  [5:0]  line_write_addr_q;
    reg  [63:0] line_data_q [0:1];
    wire [63:0] line_rdata [0:1];
    reg  [63:0] column_new_q [0:2];

    wire [1:0]  above_row       = read_row_q[1:0] - 2'd1;
    wire [1:0]  two_above_row   = read_row_q[1:0] - 2'd2;
    wire        read_needs_rows = read_valid_q && (read_row_q > {4'd0, read_pass_q});

    always @(posedge clk) begin
        if (!rst_n) begin
            line_read_q  <= 2'b00;
            line_write_q <= 2'b00;
        end else begin
            line_read_q  <= {2{read_needs_rows}};
            line_write_q <= {tag3_valid_q && tag3_row_q[0], tag3_valid_q && !tag3_row_q[0]};
        end
    end

    always @(posedge clk) begin
        line_read_addr_q[above_row[0]]     <= {above_row[1], read_word_q};
        line_read_addr_q[two_above_row[0]] <= {two_above_row[1], read_word_q};
        line_write_addr_q                  <= {tag3_row_q[1], tag3_word_q};
        line_data_q[0]                     <= line_rdata[0];
        line_data_q[1]                     <= line_rdata[1];
    end

    genvar line;
    generate
        for (line = 0; line < 2; line = line + 1) begin : g_line
            mem_tp_64x64 u_line (
                .clk          (clk),
                .write_enable (line_write_q[line]),
                .write_addr   (line_write_addr_q),
                .write_data   (column_new_q[2]),
                .read_enable  (line_read_q[line]),
                .read_addr    (line_read_addr_q[line]),
                .read_data    (line_rdata[line])
            );
        end
    endgenerate

    // Window of two words on three rows, shifted by one word a read
    reg  [63:0] column_old_q [0:2];
    reg  [15:0] luma_new_q   [0:2];
    reg  [15:0] luma_old_q   [0:2];
    reg         window_valid_q;
    reg         window_second_q;
    reg  [4:0]  window_word_q;
    wire        window_clk;

    reg  [63:0] incoming [0:2];
    reg  [15:0] luma_incoming [0:2];

    integer part;
    integer source;

    always @(*) begin
        for (part = 0; part < 4; part = part + 1) begin
            incoming[0][16*part +: 16] = line_swap_q[part] ? line_data_q[1][16*part +: 16] : line_data_q[0][16*part +: 16];
            incoming[1][16*part +: 16] = line_swap_q[part] ? line_data_q[0][16*part +: 16] : line_data_q[1][16*part +: 16];
            incoming[2][16*part +: 16] = 16'd0;
            for (source = 0; source < 8; source = source + 1) begin
                incoming[2][16*part +: 16] = incoming[2][16*part +: 16]
                                             | ({16{bank_pick_q[part][source]}} & bank_data[source][16*part +: 16]);
            end
        end
        for (part = 0; part < 3; part = part + 1) begin
            luma_incoming[part] = 16'd0;
            for (source = 0; source < 8; source = source + 1) begin
                luma_incoming[part] = luma_incoming[part]
                                      | ({16{luma_pick_q[part][source]}} & luma_current[part][16*source +: 16]);
            end
        end
    end

    cell_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (tag3_valid_q),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    generate
        for (window_row = 0; window_row < 3; window_row = window_row + 1) begin : g_window
            always @(posedge window_clk) begin
                if (tag3_valid_q) begin
                    column_new_q[window_row] <= incoming[window_row];
                    column_old_q[window_row] <= column_new_q[window_row];
                    luma_new_q[window_row]   <= luma_incoming[window_row];
                    luma_old_q[window_row]   <= luma_new_q[window_row];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            window_valid_q  <= 1'b0;
            window_second_q <= 1'b0;
        end else begin
            window_valid_q  <= tag3_valid_q;
            window_second_q <= (LANES == 1) && window_valid_q;
        end
    end

    always @(posedge clk) begin
        if (tag3_valid_q) begin
            window_word_q <= tag3_word_q;
        end
    end

    // Original edge pixels x = 0 and x = 63 of the centre row, kept by pass 1
    reg [31:0] edge_left_q;
    reg [31:0] edge_right_q;

    always @(posedge clk) begin
        if (window_valid_q && (window_word_q == 5'd0)) begin
            edge_left_q <= column_new_q[1][31:0];
        end
        if (window_valid_q && (window_word_q == 5'd31)) begin
            edge_right_q <= column_new_q[1][63:32];
        end
    end

    // Filter taps: datapath 0 takes x = 2w - 1 and datapath 1 takes x = 2w,
    // from the old word w - 1 and the new word w
    wire [287:0] odd_strip;
    wire [287:0] even_strip;
    wire [71:0]  odd_luma;
    wire [71:0]  even_luma;

    generate
        for (window_row = 0; window_row < 3; window_row = window_row + 1) begin : g_strip
            assign odd_strip[96*window_row +: 96]  = {column_new_q[window_row][31:0], column_old_q[window_row]};
            assign even_strip[96*window_row +: 96] = {column_new_q[window_row], column_old_q[window_row][63:32]};
            assign odd_luma[24*window_row +: 24]   = {luma_new_q[window_row][7:0], luma_old_q[window_row]};
            assign even_luma[24*window_row +: 24]  = {luma_new_q[window_row], luma_old_q[window_row][15:8]};
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    wire [LANES-1:0]    filter_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16*LANES-1:0] filter_depth;
    wire [16*LANES-1:0] filter_confidence;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_filter
            wire         take_even = (lane == 1) || window_second_q;
            wire [287:0] strip     = take_even ? even_strip : odd_strip;
            wire [71:0]  luma      = take_even ? even_luma : odd_luma;
            wire [143:0] depth;
            wire [143:0] confidence;

            genvar tap;
            for (tap = 0; tap < 9; tap = tap + 1) begin : g_tap
                assign depth[16*tap +: 16]      = strip[32*tap +: 16];
                assign confidence[16*tap +: 16] = strip[32*tap + 16 +: 16];
            end

            eng_propagate_filter u_filter (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .range_shift    (range_shift_q),
                .in_valid       (window_valid_q || window_second_q),
                .in_depth       (depth),
                .in_confidence  (confidence),
                .in_luma        (luma),
                .out_valid      (filter_valid[lane]),
                .out_depth      (filter_depth[16*lane +: 16]),
                .out_confidence (filter_confidence[16*lane +: 16])
            );
        end
    endgenerate

    // Results come back in read order, so a second order counter names them
    reg        retire_phase_q;
    wire       odd_valid  = filter_valid[0] && ((LANES == 2) || !retire_phase_q);
    wire       even_valid = filter_valid[0] && ((LANES == 2) || retire_phase_q);
    wire       retire_active;
    wire [1:0] retire_pass;
    wire [5:0] retire_row;
    wire [4:0] retire_word;

    /* verilator lint_off PINCONNECTEMPTY */
    eng_propagate_order #(
        .STRIDE (1)
    ) u_retire_order (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .step          (even_valid),
        .active_q      (retire_active),
        .pass_q        (retire_pass),
        .row_q         (retire_row),
        .word_q        (retire_word),
        .row_first     (),
        .pass_last     (),
        .sequence_last ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk) begin
        if (!rst_n || start) begin
            retire_phase_q <= 1'b0;
        end else if (filter_valid[0] && (LANES == 1)) begin
            retire_phase_q <= !retire_phase_q;
        end
    end

    wire [31:0] odd_entry  = {filter_confidence[15:0], filter_depth[15:0]};
    wire [31:0] even_entry = {filter_confidence[16*LANES-1 -: 16], filter_depth[16*LANES-1 -: 16]};
    wire [5:0]  centre_row = retire_row - 6'd1;
    wire [5:0]  far_row    = 6'd63 - {4'd0, retire_pass};
    wire        centre_in  = (centre_row >= {4'd0, retire_pass}) && (centre_row <= far_row);
    wire [4:0]  left_word  = retire_word - 5'd1;
    wire        word_write = (retire_pass == 2'd1) ? (retire_word != 5'd0)
                           : (retire_pass == 2'd2) ? (retire_word >= 5'd2) : 1'b0;
    wire        kept_pair  = (retire_pass == 2'd3) && centre_in
                             && (retire_word >= 5'd2) && (retire_word <= 5'd30);

    // Write-back: word w - 1 is complete once the odd pixel 2w - 1 is back.
    // Pass 1 also writes word 31 one cycle later, with x = 63 unchanged.
    reg [31:0] pending_even_q;
    reg        hold_valid_q;
    reg [5:0]  hold_row_q;
    reg [63:0] hold_word_q;

    wire odd_write = odd_valid && centre_in && word_write;

    always @(*) begin
        write_valid = odd_write || hold_valid_q;
        if (odd_write) begin
            write_bank = left_word[2:0];
            write_addr = {centre_row, left_word[4:3]};
            write_word = {odd_entry, ((retire_pass == 2'd1) && (retire_word == 5'd1)) ? edge_left_q : pending_even_q};
        end else begin
            write_bank = 3'd7;
            write_addr = {hold_row_q, 2'b11};
            write_word = hold_word_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid_q <= 1'b0;
        end else if (even_valid && (retire_pass == 2'd1) && (retire_word == 5'd31) && centre_in) begin
            hold_valid_q <= 1'b1;
        end else if (!odd_write) begin
            hold_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (even_valid) begin
            pending_even_q <= even_entry;
            hold_row_q     <= centre_row;
            hold_word_q    <= {edge_right_q, even_entry};
        end
    end

    // Kept pixels to the egress
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= {LANES{1'b0}};
        end else begin
            out_valid <= {LANES{filter_valid[0] && kept_pair}};
        end
    end

    always @(posedge clk) begin
        out_depth <= filter_depth;
    end

    // Done once the border clear has written its last words and every
    // result is back
    reg clear_finished_q;

    wire finish = clear_finished_q && !retire_active && !hold_valid_q;

    always @(posedge clk) begin
        if (!rst_n || start) begin
            clear_finished_q <= 1'b0;
        end else if (clear_active_q && (clear_index_q == LAST_CLEAR)) begin
            clear_finished_q <= 1'b1;
        end else if (finish) begin
            clear_finished_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finish;
        end
    end

endmodule
