// Result stream collector

module dpe_collector (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         core_out_rst_n,
    input  wire         scan_en,

    input  wire [5:0]   coll_valid,
    input  wire [383:0] coll_data,
    input  wire [5:0]   coll_last,
    output wire [5:0]   coll_credit,

    output reg  [127:0] m_axis_tdata,
    output reg  [15:0]  m_axis_tuser,
    output reg          m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    output reg          tile_done
);

    localparam ENGINES = 6;
    localparam DEPTH   = 8;

    // Engines that offer a beat
    // Availability is registered and then masked for an engine taken in the
    // cycle before, whose registered flag can be stale. An engine can still
    // be taken every other cycle, which is its link rate.
    reg  [ENGINES-1:0]     available_q;
    reg  [ENGINES-1:0]     taken_q;
    wire [ENGINES-1:0]     available;
    wire [ENGINES-1:0]     request = available_q & ~taken_q;
    wire [ENGINES*129-1:0] joined;
    wire [ENGINES*16-1:0]  tile_numbers;
    wire [ENGINES-1:0]     grant;
    reg                    skid_valid_q;
    wire                   load = ~skid_valid_q & (|request);

    genvar e;
    genvar i;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine

            // Arrival register
            // Beats from the link stage beside the engine are taken here first,
            // so that the hop along the spine ends in a register and not in
            // the pointer and fill logic. A credit takes one cycle longer to
            // come back. The data register loads every cycle and has no clock
            // gate, because a gate enable from the far end of the spine left
            // too little of the cycle after the tree.
            reg        arrive_valid_q;
            reg [63:0] arrive_data_q;
            reg        arrive_last_q;

            always @(posedge core_clk) begin
                arrive_data_q <= coll_data[64*e +: 64];
                arrive_last_q <= coll_last[e];
            end

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    arrive_valid_q <= 1'b0;
                end else begin
                    arrive_valid_q <= coll_valid[e];
                end
            end

            // Buffer entries, each clocked only when written
            reg  [2:0]  write_ptr_q;
            reg  [2:0]  read_ptr_q;
            reg  [3:0]  fill_q;
            wire [64:0] even_entry [0:DEPTH/2-1];
            wire [64:0] odd_entry [0:DEPTH/2-1];
            wire [64:0] beat_in = {arrive_last_q, arrive_data_q};

            for (i = 0; i < DEPTH; i = i + 1) begin : entry
                wire       entry_clk;
                reg [64:0] data_q;

                cell_clock_gate u_gate (
                    .clk         (core_clk),
                    .enable      (arrive_valid_q & (write_ptr_q == i)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    data_q <= beat_in;
                end

                if (i % 2 == 0) begin : even
                    assign even_entry[i/2] = data_q;
                end else begin : odd
                    assign odd_entry[i/2] = data_q;
                end
            end

            // Head of the buffer
            // A packet is a header and 841 beats, an even count, so a header
            // always lies in an even entry, and a result pair starts in an odd
            // entry and ends in the even one after it.
            wire [1:0]  pair        = read_ptr_q[2:1];
            wire [64:0] head        = odd_entry[pair];
            wire [64:0] second      = even_entry[pair + 2'd1];
            wire [15:0] header_tile = even_entry[pair][15:0];
            wire        head_last   = head[64];
            wire        second_last = second[64];

            // Tile number from the packet's first beat
            reg        expect_header_q;
            reg [15:0] tile_q;
            wire       header_take = (fill_q != 4'd0) & expect_header_q;

            // A tile ends with one beat of four depths when its count is odd
            wire single = head_last;

            assign available[e] = ~expect_header_q & ((fill_q >= 4'd2) | ((fill_q != 4'd0) & head_last));
            assign joined[129*e +: 129] = single ? {1'b1, 64'd0, head[63:0]}
                                                 : {second_last, second[63:0], head[63:0]};
            assign tile_numbers[16*e +: 16] = tile_q;

            // Pops for a granted beat or a header
            wire       taken     = load & grant[e];
            wire [1:0] take_pops = single ? 2'd1 : 2'd2;
            wire [1:0] idle_pops = {1'b0, header_take};

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    expect_header_q <= 1'b1;
                end else if (header_take) begin
                    expect_header_q <= 1'b0;
                end else if (taken && joined[129*e + 128]) begin
                    expect_header_q <= 1'b1;
                end
                if (header_take) begin
                    tile_q <= header_tile;
                end
            end

            // Pointers and fill
            wire [3:0] fill_arrived = fill_q + {3'd0, arrive_valid_q};

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    write_ptr_q <= 3'd0;
                    read_ptr_q  <= 3'd0;
                    fill_q      <= 4'd0;
                end else begin
                    write_ptr_q <= write_ptr_q + {2'd0, arrive_valid_q};
                    read_ptr_q  <= taken ? read_ptr_q + {1'b0, take_pops} : read_ptr_q + {1'b0, idle_pops};
                    fill_q      <= taken ? fill_arrived - {2'd0, take_pops} : fill_arrived - {2'd0, idle_pops};
                end
            end

            // Credits, one pulse a cycle for each freed entry
            reg  [3:0] owed_q;
            reg        credit_q;
            wire       owed_any  = owed_q != 4'd0;
            wire [3:0] owed_kept = owed_q - {3'd0, owed_any};

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    owed_q   <= 4'd0;
                    credit_q <= 1'b0;
                end else begin
                    owed_q   <= taken ? owed_kept + {2'd0, take_pops} : owed_kept + {2'd0, idle_pops};
                    credit_q <= owed_any;
                end
            end

            assign coll_credit[e] = credit_q;
        end
    endgenerate

    // Registered availability
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            available_q <= {ENGINES{1'b0}};
            taken_q     <= {ENGINES{1'b0}};
        end else begin
            available_q <= available;
            taken_q     <= load ? grant : {ENGINES{1'b0}};
        end
    end

    // Round-robin by beat
    // The mask holds the engines after the last one taken. The first
    // requester inside the mask wins, or the first of all when none is.
    reg  [ENGINES-1:0] mask_q;
    wire [ENGINES-1:0] masked    = request & mask_q;
    wire [ENGINES-1:0] contender = (|masked) ? masked : request;

    assign grant = contender & ~(contender - {{ENGINES-1{1'b0}}, 1'b1});

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            mask_q <= {ENGINES{1'b1}};
        end else if (load) begin
            mask_q <= ~(grant | (grant - {{ENGINES-1{1'b0}}, 1'b1}));
        end
    end

    // Choice of the granted engine
    reg [128:0] chosen;
    reg [15:0]  chosen_tile;
    integer     k;

    always @(*) begin
        chosen      = 129'd0;
        chosen_tile = 16'd0;
        for (k = 0; k < ENGINES; k = k + 1) begin
            chosen      = chosen | ({129{grant[k]}} & joined[129*k +: 129]);
            chosen_tile = chosen_tile | ({16{grant[k]}} & tile_numbers[16*k +: 16]);
        end
    end

    // Output and skid registers
    // The arbiter waits only for an empty skid register, so m_axis_tready
    // goes no further than these two registers. A beat chosen while the
    // output is held waits in the skid register and leaves next.
    // Lower the output valid with the ready stage
    // It then falls a cycle before the logic reset, so no beat leaves at the
    // edge that clears tile_done.
    reg          m_axis_tvalid_q;

    assign m_axis_tvalid = m_axis_tvalid_q & core_out_rst_n;

    wire         output_free = ~m_axis_tvalid | m_axis_tready;
    wire         output_load = output_free & (skid_valid_q | load);
    wire         skid_load   = load & ~output_free;
    wire         output_clk;
    wire         skid_clk;
    reg  [127:0] skid_data_q;
    reg  [15:0]  skid_tile_q;
    reg          skid_last_q;

    cell_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    cell_clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data_q <= chosen[127:0];
        skid_last_q <= chosen[128];
        skid_tile_q <= chosen_tile;
    end

    always @(posedge output_clk) begin
        m_axis_tdata <= skid_valid_q ? skid_data_q : chosen[127:0];
        m_axis_tuser <= skid_valid_q ? skid_tile_q : chosen_tile;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            m_axis_tvalid_q <= 1'b0;
            m_axis_tlast    <= 1'b0;
            skid_valid_q    <= 1'b0;
            tile_done       <= 1'b0;
        end else begin
            if (output_load) begin
                m_axis_tlast    <= skid_valid_q ? skid_last_q : chosen[128];
            end
            m_axis_tvalid_q <= ~output_free | skid_valid_q | load;
            skid_valid_q    <= ~output_free & (skid_valid_q | load);
            tile_done       <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
        end
    end

endmodule
