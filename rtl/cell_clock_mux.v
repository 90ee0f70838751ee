// Clock multiplexer wrapper

module cell_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire muxed_clk
);

    wire select_n;

    // The kit has no multiplexer cell, so an AND-OR cell with an inverted
    // select stands in. The select is static in use, so no glitch guard is
    // needed.
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (muxed_clk)
    );

endmodule
