module pass_through (
    input  wire         clk,
    input  wire         test_mode,
    input  wire [255:0] in_data,
    input  wire         in_valid,
    output wire [255:0] out_data,
    output wire         out_valid
);

    reg          first_valid;
    reg          second_valid;
    reg  [255:0] first_data;
    reg  [255:0] second_data;
    wire         first_clk;
    wire         second_clk;

    // valid stages, free running and without reset
    always @(posedge clk) begin
        first_valid <= in_valid;
        second_valid <= first_valid;
    end

    // data stages, loaded only with their valid
    clock_gate u_first_gate (
        .clk(clk),
        .enable(in_valid),
        .test_mode(test_mode),
        .gated_clk(first_clk)
    );

    clock_gate u_second_gate (
        .clk(clk),
        .enable(first_valid),
        .test_mode(test_mode),
        .gated_clk(second_clk)
    );

    always @(posedge first_clk) begin
        first_data <= in_data;
    end

    always @(posedge second_clk) begin
        second_data <= first_data;
    end

    assign out_data = second_data;
    assign out_valid = second_valid;

endmodule
