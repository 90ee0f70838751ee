// Top testbench
`timescale 1ns/1ps

module dpe_top_tb;

    localparam int OUTPUT_BEATS = 421;
    localparam int POSE_WORDS = 20;
    localparam int ENGINES = 6;
    localparam int MAX_TILES = 64;
    localparam int MAX_FRAMES = 16;
    localparam int NO_BLOCK = 'hFFFF;
    localparam real RESET_OFFSET_NS = 0.3;

    // Engine as built. The bench can't read LANES, so keep these equal to the RTL default and its tile interval.
    localparam int LANES = 1;
    localparam int TILE_CYCLES = 11775;

    localparam bit [11:0] ID = 12'h000;
    localparam bit [11:0] COMMIT = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] IRQ_STATUS = 12'h00C;
    localparam bit [11:0] IRQ_ENABLE = 12'h010;
    localparam bit [11:0] FILTER = 12'h014;
    localparam bit [11:0] CONFIDENCE = 12'h018;
    localparam bit [11:0] TILES_OUT = 12'h01C;
    localparam bit [11:0] POSE_BASE = 12'h040;

    // Core cycles from a held header's first allowed cycle to its handshake
    localparam int HEADER_LATENCY = 1;

    // Clocks
    real period_ns;
    real noc_period_ns;
    logic core_clk = 1'b0;
    logic noc_clk = 1'b0;
    wire  axil_clk_out;
    longint core_cycle = 0;
    longint noc_cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        if (!$value$plusargs("noc_period_ns=%f", noc_period_ns)) noc_period_ns = 0.9091;
        forever #(noc_period_ns / 2.0) noc_clk = ~noc_clk;
    end

    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge noc_clk) noc_cycle <= noc_cycle + 1;

    longint axil_cycle = 0;
    always @(posedge axil_clk_out) axil_cycle <= axil_cycle + 1;

    // Device under test
    logic core_rst_n = 1'b0;
    logic axil_rst_n = 1'b0;
    logic noc_rst_n = 1'b0;

    logic [255:0] s_axis_tdata = '0;
    logic [2:0]   s_axis_tdest = '0;
    logic [1:0]   s_axis_tuser = '0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    wire  [5:0]   s_axis_dest_ready;

    wire  [127:0] m_axis_tdata;
    wire  [15:0]  m_axis_tuser;
    wire          m_axis_tlast;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;

    logic [11:0]  s_axil_awaddr = '0;
    logic         s_axil_awvalid = 1'b0;
    wire          s_axil_awready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_wvalid = 1'b0;
    wire          s_axil_wready;
    wire  [1:0]   s_axil_bresp;
    wire          s_axil_bvalid;
    logic         s_axil_bready = 1'b0;
    logic [11:0]  s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    wire          s_axil_arready;
    wire  [31:0]  s_axil_rdata;
    wire  [1:0]   s_axil_rresp;
    wire          s_axil_rvalid;
    logic         s_axil_rready = 1'b0;
    wire          irq;

    logic [511:0] noc_in_data = '0;
    logic [5:0]   noc_in_user = '0;
    logic         noc_in_valid = 1'b0;
    wire          noc_in_ready;
    wire  [511:0] noc_out_data;
    wire  [5:0]   noc_out_user;
    wire          noc_out_valid;
    logic         noc_out_ready = 1'b1;

    wire  [9:0]   scan_out;

    dpe_top dut (
        .core_clk          (core_clk),
        .noc_clk           (noc_clk),
        .axil_clk_out      (axil_clk_out),
        .core_rst_n        (core_rst_n),
        .axil_rst_n        (axil_rst_n),
        .noc_rst_n         (noc_rst_n),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tdest      (s_axis_tdest),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_dest_ready (s_axis_dest_ready),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tuser      (m_axis_tuser),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .noc_in_data       (noc_in_data),
        .noc_in_user       (noc_in_user),
        .noc_in_valid      (noc_in_valid),
        .noc_in_ready      (noc_in_ready),
        .noc_out_data      (noc_out_data),
        .noc_out_user      (noc_out_user),
        .noc_out_valid     (noc_out_valid),
        .noc_out_ready     (noc_out_ready),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (10'h000),
        .scan_out          (scan_out)
    );

    // Failure reporting
    string test_name;

    bit keep_going = 1'b0;
    int failures = 0;

    // With +keep_going a run reports every failing tile before it stops
    task automatic fail(input string reason);
        failures++;
        $display("BENCH FAIL %s", reason);
        if (!keep_going || failures >= 50) begin
            $error("%s", reason);
            $finish;
        end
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

    function automatic int sample_count(input int number);
        return int'(mix(number ^ 32'h2545F491) % 65);
    endfunction

    function automatic bit [31:0] sample_word(input int number, input int k);
        bit [31:0] h;
        bit [31:0] depth;
        h = mix((number << 8) + k + 32'h01000000);
        depth = (h >> 28) == 0 ? 0 : 700 + ((h >> 12) & 4095);
        return (h & 63) | (((h >> 6) & 63) << 6) | (depth << 12);
    endfunction

    // Case files
    string case_name;
    logic [31:0]  case_words [0:2047];
    logic [127:0] expect_words [0:32767];
    int case_filter;
    int case_confidence;
    int case_poses;
    int case_tiles;
    int chosen_block [MAX_TILES];

    function automatic int tile_word(input int tile);
        return 4 + POSE_WORDS * case_poses + 4 * tile;
    endfunction

    function automatic int tile_number(input int tile);
        return int'(case_words[tile_word(tile)][15:0]);
    endfunction

    function automatic int tile_engine(input int tile);
        return int'(case_words[tile_word(tile)][19:16]);
    endfunction

    function automatic int tile_scene(input int tile);
        return int'(case_words[tile_word(tile)][23:20]);
    endfunction

    int frame_of [MAX_TILES];

    function automatic int tile_frame(input int tile);
        return frame_of[tile];
    endfunction

    function automatic int tile_block(input int tile, input int alternative);
        return int'(case_words[tile_word(tile) + 1 + alternative]);
    endfunction

    function automatic int sample_beats(input int tile);
        return (sample_count(tile_number(tile)) + 7) / 8;
    endfunction

    function automatic int stream_beats(input int tile);
        return 1 + sample_beats(tile) + 128 + 576;
    endfunction

    // Input stream beat of a case tile
    function automatic logic [255:0] stream_beat(input int tile, input int index);
        logic [255:0] beat;
        int number, eye, tx, ty, scene, count, samples, pixel;
        number = tile_number(tile);
        eye = number / 324;
        ty = (number % 324) / 18;
        tx = number % 18;
        scene = tile_scene(tile);
        count = sample_count(number);
        samples = sample_beats(tile);
        beat = '0;
        if (index == 0) begin
            beat[4:0] = 5'(tx);
            beat[9:5] = 5'(ty);
            beat[10] = 1'(eye);
            beat[17:11] = 7'(count);
        end else if (index <= samples) begin
            for (int n = 0; n < 8; n++) begin
                if (8 * (index - 1) + n < count) beat[32 * n +: 32] = sample_word(number, 8 * (index - 1) + n);
            end
        end else if (index <= samples + 128) begin
            pixel = (index - 1 - samples) * 32;
            for (int n = 0; n < 32; n++) begin
                beat[8 * n +: 8] = luma_at(scene, eye, 58 * tx - 3 + (pixel + n) % 64,
                                           58 * ty - 3 + (pixel + n) / 64);
            end
        end else begin
            pixel = (index - 1 - samples - 128) * 16;
            for (int n = 0; n < 16; n++) begin
                beat[16 * n +: 16] = source_depth(scene, eye, 58 * tx - 19 + (pixel + n) % 96,
                                                  58 * ty - 19 + (pixel + n) / 96);
            end
        end
        return beat;
    endfunction

    task automatic load_case(input string name);
        case_name = name;
        $readmemh({"tests/cases/top_", name, ".hex"}, case_words);
        $readmemh({"tests/cases/top_", name, "_expect.hex"}, expect_words);
        case_filter = int'(case_words[0]);
        case_confidence = int'(case_words[1]);
        case_poses = int'(case_words[2]);
        case_tiles = int'(case_words[3]);
        for (int k = 0; k < case_tiles; k++) begin
            chosen_block[k] = tile_block(k, 0);
            frame_of[k] = int'(case_words[tile_word(k)][31:24]);
        end
        $display("case %s: %0d poses, %0d tiles", name, case_poses, case_tiles);
    endtask

    // Reset monitor: readies low from the third edge after a reset input falls, and m_axis_tvalid too once powered
    int core_reset_edges = 0;
    int axil_reset_edges = 0;
    int noc_reset_edges = 0;
    bit core_in_reset = 1'b1;

    // Outputs are judged only once the power-up reset has acted, because the start state is random in gate runs
    bit powered = 1'b0;

    always @(posedge core_clk) core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    always @(posedge axil_clk_out) axil_reset_edges <= axil_rst_n ? 0 : axil_reset_edges + 1;
    always @(posedge noc_clk) noc_reset_edges <= noc_rst_n ? 0 : noc_reset_edges + 1;

    always @(negedge core_clk) begin
        if (core_reset_edges >= 3) begin
            if (s_axis_tready !== 1'b0 || s_axis_dest_ready !== 6'b0 || ((powered || core_reset_edges >= 5) && m_axis_tvalid !== 1'b0)) begin
                fail($sformatf("core cycle %0d: %0d edges into core reset, tready %b dest_ready %b m_axis_tvalid %b",
                               core_cycle, core_reset_edges, s_axis_tready, s_axis_dest_ready, m_axis_tvalid));
            end
        end
    end

    always @(negedge axil_clk_out) begin
        if (axil_reset_edges >= 3) begin
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                || (axil_reset_edges >= 5 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))) begin
                fail($sformatf("core cycle %0d: %0d edges into register reset, a ready or response is high",
                               core_cycle, axil_reset_edges));
            end
        end
    end

    // Register port held in core cycles, since axil_clk_out may stop while the register domain is in reset
    // A failure is reported once a reset, so that +keep_going goes on to the next sequence.
    int axil_core_edges = 0;
    bit axil_hold_failed = 1'b0;

    always @(posedge core_clk) axil_core_edges <= axil_rst_n ? 0 : axil_core_edges + 1;

    always @(negedge core_clk) begin
        if (axil_rst_n) axil_hold_failed = 1'b0;
        if (powered && !axil_rst_n && axil_core_edges >= 4 && !axil_hold_failed) begin
            if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'b0) begin
                axil_hold_failed = 1'b1;
                fail($sformatf("core cycle %0d: %0d core edges into register reset, awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                               core_cycle, axil_core_edges, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                               s_axil_rvalid, irq));
            end
        end
    end

    // Register port changes a whole core cycle ahead of axil_clk_out
    // The register outputs come from registers on axil_clk and from reset
    // stages on core_clk. An output that changes at a core edge at which
    // axil_clk_out does not rise must not be followed by a rising edge of
    // axil_clk_out at the next core edge, since the AXI4-Lite master would
    // then see it after one core cycle, not two.
    logic [5:0] axil_port_seen = 6'bx;
    bit         axil_edge_seen = 1'b0;
    bit         axil_port_early = 1'b0;

    always @(posedge axil_clk_out) axil_edge_seen = 1'b1;

    always @(negedge core_clk) begin
        logic [5:0] port;
        port = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq};
        if (powered && axil_port_early && axil_edge_seen) begin
            fail($sformatf("core cycle %0d: a register output changed one core cycle before a rising edge of axil_clk_out",
                           core_cycle));
        end
        axil_port_early = !axil_edge_seen && !$isunknown({port, axil_port_seen}) && port != axil_port_seen;
        axil_port_seen = port;
        axil_edge_seen = 1'b0;
    end

    always @(negedge noc_clk) begin
        if (noc_reset_edges >= 3) begin
            if (noc_in_ready !== 1'b0 || (noc_reset_edges >= 5 && noc_out_valid !== 1'b0)) begin
                fail($sformatf("noc cycle %0d: %0d edges into NoC reset, noc_in_ready %b noc_out_valid %b",
                               noc_cycle, noc_reset_edges, noc_in_ready, noc_out_valid));
            end
        end
    end

    // Unknown control outputs after reset
    always @(negedge core_clk) begin
        if (core_cycle > 40) begin
            if ($isunknown({s_axis_tready, s_axis_dest_ready, m_axis_tvalid, irq, axil_clk_out})) begin
                fail($sformatf("core cycle %0d: unknown core control output", core_cycle));
            end
            if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
                fail($sformatf("core cycle %0d: unknown output beat", core_cycle));
            end
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
                fail($sformatf("core cycle %0d: unknown register port control", core_cycle));
            end
        end
    end

    always @(negedge noc_clk) begin
        if (noc_cycle > 40 && $isunknown({noc_in_ready, noc_out_valid})) begin
            fail($sformatf("noc cycle %0d: unknown NoC control output", noc_cycle));
        end
    end

    task automatic pulse_reset(input int domain, input int cycles);
        case (domain)
            0: begin
                @(posedge core_clk);
                #(RESET_OFFSET_NS) core_rst_n = 1'b0;
                core_in_reset = 1'b1;
                repeat (cycles) @(posedge core_clk);
                #(RESET_OFFSET_NS) core_rst_n = 1'b1;
            end
            1: begin
                @(posedge axil_clk_out);
                #(RESET_OFFSET_NS) axil_rst_n = 1'b0;
                repeat (cycles) @(posedge axil_clk_out);
                #(RESET_OFFSET_NS) axil_rst_n = 1'b1;
            end
            default: begin
                @(posedge noc_clk);
                #(RESET_OFFSET_NS) noc_rst_n = 1'b0;
                repeat (cycles) @(posedge noc_clk);
                #(RESET_OFFSET_NS) noc_rst_n = 1'b1;
            end
        endcase
    endtask

    // Output sink and checker
    int output_tile [int];
    int output_beat [int];
    int tiles_checked = 0;
    bit tile_failed [int];
    int tiles_expected = 0;
    longint engine_done_cycle [ENGINES][MAX_TILES];
    int engine_done [ENGINES] = '{default: 0};
    int ready_mode = 0;
    logic [144:0] held_beat;
    bit held = 1'b0;

    // Input stream source
    int queue_tiles [ENGINES][MAX_TILES];
    int queue_size [ENGINES] = '{default: 0};
    int engine_tile [ENGINES] = '{default: -1};
    int engine_beat [ENGINES] = '{default: 0};
    bit engine_withheld [ENGINES] = '{default: 1'b0};
    bit engine_abandon [ENGINES] = '{default: 1'b0};
    int frame_open = 0;
    int frame_headers [MAX_FRAMES] = '{default: 0};
    int frame_headers_sent [MAX_FRAMES] = '{default: 0};
    longint header_hold [MAX_FRAMES] = '{default: 0};
    longint header_accept_cycle [MAX_FRAMES] = '{default: 0};
    longint tile_header_cycle [MAX_TILES] = '{default: 0};
    int source_engine = -1;
    int reset_offer_engine = -1;
    longint first_after_reset = 0;
    bit source_accept = 1'b0;
    bit source_was_reset = 1'b0;
    int bad_beats_left = 0;
    longint bad_beat_cycle = -1;
    bit bad_beat_now = 1'b0;
    longint dest_ready_waits = 0;
    longint beats_sent = 0;

    function automatic bit header_allowed(input int tile);
        int frame;
        frame = tile_frame(tile);
        if (frame >= frame_open) return 1'b0;
        if (core_cycle < header_hold[frame]) return 1'b0;
        for (int f = 0; f < frame; f++) begin
            if (frame_headers_sent[f] < frame_headers[f]) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit engine_can_send(input int e);
        if (engine_withheld[e]) return 1'b0;
        if (!s_axis_dest_ready[e] && !(reset_offer_engine == e && core_in_reset)) return 1'b0;
        if (engine_tile[e] >= 0) return 1'b1;
        if (queue_size[e] == 0) return 1'b0;
        return header_allowed(queue_tiles[e][0]);
    endfunction

    task automatic pop_queue(input int e, input int position);
        for (int k = position; k < queue_size[e] - 1; k++) queue_tiles[e][k] = queue_tiles[e][k + 1];
        queue_size[e]--;
    endtask

    task automatic queue_tile(input int tile);
        queue_tiles[tile_engine(tile)][queue_size[tile_engine(tile)]] = tile;
        queue_size[tile_engine(tile)]++;
        frame_headers[tile_frame(tile)]++;
        if (chosen_block[tile] != NO_BLOCK) tiles_expected++;
    endtask

    // Take tiles that have no result out of the queues
    task automatic unqueue_cut_tiles();
        for (int e = 0; e < ENGINES; e++) begin
            for (int k = queue_size[e] - 1; k >= 0; k--) begin
                if (chosen_block[queue_tiles[e][k]] == NO_BLOCK) begin
                    frame_headers[tile_frame(queue_tiles[e][k])]--;
                    pop_queue(e, k);
                end
            end
        end
    endtask

    // Mark a beat as taken; a header opens the tile for the output check
    task automatic source_taken();
        int e, tile;
        if (bad_beat_now) begin
            bad_beat_now = 1'b0;
            bad_beats_left--;
            return;
        end
        e = source_engine;
        if (first_after_reset < 0) first_after_reset = core_cycle;
        if (engine_tile[e] < 0) begin
            tile = queue_tiles[e][0];
            pop_queue(e, 0);
            engine_tile[e] = tile;
            engine_beat[e] = 0;
            if (frame_headers_sent[tile_frame(tile)] == 0) begin
                header_accept_cycle[tile_frame(tile)] = core_cycle;
                start_stagger();
            end
            tile_header_cycle[tile] = core_cycle;
            $display("core cycle %0d: header of tile %0d (number %0d) to engine %0d, frame %0d header %0d", core_cycle,
                     tile, tile_number(tile), e, tile_frame(tile), frame_headers_sent[tile_frame(tile)]);
            frame_headers_sent[tile_frame(tile)]++;
            open_output_tile(tile);
        end
        tile = engine_tile[e];
        engine_beat[e]++;
        beats_sent++;
        if (engine_beat[e] == stream_beats(tile)) engine_tile[e] = -1;
    endtask

    // Stagger: an engine between packets at a frame's first header keeps dest_ready low for 1,100 e cycles
    localparam int STAGGER = 1100;
    localparam int STAGGER_SLACK = 3;
    longint stagger_start = -1;
    bit stagger_held [ENGINES] = '{default: 1'b0};
    bit stagger_released [ENGINES] = '{default: 1'b0};

    task automatic start_stagger();
        stagger_start = core_cycle;
        for (int e = 0; e < ENGINES; e++) begin
            stagger_held[e] = (engine_tile[e] < 0);
            stagger_released[e] = 1'b0;
        end
    endtask

    always @(negedge core_clk) begin
        longint since;
        if (core_in_reset || !core_rst_n) begin
            stagger_start = -1;
        end else if (stagger_start >= 0) begin
            since = core_cycle - stagger_start;
            for (int e = 1; e < ENGINES; e++) begin
                if (stagger_held[e] && since >= STAGGER_SLACK && since <= STAGGER * e - STAGGER_SLACK
                    && s_axis_dest_ready[e]) begin
                    fail($sformatf("core cycle %0d: dest_ready[%0d] high %0d cycles after the frame's first header",
                                   core_cycle, e, since));
                end
                if (since > STAGGER * e - STAGGER_SLACK && s_axis_dest_ready[e]) stagger_released[e] = 1'b1;
                if (stagger_held[e] && since == STAGGER * e + STAGGER_SLACK && !stagger_released[e]) begin
                    fail($sformatf("core cycle %0d: dest_ready[%0d] still low %0d cycles after the frame's first header",
                                   core_cycle, e, since));
                end
            end
        end
    end

    always @(negedge core_clk) begin
        int chosen;
        int tile;
        chosen = -1;

        // Account for the beat taken at the last edge
        if (source_accept) begin
            source_taken();
            s_axis_tvalid = 1'b0;
        end

        // Drop a cut-off tile at a core reset where asked
        if (source_was_reset) begin
            source_was_reset = 1'b0;
            s_axis_tvalid = 1'b0;
            for (int e = 0; e < ENGINES; e++) begin
                if (engine_abandon[e]) begin
                    engine_tile[e] = -1;
                    engine_abandon[e] = 1'b0;
                end
            end
        end

        // Keep an offered beat until it is taken
        if (!s_axis_tvalid) begin
            if (bad_beats_left > 0 && (bad_beat_cycle < 0 ? core_cycle % 3 == 0 : core_cycle >= bad_beat_cycle)) begin
                bad_beat_now = 1'b1;
                s_axis_tdest = 3'(6 + (bad_beats_left & 1));
                s_axis_tdata = {8{mix(32'(bad_beats_left))}};
                s_axis_tuser = 2'(bad_beats_left & 1);
                s_axis_tlast = 1'(bad_beats_left == 1);
                s_axis_tvalid = 1'b1;
            end else begin
                for (int k = 1; k <= ENGINES; k++) begin
                    if (chosen < 0 && engine_can_send((source_engine + k + ENGINES) % ENGINES)) begin
                        chosen = (source_engine + k + ENGINES) % ENGINES;
                    end
                end
                if (chosen < 0) begin
                    for (int e = 0; e < ENGINES; e++) begin
                        if (!engine_withheld[e] && !s_axis_dest_ready[e] &&
                            (engine_tile[e] >= 0 || queue_size[e] > 0)) dest_ready_waits++;
                    end
                end else begin
                    source_engine = chosen;
                    if (engine_tile[chosen] >= 0) begin
                        tile = engine_tile[chosen];
                        s_axis_tdata = stream_beat(tile, engine_beat[chosen]);
                        s_axis_tuser = 2'b00;
                        s_axis_tlast = 1'(engine_beat[chosen] == stream_beats(tile) - 1);
                    end else begin
                        tile = queue_tiles[chosen][0];
                        s_axis_tdata = stream_beat(tile, 0);
                        s_axis_tuser = {1'(frame_headers_sent[tile_frame(tile)] == 0), 1'b1};
                        s_axis_tlast = 1'b0;
                    end
                    s_axis_tdest = 3'(chosen);
                    s_axis_tvalid = 1'b1;
                end
            end
        end

        // A source that keeps the dest_ready rule never sees tready fall
        if (s_axis_tvalid && !s_axis_tready && !core_in_reset) begin
            fail($sformatf("core cycle %0d: s_axis_tready low with a beat for engine %0d while dest_ready was kept",
                           core_cycle, s_axis_tdest));
        end
        source_accept = s_axis_tvalid && s_axis_tready;
    end

    task automatic open_output_tile(input int tile);
        int number;
        number = tile_number(tile);
        if (output_tile.exists(number)) begin
            fail($sformatf("core cycle %0d: tile %0d sent again before its output ended", core_cycle, number));
        end
        output_tile[number] = tile;
        output_beat[number] = 0;
    endtask

    // Mode 2 holds a beat with m_axis_tlast until the core edge last_beat_edge
    longint last_beat_edge = 64'h7FFF_FFFF_FFFF_FFFF;

    function automatic bit sink_ready();
        case (ready_mode)
            1: return ((mix(32'(core_cycle)) & 3) != 0) && ((core_cycle % 4000) > 350);
            2: return !(m_axis_tvalid && m_axis_tlast) || core_cycle + 1 >= last_beat_edge;
            default: return 1'b1;
        endcase
    endfunction

    task automatic check_output(input logic [127:0] data, input int number, input bit last);
        int tile, beat, block;
        logic [127:0] expected;
        if (!output_tile.exists(number)) begin
            fail($sformatf("core cycle %0d: output beat for tile %0d, which is not in flight", core_cycle, number));
            return;
        end
        tile = output_tile[number];
        beat = output_beat[number];
        block = chosen_block[tile];
        if (block == NO_BLOCK) begin
            fail($sformatf("core cycle %0d: output beat for tile %0d, which was cut off by reset", core_cycle, number));
            return;
        end
        expected = expect_words[block * OUTPUT_BEATS + beat];
        if ((data !== expected || last !== (beat == OUTPUT_BEATS - 1)) && !tile_failed.exists(number)) begin
            tile_failed[number] = 1'b1;
            fail($sformatf("core cycle %0d: case %s tile %0d (number %0d, engine %0d) beat %0d: got %h last %b, expected %h last %b",
                           core_cycle, case_name, tile, number, tile_engine(tile), beat, data, last, expected,
                           beat == OUTPUT_BEATS - 1));
        end
        if (beat == OUTPUT_BEATS - 1) begin
            output_tile.delete(number);
            output_beat.delete(number);
            tiles_checked++;
            engine_done_cycle[tile_engine(tile)][engine_done[tile_engine(tile)]] = core_cycle + 1;
            engine_done[tile_engine(tile)]++;
            $display("core cycle %0d: tile %0d (number %0d, engine %0d) checked", core_cycle + 1, tile, number,
                     tile_engine(tile));
        end else begin
            output_beat[number] = beat + 1;
        end
    endtask

    always @(negedge core_clk) begin
        if (held && core_rst_n && core_reset_edges == 0) begin
            if (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat) begin
                fail($sformatf("core cycle %0d: output beat changed or dropped while m_axis_tready was low", core_cycle));
            end
        end
        m_axis_tready = sink_ready();
        held = m_axis_tvalid && !m_axis_tready;
        held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
        if (powered && m_axis_tvalid && m_axis_tready) check_output(m_axis_tdata, int'(m_axis_tuser), m_axis_tlast);
    end

    // Count the last beats that leave m_axis, as the port shows them
    int port_tiles = 0;
    longint port_tile_edge = -1;

    always @(posedge core_clk) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
            port_tiles <= port_tiles + 1;
            port_tile_edge <= core_cycle + 1;
        end
    end

    // Abandon tiles in flight at a core reset
    task automatic cut_tiles();
        foreach (output_tile[number]) begin
            $display("core cycle %0d: tile %0d cut off by core reset after %0d output beats", core_cycle,
                     number, output_beat[number]);
        end
        output_tile.delete();
        output_beat.delete();
        held = 1'b0;
    endtask

    // Register port
    longint write_cycle = 0;
    longint write_axil_cycle = 0;
    longint read_cycle = 0;
    longint read_axil_cycle = 0;

    task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
        bit address_done, data_done;
        @(negedge axil_clk_out);
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
            if (s_axil_wvalid && s_axil_wready) begin
                data_done = 1'b1;
                write_cycle = core_cycle + 1;
                write_axil_cycle = axil_cycle + 1;
            end
            @(negedge axil_clk_out);
            if (address_done) s_axil_awvalid = 1'b0;
            if (data_done) s_axil_wvalid = 1'b0;
        end
        while (!s_axil_bvalid) @(negedge axil_clk_out);
        if (s_axil_bresp !== 2'b00) fail($sformatf("write of %h: bresp %b", address, s_axil_bresp));
        @(negedge axil_clk_out);
        s_axil_bready = 1'b0;
    endtask

    // Write with the address and data channels apart, the data first for a negative lead,
    // and the response held back for three cycles
    task automatic axil_write_apart(input bit [11:0] address, input bit [31:0] data, input int lead);
        bit address_done, data_done;
        int tick;
        @(negedge axil_clk_out);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_bready = 1'b0;
        address_done = 1'b0;
        data_done = 1'b0;
        tick = 0;
        while (!(address_done && data_done)) begin
            if (!address_done) s_axil_awvalid = (lead >= 0) || (tick >= -lead);
            if (!data_done) s_axil_wvalid = (lead <= 0) || (tick >= lead);
            if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
            if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
            @(negedge axil_clk_out);
            tick++;
            if (address_done) s_axil_awvalid = 1'b0;
            if (data_done) s_axil_wvalid = 1'b0;
        end
        repeat (3) @(negedge axil_clk_out);
        if (s_axil_bvalid !== 1'b1) fail($sformatf("write of %h apart by %0d: no response held", address, lead));
        s_axil_bready = 1'b1;
        @(negedge axil_clk_out);
        s_axil_bready = 1'b0;
        @(negedge axil_clk_out);
        if (s_axil_bvalid !== 1'b0) fail($sformatf("write of %h apart by %0d: response not taken", address, lead));
    endtask

    task automatic axil_read(input bit [11:0] address, output bit [31:0] data);
        @(negedge axil_clk_out);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        while (!s_axil_arready) @(negedge axil_clk_out);
        read_cycle = core_cycle + 1;
        read_axil_cycle = axil_cycle + 1;
        @(negedge axil_clk_out);
        s_axil_arvalid = 1'b0;
        while (!s_axil_rvalid) @(negedge axil_clk_out);
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) fail($sformatf("read of %h: rresp %b", address, s_axil_rresp));
        @(negedge axil_clk_out);
        s_axil_rready = 1'b0;
    endtask

    task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string what);
        bit [31:0] data;
        axil_read(address, data);
        if (data !== expected) begin
            fail($sformatf("core cycle %0d: %s: register %h reads %h, expected %h", core_cycle, what, address,
                           data, expected));
        end
    endtask

    task automatic write_pose(input int pose);
        for (int k = 0; k < 18; k++) axil_write(POSE_BASE + 12'(4 * k), case_words[4 + POSE_WORDS * pose + k]);
    endtask

    task automatic commit_pose(input int pose);
        write_pose(pose);
        axil_write(COMMIT, 32'h1);
        $display("core cycle %0d: pose %0d committed", core_cycle, pose);
    endtask

    // Core cycle of the last register clock edge
    longint register_edge = 0;
    always @(posedge axil_clk_out) register_edge <= core_cycle;

    // Write the commit bit so that the write lands at core cycle `landing`, a register clock edge
    task automatic commit_at(input longint landing);
        while (core_cycle < landing - 3) @(negedge axil_clk_out);
        axil_write(COMMIT, 32'h1);
        if (write_cycle != landing) begin
            $display("core cycle %0d: commit aimed at core cycle %0d landed at %0d", core_cycle, landing, write_cycle);
        end
    endtask

    task automatic wait_pose_taken();
        bit [31:0] status;
        do begin
            repeat (20) @(negedge axil_clk_out);
            axil_read(STATUS, status);
        end while (status[0]);
        $display("core cycle %0d: pending flag clear", core_cycle);
    endtask

    task automatic wait_tiles(input int count);
        while (tiles_checked < count) @(negedge core_clk);
    endtask

    // NoC ISP source and compositor sink
    bit noc_enable = 1'b0;
    int noc_ready_mode = 0;
    int noc_sent = 0;
    int noc_received = 0;
    longint noc_accept_cycle [int];
    int noc_accept_id [longint];
    bit noc_delivered [int];
    longint noc_ready_low_since = -1;
    bit noc_ready_history [longint];
    longint noc_loss_from = -1;
    longint noc_loss_to = -1;
    longint noc_last_release = -100;
    int noc_next_id = 0;
    bit noc_accept = 1'b0;

    function automatic logic [511:0] noc_beat(input int id);
        logic [511:0] beat;
        for (int n = 0; n < 16; n++) beat[32 * n +: 32] = (n == 0) ? 32'(id) : mix(32'(id * 16 + n));
        return beat;
    endfunction

    function automatic bit compositor_ready();
        longint phase;
        case (noc_ready_mode)
            1: begin
                phase = noc_cycle % 200;
                if (phase == 50) return 1'b0;
                if (phase >= 120 && phase < 130) return 1'b0;
                if (phase >= 170) return (mix(32'(noc_cycle) ^ 32'h55) & 7) != 0;
                return 1'b1;
            end
            default: return 1'b1;
        endcase
    endfunction

    always @(negedge noc_clk) begin
        longint edge_cycle;
        edge_cycle = noc_cycle + 1;

        // West port: the beat offered now is taken at the next edge if ready
        if (noc_accept) begin
            noc_accept_cycle[noc_next_id] = edge_cycle - 1;
            noc_accept_id[edge_cycle - 1] = noc_next_id;
            noc_sent++;
            noc_next_id++;
            noc_in_valid = 1'b0;
        end
        if (noc_enable && !noc_in_valid && (mix(32'(noc_cycle) ^ 32'hABCD) & 3) != 0) begin
            noc_in_data = noc_beat(noc_next_id);
            noc_in_user = 6'(noc_next_id);
            noc_in_valid = 1'b1;
        end
        noc_accept = noc_in_valid && noc_in_ready;

        // East port: every beat arrives exactly three cycles after it was taken
        noc_out_ready = compositor_ready();
        noc_ready_history[edge_cycle] = noc_out_ready;
        if (noc_out_ready) noc_ready_low_since = -1;
        else if (noc_ready_low_since < 0) noc_ready_low_since = edge_cycle;
        if (powered && noc_out_valid) noc_arrival(edge_cycle);

        // Ready goes west three cycles late
        if (noc_rst_n && noc_reset_edges == 0 && edge_cycle - noc_last_release > 8
            && noc_ready_history.exists(edge_cycle - 3)) begin
            if (noc_in_ready !== noc_ready_history[edge_cycle - 3]) begin
                fail($sformatf("noc cycle %0d: noc_in_ready %b, but noc_out_ready was %b three cycles earlier",
                               edge_cycle, noc_in_ready, noc_ready_history[edge_cycle - 3]));
            end
        end
    end

    task automatic noc_arrival(input longint edge_cycle);
        int id;
        if (!noc_accept_id.exists(edge_cycle - 3)) begin
            fail($sformatf("noc cycle %0d: beat %0d on the east port, but no beat was taken three cycles earlier",
                           edge_cycle, noc_out_data[31:0]));
            return;
        end
        id = noc_accept_id[edge_cycle - 3];
        if (noc_out_data !== noc_beat(id) || noc_out_user !== 6'(id)) begin
            fail($sformatf("noc cycle %0d: east beat %0d user %0d, expected beat %0d", edge_cycle,
                           noc_out_data[31:0], noc_out_user, id));
        end
        if (noc_delivered.exists(id)) fail($sformatf("noc cycle %0d: beat %0d delivered twice", edge_cycle, id));
        if (noc_ready_low_since >= 0 && edge_cycle - noc_ready_low_since > 5) begin
            fail($sformatf("noc cycle %0d: beat %0d arrived %0d cycles after noc_out_ready fell", edge_cycle, id,
                           edge_cycle - noc_ready_low_since));
        end
        noc_delivered[id] = 1'b1;
        noc_received++;
    endtask

    task automatic check_noc_delivery();
        int lost;
        lost = 0;
        foreach (noc_accept_cycle[id]) begin
            if (!noc_delivered.exists(id)) begin
                if (noc_accept_cycle[id] >= noc_loss_from && noc_accept_cycle[id] <= noc_loss_to) lost++;
                else fail($sformatf("NoC beat %0d taken in noc cycle %0d never arrived", id, noc_accept_cycle[id]));
            end
        end
        $display("NoC: %0d beats taken, %0d delivered, %0d emptied by reset", noc_sent, noc_received, lost);
    endtask

    // Watchdog
    longint watchdog_cycles = 6 * TILE_CYCLES;

    always @(posedge core_clk) begin
        if (core_cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: core cycle %0d, %0d of %0d tiles checked, %0d beats sent", core_cycle,
                           tiles_checked, tiles_expected, beats_sent));
        end
    end

    // Power-up
    task automatic power_up();
        repeat (20) @(posedge core_clk);
        #(RESET_OFFSET_NS);
        core_rst_n = 1'b1;
        axil_rst_n = 1'b1;
        noc_rst_n = 1'b1;
        noc_last_release = noc_cycle;
        powered = 1'b1;
        repeat (10) @(posedge core_clk);
        core_in_reset = 1'b0;
    endtask

    task automatic start_frames(input int count);
        frame_open = count;
    endtask

    task automatic finish_run();
        repeat (400) @(negedge core_clk);
        if (output_tile.size() != 0) begin
            fail($sformatf("core cycle %0d: %0d tiles still open at the end", core_cycle, output_tile.size()));
        end
        $display("source waited %0d engine-cycles on dest_ready", dest_ready_waits);
        if (failures > 0) begin
            $error("%0d failures", failures);
            $finish;
        end
        $display("BENCH PASS");
        $finish;
    endtask

    // Runs
    task automatic release_core_reset_checks(input longint released);
        repeat (10) @(posedge core_clk);
        core_in_reset = 1'b0;
        if (first_after_reset < 0) begin
            fail($sformatf("core cycle %0d: no beat taken in the first ten cycles after core reset", core_cycle));
        end else begin
            $display("core cycle %0d: first beat after core reset taken %0d edges after release", first_after_reset,
                     first_after_reset - released);
            if (first_after_reset - released > 5) begin
                fail($sformatf("first beat after core reset taken %0d edges after release, more than five",
                               first_after_reset - released));
            end
        end
    endtask

    task automatic run_workload();
        longint interval, worst;
        int done;
        watchdog_cycles = 7 * TILE_CYCLES;
        commit_pose(0);
        @(posedge core_clk);
        for (int k = 0; k < case_tiles; k++) queue_tile(k);
        start_frames(1);
        wait_pose_taken();
        commit_pose(1);
        @(posedge core_clk);
        start_frames(2);
        wait_tiles(tiles_expected);
        expect_register(TILES_OUT, 32'(tiles_expected), "tiles counted");
        worst = 0;
        for (int e = 0; e < ENGINES; e++) begin
            done = engine_done[e];
            for (int k = 1; k < done; k++) begin
                interval = engine_done_cycle[e][k] - engine_done_cycle[e][k - 1];
                $display("engine %0d: %0d cycles between tiles %0d and %0d", e, interval, k - 1, k);
                if (k >= 2 && interval > worst) worst = interval;
            end
        end
        $display("FIGURE tile_cycles %0d", worst);
        $display("FIGURE lanes %0d", LANES);
    endtask

    // A frame-0 header waits behind its engine's last beats while frame 1's first header reaches setup
    task automatic run_frame_order();
        watchdog_cycles = 4 * TILE_CYCLES;
        commit_pose(0);
        @(posedge core_clk);
        queue_tile(0);
        queue_tile(6);
        queue_tile(13);
        start_frames(1);
        wait_pose_taken();
        commit_pose(1);
        @(posedge core_clk);
        start_frames(2);
        wait_tiles(tiles_expected);

        // Check that the two headers met
        $display("frame 1's first header taken %0d cycles after the last header of frame 0",
                 tile_header_cycle[13] - tile_header_cycle[6]);
        if (tile_header_cycle[13] - tile_header_cycle[6] > 16) begin
            fail("frame 1's first header came too late to pass the last header of frame 0");
        end
    endtask

    task automatic run_backpressure();
        ready_mode = 1;
        commit_pose(0);
        @(posedge core_clk);
        for (int k = 0; k < case_tiles; k++) queue_tile(k);
        start_frames(1);
        wait_tiles(tiles_expected);
    endtask

    task automatic run_slow_source();
        commit_pose(0);
        @(posedge core_clk);
        for (int k = 0; k < case_tiles; k++) queue_tile(k);
        start_frames(1);
        while (engine_tile[2] < 0 || engine_beat[2] < 300) @(posedge core_clk);
        engine_withheld[2] = 1'b1;
        $display("core cycle %0d: engine 2 beats withheld after beat %0d", core_cycle, engine_beat[2]);
        wait_tiles(tiles_expected - 1);
        if (engine_done[2] != 0) fail("engine 2 finished while its beats were withheld");
        $display("core cycle %0d: the other engines finished while engine 2 waited", core_cycle);
        @(posedge core_clk);
        engine_withheld[2] = 1'b0;
        wait_tiles(tiles_expected);
    endtask

    task automatic run_reset_core();
        longint released;
        int checked_before;
        watchdog_cycles = 5 * TILE_CYCLES;
        commit_pose(0);
        @(posedge core_clk);
        for (int e = 0; e < ENGINES; e++) begin
            queue_tile(e);
            queue_tile(6 + e);
        end
        start_frames(1);
        while (!(output_tile.exists(tile_number(0)) && output_beat[tile_number(0)] >= 200)) @(posedge core_clk);
        $display("core cycle %0d: core reset while tile 0 is at output beat 200", core_cycle);
        fork
            begin
                pulse_reset(0, 64);
                released = core_cycle;
            end
            begin
                // Cut off every tile in flight and offer engine 0 a new header during reset
                @(negedge core_rst_n);
                repeat (5) @(posedge core_clk);
                cut_tiles();
                checked_before = tiles_checked;
                tiles_expected = checked_before;
                engine_abandon[0] = 1'b1;
                source_was_reset = 1'b1;
                unqueue_cut_tiles();
                for (int e = 0; e < ENGINES; e++) queue_tile(12 + e);
                reset_offer_engine = 0;
                first_after_reset = -1;
            end
            begin
                // The register port stays usable during a core reset alone
                @(negedge core_rst_n);
                repeat (4) @(posedge axil_clk_out);
                expect_register(ID, 32'h44504501, "ID during core reset");
                expect_register(POSE_BASE, case_words[4], "R_00 during core reset");
                if (core_rst_n !== 1'b0) fail("register reads did not complete within the core reset");
                $display("core cycle %0d: register reads completed during core reset", core_cycle);
            end
        join
        release_core_reset_checks(released);
        reset_offer_engine = -1;
        wait_tiles(tiles_expected);
        expect_register(TILES_OUT, 32'(tiles_expected), "tiles counted across core reset");
    endtask

    task automatic run_reset_axil();
        bit [31:0] data;
        longint released;
        commit_pose(0);
        @(posedge core_clk);
        for (int k = 0; k < 3; k++) queue_tile(k);
        for (int k = 3; k < 6; k++) frame_of[k] = 1;
        start_frames(1);
        wait_pose_taken();
        commit_pose(1);
        expect_register(STATUS, 32'h1, "pose B pending");
        repeat (1500) @(posedge core_clk);
        $display("core cycle %0d: register reset with pose B pending", core_cycle);
        fork
            begin
                pulse_reset(1, 12);
                released = axil_cycle;
            end
            begin
                @(negedge axil_rst_n);
                repeat (4) @(posedge axil_clk_out);
                axil_read(STATUS, data);
                $display("core cycle %0d: first read after register reset taken %0d edges after release",
                         core_cycle, read_axil_cycle - released);
                if (data !== 32'h0) fail($sformatf("STATUS reads %h after register reset, expected 0", data));
                if (read_axil_cycle - released > 5) fail("first read after register reset taken more than five edges late");
            end
        join
        expect_register(POSE_BASE, 32'h40000000, "R_00 after register reset");
        expect_register(POSE_BASE + 12'h030, 32'h02000000, "FX after register reset");
        expect_register(FILTER, 32'h3, "FILTER after register reset");
        expect_register(CONFIDENCE, 32'h40001000, "CONFIDENCE after register reset");
        @(posedge core_clk);
        for (int k = 3; k < 6; k++) queue_tile(k);
        start_frames(2);
        wait_tiles(tiles_expected);
        expect_register(STATUS, 32'h0, "no pose pending at the end");
    endtask

    task automatic run_reset_noc();
        longint released;
        commit_pose(0);
        @(posedge core_clk);
        queue_tile(0);
        queue_tile(1);
        start_frames(1);
        noc_ready_mode = 1;
        noc_enable = 1'b1;
        repeat (1500) @(posedge noc_clk);
        while (!noc_in_valid) @(posedge noc_clk);
        noc_loss_from = noc_cycle - 4;
        $display("noc cycle %0d: NoC reset with beats in flight", noc_cycle);
        pulse_reset(2, 12);
        released = noc_cycle;
        noc_last_release = noc_cycle;
        noc_loss_to = noc_cycle;
        while (!noc_accept) @(posedge noc_clk);
        $display("noc cycle %0d: first beat after NoC reset taken %0d edges after release", noc_cycle + 1,
                 noc_cycle + 1 - released);
        if (noc_cycle + 1 - released > 5) fail("first NoC beat after reset taken more than five edges late");
        wait_tiles(tiles_expected);
        noc_enable = 1'b0;
        repeat (40) @(posedge noc_clk);
        check_noc_delivery();
    endtask

    task automatic run_noc();
        noc_ready_mode = 1;
        noc_enable = 1'b1;
        repeat (3000) @(posedge noc_clk);
        noc_enable = 1'b0;
        repeat (40) @(posedge noc_clk);
        check_noc_delivery();
        if (noc_received < 1000) fail($sformatf("only %0d NoC beats delivered", noc_received));
    endtask

    task automatic run_bad_dest();
        axil_write(IRQ_ENABLE, 32'h4);
        commit_pose(0);
        @(posedge core_clk);
        queue_tile(0);
        bad_beats_left = 6;
        start_frames(1);
        wait_pose_taken();
        while (bad_beats_left > 0) @(posedge core_clk);
        repeat (20) @(posedge core_clk);
        expect_register(IRQ_STATUS, 32'h7, "pose taken, frame started and bad destination");
        if (irq !== 1'b1) fail("irq low with bad destination set and enabled");
        axil_write(IRQ_STATUS, 32'h1);
        expect_register(IRQ_STATUS, 32'h6, "pose taken cleared alone");
        axil_write(IRQ_ENABLE, 32'h1);
        repeat (4) @(posedge axil_clk_out);
        if (irq !== 1'b0) fail("irq high with only a cleared bit enabled");
        axil_write(IRQ_ENABLE, 32'h2);
        repeat (4) @(posedge axil_clk_out);
        if (irq !== 1'b1) fail("irq low with frame started set and enabled");
        axil_write(IRQ_STATUS, 32'h6, 4'b0001);
        expect_register(IRQ_STATUS, 32'h0, "status cleared");
        repeat (4) @(posedge axil_clk_out);
        if (irq !== 1'b0) fail("irq high with no status bit set");
        clear_against_set();
        wait_tiles(tiles_expected);
    endtask

    // Sweep a bad beat across a write-one-to-clear of its status bit
    longint irq_rise_cycle = -1;
    bit irq_watch = 1'b0;

    always @(negedge axil_clk_out) begin
        if (irq_watch && irq === 1'b1 && irq_rise_cycle < 0) irq_rise_cycle = axil_cycle;
    end

    task automatic clear_against_set();
        bit [31:0] status;
        int same_cycle;
        longint set_edge, clear_edge;
        same_cycle = 0;
        axil_write(IRQ_ENABLE, 32'h4);
        for (int offset = -5; offset <= 4; offset++) begin
            axil_write(IRQ_STATUS, 32'h4);
            repeat (4) @(negedge axil_clk_out);

            // Arm the watch, then place the bad beat and the clear
            irq_rise_cycle = -1;
            irq_watch = 1'b1;
            @(negedge axil_clk_out);
            bad_beat_cycle = core_cycle + 6 + offset;
            bad_beats_left = 1;
            repeat (3) @(negedge axil_clk_out);
            axil_write(IRQ_STATUS, 32'h4);
            clear_edge = write_axil_cycle;
            repeat (6) @(negedge axil_clk_out);
            irq_watch = 1'b0;
            axil_read(IRQ_STATUS, status);
            bad_beat_cycle = -1;
            if (bad_beats_left != 0) fail("the timed bad beat was not taken");

            // The bit must rise, and a clear in the cycle of the set must leave it set
            set_edge = irq_rise_cycle;
            if (set_edge < 0) begin
                fail($sformatf("core cycle %0d: offset %0d: bad destination never raised irq around the clear in register cycle %0d",
                               core_cycle, offset, clear_edge));
            end else begin
                if (set_edge == clear_edge) same_cycle++;
                $display("offset %0d: bad destination set in register cycle %0d, cleared in %0d, status %h",
                         offset, set_edge, clear_edge, status);
                if (status[2] !== (set_edge >= clear_edge)) begin
                    fail($sformatf("core cycle %0d: bad destination set in register cycle %0d, clear in %0d, status %h",
                                   core_cycle, set_edge, clear_edge, status));
                end
            end
        end
        if (same_cycle == 0) fail("no try set bad destination in the cycle of its clear");
        $display("write-one-to-clear met the set in %0d tries", same_cycle);
        axil_write(IRQ_STATUS, 32'h4);
        axil_write(IRQ_ENABLE, 32'h0);
    endtask

    task automatic run_registers();
        bit [31:0] data, value;
        bit [31:0] defaults [18];
        longint write_edge, read_edge;
        expect_register(ID, 32'h44504501, "ID");
        expect_register(STATUS, 32'h0, "STATUS after reset");
        expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
        expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
        expect_register(FILTER, 32'h3, "FILTER after reset");
        expect_register(CONFIDENCE, 32'h40001000, "CONFIDENCE after reset");
        expect_register(TILES_OUT, 32'h0, "TILES_OUT after reset");
        for (int k = 0; k < 18; k++) begin
            defaults[k] = 32'h0;
            if (k == 0 || k == 4 || k == 8) defaults[k] = 32'h40000000;
            if (k >= 12 && k <= 15) defaults[k] = 32'h02000000;
            if (k >= 16) defaults[k] = 32'h00800000;
            expect_register(POSE_BASE + 12'(4 * k), defaults[k], "pose default");
        end

        // Read back every shadow
        for (int k = 0; k < 18; k++) axil_write(POSE_BASE + 12'(4 * k), mix(32'(k)));
        for (int k = 0; k < 18; k++) expect_register(POSE_BASE + 12'(4 * k), mix(32'(k)), "shadow read back");

        // Honour byte strobes
        axil_write(CONFIDENCE, 32'hAABBCCDD, 4'b0101);
        expect_register(CONFIDENCE, 32'h40BB10DD, "CONFIDENCE with strobes 0101");
        axil_write(POSE_BASE + 12'h004, 32'hFFFFFFFF, 4'b1000);
        expect_register(POSE_BASE + 12'h004, 32'hFF000000 | (mix(32'd1) & 32'h00FFFFFF), "R_01 with strobe 1000");
        axil_write(FILTER, 32'h5, 4'b0000);
        expect_register(FILTER, 32'h3, "FILTER with no strobe");
        axil_write(FILTER, 32'h5, 4'b0001);
        expect_register(FILTER, 32'h5, "FILTER");
        axil_write(IRQ_ENABLE, 32'h7);
        expect_register(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
        if (irq !== 1'b0) fail("irq high with no status bit set");

        // Address and data on their own cycles, in both orders
        axil_write_apart(FILTER, 32'h1, 3);
        expect_register(FILTER, 32'h1, "FILTER with the address first");
        axil_write_apart(CONFIDENCE, 32'h12345678, -3);
        expect_register(CONFIDENCE, 32'h12345678, "CONFIDENCE with the data first");
        axil_write_apart(POSE_BASE + 12'h010, 32'h13572468, 1);
        expect_register(POSE_BASE + 12'h010, 32'h13572468, "R_11 with the address one cycle first");

        // Restore the values that the checks below expect
        axil_write(FILTER, 32'h5, 4'b0001);
        axil_write(CONFIDENCE, 32'h40BB10DD);

        // Read-only and unlisted offsets
        axil_write(ID, 32'h12345678);
        expect_register(ID, 32'h44504501, "ID after a write");
        axil_write(TILES_OUT, 32'h12345678);
        expect_register(TILES_OUT, 32'h0, "TILES_OUT after a write");
        axil_write(STATUS, 32'h1);
        expect_register(STATUS, 32'h0, "STATUS after a write");
        axil_write(IRQ_STATUS, 32'h7);
        expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS write-one-to-clear with nothing set");
        axil_write(12'h020, 32'hFFFFFFFF);
        expect_register(12'h020, 32'h0, "unlisted offset 0x020");
        expect_register(12'h088, 32'h0, "unlisted offset 0x088");
        expect_register(12'hFFC, 32'h0, "unlisted offset 0xFFC");

        // Commit sets the pending flag; the shadows keep their values
        axil_write(COMMIT, 32'h1);
        expect_register(STATUS, 32'h1, "pending flag after commit");
        expect_register(POSE_BASE + 12'h008, mix(32'd2), "shadow after commit");

        // A write and a read of one register in one cycle
        fork
            axil_write(FILTER, 32'h6);
            axil_read(FILTER, value);
        join
        write_edge = write_cycle;
        read_edge = read_cycle;
        $display("FILTER write taken in core cycle %0d, read in %0d, read gave %h", write_edge, read_edge, value);
        if (write_edge == read_edge && value !== 32'h5) fail("a read in the cycle of a write did not return the old value");
        if (read_edge < write_edge - 1 && value !== 32'h5) fail("a read before a write returned the new value");
        if (read_edge > write_edge + 2 && value !== 32'h6) fail("a read after a write returned the old value");
        expect_register(FILTER, 32'h6, "FILTER after the write");
    endtask

    task automatic run_commit();
        bit [31:0] status;
        int lo, hi, offset, frame, engine;
        longint target, landed;
        watchdog_cycles = 8 * TILE_CYCLES;

        // Pose A, then B committed mid-frame with C written to the shadows after it
        commit_pose(0);
        @(posedge core_clk);
        queue_tile(0);
        start_frames(1);
        wait_pose_taken();
        commit_pose(1);
        write_pose(2);
        expect_register(STATUS, 32'h1, "B pending while frame 0 runs");
        expect_register(POSE_BASE, case_words[4 + 2 * POSE_WORDS], "shadow R_00 holds C");
        @(posedge core_clk);
        queue_tile(1);
        start_frames(2);
        wait_pose_taken();
        axil_write(COMMIT, 32'h1);
        @(posedge core_clk);
        queue_tile(2);
        start_frames(3);
        wait_pose_taken();

        // Commit near the header that takes the pose, closing in on the core cycle of the load.
        // The header is held to a cycle of either phase of the register clock, so that a commit can
        // land at any core cycle after it, and the tries end on the first cycle whose commit the
        // frame does not take, which is the cycle of the load.
        lo = -16;
        hi = 40;
        for (int k = 0; k < case_tiles - 3; k++) begin
            frame = 3 + k;
            engine = tile_engine(3 + k);
            commit_pose(3 + 2 * k);
            write_pose(4 + 2 * k);
            while (engine_tile[engine] >= 0 || queue_size[engine] > 0 || !s_axis_dest_ready[engine])
                @(posedge core_clk);
            offset = (lo + hi) / 2;
            @(negedge axil_clk_out);
            target = core_cycle + 60;
            if (((target + HEADER_LATENCY + offset - register_edge) & 1) != 0) target++;
            header_hold[frame] = target;
            queue_tile(3 + k);
            start_frames(frame + 1);
            commit_at(target + HEADER_LATENCY + offset);
            while (frame_headers_sent[frame] == 0) @(posedge core_clk);
            repeat (60) @(posedge core_clk);
            axil_read(STATUS, status);
            landed = write_cycle - header_accept_cycle[frame];
            if (status[0]) begin
                chosen_block[3 + k] = tile_block(3 + k, 0);
                if (landed < hi) hi = landed;
            end else begin
                chosen_block[3 + k] = tile_block(3 + k, 1);
                if (landed > lo) lo = landed;
            end
            $display("try %0d: commit taken %0d core cycles after the header (aimed at %0d), frame %0d expects pose %s, flag %b",
                     k, landed, offset, frame, status[0] ? "X" : "Y", status[0]);
        end
        $display("commit taken by the frame up to %0d core cycles after the header, and not from %0d on", lo, hi);
        if (hi - lo != 1) fail($sformatf("the commit tries did not close in on one core cycle: %0d to %0d", lo, hi));
        wait_tiles(tiles_expected);
    endtask

    // Reset sequences
    // Each input changes 0.3 ns after the core edge that the sequence names, counting from edge 0.
    task automatic drive_resets(input int core_fall, input int core_rise, input int axil_fall, input int axil_rise,
                                input bit with_noc);
        int last;
        last = core_rise > axil_rise ? core_rise : axil_rise;
        @(posedge core_clk);
        for (int edge_index = 0; edge_index <= last; edge_index++) begin
            if (edge_index > 0) @(posedge core_clk);
            #(RESET_OFFSET_NS);
            if (edge_index == core_fall) begin
                core_rst_n = 1'b0;
                core_in_reset = 1'b1;
                if (with_noc) noc_rst_n = 1'b0;
            end
            if (edge_index == axil_fall) axil_rst_n = 1'b0;
            if (edge_index == core_rise) begin
                core_rst_n = 1'b1;
                if (with_noc) begin
                    noc_rst_n = 1'b1;
                    noc_last_release = noc_cycle;
                end
            end
            if (edge_index == axil_rise) axil_rst_n = 1'b1;
        end
    endtask

    // Set bad destination with its interrupt enabled, so that irq is high going into a reset
    task automatic raise_irq();
        int waited;
        axil_write(IRQ_ENABLE, 32'h4);
        bad_beat_cycle = -1;
        bad_beats_left = 1;
        while (bad_beats_left > 0) @(posedge core_clk);
        waited = 0;
        while (irq !== 1'b1 && waited < 40) begin
            @(posedge core_clk);
            waited++;
        end
        if (irq !== 1'b1) fail($sformatf("core cycle %0d: irq low 40 core cycles after a bad destination", core_cycle));
    endtask

    // Write CONFIDENCE and read ID from the release of axil_rst_n on
    // Handshakes are judged from the values at the core_clk falling edge before each axil_clk_out edge, so
    // that a transfer taken at the first edge after the release is seen too.
    localparam int RELEASE_EDGES = 4;
    localparam int RESPONSE_EDGES = 24;

    task automatic transfers_after_release(input string label, input bit [31:0] value);
        longint released;
        longint axil_edges_then;
        int edges, cycles;
        int aw_rise, w_rise, ar_rise;
        bit aw_taken, w_taken, ar_taken, b_taken, r_taken;
        bit aw_now, w_now, ar_now, b_now, r_now;
        bit [31:0] read_data, data_now;
        s_axil_awaddr = CONFIDENCE;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = value;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        s_axil_araddr = ID;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        released = axil_cycle;
        aw_rise = -1;
        w_rise = -1;
        ar_rise = -1;
        {aw_taken, w_taken, ar_taken, b_taken, r_taken} = '0;
        edges = 0;
        cycles = 0;
        while (!(b_taken && r_taken) && edges < RESPONSE_EDGES && cycles < 4 * RESPONSE_EDGES) begin
            @(negedge core_clk);
            cycles++;
            edges = int'(axil_cycle - released);
            if (aw_rise < 0 && s_axil_awready === 1'b1) aw_rise = edges;
            if (w_rise < 0 && s_axil_wready === 1'b1) w_rise = edges;
            if (ar_rise < 0 && s_axil_arready === 1'b1) ar_rise = edges;
            aw_now = s_axil_awvalid && s_axil_awready === 1'b1;
            w_now = s_axil_wvalid && s_axil_wready === 1'b1;
            ar_now = s_axil_arvalid && s_axil_arready === 1'b1;
            b_now = s_axil_bready && s_axil_bvalid === 1'b1;
            r_now = s_axil_rready && s_axil_rvalid === 1'b1;
            data_now = s_axil_rdata;
            if (b_now && s_axil_bresp !== 2'b00) fail($sformatf("%s: bresp %b", label, s_axil_bresp));
            axil_edges_then = axil_cycle;
            @(posedge core_clk);
            #(RESET_OFFSET_NS);
            if (axil_cycle != axil_edges_then) begin
                if (aw_now) begin
                    aw_taken = 1'b1;
                    s_axil_awvalid = 1'b0;
                end
                if (w_now) begin
                    w_taken = 1'b1;
                    s_axil_wvalid = 1'b0;
                end
                if (ar_now) begin
                    ar_taken = 1'b1;
                    s_axil_arvalid = 1'b0;
                end
                if (b_now) begin
                    b_taken = 1'b1;
                    s_axil_bready = 1'b0;
                end
                if (r_now) begin
                    r_taken = 1'b1;
                    read_data = data_now;
                    s_axil_rready = 1'b0;
                end
            end
        end
        {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bready, s_axil_rready} = '0;
        $display("core cycle %0d: %s: awready at axil edge %0d, wready at %0d, arready at %0d after the release",
                 core_cycle, label, aw_rise, w_rise, ar_rise);
        if (edges < RESPONSE_EDGES && !(b_taken && r_taken)) begin
            fail($sformatf("core cycle %0d: %s: axil_clk_out rose only %0d times in the %0d core cycles after the release",
                           core_cycle, label, edges, cycles));
        end

        // Judge the readies, then the responses
        if (aw_rise < 0 || aw_rise > RELEASE_EDGES || w_rise < 0 || w_rise > RELEASE_EDGES
            || ar_rise < 0 || ar_rise > RELEASE_EDGES) begin
            fail($sformatf("core cycle %0d: %s: readies high at axil_clk_out edge aw %0d, w %0d, ar %0d after axil_rst_n rose, allowed %0d",
                           core_cycle, label, aw_rise, w_rise, ar_rise, RELEASE_EDGES));
        end
        if (!(aw_taken && w_taken && b_taken)) begin
            fail($sformatf("core cycle %0d: %s: write after the release not answered in %0d axil_clk_out edges (address %b, data %b, response %b)",
                           core_cycle, label, RESPONSE_EDGES, aw_taken, w_taken, b_taken));
        end
        if (!(ar_taken && r_taken)) begin
            fail($sformatf("core cycle %0d: %s: read after the release not answered in %0d axil_clk_out edges (address %b, data %b)",
                           core_cycle, label, RESPONSE_EDGES, ar_taken, r_taken));
        end else if (read_data !== 32'h44504501) begin
            fail($sformatf("core cycle %0d: %s: ID read after the release gave %h", core_cycle, label, read_data));
        end
    endtask

    // One reset sequence with a write and a read from the register release on
    int reset_cases = 0;

    task automatic reset_case(input string label, input int core_fall, input int core_rise, input int axil_fall,
                              input int axil_rise, input bit with_noc);
        bit [31:0] value;
        value = 32'h2468_0000 + 32'(reset_cases);
        reset_cases++;
        raise_irq();
        $display("core cycle %0d: %s", core_cycle, label);
        fork
            drive_resets(core_fall, core_rise, axil_fall, axil_rise, with_noc);
            begin
                @(posedge axil_rst_n);
                transfers_after_release(label, value);
            end
        join
        repeat (10) @(posedge core_clk);
        core_in_reset = 1'b0;
        expect_register(CONFIDENCE, value, {label, ": CONFIDENCE written after the release"});
    endtask

    task automatic run_reset_together();
        int holds [2] = '{12, 40};
        int first_case;
        first_case = reset_cases;
        watchdog_cycles = core_cycle + 20000;

        // All three resets fall together, axil_rst_n rises up to four core cycles either side of core_rst_n
        foreach (holds[h]) begin
            for (int spacing = -4; spacing <= 4; spacing++) begin
                reset_case($sformatf("resets together for %0d core cycles, axil_rst_n released %0d cycles after core_rst_n",
                                     holds[h], spacing), 0, holds[h], 0, holds[h] + spacing, 1'b1);
            end
        end

        // axil_rst_n falls later, both rise together
        for (int delay = 2; delay <= 14; delay++) begin
            reset_case($sformatf("axil_rst_n falls %0d core cycles after core_rst_n, both released at 40", delay),
                       0, 40, delay, 40, 1'b1);
        end
        $display("%0d reset sequences", reset_cases - first_case);
    endtask

    task automatic run_reset_overlap();
        int core_fall, axil_fall;
        int first_case;
        first_case = reset_cases;
        watchdog_cycles = core_cycle + 20000;

        // axil_rst_n low 12 core cycles, core_rst_n low 10, core_rst_n released `apart` cycles after axil_rst_n
        for (int apart = -12; apart <= 12; apart++) begin
            axil_fall = 2 + apart < 0 ? -(2 + apart) : 0;
            core_fall = axil_fall + 2 + apart;
            reset_case($sformatf("axil_rst_n low for 12 core cycles and core_rst_n for 10, core_rst_n released %0d cycles after axil_rst_n",
                                 apart), core_fall, core_fall + 10, axil_fall, axil_fall + 12, 1'b0);
        end
        $display("%0d reset sequences", reset_cases - first_case);
    endtask

    // Hold a tile's last beat at m_axis across a core reset, and let it go at edge k
    localparam int LAST_BEAT_EDGES = 9;
    localparam int TILES_RESET_CYCLES = 8;

    task automatic run_tiles_reset();
        bit [31:0] counted_before, counted;
        int port_start, port_before, tile;
        longint edge_zero;

        // Take the case's settings back from a test that ran before in the same run
        axil_write(FILTER, 32'(case_filter));
        axil_write(CONFIDENCE, 32'(case_confidence));
        commit_pose(0);
        axil_read(TILES_OUT, counted_before);
        port_start = port_tiles;
        ready_mode = 2;
        @(posedge core_clk);
        start_frames(1);
        for (int k = 0; k < LAST_BEAT_EDGES; k++) begin
            watchdog_cycles = core_cycle + 3 * TILE_CYCLES;
            tile = k % case_tiles;
            last_beat_edge = 64'h7FFF_FFFF_FFFF_FFFF;
            queue_tile(tile);

            // Wait for the last beat to stand at the port
            do begin
                @(negedge core_clk);
                #0.1;
            end while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tready === 1'b0));
            repeat (3) @(negedge core_clk);

            // Core reset between edges 0 and 1, low for eight cycles, and the beat let go for edge k
            edge_zero = core_cycle + 2;
            last_beat_edge = edge_zero + k;
            port_before = port_tiles;
            do begin
                @(posedge core_clk);
                #(RESET_OFFSET_NS);
            end while (core_cycle < edge_zero);
            core_rst_n = 1'b0;
            core_in_reset = 1'b1;
            repeat (TILES_RESET_CYCLES) @(posedge core_clk);
            #(RESET_OFFSET_NS);
            core_rst_n = 1'b1;
            repeat (2) @(posedge core_clk);
            cut_tiles();
            repeat (10) @(posedge core_clk);
            core_in_reset = 1'b0;
            last_beat_edge = 64'h7FFF_FFFF_FFFF_FFFF;

            // Compare TILES_OUT with the last beats seen at the port
            axil_read(TILES_OUT, counted);
            if (port_tiles != port_before) begin
                $display("core cycle %0d: k %0d: last beat of tile %0d taken at edge %0d of the core reset, TILES_OUT %0d, port count %0d",
                         core_cycle, k, tile, port_tile_edge - edge_zero, counted, counted_before + port_tiles - port_start);
            end else begin
                $display("core cycle %0d: k %0d: last beat of tile %0d not taken, TILES_OUT %0d, port count %0d",
                         core_cycle, k, tile, counted, counted_before + port_tiles - port_start);
            end
            if (k == 0 && (port_tiles != port_before + 1 || port_tile_edge != edge_zero)) begin
                fail($sformatf("core cycle %0d: the last beat let go for edge 0 was not taken there", core_cycle));
            end
            // Judge each edge on its own after a miss, from the count that TILES_OUT gave
            if (counted != counted_before + 32'(port_tiles - port_start)) begin
                fail($sformatf("core cycle %0d: k %0d: TILES_OUT reads %0d, but %0d last beats left m_axis",
                               core_cycle, k, counted, counted_before + port_tiles - port_start));
                counted_before = counted;
                port_start = port_tiles;
            end
        end
        ready_mode = 0;
    endtask

    // Split a list of tests, as in +test=reset_together,reset_overlap
    string test_list [$];

    task automatic split_tests(input string names);
        int start;
        start = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                if (i > start) test_list.push_back(names.substr(start, i - 1));
                start = i + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
        keep_going = $test$plusargs("keep_going");
        split_tests(test_name);
        case (test_name)
            "workload", "frame_order": load_case("workload");
            "reset_core": load_case("reset_core");
            "commit": load_case("commit");
            default: load_case("basic");
        endcase
        $display("test %s: core clock %0.4f ns, NoC clock %0.4f ns", test_name, period_ns, noc_period_ns);
        power_up();
        if (case_filter != 3) axil_write(FILTER, 32'(case_filter));
        if (case_confidence != 32'h40001000) axil_write(CONFIDENCE, 32'(case_confidence));
        foreach (test_list[t]) begin
            if (test_list.size() > 1) $display("core cycle %0d: test %s", core_cycle, test_list[t]);
            case (test_list[t])
                "workload": run_workload();
                "backpressure": run_backpressure();
                "slow_source": run_slow_source();
                "reset_core": run_reset_core();
                "reset_axil": run_reset_axil();
                "reset_noc": run_reset_noc();
                "noc": run_noc();
                "bad_dest": run_bad_dest();
                "registers": run_registers();
                "commit": run_commit();
                "frame_order": run_frame_order();
                "reset_together": run_reset_together();
                "reset_overlap": run_reset_overlap();
                "tiles_reset": run_tiles_reset();
                default: fail($sformatf("unknown test %s", test_list[t]));
            endcase
        end
        finish_run();
    end

endmodule
