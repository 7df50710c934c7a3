module interpolator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        tap_valid,
    input  wire [63:0] tap_word,
    input  wire        sample_valid,
    input  wire        sample_first,
    input  wire [31:0] sample,
    output wire        y_valid,
    output wire        y_first,
    output wire        y_last,
    output wire [31:0] y
);

    reg  signed [15:0] tap0;
    reg  signed [15:0] tap1;
    reg  signed [15:0] tap2;
    reg  signed [15:0] tap3;
    reg         [4:0]  sample_count;
    wire        [4:0]  sample_index;

    // stage 1: four-sample window
    reg  signed [15:0] window_i0;
    reg  signed [15:0] window_i1;
    reg  signed [15:0] window_i2;
    reg  signed [15:0] window_i3;
    reg  signed [15:0] window_q0;
    reg  signed [15:0] window_q1;
    reg  signed [15:0] window_q2;
    reg  signed [15:0] window_q3;
    reg                window_valid;
    reg                window_first;
    reg                window_last;

    // stage 2: products
    reg  signed [31:0] product_i0;
    reg  signed [31:0] product_i1;
    reg  signed [31:0] product_i2;
    reg  signed [31:0] product_i3;
    reg  signed [31:0] product_q0;
    reg  signed [31:0] product_q1;
    reg  signed [31:0] product_q2;
    reg  signed [31:0] product_q3;
    reg                product_valid;
    reg                product_first;
    reg                product_last;

    // stage 3: sums with the rounding constant
    reg  signed [33:0] sum_i;
    reg  signed [33:0] sum_q;
    reg                sum_valid;
    reg                sum_first;
    reg                sum_last;
    wire        [19:0] shifted_i;
    wire        [19:0] shifted_q;

    // stage 4: saturated output
    reg         [15:0] out_i;
    reg         [15:0] out_q;
    reg                out_valid;
    reg                out_first;
    reg                out_last;

    always @(posedge clk) begin
        if (tap_valid) begin
            tap0 <= tap_word[15:0];
            tap1 <= tap_word[31:16];
            tap2 <= tap_word[47:32];
            tap3 <= tap_word[63:48];
        end
    end

    // a pass streams 19 samples and yields 16 outputs, from the fourth sample on
    assign sample_index = sample_first ? 5'd0 : sample_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 5'd0;
            window_valid <= 1'b0;
            window_first <= 1'b0;
            window_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
        end else if (flush) begin
            window_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (sample_valid) begin
                sample_count <= sample_index + 5'd1;
            end
            window_valid <= sample_valid & (sample_index >= 5'd3);
            window_first <= sample_valid & (sample_index == 5'd3);
            window_last <= sample_valid & (sample_index == 5'd18);
            product_valid <= window_valid;
            product_first <= window_first;
            product_last <= window_last;
            sum_valid <= product_valid;
            sum_first <= product_first;
            sum_last <= product_last;
            out_valid <= sum_valid;
            out_first <= sum_first;
            out_last <= sum_last;
        end
    end

    always @(posedge clk) begin
        if (sample_valid) begin
            window_i0 <= window_i1;
            window_i1 <= window_i2;
            window_i2 <= window_i3;
            window_i3 <= sample[15:0];
            window_q0 <= window_q1;
            window_q1 <= window_q2;
            window_q2 <= window_q3;
            window_q3 <= sample[31:16];
        end
        if (window_valid) begin
            product_i0 <= tap0 * window_i0;
            product_i1 <= tap1 * window_i1;
            product_i2 <= tap2 * window_i2;
            product_i3 <= tap3 * window_i3;
            product_q0 <= tap0 * window_q0;
            product_q1 <= tap1 * window_q1;
            product_q2 <= tap2 * window_q2;
            product_q3 <= tap3 * window_q3;
        end
        if (product_valid) begin
            sum_i <= wide(product_i0) + wide(product_i1) + wide(product_i2) + wide(product_i3) + 34'sd8192;
            sum_q <= wide(product_q0) + wide(product_q1) + wide(product_q2) + wide(product_q3) + 34'sd8192;
        end
        if (sum_valid) begin
            out_i <= saturate(shifted_i);
            out_q <= saturate(shifted_q);
        end
    end

    assign shifted_i = sum_i[33:14];
    assign shifted_q = sum_q[33:14];

    function signed [33:0] wide;
        input [31:0] value;
        begin
            wide = {{2{value[31]}}, value};
        end
    endfunction

    function [15:0] saturate;
        input [19:0] value;
        begin
            if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
                saturate = value[15:0];
            end else if (value[19]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    assign y_valid = out_valid;
    assign y_first = out_first;
    assign y_last = out_last;
    assign y = {out_q, out_i};

endmodule
