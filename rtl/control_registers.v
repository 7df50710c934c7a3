module control_registers #(
    parameter ENGINES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  bridge_reset_seen,
    input  wire                  request,
    input  wire [11:0]           request_addr,
    input  wire [31:0]           request_wdata,
    input  wire                  request_write,
    output reg                   acknowledge,
    output reg                   idle,
    output reg  [31:0]           answer_data,
    output reg                   answer_error,
    output reg  [15:0]           theta,
    output reg  [15:0]           gain,
    output reg  [15:0]           threshold,
    output reg  [14:0]           limit,
    output reg  [5:0]            floor_exp,
    output reg  [ENGINES-1:0]    tap_req,
    output reg                   tap_write,
    output wire [5:0]            tap_addr,
    output wire [63:0]           tap_wdata,
    input  wire [ENGINES-1:0]    tap_ack,
    input  wire [64*ENGINES-1:0] readback,
    input  wire                  line_error,
    input  wire                  no_reference,
    input  wire [15:0]           lines_accepted,
    input  wire [15:0]           lines_dropped,
    input  wire                  bist_active,
    input  wire                  taps_invalidate,
    input  wire                  busy,
    output reg                   taps_reload
);

    localparam WAIT_LOW = 3'd0;
    localparam IDLE = 3'd1;
    localparam DECODE = 3'd2;
    localparam EXECUTE = 3'd3;
    localparam TAP = 3'd4;
    localparam ANSWER = 3'd5;

    localparam [7:0] ENGINE_COUNT = ENGINES;
    localparam [31:0] IDENTITY = {16'h5DE0, 8'h01, ENGINE_COUNT};

    localparam [9:0] WORD_ID = 10'd0;
    localparam [9:0] WORD_STATUS = 10'd1;
    localparam [9:0] WORD_THETA = 10'd2;
    localparam [9:0] WORD_GAIN = 10'd3;
    localparam [9:0] WORD_THRESHOLD = 10'd4;
    localparam [9:0] WORD_LIMIT = 10'd5;
    localparam [9:0] WORD_FLOOR = 10'd6;
    localparam [9:0] WORD_TAP_ADDR = 10'd8;
    localparam [9:0] WORD_TAP_LO = 10'd9;
    localparam [9:0] WORD_TAP_HI = 10'd10;
    localparam [9:0] WORD_LINES = 10'd11;

    reg  [2:0]         state;
    reg  [11:0]        command_addr;
    reg  [31:0]        command_data;
    reg                command_write;
    reg                line_error_flag;
    reg                no_reference_flag;
    reg  [5:0]         tap_phase;
    reg  [2:0]         tap_engine;
    reg  [31:0]        tap_low;
    reg  [31:0]        tap_high;
    reg  [ENGINES-1:0] tap_seen;
    reg  [ENGINES-1:0] tap_ack_last;
    reg  [63:0]        read_word_last;
    reg  [31:0]        register_value;
    reg                refused;
    reg                bank_access;
    wire               request_seen;
    wire               bridge_cleared;
    reg                bridge_cleared_last;
    wire [9:0]         word;
    wire               known;
    wire               read_only;
    wire               tap_word;
    wire               refusal;
    wire               bank_word;
    wire               status_write;
    wire [2:0]         read_engine;
    wire [63:0]        read_word;
    wire [511:0]       read_words;
    wire [ENGINES-1:0] tap_done;
    wire               tap_complete;

    // reset high, so that a request is only taken after it has really been low
    sync_cell #(
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_seen)
    );

    // the bridge's flag passes one flop more than request, so request_seen
    // already shows the request that the bridge cleared when it saw the reset
    sync_cell u_bridge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(bridge_reset_seen),
        .q(bridge_cleared)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_cleared_last <= 1'b0;
        end else begin
            bridge_cleared_last <= bridge_cleared;
        end
    end

    // decode of the copied access
    assign word = command_addr[11:2];
    assign known = (command_addr[1:0] == 2'b00) && (word <= WORD_LINES) && (word != 10'd7);
    assign read_only = (word == WORD_ID) || (word == WORD_LINES);
    assign tap_word = (word == WORD_TAP_LO) || (word == WORD_TAP_HI);
    assign refusal = !known || (command_write && read_only) || (tap_word && bist_active);
    assign bank_word = command_write ? (word == WORD_TAP_HI) : (word == WORD_TAP_LO);
    assign status_write = (state == EXECUTE) && !refused && command_write && (word == WORD_STATUS);

    always @(*) begin
        case (word)
            WORD_ID: register_value = IDENTITY;
            WORD_STATUS: register_value = {27'd0, busy, bist_active, no_reference_flag, line_error_flag, taps_reload};
            WORD_THETA: register_value = {16'd0, theta};
            WORD_GAIN: register_value = {16'd0, gain};
            WORD_THRESHOLD: register_value = {16'd0, threshold};
            WORD_LIMIT: register_value = {17'd0, limit};
            WORD_FLOOR: register_value = {26'd0, floor_exp};
            WORD_TAP_ADDR: register_value = {21'd0, tap_engine, 2'd0, tap_phase};
            WORD_TAP_HI: register_value = tap_high;
            WORD_LINES: register_value = {lines_dropped, lines_accepted};
            default: register_value = 32'd0;
        endcase
    end

    // tap bank port, held stable while tap_req is high
    assign tap_addr = tap_phase;
    assign tap_wdata = {command_data, tap_low};
    assign read_engine = (tap_engine < ENGINES) ? tap_engine : 3'd0;
    assign read_words = {{(8 - ENGINES){64'd0}}, readback};
    assign read_word = read_words[64*read_engine +: 64];
    assign tap_done = (tap_seen | tap_ack_last) & tap_req;
    assign tap_complete = (state == TAP) && !bist_active && (tap_done == tap_req);

    // the engines' answers are registered here, they come from across the die
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_ack_last <= {ENGINES{1'b0}};
            read_word_last <= 64'd0;
        end else begin
            tap_ack_last <= tap_ack;
            read_word_last <= read_word;
        end
    end

    // status flags, a set wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_error_flag <= 1'b0;
            no_reference_flag <= 1'b0;
            taps_reload <= 1'b1;
        end else begin
            line_error_flag <= line_error || (line_error_flag && !(status_write && command_data[1]));
            no_reference_flag <= no_reference || (no_reference_flag && !(status_write && command_data[2]));

            if (taps_invalidate) begin
                taps_reload <= 1'b1;
            end else if (tap_complete && tap_write && (tap_phase == 6'd63)) begin
                taps_reload <= 1'b0;
            end
        end
    end

    // the answer has no reset: after a core reset the bridge may still take
    // it on the edges before it sees the reset, and the core holds it until
    // then in WAIT_LOW
    always @(posedge clk) begin
        case (state)
            DECODE: begin
                answer_data <= (command_write || refusal) ? 32'd0 : register_value;
            end

            EXECUTE: begin
                if (refused) begin
                    answer_error <= 1'b1;
                end else if (!bank_access) begin
                    answer_error <= 1'b0;
                end
            end

            TAP: begin
                if (bist_active) begin
                    answer_error <= 1'b1;
                    answer_data <= 32'd0;
                end else if (tap_complete) begin
                    answer_error <= 1'b0;
                    answer_data <= tap_write ? 32'd0 : read_word_last[31:0];
                end
            end

            default: begin
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT_LOW;
            command_addr <= 12'd0;
            command_data <= 32'd0;
            command_write <= 1'b0;
            acknowledge <= 1'b0;
            refused <= 1'b0;
            bank_access <= 1'b0;
            theta <= 16'd0;
            gain <= 16'd0;
            threshold <= 16'd0;
            limit <= 15'h7FFF;
            floor_exp <= 6'd0;
            tap_phase <= 6'd0;
            tap_engine <= 3'd0;
            tap_low <= 32'd0;
            tap_high <= 32'd0;
            tap_req <= {ENGINES{1'b0}};
            tap_write <= 1'b0;
            tap_seen <= {ENGINES{1'b0}};
            idle <= 1'b0;
        end else begin
            idle <= (state == IDLE) && !acknowledge;

            case (state)
                // no request is taken before the bridge has seen the reset,
                // which ends every access that it started before
                WAIT_LOW: begin
                    if (bridge_cleared_last) begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (request_seen) begin
                        command_addr <= request_addr;
                        command_data <= request_wdata;
                        command_write <= request_write;
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    refused <= refusal;
                    bank_access <= bank_word;
                    state <= EXECUTE;
                end

                EXECUTE: begin
                    if (refused) begin
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                    end else if (bank_access) begin
                        tap_write <= command_write;
                        tap_req <= command_write ? {ENGINES{1'b1}} : ({{(ENGINES-1){1'b0}}, 1'b1} << read_engine);
                        tap_seen <= {ENGINES{1'b0}};
                        state <= TAP;
                    end else begin
                        acknowledge <= 1'b1;
                        state <= ANSWER;

                        if (command_write) begin
                            case (word)
                                WORD_THETA: theta <= command_data[15:0];
                                WORD_GAIN: gain <= command_data[15:0];
                                WORD_THRESHOLD: threshold <= command_data[15:0];
                                WORD_LIMIT: limit <= command_data[14:0];
                                WORD_FLOOR: floor_exp <= command_data[5:0];
                                WORD_TAP_ADDR: begin
                                    tap_phase <= command_data[5:0];
                                    tap_engine <= command_data[10:8];
                                end
                                WORD_TAP_LO: tap_low <= command_data;
                                default: begin
                                end
                            endcase
                        end else if (word == WORD_TAP_HI) begin
                            tap_phase <= tap_phase + 6'd1;
                        end
                    end
                end

                // bank access, every engine in tap_req must answer once
                TAP: begin
                    if (bist_active) begin
                        tap_req <= {ENGINES{1'b0}};
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                    end else if (tap_complete) begin
                        tap_req <= {ENGINES{1'b0}};
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                        tap_phase <= tap_write ? tap_phase + 6'd1 : tap_phase;

                        if (tap_write) begin
                            tap_high <= command_data;
                        end else begin
                            tap_low <= read_word_last[31:0];
                            tap_high <= read_word_last[63:32];
                        end
                    end else begin
                        tap_seen <= tap_done;
                    end
                end

                default: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
