// Writes block vectors into the four vector banks and owns the banks' ports.
// Vectors arrive in block raster order, so the block position is counted from the
// row and frame ends, and row by goes to bank by mod 4 through a per-lane bit mask.
// Reads from vector_smooth pass through the same port registers, and their data
// is captured here.
module vector_store (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         restart,
    output logic         idle,

    input  logic         vec_valid,
    output logic         vec_ready,
    input  logic [15:0]  vec_data,
    input  logic         vec_row_last,
    input  logic         vec_frame_last,

    output logic         row_complete,
    output logic         row_complete_last,
    input  logic         row_released,
    input  logic [3:0]   smooth_read_select,
    input  logic [31:0]  smooth_read_address,
    output logic [255:0] smooth_read_data,

    output logic         vector0_select,
    output logic         vector0_write,
    output logic [7:0]   vector0_address,
    output logic [63:0]  vector0_write_data,
    output logic [63:0]  vector0_write_mask,
    input  logic [63:0]  vector0_read_data,

    output logic         vector1_select,
    output logic         vector1_write,
    output logic [7:0]   vector1_address,
    output logic [63:0]  vector1_write_data,
    output logic [63:0]  vector1_write_mask,
    input  logic [63:0]  vector1_read_data,

    output logic         vector2_select,
    output logic         vector2_write,
    output logic [7:0]   vector2_address,
    output logic [63:0]  vector2_write_data,
    output logic [63:0]  vector2_write_mask,
    input  logic [63:0]  vector2_read_data,

    output logic         vector3_select,
    output logic         vector3_write,
    output logic [7:0]   vector3_address,
    output logic [63:0]  vector3_write_data,
    output logic [63:0]  vector3_write_mask,
    input  logic [63:0]  vector3_read_data
);

    logic       accept;
    logic [5:0] column;
    logic [5:0] row;
    logic [1:0] rows_held;
    logic       row_end;

    // Row r+3 shares a bank with row r-1, which the smoothing of row r still
    // reads, so at most three rows may be written and not yet released.
    assign vec_ready = rows_held != 2'd3;
    assign accept = vec_valid && vec_ready;
    assign row_end = accept && vec_row_last;

    // Block position

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= 6'd0;
            row <= 6'd0;
            rows_held <= 2'd0;
            row_complete <= 1'b0;
            row_complete_last <= 1'b0;
        end else begin
            row_complete <= row_end;
            row_complete_last <= row_end && vec_frame_last;
            if (restart) begin
                column <= 6'd0;
                row <= 6'd0;
                rows_held <= 2'd0;
            end else begin
                rows_held <= rows_held + {1'b0, row_end} - {1'b0, row_released};
                if (accept) begin
                    column <= vec_row_last ? 6'd0 : column + 6'd1;
                end
                if (row_end) begin
                    row <= vec_frame_last ? 6'd0 : row + 6'd1;
                end
            end
        end
    end

    // Bank port registers. The select and write flops clear synchronously, like
    // every SRAM control flop, so a reset never changes them between clock edges.

    logic [3:0]  bank_select;
    logic [3:0]  bank_write;
    logic [7:0]  bank_address [4];
    logic [15:0] write_vector;
    logic [3:0]  write_lane;
    logic [63:0] bank_read_data [4];
    logic [63:0] captured [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_select <= 4'd0;
            bank_write <= 4'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                bank_select[k] <= (accept && row[1:0] == 2'(k)) || smooth_read_select[k];
                bank_write[k] <= accept && row[1:0] == 2'(k);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (accept && row[1:0] == 2'(k)) begin
                bank_address[k] <= {row[5:2], column[5:2]};
            end else if (smooth_read_select[k]) begin
                bank_address[k] <= smooth_read_address[8 * k +: 8];
            end
        end
        if (accept) begin
            write_vector <= vec_data;
            write_lane <= 4'd1 << column[1:0];
        end
    end

    assign vector0_select = bank_select[0];
    assign vector1_select = bank_select[1];
    assign vector2_select = bank_select[2];
    assign vector3_select = bank_select[3];

    assign vector0_write = bank_write[0];
    assign vector1_write = bank_write[1];
    assign vector2_write = bank_write[2];
    assign vector3_write = bank_write[3];

    assign vector0_address = bank_address[0];
    assign vector1_address = bank_address[1];
    assign vector2_address = bank_address[2];
    assign vector3_address = bank_address[3];

    assign vector0_write_data = {4{write_vector}};
    assign vector1_write_data = {4{write_vector}};
    assign vector2_write_data = {4{write_vector}};
    assign vector3_write_data = {4{write_vector}};

    assign vector0_write_mask = {{16{write_lane[3]}}, {16{write_lane[2]}}, {16{write_lane[1]}}, {16{write_lane[0]}}};
    assign vector1_write_mask = vector0_write_mask;
    assign vector2_write_mask = vector0_write_mask;
    assign vector3_write_mask = vector0_write_mask;

    // Read data capture

    assign bank_read_data[0] = vector0_read_data;
    assign bank_read_data[1] = vector1_read_data;
    assign bank_read_data[2] = vector2_read_data;
    assign bank_read_data[3] = vector3_read_data;

    // A bank's output changes only on a read, so the capture needs no enable
    // and no gate stands between the read data pin and its register.
    always_ff @(posedge clk) begin
        captured <= bank_read_data;
    end

    assign smooth_read_data = {captured[3], captured[2], captured[1], captured[0]};

    assign idle = bank_write == 4'd0 && !row_complete;

endmodule
