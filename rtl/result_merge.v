module result_merge #(
    parameter ENGINES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [ENGINES-1:0]    res_valid,
    output wire [ENGINES-1:0]    res_ready,
    input  wire [32*ENGINES-1:0] res_data,
    input  wire [ENGINES-1:0]    res_last,
    output reg                   res_clear,
    output reg  [31:0]           result_tdata,
    output reg                   result_tvalid,
    output reg                   result_tlast,
    input  wire                  result_tready,
    input  wire                  close_request,
    output wire                  close_done,
    output wire                  busy
);

    localparam RUN = 2'd0;
    localparam CLOSE = 2'd1;
    localparam CLEAR = 2'd2;
    localparam DONE = 2'd3;

    reg  [1:0]  phase;
    reg  [2:0]  pointer;
    reg         stage_valid;
    reg  [31:0] stage_data;
    reg         stage_last;
    reg         line_open;
    reg  [7:0]  open_tag;
    reg  [2:0]  next_window;
    wire        out_free;
    wire        fetch_allowed;
    wire        fetch;
    wire [31:0] head_data;
    wire        head_last;
    wire [31:0] closing_beat;
    wire [7:0]  valid_by_engine;
    wire [7:0]  last_by_engine;
    wire [255:0] data_by_engine;

    assign out_free = !result_tvalid || result_tready;

    // one beat is taken from the engine whose turn it is into the stage
    // register, so result_tready never reaches an engine
    assign fetch_allowed = (phase == RUN) && !close_request && !stage_valid;
    assign res_ready = fetch_allowed ? ({{(ENGINES-1){1'b0}}, 1'b1} << pointer) : {ENGINES{1'b0}};
    assign valid_by_engine = {{(8-ENGINES){1'b0}}, res_valid};
    assign last_by_engine = {{(8-ENGINES){1'b0}}, res_last};
    assign data_by_engine = {{(256-32*ENGINES){1'b0}}, res_data};
    assign fetch = fetch_allowed && valid_by_engine[pointer];
    assign head_data = data_by_engine[32*pointer +: 32];
    assign head_last = last_by_engine[pointer];

    // lag 0, passes 0, converged 0, low 0
    assign closing_beat = {open_tag, 5'd0, next_window, 16'd0};
    assign close_done = (phase == DONE);
    assign busy = result_tvalid || stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= RUN;
            pointer <= 3'd0;
            stage_valid <= 1'b0;
            stage_data <= 32'd0;
            stage_last <= 1'b0;
            line_open <= 1'b0;
            open_tag <= 8'd0;
            next_window <= 3'd0;
            res_clear <= 1'b0;
            result_tdata <= 32'd0;
            result_tvalid <= 1'b0;
            result_tlast <= 1'b0;
        end else begin
            res_clear <= 1'b0;

            if (fetch) begin
                stage_valid <= 1'b1;
                stage_data <= head_data;
                stage_last <= head_last;

                if (head_last) begin
                    pointer <= (pointer == ENGINES - 1) ? 3'd0 : pointer + 3'd1;
                end
            end

            case (phase)
                RUN: begin
                    if (close_request) begin
                        // a staged beat never reached the port and is replaced by a closing beat
                        stage_valid <= 1'b0;
                        phase <= CLOSE;

                        if (out_free) begin
                            result_tvalid <= 1'b0;
                        end
                    end else if (out_free) begin
                        result_tvalid <= stage_valid;

                        if (stage_valid) begin
                            stage_valid <= 1'b0;
                            result_tdata <= stage_data;
                            result_tlast <= stage_last;
                            line_open <= !stage_last;
                            open_tag <= stage_data[31:24];
                            next_window <= stage_data[18:16] + 3'd1;
                        end
                    end
                end

                // finish the line already begun on the port
                CLOSE: begin
                    if (out_free) begin
                        if (line_open) begin
                            result_tvalid <= 1'b1;
                            result_tdata <= closing_beat;
                            result_tlast <= (next_window == 3'd7);
                            line_open <= (next_window != 3'd7);
                            next_window <= next_window + 3'd1;
                        end else begin
                            result_tvalid <= 1'b0;
                            phase <= CLEAR;
                        end
                    end
                end

                CLEAR: begin
                    res_clear <= 1'b1;
                    pointer <= 3'd0;
                    phase <= DONE;
                end

                default: begin
                    if (!close_request) begin
                        phase <= RUN;
                    end
                end
            endcase
        end
    end

endmodule
