module search_control (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               flush,
    input  wire [15:0]        theta,
    input  wire [15:0]        gain,
    input  wire [15:0]        threshold,
    input  wire [14:0]        limit,
    input  wire [5:0]         floor_exp,
    output reg  [15:0]        pass_theta,
    output reg  [15:0]        pass_gain,
    output reg  [15:0]        pass_threshold,
    output reg  [14:0]        pass_limit,
    output reg  [5:0]         pass_floor,
    input  wire               line_end,
    input  wire               line_ok,
    input  wire               line_ref,
    input  wire [7:0]         line_tag,
    input  wire               line_ref_half,
    input  wire               line_written,
    output wire               frame_free,
    output wire               frame_half,
    output wire [1:0]         ref_in_use,
    output wire               frame_step,
    output wire               frame_read,
    output wire               frame_first,
    output wire [7:0]         frame_addr,
    output wire               ref_read,
    output wire [7:0]         ref_addr,
    output wire               tap_read,
    output wire [5:0]         tap_addr,
    output reg  signed [15:0] lag,
    output reg  [2:0]         pass,
    input  wire               cordic_valid,
    input  wire               cordic_low,
    input  wire               update_valid,
    input  wire signed [15:0] next_lag,
    input  wire               converged,
    input  wire               window_done,
    input  wire [3:0]         result_count,
    output wire               result_write,
    output wire [31:0]        result_data,
    input  wire               last_product,
    input  wire               first_sample,
    output wire               active
);

    // frame halves
    reg  [1:0]        half_valid;
    reg  [1:0]        half_pending;
    reg  [1:0]        half_ref;
    reg  [7:0]        half_tag0;
    reg  [7:0]        half_tag1;
    reg               write_half;
    reg               read_half;
    wire              tracking_end;
    wire [1:0]        half_ended;
    wire [1:0]        half_done;
    wire [7:0]        line_tag_searched;

    // windows and passes
    reg               searching;
    reg               running;
    reg  [2:0]        window;
    reg  [4:0]        pass_cycle;
    reg  [8:0]        frame_position;
    reg               pass_low;
    wire              update;
    wire              window_end;
    wire              line_finish;
    wire [3:0]        results_after;
    wire              room;
    wire              continue_pass;
    wire              next_window;
    wire              resume;
    wire              new_line;
    wire              start;
    reg  signed [15:0] start_lag;
    reg  [2:0]        start_window;
    wire [2:0]        start_pass;
    wire [8:0]        window_base;
    wire [8:0]        lag_integer;
    wire [8:0]        start_position;
    wire [8:0]        position;
    wire [3:0]        ref_index;

    // a tracking line waits as pending until its last sample is in the bank
    assign tracking_end = line_end & line_ok & ~line_ref & ~flush;
    assign half_ended = {2{tracking_end}} & (write_half ? 2'b10 : 2'b01);
    assign half_done = {2{line_finish}} & (read_half ? 2'b10 : 2'b01);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 2'b00;
            half_pending <= 2'b00;
            half_ref <= 2'b00;
            half_tag0 <= 8'd0;
            half_tag1 <= 8'd0;
            write_half <= 1'b0;
            read_half <= 1'b0;
        end else if (flush) begin
            half_valid <= 2'b00;
            half_pending <= 2'b00;
            write_half <= 1'b0;
            read_half <= 1'b0;
        end else begin
            half_valid <= (half_valid | (line_written ? half_pending : 2'b00)) & ~half_done;
            half_pending <= (line_written ? 2'b00 : half_pending) | half_ended;
            if (tracking_end) begin
                half_ref[write_half] <= line_ref_half;
                write_half <= ~write_half;
                if (write_half) begin
                    half_tag1 <= line_tag;
                end else begin
                    half_tag0 <= line_tag;
                end
            end
            if (line_finish) begin
                read_half <= ~read_half;
            end
        end
    end

    assign frame_half = write_half;
    assign frame_free = ~half_valid[write_half] & ~half_pending[write_half];
    assign ref_in_use[0] = ((half_valid[0] | half_pending[0]) & ~half_ref[0]) | ((half_valid[1] | half_pending[1]) & ~half_ref[1]);
    assign ref_in_use[1] = ((half_valid[0] | half_pending[0]) & half_ref[0]) | ((half_valid[1] | half_pending[1]) & half_ref[1]);
    assign line_tag_searched = read_half ? half_tag1 : half_tag0;

    // pass start
    assign update = running & update_valid;
    assign window_end = update & window_done;
    assign line_finish = window_end & (window == 3'd7);

    // start a window only when its result will find a free slot
    assign results_after = result_count + {3'b000, window_end};
    assign room = ~results_after[3];

    assign continue_pass = update & ~window_done;
    assign next_window = window_end & (window != 3'd7) & room;
    assign resume = searching & ~running & room;
    assign new_line = ~searching & half_valid[read_half] & room;
    assign start = ~flush & (continue_pass | next_window | resume | new_line);
    assign start_pass = continue_pass ? pass + 3'd1 : 3'd1;

    always @(*) begin
        if (continue_pass || next_window) begin
            start_lag = next_lag;
        end else if (new_line) begin
            start_lag = 16'sd0;
        end else begin
            start_lag = lag;
        end
        if (next_window) begin
            start_window = window + 3'd1;
        end else if (new_line) begin
            start_window = 3'd0;
        end else begin
            start_window = window;
        end
    end

    // first frame sample of a pass, 16 w + n - 1, in nine bits so that negative positions stay out of range
    assign window_base = {2'b00, start_window, 4'b0000};
    assign lag_integer = {{3{start_lag[15]}}, start_lag[15:10]};
    assign start_position = window_base + lag_integer - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching <= 1'b0;
            running <= 1'b0;
            window <= 3'd0;
            pass <= 3'd1;
            lag <= 16'sd0;
            pass_cycle <= 5'd0;
            frame_position <= 9'd0;
            pass_low <= 1'b0;
            pass_theta <= 16'd0;
            pass_gain <= 16'd0;
            pass_threshold <= 16'd0;
            pass_limit <= 15'd0;
            pass_floor <= 6'd0;
        end else if (flush) begin
            searching <= 1'b0;
            running <= 1'b0;
            pass_cycle <= 5'd0;
        end else begin
            if (start) begin
                searching <= 1'b1;
                running <= 1'b1;
                lag <= start_lag;
                window <= start_window;
                pass <= start_pass;
                pass_theta <= theta;
                pass_gain <= gain;
                pass_threshold <= threshold;
                pass_limit <= limit;
                pass_floor <= floor_exp;
            end else if (window_end) begin
                running <= 1'b0;
                lag <= next_lag;
                window <= window + 3'd1;
                if (line_finish) begin
                    searching <= 1'b0;
                end
            end

            if (start) begin
                pass_cycle <= 5'd1;
            end else if (pass_cycle == 5'd22) begin
                pass_cycle <= 5'd0;
            end else if (pass_cycle != 5'd0) begin
                pass_cycle <= pass_cycle + 5'd1;
            end

            if (frame_step) begin
                frame_position <= position + 9'd1;
            end

            if (cordic_valid) begin
                pass_low <= cordic_low;
            end
        end
    end

    // 19 frame reads from the start cycle, 16 reference reads from the seventh, so that r(k) meets y(k)
    assign position = start ? start_position : frame_position;
    assign frame_step = start | ((pass_cycle != 5'd0) & (pass_cycle <= 5'd18));
    assign frame_read = frame_step & (position[8:7] == 2'b00);
    assign frame_first = start;
    assign frame_addr = {read_half, position[6:0]};
    assign ref_index = pass_cycle[3:0] - 4'd7;
    assign ref_read = (pass_cycle >= 5'd7) & (pass_cycle <= 5'd22);
    assign ref_addr = {half_ref[read_half], window, ref_index};
    assign tap_read = start;
    assign tap_addr = start_lag[9:4];

    assign result_write = window_end;
    assign result_data = {line_tag_searched, pass_low, converged, pass, window, next_lag};

    assign active = searching | running | (|half_valid) | (|half_pending) | (pass_cycle != 5'd0);

`ifndef SYNTHESIS
    // window and loop budgets
    reg  [7:0] window_timer;
    reg  [7:0] loop_timer;
    reg        loop_armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_timer <= 8'd0;
            loop_timer <= 8'd0;
            loop_armed <= 1'b0;
        end else begin
            if (start && start_pass == 3'd1) begin
                window_timer <= 8'd1;
            end else if (window_timer != 8'd255) begin
                window_timer <= window_timer + 8'd1;
            end
            if (last_product) begin
                loop_timer <= 8'd1;
            end else if (loop_timer != 8'd255) begin
                loop_timer <= loop_timer + 8'd1;
            end
            if (flush || (update && !continue_pass && !next_window) || first_sample) begin
                loop_armed <= 1'b0;
            end else if (last_product) begin
                loop_armed <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && !flush) begin
            assert (!(window_end && window_timer > 8'd160));
            assert (!(first_sample && loop_armed && loop_timer > 8'd24));
        end
    end
`endif

endmodule
