// Sample memory model

module fakeram7_64x28 (
    output reg  [27:0]  rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [27:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [27:0] mem [0:63];

    // Give X on the output after a write or an idle cycle, so that a consumer which
    // uses read data outside the cycle after a read fails in four-state simulation.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {28{1'bx}};
        end
    end

endmodule
