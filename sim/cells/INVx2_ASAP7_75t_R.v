// Inverter cell model

module INVx2_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule
