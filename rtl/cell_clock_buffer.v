// Clock buffer wrapper

module cell_clock_buffer (
    input  wire clk,
    output wire buffered_clk
);

    BUFx4_ASAP7_75t_R u_cell (
        .A (clk),
        .Y (buffered_clk)
    );

endmodule
