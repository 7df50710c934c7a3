module lag_update (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               flush,
    input  wire [15:0]        theta,
    input  wire signed [15:0] lag,
    output wire [15:0]        carrier,
    input  wire               in_valid,
    input  wire [15:0]        phase,
    input  wire               low,
    input  wire [2:0]         pass,
    input  wire [15:0]        gain,
    input  wire [15:0]        threshold,
    input  wire [14:0]        limit,
    output wire               out_valid,
    output wire signed [15:0] next_lag,
    output wire               converged,
    output wire               window_done
);

    // shared multiplier
    // the step product takes the multiplier in the cycle of in_valid, and the carrier register holds in that cycle
    wire [15:0]        factor = in_valid ? gain : theta;
    wire signed [15:0] operand = in_valid ? phase : lag;
    wire signed [32:0] product = $signed({1'b0, factor}) * operand;

    reg [15:0] carrier_term;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            carrier_term <= 16'd0;
        else if (!in_valid)
            carrier_term <= product[25:10];
    end

    assign carrier = carrier_term;

    // step
    wire [16:0] phase_size = phase[15] ? 17'd0 - {phase[15], phase} : {1'b0, phase};

    reg               step_valid;
    reg signed [19:0] step;
    reg [2:0]         step_pass;
    reg               step_low;
    reg               step_within;
    reg [14:0]        step_limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step <= 20'd0;
            step_pass <= 3'd0;
            step_low <= 1'b0;
            step_within <= 1'b0;
            step_limit <= 15'd0;
        end else begin
            step_valid <= in_valid && !flush;
            step <= product[31:12];
            step_pass <= pass;
            step_low <= low;
            step_within <= phase_size < {1'b0, threshold};
            step_limit <= limit;
        end
    end

    // lag minus step
    wire signed [20:0] lag_wide = {{5{lag[15]}}, lag};
    wire signed [20:0] step_wide = {step[19], step};

    reg               moved_valid;
    reg signed [20:0] moved;
    reg [2:0]         moved_pass;
    reg               moved_low;
    reg               moved_within;
    reg [14:0]        moved_limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            moved_valid <= 1'b0;
            moved <= 21'd0;
            moved_pass <= 3'd0;
            moved_low <= 1'b0;
            moved_within <= 1'b0;
            moved_limit <= 15'd0;
        end else begin
            moved_valid <= step_valid && !flush;
            moved <= lag_wide - step_wide;
            moved_pass <= step_pass;
            moved_low <= step_low;
            moved_within <= step_within;
            moved_limit <= step_limit;
        end
    end

    // clamp and decision
    wire signed [20:0] upper = {6'd0, moved_limit};
    wire signed [20:0] lower = -upper;
    wire signed [15:0] clamped = (moved > upper) ? upper[15:0] : (moved < lower) ? lower[15:0] : moved[15:0];

    reg               result_valid;
    reg signed [15:0] result_lag;
    reg               result_converged;
    reg               result_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_lag <= 16'd0;
            result_converged <= 1'b0;
            result_done <= 1'b0;
        end else begin
            result_valid <= moved_valid && !flush;
            result_lag <= moved_low ? lag : clamped;
            result_converged <= !moved_low && moved_within;
            result_done <= moved_low || moved_within || moved_pass == 3'd4;
        end
    end

    assign out_valid = result_valid;
    assign next_lag = result_lag;
    assign converged = result_converged;
    assign window_done = result_done;

endmodule
