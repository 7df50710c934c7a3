module bridge_side (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        preset_n,
    input  wire [11:0] apb_addr,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    output wire [31:0] apb_rdata,
    output wire        apb_ready,
    output wire        apb_slverr,
    output wire        request,
    output wire [11:0] request_addr,
    output wire [31:0] request_wdata,
    output wire        request_write,
    output wire        bridge_reset_seen,
    input  wire        acknowledge,
    input  wire        core_idle,
    input  wire [31:0] answer_data,
    input  wire        answer_error
);

    // functional operation: test_mode is held at 0
    wire test_mode = 1'b0;
    wire apb_rst_n;
    wire core_pclk_rst_n;
    wire core_ready;

    reset_sync u_apb_reset (
        .clk(pclk),
        .rst_n(preset_n),
        .test_mode(test_mode),
        .rst_sync_n(apb_rst_n)
    );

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

endmodule
