module cordic (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               flush,
    input  wire               in_valid,
    input  wire signed [37:0] re,
    input  wire signed [37:0] im,
    input  wire [5:0]         floor_exp,
    input  wire [15:0]        carrier,
    output wire               out_valid,
    output wire [15:0]        phase,
    output wire               low
);

    localparam [191:0] ANGLES = {16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192};

    // magnitude and floor
    wire        negative = re[37];
    wire [37:0] re_magnitude = re ^ {38{negative}};
    wire [37:0] im_magnitude = im ^ {38{im[37]}};
    wire [36:0] magnitude = re_magnitude[36:0] | im_magnitude[36:0];

    reg [5:0] top_bit;
    integer b;
    always @* begin
        top_bit = 6'd0;
        for (b = 1; b < 37; b = b + 1)
            if (magnitude[b])
                top_bit = b[5:0];
    end

    wire       below_floor = (magnitude == 37'd0) || (top_bit < floor_exp);
    wire [5:0] excess = top_bit - 6'd16;
    wire [4:0] shift = (top_bit > 6'd16) ? excess[4:0] : 5'd0;

    // normalization and pre-rotation
    // for a negative re, re >>> shift is the inverse of re_magnitude >> shift, so turning the vector over only adds 1
    wire signed [37:0] im_turned = im ^ {38{negative}};
    wire [37:0]        x_shifted = re_magnitude >> shift;
    wire signed [37:0] y_shifted = im_turned >>> shift;
    wire [19:0]        x_start = {3'b000, x_shifted[16:0]} + {19'd0, negative};
    wire [19:0]        y_start = {{2{y_shifted[17]}}, y_shifted[17:0]} + {19'd0, negative};
    wire [15:0]        z_start = {carrier[15] ^ negative, carrier[14:0]};

    reg        valid_normalized;
    reg        low_normalized;
    reg [19:0] x_normalized;
    reg [19:0] y_normalized;
    reg [15:0] z_normalized;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_normalized <= 1'b0;
            low_normalized <= 1'b0;
            x_normalized <= 20'd0;
            y_normalized <= 20'd0;
            z_normalized <= 16'd0;
        end else begin
            valid_normalized <= in_valid && !flush;
            low_normalized <= below_floor;
            x_normalized <= x_start;
            y_normalized <= y_start;
            z_normalized <= z_start;
        end
    end

    // rotation pipeline
    wire [6:0]   valid_chain;
    wire [6:0]   low_chain;
    wire [119:0] x_chain;
    wire [119:0] y_chain;
    wire [111:0] z_chain;

    assign valid_chain[0] = valid_normalized;
    assign low_chain[0] = low_normalized;
    assign x_chain[19:0] = x_normalized;
    assign y_chain[19:0] = y_normalized;
    assign z_chain[15:0] = z_normalized;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : pair
            localparam integer FIRST = 2 * s;
            localparam integer SECOND = 2 * s + 1;
            localparam [15:0] FIRST_ANGLE = ANGLES[16 * FIRST +: 16];
            localparam [15:0] SECOND_ANGLE = ANGLES[16 * SECOND +: 16];

            wire signed [19:0] x = x_chain[20 * s +: 20];
            wire signed [19:0] y = y_chain[20 * s +: 20];
            wire [15:0]        z = z_chain[16 * s +: 16];
            wire               positive = ~y[19];

            // first iteration, x1 = x + x_term + !positive and y1 = y + y_term + positive
            wire signed [19:0] x_first_shift = x >>> FIRST;
            wire signed [19:0] y_first_shift = y >>> FIRST;
            wire signed [19:0] x_term = y_first_shift ^ {20{~positive}};
            wire signed [19:0] y_term = x_first_shift ^ {20{positive}};
            wire [19:0]        y_first = y + y_term + {19'd0, positive};
            wire               second_positive = ~y_first[19];

            // angle for both second directions
            wire [15:0] z_plus = z + (positive ? FIRST_ANGLE + SECOND_ANGLE : SECOND_ANGLE - FIRST_ANGLE);
            wire [15:0] z_minus = z + (positive ? FIRST_ANGLE - SECOND_ANGLE : 16'd0 - FIRST_ANGLE - SECOND_ANGLE);

            reg        valid_rotated;
            reg        low_rotated;
            reg [15:0] z_rotated;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid_rotated <= 1'b0;
                    low_rotated <= 1'b0;
                    z_rotated <= 16'd0;
                end else begin
                    valid_rotated <= valid_chain[s] && !flush;
                    low_rotated <= low_chain[s];
                    z_rotated <= second_positive ? z_plus : z_minus;
                end
            end

            assign valid_chain[s + 1] = valid_rotated;
            assign low_chain[s + 1] = low_rotated;
            assign z_chain[16 * (s + 1) +: 16] = z_rotated;

            // the last pair only turns the angle
            if (s < 5) begin : vector
                // x1 >>> SECOND is (x >>> SECOND) + (x_term >>> SECOND) plus the carry out of the dropped bits, likewise y1
                wire [SECOND:0] x_low = {1'b0, x[SECOND - 1:0]} + {1'b0, x_term[SECOND - 1:0]} + {{SECOND{1'b0}}, ~positive};
                wire [SECOND:0] y_low = {1'b0, y[SECOND - 1:0]} + {1'b0, y_term[SECOND - 1:0]} + {{SECOND{1'b0}}, positive};
                wire            x_carry = x_low[SECOND];
                wire            y_carry = y_low[SECOND];

                wire signed [19:0] x_second = x >>> SECOND;
                wire signed [19:0] y_second = y >>> SECOND;
                wire signed [19:0] x_term_second = x_term >>> SECOND;
                wire signed [19:0] y_term_second = y_term >>> SECOND;

                // second iteration for both directions, each one carry-save sum
                wire [19:0] x_plus = x + x_term + y_second + y_term_second + {19'd0, ~positive} + {19'd0, y_carry};
                wire [19:0] x_minus = x + x_term + ~y_second + ~y_term_second + {18'd0, ~positive, positive} + {19'd0, ~y_carry};
                wire [19:0] y_plus = y + y_term + ~x_second + ~x_term_second + {18'd0, positive, ~positive} + {19'd0, ~x_carry};
                wire [19:0] y_minus = y + y_term + x_second + x_term_second + {19'd0, positive} + {19'd0, x_carry};

                reg [19:0] x_rotated;
                reg [19:0] y_rotated;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        x_rotated <= 20'd0;
                        y_rotated <= 20'd0;
                    end else begin
                        x_rotated <= second_positive ? x_plus : x_minus;
                        y_rotated <= second_positive ? y_plus : y_minus;
                    end
                end

                assign x_chain[20 * (s + 1) +: 20] = x_rotated;
                assign y_chain[20 * (s + 1) +: 20] = y_rotated;
            end
        end
    endgenerate

    assign out_valid = valid_chain[6];
    assign low = low_chain[6];
    assign phase = z_chain[111:96];

endmodule
