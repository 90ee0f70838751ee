// Two-flop synchronizer

module cell_sync2 (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1_q;
    reg stage2_q;

    // The first stage may go metastable, so it stays off the scan chains.
    always @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
    end

    assign q = stage2_q;

endmodule
