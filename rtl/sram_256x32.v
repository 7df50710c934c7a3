module sram_256x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire [31:0] bist_bm
);

    wire        macro_men;
    wire        macro_bist_men;
    wire [31:0] macro_dout;
    reg  [31:0] dout_reg;

    // no access while the scan chains shift
    assign macro_men = men & ~scan_en;
    assign macro_bist_men = bist_men & ~scan_en;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM(bist_bm)
    );

    // the slow-corner read uses most of the period, so nothing may sit before this register
    always @(posedge clk) begin
        dout_reg <= macro_dout;
    end

    assign dout = dout_reg;

endmodule
