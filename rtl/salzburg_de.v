// engine count: 3 in the base revision; the four-engine derivative's design
// description defines SALZBURG_DE_ENGINES as 4
`ifndef SALZBURG_DE_ENGINES
`define SALZBURG_DE_ENGINES 3
`endif

module salzburg_de #(
    parameter ENGINES = `SALZBURG_DE_ENGINES
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [63:0]  sample_tdata,
    input  wire         sample_tvalid,
    input  wire         sample_tlast,
    input  wire         sample_tuser,
    output wire         sample_tready,
    output wire [31:0]  result_tdata,
    output wire         result_tvalid,
    output wire         result_tlast,
    input  wire         result_tready,
    input  wire         pclk,
    input  wire         preset_n,
    input  wire [11:0]  apb_addr,
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,
    input  wire         bist_enable,
    input  wire [3:0]   bist_select,
    input  wire [7:0]   bist_addr,
    input  wire [63:0]  bist_wdata,
    input  wire [63:0]  bist_mask,
    input  wire         bist_write,
    input  wire         bist_read,
    output wire [63:0]  bist_rdata,
    input  wire [255:0] pass_in_data,
    input  wire         pass_in_valid,
    output wire [255:0] pass_out_data,
    output wire         pass_out_valid,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // resets
    wire                  core_rst_n;
    wire                  apb_rst_n;
    wire                  core_pclk_rst_n;
    wire                  core_ready;
    wire                  bridge_reset_seen;

    // APB request and answer
    wire                  request;
    wire [11:0]           request_addr;
    wire [31:0]           request_wdata;
    wire                  request_write;
    wire                  acknowledge;
    wire                  core_idle;
    wire [31:0]           answer_data;
    wire                  answer_error;

    // configuration and status
    wire [15:0]           theta;
    wire [15:0]           gain;
    wire [15:0]           threshold;
    wire [14:0]           limit;
    wire [5:0]            floor_exp;
    wire                  taps_reload;
    wire                  taps_invalidate;
    wire                  line_error;
    wire                  no_reference;
    wire [15:0]           lines_accepted;
    wire [15:0]           lines_dropped;
    wire                  ingest_busy;
    wire                  merge_busy;
    wire [ENGINES-1:0]    engine_busy;
    wire                  busy;

    // line writes
    wire [ENGINES-1:0]    line_valid;
    wire [ENGINES-1:0]    line_ready;
    wire [63:0]           line_data;
    wire [5:0]            line_beat;
    wire                  line_ref;
    wire                  line_half;
    wire [ENGINES-1:0]    line_end;
    wire                  line_ok;
    wire [7:0]            line_tag;
    wire                  line_ref_half;
    wire [ENGINES-1:0]    frame_free;
    wire [ENGINES-1:0]    frame_half;
    wire [2*ENGINES-1:0]  ref_in_use;

    // tap access
    wire [ENGINES-1:0]    tap_req;
    wire                  tap_write;
    wire [5:0]            tap_addr;
    wire [63:0]           tap_wdata;
    wire [ENGINES-1:0]    tap_ack;

    // results
    wire [ENGINES-1:0]    res_valid;
    wire [ENGINES-1:0]    res_ready;
    wire [32*ENGINES-1:0] res_data;
    wire [ENGINES-1:0]    res_last;
    wire                  res_clear;

    // BIST
    wire                  bist_active;
    wire                  close_done;
    wire                  bist_stop;
    wire                  bist_sram_en;
    wire [3*ENGINES-1:0]  bist_men;
    wire                  bist_wen;
    wire                  bist_ren;
    wire [7:0]            bist_sram_addr;
    wire [63:0]           bist_din;
    wire [63:0]           bist_bm;
    wire [1:0]            readback_select;
    wire [64*ENGINES-1:0] readback;

    reset_sync u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk(pclk),
        .rst_n(preset_n),
        .test_mode(test_mode),
        .rst_sync_n(apb_rst_n)
    );

    // the core reset seen on pclk, a level that every bridge register
    // samples on the same edge
    reset_sync u_core_reset_pclk (
        .clk(pclk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(core_pclk_rst_n)
    );

    sync_cell u_core_reset_seen (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(core_pclk_rst_n),
        .q(core_ready)
    );

    apb_bridge u_apb_bridge (
        .pclk(pclk),
        .rst_n(apb_rst_n),
        .core_ready(core_ready),
        .core_rst_n(core_pclk_rst_n),
        .reset_seen(bridge_reset_seen),
        .apb_addr(apb_addr),
        .apb_sel(apb_sel),
        .apb_enable(apb_enable),
        .apb_write(apb_write),
        .apb_wdata(apb_wdata),
        .apb_rdata(apb_rdata),
        .apb_ready(apb_ready),
        .apb_slverr(apb_slverr),
        .request(request),
        .request_addr(request_addr),
        .request_wdata(request_wdata),
        .request_write(request_write),
        .acknowledge(acknowledge),
        .core_idle(core_idle),
        .answer_data(answer_data),
        .answer_error(answer_error)
    );

    assign busy = ingest_busy || merge_busy || (|engine_busy);

    control_registers #(
        .ENGINES(ENGINES)
    ) u_control_registers (
        .clk(clk),
        .rst_n(core_rst_n),
        .bridge_reset_seen(bridge_reset_seen),
        .request(request),
        .request_addr(request_addr),
        .request_wdata(request_wdata),
        .request_write(request_write),
        .acknowledge(acknowledge),
        .idle(core_idle),
        .answer_data(answer_data),
        .answer_error(answer_error),
        .theta(theta),
        .gain(gain),
        .threshold(threshold),
        .limit(limit),
        .floor_exp(floor_exp),
        .tap_req(tap_req),
        .tap_write(tap_write),
        .tap_addr(tap_addr),
        .tap_wdata(tap_wdata),
        .tap_ack(tap_ack),
        .readback(readback),
        .line_error(line_error),
        .no_reference(no_reference),
        .lines_accepted(lines_accepted),
        .lines_dropped(lines_dropped),
        .bist_active(bist_active),
        .taps_invalidate(taps_invalidate),
        .busy(busy),
        .taps_reload(taps_reload)
    );

    ingest #(
        .ENGINES(ENGINES)
    ) u_ingest (
        .clk(clk),
        .rst_n(core_rst_n),
        .sample_tdata(sample_tdata),
        .sample_tvalid(sample_tvalid),
        .sample_tlast(sample_tlast),
        .sample_tuser(sample_tuser),
        .sample_tready(sample_tready),
        .hold(bist_active),
        .taps_reload(taps_reload),
        .line_valid(line_valid),
        .line_ready(line_ready),
        .line_data(line_data),
        .line_beat(line_beat),
        .line_ref(line_ref),
        .line_half(line_half),
        .line_end(line_end),
        .line_ok(line_ok),
        .line_tag(line_tag),
        .line_ref_half(line_ref_half),
        .frame_free(frame_free),
        .frame_half(frame_half),
        .ref_in_use(ref_in_use),
        .line_error(line_error),
        .no_reference(no_reference),
        .lines_accepted(lines_accepted),
        .lines_dropped(lines_dropped),
        .busy(ingest_busy)
    );

    result_merge #(
        .ENGINES(ENGINES)
    ) u_result_merge (
        .clk(clk),
        .rst_n(core_rst_n),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .res_last(res_last),
        .res_clear(res_clear),
        .result_tdata(result_tdata),
        .result_tvalid(result_tvalid),
        .result_tlast(result_tlast),
        .result_tready(result_tready),
        .close_request(bist_active),
        .close_done(close_done),
        .busy(merge_busy)
    );

    bist_access #(
        .ENGINES(ENGINES)
    ) u_bist_access (
        .clk(clk),
        .rst_n(core_rst_n),
        .bist_enable(bist_enable),
        .bist_select(bist_select),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .bist_mask(bist_mask),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_rdata(bist_rdata),
        .stop(bist_stop),
        .sram_enable(bist_sram_en),
        .sram_select(bist_men),
        .write_enable(bist_wen),
        .read_enable(bist_ren),
        .address(bist_sram_addr),
        .data(bist_din),
        .mask(bist_bm),
        .readback_select(readback_select),
        .readback(readback),
        .active(bist_active),
        .close_done(close_done),
        .taps_invalidate(taps_invalidate)
    );

    pass_through u_pass_through (
        .clk(clk),
        .test_mode(test_mode),
        .in_data(pass_in_data),
        .in_valid(pass_in_valid),
        .out_data(pass_out_data),
        .out_valid(pass_out_valid)
    );

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
            engine u_engine (
                .clk(clk),
                .rst_n(core_rst_n),
                .test_mode(test_mode),
                .scan_en(scan_en),
                .theta(theta),
                .gain(gain),
                .threshold(threshold),
                .limit(limit),
                .floor_exp(floor_exp),
                .line_valid(line_valid[e]),
                .line_ready(line_ready[e]),
                .line_data(line_data),
                .line_beat(line_beat),
                .line_ref(line_ref),
                .line_half(line_half),
                .line_end(line_end[e]),
                .line_ok(line_ok),
                .line_tag(line_tag),
                .line_ref_half(line_ref_half),
                .frame_free(frame_free[e]),
                .frame_half(frame_half[e]),
                .ref_in_use(ref_in_use[2*e +: 2]),
                .tap_req(tap_req[e]),
                .tap_write(tap_write),
                .tap_addr(tap_addr),
                .tap_wdata(tap_wdata),
                .tap_ack(tap_ack[e]),
                .res_valid(res_valid[e]),
                .res_ready(res_ready[e]),
                .res_data(res_data[32*e +: 32]),
                .res_last(res_last[e]),
                .res_clear(res_clear),
                .bist_stop(bist_stop),
                .bist_sram_en(bist_sram_en),
                .bist_men(bist_men[3*e +: 3]),
                .bist_wen(bist_wen),
                .bist_ren(bist_ren),
                .bist_addr(bist_sram_addr),
                .bist_din(bist_din),
                .bist_bm(bist_bm),
                .readback_select(readback_select),
                .readback(readback[64*e +: 64]),
                .busy(engine_busy[e])
            );
        end
    endgenerate

    // driven by the scan chains once they are stitched in the layout
    assign scan_out = 16'd0;

endmodule
