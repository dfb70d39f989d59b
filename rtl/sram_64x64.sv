// Single-port SRAM, read data one cycle after the read. A_DLY is tied high
// and the BIST port is tied off, as the macro's datasheet asks. A_REN stays
// low while the macro is not selected, because the macro's typical model
// charges 0.31 pJ on every clock edge with A_REN high, selected or not.
module sram_64x64 (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (select),
        .A_WEN      (write),
        .A_REN      (select && !write),
        .A_ADDR     (address),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       (write_mask),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR('0),
        .A_BIST_DIN ('0),
        .A_BIST_BM  ('0)
    );

endmodule
