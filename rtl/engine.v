// kept whole in synthesis, otherwise the read-back mux is pulled out to the
// common units and the three bank words cross the die again
(* keep_hierarchy *)
module engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] theta,
    input  wire [15:0] gain,
    input  wire [15:0] threshold,
    input  wire [14:0] limit,
    input  wire [5:0]  floor_exp,
    input  wire        line_valid,
    output wire        line_ready,
    input  wire [63:0] line_data,
    input  wire [5:0]  line_beat,
    input  wire        line_ref,
    input  wire        line_half,
    input  wire        line_end,
    input  wire        line_ok,
    input  wire [7:0]  line_tag,
    input  wire        line_ref_half,
    output wire        frame_free,
    output wire        frame_half,
    output wire [1:0]  ref_in_use,
    input  wire        tap_req,
    input  wire        tap_write,
    input  wire [5:0]  tap_addr,
    input  wire [63:0] tap_wdata,
    output wire        tap_ack,
    output wire        res_valid,
    input  wire        res_ready,
    output wire [31:0] res_data,
    output wire        res_last,
    input  wire        res_clear,
    input  wire        bist_stop,
    input  wire        bist_sram_en,
    input  wire [2:0]  bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    input  wire [1:0]  readback_select,
    output wire [63:0] readback,
    output wire        busy
);

    wire               engine_clk;
    wire               clock_enable;
    wire               store_active;
    wire               tap_active;
    wire               search_active;
    wire               line_written;
    wire               line_open;

    // reads
    wire               frame_step;
    wire               frame_read;
    wire               frame_first;
    wire [7:0]         frame_addr;
    wire               ref_read;
    wire [7:0]         ref_addr;
    wire               tap_read;
    wire [5:0]         tap_read_addr;
    wire               frame_valid;
    wire               frame_first_out;
    wire [31:0]        frame_sample;
    wire               ref_valid;
    wire [31:0]        ref_sample;
    wire               tap_valid;
    wire [63:0]        tap_word;
    wire [31:0]        ref_dout;
    wire [31:0]        frame_dout;
    wire [63:0]        tap_dout;

    // datapath
    wire               y_valid;
    wire               y_first;
    wire               y_last;
    wire [31:0]        y;
    wire               last_product;
    wire               sum_valid;
    wire signed [37:0] sum_re;
    wire signed [37:0] sum_im;
    wire               cordic_valid;
    wire [15:0]        phase;
    wire               cordic_low;
    wire [15:0]        carrier;
    wire               update_valid;
    wire signed [15:0] next_lag;
    wire               converged;
    wire               window_done;

    // per-pass configuration and lag
    wire [15:0]        pass_theta;
    wire [15:0]        pass_gain;
    wire [15:0]        pass_threshold;
    wire [14:0]        pass_limit;
    wire [5:0]         pass_floor;
    wire signed [15:0] lag;
    wire [2:0]         pass;

    // results
    wire               result_write;
    wire [31:0]        result_data;
    wire [3:0]         result_count;

    assign busy = line_open | search_active | (result_count != 4'd0);

    // an idle engine still opens its clock for line beats, tap requests and test
    assign clock_enable = busy | store_active | tap_active | line_valid | line_end | tap_req | res_clear | bist_stop;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_mode(test_mode),
        .gated_clk(engine_clk)
    );

    line_store u_line_store (
        .clk(engine_clk),
        .sram_clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .flush(bist_stop),
        .line_valid(line_valid),
        .line_ready(line_ready),
        .line_data(line_data),
        .line_beat(line_beat),
        .line_ref(line_ref),
        .line_half(line_half),
        .line_end(line_end),
        .line_written(line_written),
        .line_open(line_open),
        .frame_step(frame_step),
        .frame_read(frame_read),
        .frame_first(frame_first),
        .frame_addr(frame_addr),
        .ref_read(ref_read),
        .ref_addr(ref_addr),
        .frame_valid(frame_valid),
        .frame_first_out(frame_first_out),
        .frame_sample(frame_sample),
        .ref_valid(ref_valid),
        .ref_sample(ref_sample),
        .bist_en(bist_sram_en),
        .bist_men(bist_men[1:0]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din[31:0]),
        .bist_bm(bist_bm[31:0]),
        .ref_dout(ref_dout),
        .frame_dout(frame_dout),
        .active(store_active)
    );

    tap_store u_tap_store (
        .clk(engine_clk),
        .sram_clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .flush(bist_stop),
        .search_read(tap_read),
        .search_addr(tap_read_addr),
        .tap_valid(tap_valid),
        .tap_word(tap_word),
        .tap_req(tap_req),
        .tap_write(tap_write),
        .tap_addr(tap_addr),
        .tap_wdata(tap_wdata),
        .tap_ack(tap_ack),
        .bist_en(bist_sram_en),
        .bist_men(bist_men[2]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr[5:0]),
        .bist_din(bist_din),
        .bist_bm(bist_bm),
        .tap_dout(tap_dout),
        .active(tap_active)
    );

    readback_mux u_readback (
        .select(readback_select),
        .ref_dout(ref_dout),
        .frame_dout(frame_dout),
        .tap_dout(tap_dout),
        .word(readback)
    );

    interpolator u_interpolator (
        .clk(engine_clk),
        .rst_n(rst_n),
        .flush(bist_stop),
        .tap_valid(tap_valid),
        .tap_word(tap_word),
        .sample_valid(frame_valid),
        .sample_first(frame_first_out),
        .sample(frame_sample),
        .y_valid(y_valid),
        .y_first(y_first),
        .y_last(y_last),
        .y(y)
    );

    correlator u_correlator (
        .clk(engine_clk),
        .rst_n(rst_n),
        .flush(bist_stop),
        .y_valid(y_valid),
        .y_first(y_first),
        .y_last(y_last),
        .y(y),
        .r_valid(ref_valid),
        .r(ref_sample),
        .last_product(last_product),
        .sum_valid(sum_valid),
        .sum_re(sum_re),
        .sum_im(sum_im)
    );

    cordic u_cordic (
        .clk(engine_clk),
        .rst_n(rst_n),
        .flush(bist_stop),
        .in_valid(sum_valid),
        .re(sum_re),
        .im(sum_im),
        .floor_exp(pass_floor),
        .carrier(carrier),
        .out_valid(cordic_valid),
        .phase(phase),
        .low(cordic_low)
    );

    lag_update u_lag_update (
        .clk(engine_clk),
        .rst_n(rst_n),
        .flush(bist_stop),
        .theta(pass_theta),
        .lag(lag),
        .carrier(carrier),
        .in_valid(cordic_valid),
        .phase(phase),
        .low(cordic_low),
        .pass(pass),
        .gain(pass_gain),
        .threshold(pass_threshold),
        .limit(pass_limit),
        .out_valid(update_valid),
        .next_lag(next_lag),
        .converged(converged),
        .window_done(window_done)
    );

    search_control u_search_control (
        .clk(engine_clk),
        .rst_n(rst_n),
        .flush(bist_stop),
        .theta(theta),
        .gain(gain),
        .threshold(threshold),
        .limit(limit),
        .floor_exp(floor_exp),
        .pass_theta(pass_theta),
        .pass_gain(pass_gain),
        .pass_threshold(pass_threshold),
        .pass_limit(pass_limit),
        .pass_floor(pass_floor),
        .line_end(line_end),
        .line_ok(line_ok),
        .line_ref(line_ref),
        .line_tag(line_tag),
        .line_ref_half(line_ref_half),
        .line_written(line_written),
        .frame_free(frame_free),
        .frame_half(frame_half),
        .ref_in_use(ref_in_use),
        .frame_step(frame_step),
        .frame_read(frame_read),
        .frame_first(frame_first),
        .frame_addr(frame_addr),
        .ref_read(ref_read),
        .ref_addr(ref_addr),
        .tap_read(tap_read),
        .tap_addr(tap_read_addr),
        .lag(lag),
        .pass(pass),
        .cordic_valid(cordic_valid),
        .cordic_low(cordic_low),
        .update_valid(update_valid),
        .next_lag(next_lag),
        .converged(converged),
        .window_done(window_done),
        .result_count(result_count),
        .result_write(result_write),
        .result_data(result_data),
        .last_product(last_product),
        .first_sample(y_valid & y_first),
        .active(search_active)
    );

    result_buffer u_result_buffer (
        .clk(engine_clk),
        .rst_n(rst_n),
        .clear(res_clear),
        .write(result_write),
        .write_data(result_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .res_last(res_last),
        .count(result_count)
    );

endmodule
