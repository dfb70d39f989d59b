// Assertion and release both reach the logic on a clock edge, so a reset of
// this domain never changes a flip-flop inside another domain's setup window.
// In test mode the pin passes straight through, so shifting never clears.
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= reset_n_in;
        second_stage <= first_stage;
    end

    reset_bypass u_bypass (
        .functional_reset_n(second_stage),
        .pin_reset_n       (reset_n_in),
        .test_mode         (test_mode),
        .reset_n           (reset_n_out)
    );

endmodule
