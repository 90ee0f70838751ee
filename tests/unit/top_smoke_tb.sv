// Top smoke test

`timescale 1ns/1ps

module top_smoke_tb;

    import smoke_pkg::*;

    // Clocks
    logic core_clk = 1'b0;
    logic noc_clk  = 1'b0;

    always #2.0 core_clk = ~core_clk;
    always #2.5 noc_clk  = ~noc_clk;

    // Ports
    logic         core_rst_n = 1'b0;
    logic         axil_rst_n = 1'b0;
    logic         noc_rst_n  = 1'b0;
    wire          axil_clk_out;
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
        .scan_in           (10'd0),
        .scan_out          (scan_out)
    );

    // Results
    int passed;
    int failed;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // Register offsets
    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] COMMIT      = 12'h004;
    localparam logic [11:0] STATUS      = 12'h008;
    localparam logic [11:0] IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] FILTER      = 12'h014;
    localparam logic [11:0] CONFIDENCE  = 12'h018;
    localparam logic [11:0] TILES_OUT   = 12'h01C;
    localparam logic [11:0] POSE        = 12'h040;

    // AXI4-Lite master on the forwarded clock
    task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        bit address_done = 0;
        bit data_done = 0;
        @(negedge axil_clk_out);
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe;
        s_axil_wvalid  = 1'b1;
        while (!(address_done && data_done)) begin
            @(posedge axil_clk_out);
            if (s_axil_awvalid && s_axil_awready) address_done = 1;
            if (s_axil_wvalid && s_axil_wready) data_done = 1;
            @(negedge axil_clk_out);
            if (address_done) s_axil_awvalid = 1'b0;
            if (data_done) s_axil_wvalid = 1'b0;
        end
        s_axil_bready = 1'b1;
        do @(posedge axil_clk_out); while (!s_axil_bvalid);
        check(s_axil_bresp == 2'b00, "write response is OKAY");
        @(negedge axil_clk_out);
        s_axil_bready = 1'b0;
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge axil_clk_out);
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        do @(posedge axil_clk_out); while (!s_axil_arready);
        @(negedge axil_clk_out);
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b1;
        do @(posedge axil_clk_out); while (!s_axil_rvalid);
        data = s_axil_rdata;
        check(s_axil_rresp == 2'b00, "read response is OKAY");
        @(negedge axil_clk_out);
        s_axil_rready = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        axil_read(address, data);
        check(data === value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, value));
    endtask

    // Pose and intrinsics, R00 first, as in the register map
    typedef logic [31:0] pose_t [18];

    task automatic write_pose_part(input pose_t pose);
        axil_write(POSE, pose[0]);
        axil_write(POSE + 12'h024, pose[9]);
    endtask

    task automatic write_pose(input pose_t pose);
        for (int k = 0; k < 18; k++) begin
            axil_write(POSE + 12'(4 * k), pose[k]);
        end
    endtask

    // Setup arithmetic, on 64-bit integers that wrap
    typedef struct {
        logic [31:0] a0x, a0y, a0z, dux, duy, duz, dvx, dvy, dvz;
        logic [47:0] ttx, tty, ttz;
    } params_t;

    function automatic params_t tile_params(input pose_t pose, input int tx, input int ty);
        longint r [3][3];
        longint w [3][3];
        longint m [3][3];
        longint t [3];
        longint big_t [3];
        longint fx, fy, cx, cy, ifx, ify;
        longint u0, v0, ox, oy;
        longint a [3];
        params_t p;
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                r[i][j] = longint'(signed'(pose[3 * i + j]));
            end
            t[i] = longint'(signed'(pose[9 + i]));
        end
        fx  = longint'(signed'(pose[12]));
        fy  = longint'(signed'(pose[13]));
        cx  = longint'(signed'(pose[14]));
        cy  = longint'(signed'(pose[15]));
        ifx = longint'({32'd0, pose[16]});
        ify = longint'({32'd0, pose[17]});
        for (int i = 0; i < 3; i++) begin
            w[i][0] = (r[i][0] * ifx) >>> 32;
            w[i][1] = (r[i][1] * ify) >>> 32;
            w[i][2] = r[i][2] - ((w[i][0] * cx) >>> 16) - ((w[i][1] * cy) >>> 16);
        end
        for (int j = 0; j < 3; j++) begin
            m[0][j] = longint'(signed'(32'((fx * w[0][j] + cx * w[2][j]) >>> 30)));
            m[1][j] = longint'(signed'(32'((fy * w[1][j] + cy * w[2][j]) >>> 30)));
            m[2][j] = longint'(signed'(32'(w[2][j] >>> 14)));
        end
        big_t[0] = (fx * t[0] + cx * t[2]) >>> 16;
        big_t[1] = (fy * t[1] + cy * t[2]) >>> 16;
        big_t[2] = t[2];
        u0 = 58 * tx - 19;
        v0 = 58 * ty - 19;
        ox = 58 * tx - 3;
        oy = 58 * ty - 3;
        for (int k = 0; k < 3; k++) begin
            a[k] = m[k][0] * u0 + m[k][1] * v0 + m[k][2];
        end
        p.a0x = 32'(a[0] - ox * a[2]);
        p.a0y = 32'(a[1] - oy * a[2]);
        p.a0z = 32'(a[2]);
        p.dux = 32'(m[0][0] - ox * m[2][0]);
        p.duy = 32'(m[1][0] - oy * m[2][0]);
        p.duz = 32'(m[2][0]);
        p.dvx = 32'(m[0][1] - ox * m[2][1]);
        p.dvy = 32'(m[1][1] - oy * m[2][1]);
        p.dvz = 32'(m[2][1]);
        p.ttx = 48'(big_t[0] - ox * big_t[2]);
        p.tty = 48'(big_t[1] - oy * big_t[2]);
        p.ttz = 48'(big_t[2]);
        return p;
    endfunction

    // Tiles of the input stream
    int   tile_engine [$];
    int   tile_tx [$];
    int   tile_ty [$];
    int   tile_eye [$];
    int   tile_count [$];
    bit   tile_first [$];
    int   tile_pose [$];
    pose_t poses [4];
    logic [2:0]  range_setting = 3'd5;
    logic [31:0] confidence_setting = 32'h2345_0678;

    function automatic int sample_beats(input int t);
        return (tile_count[t] + 7) / 8;
    endfunction

    function automatic int tile_beats(input int t);
        return 1 + sample_beats(t) + 128 + 576;
    endfunction

    function automatic logic [31:0] mix(input int a, input int b, input int c);
        logic [31:0] x;
        x = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA77 ^ 32'(c) * 32'hC2B2AE3D;
        return x ^ (x >> 15) ^ (x << 7);
    endfunction

    function automatic logic [255:0] stream_beat(input int t, input int k);
        logic [255:0] beat;
        if (k == 0) begin
            beat = '0;
            beat[4:0]   = 5'(tile_tx[t]);
            beat[9:5]   = 5'(tile_ty[t]);
            beat[10]    = 1'(tile_eye[t]);
            beat[17:11] = 7'(tile_count[t]);
        end else if (k <= sample_beats(t)) begin
            for (int s = 0; s < 8; s++) begin
                if (8 * (k - 1) + s < tile_count[t]) begin
                    beat[32 * s +: 32] = {4'd0, mix(t, k, s)[27:0]};
                end else begin
                    beat[32 * s +: 32] = 32'hDEAD_BEEF;
                end
            end
        end else begin
            for (int s = 0; s < 8; s++) begin
                beat[32 * s +: 32] = mix(t, k, s);
            end
        end
        return beat;
    endfunction

    // Engine packet expected for a tile
    function automatic void expected_packet(input int t, ref logic [64:0] packet [$]);
        params_t p;
        logic [255:0] beat;
        int count;
        p = tile_params(poses[tile_pose[t]], tile_tx[t], tile_ty[t]);
        count = tile_count[t];
        packet.delete();
        packet.push_back({1'b0, confidence_setting[31:16], confidence_setting[15:0], 6'd0, range_setting,
                          7'(count), 16'(324 * tile_eye[t] + 18 * tile_ty[t] + tile_tx[t])});
        packet.push_back({1'b0, p.a0y, p.a0x});
        packet.push_back({1'b0, p.dux, p.a0z});
        packet.push_back({1'b0, p.duz, p.duy});
        packet.push_back({1'b0, p.dvy, p.dvx});
        packet.push_back({1'b0, 32'd0, p.dvz});
        packet.push_back({1'b0, {16{p.ttx[47]}}, p.ttx});
        packet.push_back({1'b0, {16{p.tty[47]}}, p.tty});
        packet.push_back({1'b0, {16{p.ttz[47]}}, p.ttz});
        for (int m = 0; m < (count + 1) / 2; m++) begin
            beat = stream_beat(t, 1 + m / 4);
            if (2 * m + 1 == count) begin
                packet.push_back({1'b0, 32'd0, beat[64 * (m % 4) +: 32]});
            end else begin
                packet.push_back({1'b0, beat[64 * (m % 4) +: 64]});
            end
        end
        for (int k = 1 + sample_beats(t); k < tile_beats(t); k++) begin
            beat = stream_beat(t, k);
            for (int s = 0; s < 4; s++) begin
                packet.push_back({(k == tile_beats(t) - 1) && (s == 3), beat[64 * s +: 64]});
            end
        end
    endfunction

    // Input stream source
    // A header goes out only after every earlier header, and a beat for an
    // engine only while its dest_ready is 1.
    int  sent_beats [$];
    int  headers_sent;
    bit  source_run;
    int  bad_beats_to_send;

    task automatic stream_source();
        int start = 0;
        forever begin
            int chosen_tile = -1;
            @(negedge core_clk);
            s_axis_tvalid = 1'b0;
            if (source_run) begin
                if (bad_beats_to_send > 0 && s_axis_tready) begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tdest  = 3'(6 + bad_beats_to_send % 2);
                    s_axis_tuser  = 2'b00;
                    s_axis_tlast  = 1'b0;
                    s_axis_tdata  = {8{32'hBAD0_BAD0}};
                end else begin
                    for (int n = 0; n < 6 && chosen_tile < 0; n++) begin
                        int e = (start + n) % 6;
                        int t = next_tile(e);
                        if (t >= 0 && s_axis_dest_ready[e] && (sent_beats[t] != 0 || t == headers_sent)) begin
                            chosen_tile = t;
                        end
                    end
                    start = (start + 1) % 6;
                    if (chosen_tile >= 0) begin
                        int k = sent_beats[chosen_tile];
                        s_axis_tvalid = 1'b1;
                        s_axis_tdest  = 3'(tile_engine[chosen_tile]);
                        s_axis_tuser  = {tile_first[chosen_tile] && k == 0, k == 0};
                        s_axis_tlast  = (k == tile_beats(chosen_tile) - 1);
                        s_axis_tdata  = stream_beat(chosen_tile, k);
                    end
                end
            end
            @(posedge core_clk);
            if (s_axis_tvalid && s_axis_tready) begin
                if (chosen_tile < 0) begin
                    bad_beats_to_send--;
                end else begin
                    if (sent_beats[chosen_tile] == 0) headers_sent++;
                    sent_beats[chosen_tile]++;
                end
            end
        end
    endtask

    // First tile of an engine that still has beats to send
    function automatic int next_tile(input int engine);
        for (int t = 0; t < tile_engine.size(); t++) begin
            if (tile_engine[t] == engine && sent_beats[t] < tile_beats(t)) return t;
        end
        return -1;
    endfunction

    // Add a tile to the stream
    function automatic void add_tile(input int engine, input int tx, input int ty, input int eye,
                                     input int count, input bit first, input int pose);
        tile_engine.push_back(engine);
        tile_tx.push_back(tx);
        tile_ty.push_back(ty);
        tile_eye.push_back(eye);
        tile_count.push_back(count);
        tile_first.push_back(first);
        tile_pose.push_back(pose);
        sent_beats.push_back(0);
    endfunction

    // Output stream checker
    int  next_pixel [int];
    int  tiles_out;
    bit  output_held;
    logic [145:0] held_beat;

    bit checking;

    always @(posedge core_clk) begin
        if (checking && output_held) begin
            check({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} === held_beat,
                  $sformatf("m_axis holds its beat while not ready: %h now %h", held_beat, {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata}));
        end
        output_held <= m_axis_tvalid && !m_axis_tready;
        held_beat   <= {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
        if (checking && m_axis_tvalid && m_axis_tready) begin
            automatic int tile  = int'(m_axis_tuser);
            automatic int first = next_pixel.exists(tile) ? next_pixel[tile] : 0;
            automatic bit good  = 1;
            for (int p = 0; p < 8; p++) begin
                automatic logic [15:0] want = (first + p < 3364) ? 16'(7 * tile + first + p) : 16'd0;
                if (m_axis_tdata[16 * p +: 16] !== want) good = 0;
            end
            check(good, $sformatf("output beat of tile %0d at pixel %0d", tile, first));
            check(m_axis_tlast === (first + 8 >= 3364), $sformatf("tlast of tile %0d at pixel %0d", tile, first));
            if (m_axis_tlast) begin
                next_pixel[tile] = 0;
                tiles_out++;
            end else begin
                next_pixel[tile] = first + 8;
            end
        end
    end

    // Output back-pressure
    bit output_random_ready = 1;

    always @(negedge core_clk) begin
        m_axis_tready <= output_random_ready ? (($urandom % 4) != 0) : 1'b1;
    end

    // Stagger check
    // Engines between packets when a frame's first header is taken stay not
    // ready for 1,100 e cycles, unless a core reset comes first. An engine
    // still receiving a tile is not held.
    int  cycles_since_frame = -1;
    int  stagger_faults;
    int  kept_places;
    bit  port_receiving [6];
    bit  stagger_held [6];

    always @(posedge core_clk) begin
        if (cycles_since_frame >= 0) begin
            for (int e = 1; e < 6; e++) begin
                if (s_axis_dest_ready[e] && cycles_since_frame + 1 < 1100 * e - 2) begin
                    if (stagger_held[e]) stagger_faults++;
                    else kept_places++;
                end
            end
        end
        if (!core_rst_n) begin
            cycles_since_frame <= -1;
        end else if (s_axis_tvalid && s_axis_tready && s_axis_tuser == 2'b11 && s_axis_tdest < 6) begin
            cycles_since_frame <= 0;
            for (int e = 0; e < 6; e++) stagger_held[e] = !port_receiving[e];
        end else if (cycles_since_frame >= 0) begin
            cycles_since_frame <= cycles_since_frame + 1;
        end
        if (!core_rst_n) begin
            port_receiving = '{default: 1'b0};
        end else if (s_axis_tvalid && s_axis_tready && s_axis_tdest < 6) begin
            port_receiving[s_axis_tdest] = !s_axis_tlast;
        end
    end

    // Clears of the pending flag that meet a newer commit
    int race_hits;

    always @(posedge axil_clk_out) begin
        if (dut.u_regs.pose_taken && (dut.u_regs.write_commit || dut.u_regs.pose_taken_epoch != dut.u_regs.commit_epoch)) begin
            race_hits++;
        end
    end

    // Input ready never falls outside reset
    int core_up;
    int tready_drops;

    always @(posedge core_clk) begin
        core_up <= core_rst_n ? core_up + 1 : 0;
        if (checking && core_up > 8 && !s_axis_tready) tready_drops++;
    end

    // Tile columns in the order that setup takes them
    int setup_order [$];

    always @(posedge core_clk) begin
        if (dut.u_setup.request) setup_order.push_back(int'(dut.u_setup.request_tx));
    end

    // Setup cycle counts
    int setup_start;
    int setup_cycles [$];
    int core_cycle;

    bit setup_busy;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (checking && dut.u_setup.request) begin
            setup_start <= core_cycle;
            setup_busy  <= 1'b1;
        end
        if (setup_busy && dut.u_setup.done) begin
            setup_cycles.push_back(core_cycle - setup_start);
            setup_busy <= 1'b0;
        end
        if (!core_rst_n) setup_busy <= 1'b0;
    end

    // NoC link: ISP source, compositor sink and latency checks
    int   noc_cycle;
    int   noc_sent_cycle [$];
    logic [517:0] noc_sent [$];
    int   noc_received;
    int   noc_faults;
    int   noc_ready_low;
    logic [3:0] noc_ready_history;
    bit   noc_run;
    int   noc_ready_drop_at [2] = '{40, 80};
    int   noc_ready_drop_for [2] = '{1, 10};

    int   noc_up;

    always @(posedge noc_clk) begin
        noc_cycle <= noc_cycle + 1;
        noc_up <= noc_rst_n ? noc_up + 1 : 0;
        noc_ready_history <= {noc_ready_history[2:0], noc_out_ready};
        if (noc_up > 8 && noc_in_ready !== noc_ready_history[2]) begin
            noc_faults++;
            $display("FAIL %0t: noc_in_ready does not follow noc_out_ready three cycles later", $time);
        end
        if (checking && noc_in_valid && noc_in_ready) begin
            noc_sent.push_back({noc_in_user, noc_in_data});
            noc_sent_cycle.push_back(noc_cycle);
        end
        if (checking && noc_out_valid) begin
            if (noc_sent.size() == 0) begin
                noc_faults++;
                $display("FAIL %0t: NoC beat out of nowhere", $time);
            end else begin
                automatic logic [517:0] want = noc_sent.pop_front();
                automatic int when = noc_sent_cycle.pop_front();
                if ({noc_out_user, noc_out_data} !== want) begin
                    noc_faults++;
                    $display("FAIL %0t: NoC beat changed", $time);
                end
                if (noc_cycle - when != 3) begin
                    noc_faults++;
                    $display("FAIL %0t: NoC latency %0d", $time, noc_cycle - when);
                end
                if (noc_ready_low > 5) begin
                    noc_faults++;
                    $display("FAIL %0t: NoC beat %0d cycles after ready fell", $time, noc_ready_low);
                end
                noc_received++;
            end
        end
    end

    always @(negedge noc_clk) begin
        if (noc_run) begin
            noc_in_valid <= ($urandom % 3) != 0;
            noc_in_data  <= {16{$urandom}};
            noc_in_user  <= 6'($urandom);
            noc_out_ready <= !((noc_cycle >= noc_ready_drop_at[0] && noc_cycle < noc_ready_drop_at[0] + noc_ready_drop_for[0]) ||
                               (noc_cycle >= noc_ready_drop_at[1] && noc_cycle < noc_ready_drop_at[1] + noc_ready_drop_for[1]));
        end else begin
            noc_in_valid <= 1'b0;
        end
        noc_ready_low <= noc_out_ready ? 0 : noc_ready_low + 1;
    end

    // Compare what each engine received with the expected packets
    int base [6];

    task automatic check_packets(input int first_tile, input int last_tile, input string what);
        int position [6] = base;
        logic [64:0] packet [$];
        for (int t = first_tile; t <= last_tile; t++) begin
            automatic int e = tile_engine[t];
            automatic bit good = 1;
            expected_packet(t, packet);
            for (int b = 0; b < packet.size(); b++) begin
                if (position[e] + b >= received[e].size() || received[e][position[e] + b] !== packet[b]) begin
                    if (good) begin
                        $display("     tile %0d engine %0d beat %0d: got %h, expected %h", t, e, b,
                                 (position[e] + b < received[e].size()) ? received[e][position[e] + b] : 65'hx, packet[b]);
                    end
                    good = 0;
                end
            end
            position[e] += packet.size();
            check(good, $sformatf("%s: packet of tile %0d to engine %0d", what, t, e));
        end
    endtask

    // Test sequence
    logic [31:0] value;
    int edges;
    int race_pending;
    int late_first;

    initial begin
        pose_t identity;
        fork
            stream_source();
        join_none

        // Reset all domains
        $display("smoke: reset");
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        axil_rst_n = 1'b1;
        noc_rst_n  = 1'b1;
        repeat (40) @(posedge core_clk);
        checking = 1;
        check(!$isunknown({s_axis_tready, s_axis_dest_ready, m_axis_tvalid, s_axil_awready, s_axil_wready,
                           s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq, noc_in_ready, noc_out_valid,
                           axil_clk_out}), "no control output is unknown after reset");

        // Registers
        $display("smoke: registers");
        expect_read(ID, 32'h44504501, "ID");
        expect_read(FILTER, 32'd3, "FILTER default");
        expect_read(CONFIDENCE, 32'h4000_1000, "CONFIDENCE default");
        expect_read(POSE + 12'h000, 32'h4000_0000, "R00 default");
        expect_read(POSE + 12'h004, 32'h0, "R01 default");
        expect_read(POSE + 12'h030, 32'h0200_0000, "FX default");
        expect_read(POSE + 12'h040, 32'h0080_0000, "IFX default");
        expect_read(STATUS, 32'd0, "STATUS default");
        expect_read(12'h020, 32'd0, "unlisted offset");
        axil_write(12'h020, 32'hFFFF_FFFF);
        expect_read(12'h020, 32'd0, "unlisted offset ignores writes");
        axil_write(CONFIDENCE, 32'hAABB_CCDD, 4'b0101);
        expect_read(CONFIDENCE, 32'h40BB_10DD, "CONFIDENCE byte strobes");
        axil_write(POSE + 12'h044, 32'h1234_5678, 4'b1000);
        expect_read(POSE + 12'h044, 32'h1280_0000, "IFY byte strobe");
        axil_write(FILTER, 32'(range_setting));
        axil_write(CONFIDENCE, confidence_setting);
        expect_read(FILTER, 32'(range_setting), "FILTER write");
        axil_write(COMMIT, 32'd0);
        expect_read(STATUS, 32'd0, "commit with bit 0 clear does nothing");
        expect_read(COMMIT, 32'd0, "COMMIT reads 0");

        // Write and read of one register in one cycle
        // arready answers arvalid a cycle later, so the read is offered first
        // and the write joins it in the cycle in which arready is up.
        @(negedge axil_clk_out);
        s_axil_araddr  = FILTER;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b1;
        @(posedge axil_clk_out);
        check(!s_axil_arready, "arready waits a cycle for arvalid");
        @(negedge axil_clk_out);
        s_axil_awaddr  = FILTER;
        s_axil_wdata   = 32'd1;
        s_axil_wstrb   = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b1;
        @(posedge axil_clk_out);
        check(s_axil_awready && s_axil_wready && s_axil_arready, "all three readies up together");
        @(negedge axil_clk_out);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        do @(posedge axil_clk_out); while (!s_axil_rvalid);
        check(s_axil_rdata == 32'(range_setting), "read in the write's cycle returns the old value");
        @(negedge axil_clk_out);
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        expect_read(FILTER, 32'd1, "write in the read's cycle lands");
        axil_write(FILTER, 32'(range_setting));

        // Poses: a realistic one, a moved one, and two of random bits
        identity = '{32'h4000_0000, 0, 0, 0, 32'h4000_0000, 0, 0, 0, 32'h4000_0000,
                     0, 0, 0, 32'h0200_0000, 32'h0200_0000, 32'h0200_0000, 32'h0200_0000,
                     32'h0080_0000, 32'h0080_0000};
        poses[0] = identity;
        poses[0][1]  = 32'h0010_0000;
        poses[0][3]  = 32'hFFF0_0000;
        poses[0][9]  = 32'h0003_8000;
        poses[0][11] = 32'hFFFE_4000;
        poses[0][14] = 32'h01F8_8000;
        for (int p = 1; p < 4; p++) begin
            for (int k = 0; k < 18; k++) poses[p][k] = $urandom;
        end

        // Interrupts
        axil_write(IRQ_ENABLE, 32'd2);
        expect_read(IRQ_ENABLE, 32'd2, "IRQ_ENABLE write");

        // Commit pose 0 and check the pending flag
        $display("smoke: commit and frame 1");
        write_pose(poses[0]);
        axil_write(COMMIT, 32'd1);
        expect_read(STATUS, 32'd1, "commit sets pending");

        // Frame 1: two tiles for each engine, pose 0, odd and even sample counts
        for (int e = 0; e < 6; e++) add_tile(e, 3 * e, e, e % 2, (e * 13) % 65, e == 0, 0);
        for (int e = 0; e < 6; e++) add_tile(e, 17 - e, 17 - 2 * e, 1, 64 - e, 0, 0);
        source_run = 1;

        // Wait until the first header has been taken
        wait (headers_sent > 0);
        repeat (200) @(posedge core_clk);
        expect_read(STATUS, 32'd0, "first header takes the pending pose");
        check(irq === 1'b1, "frame started raises irq");
        expect_read(IRQ_STATUS, 32'd3, "IRQ_STATUS after the first header");
        axil_write(IRQ_STATUS, 32'd2);
        expect_read(IRQ_STATUS, 32'd1, "IRQ_STATUS write one to clear");
        check(irq === 1'b0, "irq falls when its bit is cleared");

        // Commit pose 1 during frame 1, then write shadows that must not reach it
        write_pose(poses[1]);
        axil_write(COMMIT, 32'd1);
        for (int k = 0; k < 18; k += 5) axil_write(POSE + 12'(4 * k), 32'h5555_AAAA);
        expect_read(STATUS, 32'd1, "commit during a frame stays pending");

        // Frame 2: one tile for each engine, pose 1
        for (int e = 0; e < 6; e++) add_tile((e + 2) % 6, e + 5, 2 * e, 1, (7 * e + 1) % 65, e == 0, 1);
        bad_beats_to_send = 2;

        // Wait for all tiles
        wait (tiles_out == tile_engine.size());
        repeat (20) @(posedge core_clk);
        $display("smoke: %0d tiles through the stream", tiles_out);
        check_packets(0, tile_engine.size() - 1, "frames 1 and 2");
        expect_read(TILES_OUT, 32'(tile_engine.size()), "TILES_OUT");
        expect_read(STATUS, 32'd0, "frame 2 took the pose");
        value = 0;
        axil_read(IRQ_STATUS, value);
        check(value[2] === 1'b1, "bad destination sets IRQ_STATUS bit 2");
        check(stagger_faults == 0, $sformatf("dest_ready stagger, %0d faults", stagger_faults));
        check(credit_faults == 0, "engines never overrun");

        // Register reset alone: registers return to defaults, active pose stays
        $display("smoke: register reset alone");
        @(negedge axil_clk_out);
        axil_rst_n = 1'b0;
        edges_axil(3, 0);
        repeat (6) @(posedge axil_clk_out);
        @(negedge axil_clk_out);
        axil_rst_n = 1'b1;
        edges_axil(4, 1);
        expect_read(FILTER, 32'd3, "FILTER back to default after register reset");
        axil_write(FILTER, 32'(range_setting));
        axil_write(CONFIDENCE, confidence_setting);
        add_tile(4, 9, 9, 1, 9, 0, 1);
        wait (tiles_out == tile_engine.size());
        check_packets(0, tile_engine.size() - 1, "after register reset");

        // Core reset alone in mid-tile: registers stay, beats up to the next header dropped
        $display("smoke: core reset alone");
        write_pose(poses[2]);
        axil_write(COMMIT, 32'd1);
        add_tile(1, 2, 3, 0, 5, 1, 2);
        wait (sent_beats[tile_engine.size() - 1] > 100);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        edges = 0;
        do begin @(posedge core_clk); #0.1; edges++; end while ((s_axis_tready || s_axis_dest_ready != 6'd0) && edges < 6);
        check(edges <= 3, $sformatf("core readies fall within 3 edges, took %0d", edges));
        repeat (6) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        edges = 0;
        do begin @(posedge core_clk); #0.1; edges++; end while (!s_axis_tready && edges < 8);
        check(edges <= 4, $sformatf("core readies rise within 4 edges, took %0d", edges));
        expect_read(FILTER, 32'(range_setting), "registers keep values through a core reset");
        wait (sent_beats[tile_engine.size() - 1] == tile_beats(tile_engine.size() - 1));
        for (int e = 0; e < 6; e++) base[e] = received[e].size();
        add_tile(1, 4, 4, 1, 3, 0, 2);
        add_tile(3, 6, 1, 0, 0, 0, 2);
        wait (tiles_out == tile_engine.size() - 1);
        repeat (20) @(posedge core_clk);
        check_packets(tile_engine.size() - 2, tile_engine.size() - 1, "after core reset");

        // Commit in the cycle of the core's load, swept over a window
        $display("smoke: commit against the pose load");
        poses[3] = poses[2];
        poses[3][0] = poses[2][0] ^ 32'h0000_1234;
        poses[3][9] = poses[2][9] ^ 32'h0012_3400;
        for (int d = -12; d < 12; d++) begin
            int t;
            write_pose_part(poses[2]);
            axil_write(COMMIT, 32'd1);
            write_pose_part(poses[3]);
            fork
                begin
                    repeat (d < 0 ? -d : 0) @(posedge core_clk);
                    axil_write(COMMIT, 32'd1);
                end
                begin
                    repeat (d > 0 ? d : 0) @(posedge core_clk);
                    add_tile(0, d + 12, 5, 0, 2, 1, 2);
                end
            join
            t = tile_engine.size() - 1;
            wait (tiles_out == tile_engine.size() - 1);
            axil_read(STATUS, value);
            tile_pose[t] = value[0] ? 2 : 3;
            race_pending += value[0];
        end
        check_packets(tile_engine.size() - 24, tile_engine.size() - 1, "commit against the pose load");
        $display("smoke: the commit was still pending after %0d of 24 loads, %0d clears met a newer commit",
                 race_pending, race_hits);
        check(race_hits > 0, "a commit met the clear of an older load");
        check(tready_drops == 0, $sformatf("s_axis_tready never fell outside reset, %0d drops", tready_drops));

        // A header of the previous frame that reaches setup late
        $display("smoke: late header of the previous frame");
        for (int e = 0; e < 6; e++) base[e] = received[e].size();
        write_pose(poses[0]);
        axil_write(COMMIT, 32'd1);
        add_tile(5, 1, 2, 0, 4, 1, 0);
        late_first = tile_engine.size() - 1;
        add_tile(5, 2, 2, 0, 6, 0, 0);
        while (sent_beats[late_first] < tile_beats(late_first) - 3) @(posedge core_clk);
        credit_gap[5] = 64;
        while (sent_beats[late_first + 1] == 0) @(posedge core_clk);
        credit_gap[5] = -1;
        $display("smoke: engine 5 stopped with the last header of frame A in its buffer");
        do axil_read(STATUS, value); while (value[0]);
        write_pose(poses[1]);
        axil_write(COMMIT, 32'd1);
        add_tile(0, 3, 2, 0, 8, 1, 1);
        do axil_read(STATUS, value); while (value[0]);
        $display("smoke: frame B took its pose at setup");
        write_pose(poses[2]);
        axil_write(COMMIT, 32'd1);
        add_tile(1, 4, 2, 1, 1, 1, 2);
        while (sent_beats[late_first + 3] == 0) @(posedge core_clk);
        repeat (400) @(posedge core_clk);
        expect_read(STATUS, 32'd1, "frame C waits while a header of frame A is left");
        check(dut.u_distributor.engine[1].waiting_q === 1'b1, "header of frame C held from setup");
        credit_gap[5] = 0;
        wait (tiles_out == tile_engine.size() - 1);
        repeat (20) @(posedge core_clk);
        check_packets(late_first, late_first + 3, "late header of the previous frame");
        check(setup_order[setup_order.size() - 3] == 3 && setup_order[setup_order.size() - 2] == 2
              && setup_order[setup_order.size() - 1] == 4,
              $sformatf("setup order of the last three tiles: %0d %0d %0d", setup_order[setup_order.size() - 3],
                        setup_order[setup_order.size() - 2], setup_order[setup_order.size() - 1]));
        expect_read(STATUS, 32'd0, "frame C took its pose");
        check(stagger_faults == 0, $sformatf("dest_ready stagger, %0d faults", stagger_faults));
        check(kept_places > 0, $sformatf("an engine receiving a tile kept its place at a frame start, %0d cycles", kept_places));

        // NoC link
        $display("smoke: NoC link");
        noc_run = 1;
        repeat (150) @(posedge noc_clk);
        noc_run = 0;
        repeat (10) @(posedge noc_clk);
        check(noc_faults == 0, $sformatf("NoC latency, order and ready latency, %0d faults", noc_faults));
        check(noc_received > 50 && noc_sent.size() == 0, $sformatf("NoC delivered %0d beats", noc_received));

        // NoC reset alone
        @(negedge noc_clk);
        noc_rst_n = 1'b0;
        edges = 0;
        do begin @(posedge noc_clk); #0.1; edges++; end while (noc_in_ready && edges < 5);
        check(edges <= 3, $sformatf("noc_in_ready falls within 3 edges, took %0d", edges));
        repeat (6) @(posedge noc_clk);
        @(negedge noc_clk);
        noc_rst_n = 1'b1;
        edges = 0;
        do begin @(posedge noc_clk); #0.1; edges++; end while (!noc_in_ready && edges < 6);
        check(edges <= 4, $sformatf("noc_in_ready rises within 4 edges, took %0d", edges));

        // Setup cycles
        begin
            automatic int most = 0;
            automatic int least = 1 << 30;
            foreach (setup_cycles[n]) begin
                if (setup_cycles[n] > most) most = setup_cycles[n];
                if (setup_cycles[n] < least) least = setup_cycles[n];
            end
            $display("smoke: setup takes %0d cycles for a tile and %0d with the frame matrix", least, most);
        end

        $display("smoke: %0d passed, %0d failed", passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Register-side reset edges, counted on the forwarded clock
    task automatic edges_axil(input int limit, input bit rising);
        int count = 0;
        do begin
            @(posedge axil_clk_out);
            #0.1;
            count++;
        end while (((s_axil_awready | s_axil_wready | s_axil_arready) != rising) && count <= limit + 2);
        check(count <= limit, $sformatf("register readies %s within %0d edges, took %0d",
                                        rising ? "rise" : "fall", limit, count));
    endtask

    // Progress
    initial begin
        forever begin
            #100us;
            $display("smoke: %0t headers %0d, tiles out %0d, dest_ready %b", $time, headers_sent, tiles_out, s_axis_dest_ready);
        end
    end

    // Time limit
    initial begin
        #1ms;
        $display("FAIL: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
