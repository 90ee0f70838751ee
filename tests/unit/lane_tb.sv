// Lane unit testbench

`timescale 1ns / 1ps

module lane_tb;

    parameter LANES = 2;

    localparam LATENCY = 10;
    localparam PIXELS  = 96 * 96;
    localparam GROUPS  = PIXELS / LANES;

    reg clk = 1'b0;
    always #0.5 clk = !clk;

    reg         rst_n = 1'b0;
    reg         tile_start = 1'b0;
    reg  [31:0] ray_params [0:8];
    reg  [47:0] translation [0:2];
    reg         advance = 1'b0;
    reg  [16*LANES-1:0] pixel_depth = '0;

    wire [LANES-1:0]    splat_valid;
    wire [6*LANES-1:0]  splat_x;
    wire [6*LANES-1:0]  splat_y;
    wire [16*LANES-1:0] splat_depth;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            eng_lane #(
                .LANE  (lane),
                .LANES (LANES)
            ) u_lane (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (1'b0),
                .tile_start  (tile_start),
                .a0x         (ray_params[0]),
                .a0y         (ray_params[1]),
                .a0z         (ray_params[2]),
                .dux         (ray_params[3]),
                .duy         (ray_params[4]),
                .duz         (ray_params[5]),
                .dvx         (ray_params[6]),
                .dvy         (ray_params[7]),
                .dvz         (ray_params[8]),
                .ttx         (translation[0]),
                .tty         (translation[1]),
                .ttz         (translation[2]),
                .advance     (advance),
                .pixel_depth (pixel_depth[16*lane +: 16]),
                .splat_valid (splat_valid[lane]),
                .splat_x     (splat_x[6*lane +: 6]),
                .splat_y     (splat_y[6*lane +: 6]),
                .splat_depth (splat_depth[16*lane +: 16])
            );
        end
    endgenerate

    reg  [47:0] params_file [0:11];
    reg  [15:0] depths [0:PIXELS-1];
    reg  [31:0] expected [0:PIXELS-1];
    integer     case_count;
    integer     passed = 0;
    integer     failed = 0;
    integer     errors;
    integer     splats;

    // Group index taken in each of the last LATENCY cycles, -1 for none
    integer     taken [0:LATENCY];

    task automatic check_outputs;
        integer group;
        integer lane_index;
        integer pixel;
        reg [31:0] want;
        group = taken[LATENCY - 1];
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (group < 0) begin
                want = 32'd0;
            end else begin
                pixel = group * LANES + lane_index;
                want  = expected[pixel];
            end
            if (splat_valid[lane_index] !== want[28]) begin
                errors = errors + 1;
                if (errors <= 5) begin
                    $display("  group %0d lane %0d: splat_valid %b, expected %b", group, lane_index,
                             splat_valid[lane_index], want[28]);
                end
            end else if (want[28]) begin
                splats = splats + 1;
                if (splat_x[6*lane_index +: 6] !== want[27:22] || splat_y[6*lane_index +: 6] !== want[21:16]
                        || splat_depth[16*lane_index +: 16] !== want[15:0]) begin
                    errors = errors + 1;
                    if (errors <= 5) begin
                        $display("  pixel %0d: got x %0d y %0d z %0d, expected x %0d y %0d z %0d", pixel,
                                 splat_x[6*lane_index +: 6], splat_y[6*lane_index +: 6],
                                 splat_depth[16*lane_index +: 16], want[27:22], want[21:16], want[15:0]);
                    end
                end
            end
        end
    endtask

    task automatic shift_taken(input integer group);
        integer index;
        for (index = LATENCY; index > 0; index = index - 1) begin
            taken[index] = taken[index - 1];
        end
        taken[0] = group;
    endtask

    string folder;
    string name;
    integer index;
    integer group;
    integer lane_index;
    integer seed;
    integer gap_percent;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) folder = ".";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        $readmemh({folder, "/cases.txt"}, params_file, 0, 0);
        case_count = params_file[0];
        for (index = 0; index <= LATENCY; index = index + 1) taken[index] = -1;
        for (index = 0; index < 9; index = index + 1) ray_params[index] = 32'd0;
        for (index = 0; index < 3; index = index + 1) translation[index] = 48'd0;

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        $display("lane test, LANES = %0d, latency %0d, %0d cases", LANES, LATENCY, case_count);

        for (index = 0; index < case_count; index = index + 1) begin
            $sformat(name, "%s/lane_params_%0d.hex", folder, index);
            $readmemh(name, params_file);
            $sformat(name, "%s/lane_depth_%0d.hex", folder, index);
            $readmemh(name, depths);
            $sformat(name, "%s/lane_expect_%0d.hex", folder, index);
            $readmemh(name, expected);
            errors = 0;
            splats = 0;
            gap_percent = (index % 3) * 30;

            // Load the parameters with the start pulse
            @(negedge clk);
            check_outputs();
            shift_taken(-1);
            for (lane_index = 0; lane_index < 9; lane_index = lane_index + 1) begin
                ray_params[lane_index] = params_file[lane_index][31:0];
            end
            for (lane_index = 0; lane_index < 3; lane_index = lane_index + 1) begin
                translation[lane_index] = params_file[9 + lane_index];
            end
            tile_start = 1'b1;
            advance    = 1'b0;

            // Feed the window with random gaps, then let the pipeline drain
            group = 0;
            do begin
                @(negedge clk);
                check_outputs();
                tile_start = 1'b0;
                if (group < GROUPS && ($urandom(seed) % 100) >= gap_percent) begin
                    advance = 1'b1;
                    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                        pixel_depth[16*lane_index +: 16] = depths[group * LANES + lane_index];
                    end
                    shift_taken(group);
                    group = group + 1;
                end else begin
                    advance     = 1'b0;
                    pixel_depth = {(16*LANES){1'bx}};
                    shift_taken(-1);
                end
                seed = seed + 1;
            end while (group < GROUPS || !no_pending());
            advance = 1'b0;

            if (errors == 0) begin
                passed = passed + 1;
                $display("case %0d: pass, %0d pixels splatted", index, splats);
            end else begin
                failed = failed + 1;
                $display("case %0d: FAIL, %0d mismatches", index, errors);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    function automatic bit no_pending;
        integer slot;
        no_pending = 1'b1;
        for (slot = 0; slot <= LATENCY; slot = slot + 1) begin
            if (taken[slot] >= 0) no_pending = 1'b0;
        end
    endfunction

endmodule
