// NoC link register stage

module dpe_noc_stage #(
    parameter WIDTH = 518
) (
    input  wire             noc_clk,
    input  wire             noc_ready_rst_n,
    input  wire             scan_en,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,

    input  wire             ready_in,
    output reg              ready_out
);

    // Logic reset of this stage
    // The register follows the stage's own copy of the ready stage by a
    // cycle, as the single logic stage of the reset unit did.
    reg noc_rst_n;

    always @(posedge noc_clk) begin
        noc_rst_n <= noc_ready_rst_n;
    end

    // Valid east
    always @(posedge noc_clk) begin
        if (!noc_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Data and user east, clocked only with a beat
    wire data_clk;

    cell_clock_gate u_data_gate (
        .clk         (noc_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_data <= in_data;
    end

    // Ready west
    always @(posedge noc_clk) begin
        ready_out <= ready_in;
    end

endmodule
