// Assertion and release both reach the logic on a clock edge, so a reset of
// this domain never changes a flip-flop inside another domain's setup window.
// level_n_out is the synchronised level, from the second stage. reset_n_out
// resets this domain's logic HOLD_STAGES edges later, so that a reader of the
// level in a slower clock domain sees a reset before the logic enters it, and
// leaves it only after the logic has.
// In test mode the pin passes straight through to reset_n_out, so shifting
// never clears. The level feeds only synchronous logic and needs no bypass.
module reset_sync #(
    parameter int HOLD_STAGES = 0
) (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic level_n_out,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;
    logic functional_reset_n;

    always_ff @(posedge clk) begin
        first_stage <= reset_n_in;
        second_stage <= first_stage;
    end

    assign level_n_out = second_stage;

    if (HOLD_STAGES == 0) begin : g_direct
        assign functional_reset_n = second_stage;
    end else begin : g_hold
        logic [HOLD_STAGES-1:0] hold_stage;

        always_ff @(posedge clk) begin
            hold_stage[0] <= second_stage;
            for (int i = 1; i < HOLD_STAGES; i++) begin
                hold_stage[i] <= hold_stage[i - 1];
            end
        end

        assign functional_reset_n = hold_stage[HOLD_STAGES-1];
    end

    reset_bypass u_bypass (
        .functional_reset_n(functional_reset_n),
        .pin_reset_n       (reset_n_in),
        .test_mode         (test_mode),
        .reset_n           (reset_n_out)
    );

endmodule
