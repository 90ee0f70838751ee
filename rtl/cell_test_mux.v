// Test bypass multiplexer wrapper

module cell_test_mux (
    input  wire functional,
    input  wire test,
    input  wire test_mode,
    output wire muxed
);

    wire test_mode_n;

    // An AND-OR cell stands in for the multiplexer, as the kit has none. As a
    // cell of its own it keeps the functional input the only path while
    // test_mode is 0, where synthesis may add a consensus term from the test
    // input.
    INVx2_ASAP7_75t_R u_select_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (test),
        .A2 (test_mode),
        .B1 (functional),
        .B2 (test_mode_n),
        .Y  (muxed)
    );

endmodule
