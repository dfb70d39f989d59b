// One mux cell in the reset path, so that the select and an arm turning
// together cannot glitch a reset. The select is test_mode, static in use.
module reset_bypass (
    input  logic functional_reset_n,
    input  logic pin_reset_n,
    input  logic test_mode,
    output logic reset_n
);

    sg13g2_mux2_1 u_cell (
        .A0(functional_reset_n),
        .A1(pin_reset_n),
        .S (test_mode),
        .X (reset_n)
    );

endmodule
