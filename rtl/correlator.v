module correlator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               flush,
    input  wire               y_valid,
    input  wire               y_first,
    input  wire               y_last,
    input  wire [31:0]        y,
    input  wire               r_valid,
    input  wire [31:0]        r,
    output wire               last_product,
    output wire               sum_valid,
    output wire signed [37:0] sum_re,
    output wire signed [37:0] sum_im
);

    // stage 1: operands
    reg  signed [15:0] y_i;
    reg  signed [15:0] y_q;
    reg  signed [15:0] r_i;
    reg  signed [15:0] r_q;
    reg                operand_valid;
    reg                operand_first;
    reg                operand_last;

    // stage 2: products
    reg  signed [31:0] product_ii;
    reg  signed [31:0] product_qq;
    reg  signed [31:0] product_qi;
    reg  signed [31:0] product_iq;
    reg                product_valid;
    reg                product_first;
    reg                product_last;

    // accumulation of y times the conjugate of r
    reg  signed [37:0] accumulator_re;
    reg  signed [37:0] accumulator_im;
    reg                accumulator_done;
    wire signed [37:0] base_re;
    wire signed [37:0] base_im;
    wire signed [37:0] wide_ii;
    wire signed [37:0] wide_qq;
    wire signed [37:0] wide_qi;
    wire signed [37:0] wide_iq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            accumulator_done <= 1'b0;
        end else if (flush) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            accumulator_done <= 1'b0;
        end else begin
            operand_valid <= y_valid;
            operand_first <= y_first;
            operand_last <= y_last;
            product_valid <= operand_valid;
            product_first <= operand_first;
            product_last <= operand_last;
            accumulator_done <= product_valid & product_last;
        end
    end

    always @(posedge clk) begin
        if (y_valid) begin
            y_i <= y[15:0];
            y_q <= y[31:16];
            r_i <= r[15:0];
            r_q <= r[31:16];
        end
        if (operand_valid) begin
            product_ii <= y_i * r_i;
            product_qq <= y_q * r_q;
            product_qi <= y_q * r_i;
            product_iq <= y_i * r_q;
        end
        if (product_valid) begin
            accumulator_re <= base_re + wide_ii + wide_qq;
            accumulator_im <= base_im + wide_qi - wide_iq;
        end
    end

    assign wide_ii = {{6{product_ii[31]}}, product_ii};
    assign wide_qq = {{6{product_qq[31]}}, product_qq};
    assign wide_qi = {{6{product_qi[31]}}, product_qi};
    assign wide_iq = {{6{product_iq[31]}}, product_iq};
    assign base_re = product_first ? 38'sd0 : accumulator_re;
    assign base_im = product_first ? 38'sd0 : accumulator_im;

    assign last_product = product_valid & product_last;
    assign sum_valid = accumulator_done;
    assign sum_re = accumulator_re;
    assign sum_im = accumulator_im;

`ifndef SYNTHESIS
    // the reference sample must arrive with its interpolated sample
    always @(posedge clk) begin
        if (rst_n && !flush) begin
            assert (y_valid == r_valid);
        end
    end
`endif

endmodule
