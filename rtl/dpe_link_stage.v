// Engine link register stage

module dpe_link_stage (
    input  wire        core_clk,
    input  wire        core_ready_rst_n,
    input  wire        scan_en,
    output wire        engine_rst_n,

    input  wire        dist_valid_in,
    input  wire [63:0] dist_data_in,
    input  wire        dist_last_in,
    output reg         dist_valid_out,
    output reg  [63:0] dist_data_out,
    output reg         dist_last_out,

    input  wire        dist_credit_in,
    output reg         dist_credit_out,

    input  wire        coll_valid_in,
    input  wire [63:0] coll_data_in,
    input  wire        coll_last_in,
    output reg         coll_valid_out,
    output reg  [63:0] coll_data_out,
    output reg         coll_last_out,

    input  wire        coll_credit_in,
    output reg         coll_credit_out
);

    // Logic resets of this stage
    // Each side follows the link's own copy of the ready stage by a cycle, as
    // the logic stage of the reset unit does, so the edges are those of
    // core_logic_rst_n. The engine and the distributor output register take
    // the distributor side.
    reg dist_rst_n;
    reg coll_rst_n;

    always @(posedge core_clk) begin
        dist_rst_n <= core_ready_rst_n;
        coll_rst_n <= core_ready_rst_n;
    end

    assign engine_rst_n = dist_rst_n;

    // Distributor valid and credit
    always @(posedge core_clk) begin
        if (!dist_rst_n) begin
            dist_valid_out  <= 1'b0;
            dist_credit_out <= 1'b0;
        end else begin
            dist_valid_out  <= dist_valid_in;
            dist_credit_out <= dist_credit_in;
        end
    end

    // Collector valid and credit
    always @(posedge core_clk) begin
        if (!coll_rst_n) begin
            coll_valid_out  <= 1'b0;
            coll_credit_out <= 1'b0;
        end else begin
            coll_valid_out  <= coll_valid_in;
            coll_credit_out <= coll_credit_in;
        end
    end

    // Distributor beats
    wire dist_clk;

    cell_clock_gate u_dist_gate (
        .clk         (core_clk),
        .enable      (dist_valid_in),
        .test_enable (scan_en),
        .gated_clk   (dist_clk)
    );

    always @(posedge dist_clk) begin
        dist_data_out <= dist_data_in;
        dist_last_out <= dist_last_in;
    end

    // Collector beats
    wire coll_clk;

    cell_clock_gate u_coll_gate (
        .clk         (core_clk),
        .enable      (coll_valid_in),
        .test_enable (scan_en),
        .gated_clk   (coll_clk)
    );

    always @(posedge coll_clk) begin
        coll_data_out <= coll_data_in;
        coll_last_out <= coll_last_in;
    end

endmodule
