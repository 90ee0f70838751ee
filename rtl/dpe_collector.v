// Result stream collector

module dpe_collector (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire [5:0]   coll_valid,
    input  wire [383:0] coll_data,
    input  wire [5:0]   coll_last,
    output wire [5:0]   coll_credit,

    output reg  [127:0] m_axis_tdata,
    output reg  [15:0]  m_axis_tuser,
    output reg          m_axis_tlast,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,

    output reg          tile_done
);

    localparam ENGINES = 6;
    localparam DEPTH   = 8;

    // Output register takes a new beat when empty or being taken
    wire output_free = ~m_axis_tvalid | m_axis_tready;

    wire [ENGINES-1:0]     available;
    wire [ENGINES*129-1:0] joined;
    wire [ENGINES*16-1:0]  tile_numbers;
    reg  [ENGINES-1:0]     grant;
    wire                   load = output_free & (|available);

    genvar e;
    genvar i;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : engine

            // Buffer entries, each clocked only when written
            reg  [2:0] write_ptr_q;
            reg  [2:0] read_ptr_q;
            reg  [3:0] fill_q;
            wire [64:0] entry_data [0:DEPTH-1];
            wire [64:0] beat_in = {coll_last[e], coll_data[64*e +: 64]};

            for (i = 0; i < DEPTH; i = i + 1) begin : entry
                wire       entry_clk;
                reg [64:0] data_q;

                cell_clock_gate u_gate (
                    .clk         (core_clk),
                    .enable      (coll_valid[e] & (write_ptr_q == i)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    data_q <= beat_in;
                end

                assign entry_data[i] = data_q;
            end

            // Head and the beat after it
            wire [64:0] head        = entry_data[read_ptr_q];
            wire [64:0] second      = entry_data[read_ptr_q + 3'd1];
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

            wire       taken = load & grant[e];
            wire [1:0] pops  = header_take ? 2'd1 : (taken ? (single ? 2'd1 : 2'd2) : 2'd0);

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    expect_header_q <= 1'b1;
                end else if (header_take) begin
                    expect_header_q <= 1'b0;
                end else if (taken && joined[129*e + 128]) begin
                    expect_header_q <= 1'b1;
                end
                if (header_take) begin
                    tile_q <= head[15:0];
                end
            end

            // Pointers and fill
            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    write_ptr_q <= 3'd0;
                    read_ptr_q  <= 3'd0;
                    fill_q      <= 4'd0;
                end else begin
                    write_ptr_q <= write_ptr_q + {2'd0, coll_valid[e]};
                    read_ptr_q  <= read_ptr_q + {1'b0, pops};
                    fill_q      <= fill_q + {3'd0, coll_valid[e]} - {2'd0, pops};
                end
            end

            // Credits, one pulse a cycle for each freed entry
            reg [3:0] owed_q;
            reg       credit_q;
            wire      owed_any = owed_q != 4'd0;

            always @(posedge core_clk) begin
                if (!core_rst_n) begin
                    owed_q   <= 4'd0;
                    credit_q <= 1'b0;
                end else begin
                    owed_q   <= owed_q + {2'd0, pops} - {3'd0, owed_any};
                    credit_q <= owed_any;
                end
            end

            assign coll_credit[e] = credit_q;
        end
    endgenerate

    // Round-robin by beat
    reg [2:0] round_robin_q;
    reg [2:0] winner;
    reg [3:0] position;
    reg [2:0] candidate;
    reg       found;
    integer   j;

    always @(*) begin
        found  = 1'b0;
        winner = 3'd0;
        for (j = 0; j < ENGINES; j = j + 1) begin
            position  = {1'b0, round_robin_q} + j[3:0];
            candidate = (position >= 4'd6) ? position[2:0] - 3'd6 : position[2:0];
            if (!found && available[candidate]) begin
                found  = 1'b1;
                winner = candidate;
            end
        end
        grant = {ENGINES{1'b0}};
        grant[winner] = found;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            round_robin_q <= 3'd0;
        end else if (load) begin
            round_robin_q <= (winner == ENGINES - 1) ? 3'd0 : winner + 3'd1;
        end
    end

    // Output register, held while not ready
    wire    output_clk;
    wire [128:0] chosen = joined[129*winner +: 129];

    cell_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        m_axis_tdata <= chosen[127:0];
        m_axis_tlast <= chosen[128];
        m_axis_tuser <= tile_numbers[16*winner +: 16];
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            m_axis_tvalid <= 1'b0;
            tile_done     <= 1'b0;
        end else begin
            m_axis_tvalid <= load | (m_axis_tvalid & ~m_axis_tready);
            tile_done     <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
        end
    end

endmodule
