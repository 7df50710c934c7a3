module ingest #(
    parameter ENGINES = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [63:0]          sample_tdata,
    input  wire                 sample_tvalid,
    input  wire                 sample_tlast,
    input  wire                 sample_tuser,
    output reg                  sample_tready,
    input  wire                 hold,
    input  wire                 taps_reload,
    output wire [ENGINES-1:0]   line_valid,
    input  wire [ENGINES-1:0]   line_ready,
    output reg  [63:0]          line_data,
    output reg  [5:0]           line_beat,
    output reg                  line_ref,
    output reg                  line_half,
    output wire [ENGINES-1:0]   line_end,
    output wire                 line_ok,
    output reg  [7:0]           line_tag,
    output reg                  line_ref_half,
    input  wire [ENGINES-1:0]   frame_free,
    input  wire [ENGINES-1:0]   frame_half,
    input  wire [2*ENGINES-1:0] ref_in_use,
    output reg                  line_error,
    output reg                  no_reference,
    output reg  [15:0]          lines_accepted,
    output reg  [15:0]          lines_dropped,
    output wire                 busy
);

    localparam IDLE = 3'd0;
    localparam DECIDE = 3'd1;
    localparam STREAM = 3'd2;
    localparam CONSUME = 3'd3;
    localparam DRAIN = 3'd4;
    localparam FINISH = 3'd5;

    // cycles after a line end before ref_in_use and frame_free are trusted
    localparam [1:0] SETTLE_CYCLES = 2'd3;

    reg  [2:0]         state;
    reg  [6:0]         count;
    reg                beat_valid;
    reg  [ENGINES-1:0] targets;
    reg  [ENGINES-1:0] ready_last;
    reg                well_formed;
    reg                reference_valid;
    reg                newest_half;
    reg  [2:0]         turn;
    reg  [1:0]         settle;
    reg                older_half_used;
    wire [7:0]         free_by_turn;
    wire [7:0]         half_by_turn;
    wire               accept;
    wire               last_position;
    wire               overflow;
    wire               overflow_next;
    wire               streaming;
    wire               targets_ready;
    wire               targets_ready_next;
    wire               beat_taken;
    wire               load;
    wire               line_closing;
    wire               decide;
    wire               place_reference;
    wire               deal_tracking;
    wire               consume;
    wire               finish;
    wire               accepted;
    wire               cut_end;
    wire               cut_well_formed;
    wire               cut_accepted;
    wire               ended_error;
    wire               ended_no_reference;
    integer            index;

    assign accept = sample_tvalid && sample_tready;
    assign last_position = (count == 7'd63);
    assign overflow = count[6];
    assign overflow_next = overflow || (accept && last_position);
    assign streaming = (state == STREAM) || (state == DRAIN);
    assign line_closing = accept && sample_tlast;

    // a beat is shown only when every target had line_ready high in the
    // cycle before, which promises that the beat is taken in this cycle
    assign targets_ready = &(ready_last | ~targets);
    assign targets_ready_next = &(line_ready | ~targets);
    assign beat_taken = beat_valid && streaming && targets_ready;
    assign line_valid = beat_taken ? targets : {ENGINES{1'b0}};

    assign load = accept && !overflow && ((state == STREAM) || ((state == IDLE) && !sample_tlast));

    assign free_by_turn = {{(8-ENGINES){1'b0}}, frame_free};
    assign half_by_turn = {{(8-ENGINES){1'b0}}, frame_half};

    // decisions on the first beat, once engine state has settled after the last line end
    assign decide = (state == DECIDE) && (settle == 2'd0);
    assign place_reference = decide && line_ref && !older_half_used;
    assign consume = decide && !line_ref && !reference_valid;
    assign deal_tracking = decide && !line_ref && reference_valid && free_by_turn[turn];

    assign finish = (state == FINISH);
    assign accepted = finish && well_formed && !line_ref && (targets != {ENGINES{1'b0}});

    // a line whose last beat is taken by the edge at which hold acts is
    // counted as it ended, and its results are lost with the windows in flight
    assign cut_end = hold && ((state == DRAIN) || (((state == STREAM) || (state == CONSUME)) && line_closing) || ((state == IDLE) && accept && sample_tlast));
    assign cut_well_formed = (state == DRAIN) ? well_formed : ((state != IDLE) && last_position);
    assign cut_accepted = cut_end && cut_well_formed && !line_ref && (targets != {ENGINES{1'b0}});

    assign ended_error = (finish && !well_formed) || (cut_end && !cut_well_formed);
    assign ended_no_reference = (finish && well_formed && !line_ref && (targets == {ENGINES{1'b0}})) || (cut_end && cut_well_formed && !line_ref && (targets == {ENGINES{1'b0}}));

    assign line_end = finish ? targets : {ENGINES{1'b0}};
    assign line_ok = well_formed;
    assign busy = (state != IDLE) || beat_valid;

    // the half that a new reference goes to is the one not holding the newest
    always @(*) begin
        older_half_used = 1'b0;
        for (index = 0; index < ENGINES; index = index + 1) begin
            older_half_used = older_half_used || ref_in_use[2*index + (newest_half ? 0 : 1)];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_last <= {ENGINES{1'b0}};
        end else begin
            ready_last <= line_ready;
        end
    end

    // line fields, counters and status pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_data <= 64'd0;
            line_beat <= 6'd0;
            line_ref <= 1'b0;
            line_half <= 1'b0;
            line_ref_half <= 1'b0;
            line_tag <= 8'd0;
            newest_half <= 1'b1;
            line_error <= 1'b0;
            no_reference <= 1'b0;
            lines_accepted <= 16'd0;
            lines_dropped <= 16'd0;
        end else begin
            line_error <= ended_error;
            no_reference <= ended_no_reference;

            if (load) begin
                line_data <= sample_tdata;
                line_beat <= count[5:0];
            end

            if ((state == IDLE) && accept) begin
                line_ref <= sample_tuser;
            end

            if (place_reference) begin
                line_half <= !newest_half;
            end

            if (deal_tracking) begin
                line_half <= half_by_turn[turn];
                line_ref_half <= newest_half;
            end

            if (finish && well_formed && line_ref) begin
                newest_half <= line_half;
            end

            if (ended_error) begin
                lines_dropped <= lines_dropped + 16'd1;
            end

            if (accepted || cut_accepted) begin
                line_tag <= line_tag + 8'd1;
                lines_accepted <= lines_accepted + 16'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 7'd0;
            beat_valid <= 1'b0;
            targets <= {ENGINES{1'b0}};
            well_formed <= 1'b0;
            reference_valid <= 1'b0;
            turn <= 3'd0;
            settle <= 2'd0;
            sample_tready <= 1'b0;
        end else if (hold) begin
            // BIST forgets every line and reference, a cut line is lost
            state <= IDLE;
            count <= 7'd0;
            beat_valid <= 1'b0;
            targets <= {ENGINES{1'b0}};
            reference_valid <= 1'b0;
            turn <= 3'd0;
            settle <= 2'd0;
            sample_tready <= 1'b0;
        end else begin
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end

            // beat register
            if (beat_taken) begin
                beat_valid <= 1'b0;
            end

            if (load) begin
                beat_valid <= 1'b1;
            end

            if (accept && !overflow) begin
                count <= count + 7'd1;
            end

            // sample_tready for the next cycle
            case (state)
                IDLE: sample_tready <= !taps_reload && !accept;
                STREAM: sample_tready <= !taps_reload && !line_closing && (overflow_next || targets_ready_next);
                CONSUME: sample_tready <= !taps_reload && !line_closing;
                default: sample_tready <= 1'b0;
            endcase

            case (state)
                IDLE: begin
                    if (accept) begin
                        targets <= {ENGINES{1'b0}};
                        well_formed <= 1'b0;
                        state <= sample_tlast ? FINISH : DECIDE;
                    end
                end

                // the first beat waits in the beat register
                DECIDE: begin
                    if (place_reference) begin
                        targets <= {ENGINES{1'b1}};
                        state <= STREAM;
                    end else if (consume) begin
                        beat_valid <= 1'b0;
                        state <= CONSUME;
                    end else if (deal_tracking) begin
                        targets <= {{(ENGINES-1){1'b0}}, 1'b1} << turn;
                        state <= STREAM;
                    end
                end

                STREAM: begin
                    if (line_closing) begin
                        well_formed <= last_position;
                        state <= DRAIN;
                    end
                end

                CONSUME: begin
                    if (line_closing) begin
                        well_formed <= last_position;
                        state <= FINISH;
                    end
                end

                DRAIN: begin
                    if (!beat_valid || beat_taken) begin
                        state <= FINISH;
                    end
                end

                // line_end and its fields are out in this cycle
                default: begin
                    state <= IDLE;
                    count <= 7'd0;
                    settle <= SETTLE_CYCLES;

                    if (line_ref) begin
                        reference_valid <= well_formed;
                    end

                    if (accepted) begin
                        turn <= (turn == ENGINES - 1) ? 3'd0 : turn + 3'd1;
                    end
                end
            endcase
        end
    end

endmodule
