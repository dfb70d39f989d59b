// Weight register of the LMS loop, kept on its own so that timing reports find it.
module subtract_weight_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        hold,
    input  logic        reload,
    input  logic [15:0] reload_weight,
    input  logic [15:0] correction,
    output logic [15:0] weight
);

    logic signed [17:0] sum;
    logic [15:0]        updated;

    // Saturating update
    assign sum = $signed({2'b00, weight}) + $signed({{2{correction[15]}}, correction});

    always_comb begin
        if (sum[17]) begin
            updated = 16'd0;
        end else if (sum[16]) begin
            updated = 16'hFFFF;
        end else begin
            updated = sum[15:0];
        end
    end

    // Reload multiplexer, and the hold that keeps the weight between reloads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight <= 16'd0;
        end else if (reload) begin
            weight <= reload_weight;
        end else if (advance && !hold) begin
            weight <= updated;
        end
    end

endmodule
