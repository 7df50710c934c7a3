module tap_store (
    input  wire        clk,
    input  wire        sram_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire        search_read,
    input  wire [5:0]  search_addr,
    output wire        tap_valid,
    output wire [63:0] tap_word,
    input  wire        tap_req,
    input  wire        tap_write,
    input  wire [5:0]  tap_addr,
    input  wire [63:0] tap_wdata,
    output wire        tap_ack,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [5:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    output wire [63:0] tap_dout,
    output wire        active
);

    reg         bank_men;
    reg         bank_wen;
    reg         bank_ren;
    reg  [5:0]  bank_addr;
    reg  [63:0] bank_din;
    reg  [2:0]  search_pipe;
    reg  [1:0]  access_pipe;
    reg         access_ack;
    reg         access_done;
    wire        access_busy;
    wire        access_start;
    wire        flush_ack;

    // an access from the registers waits for a cycle without a search read
    assign access_busy = access_pipe[0] | access_pipe[1] | access_ack | access_done;
    assign access_start = tap_req & ~access_busy & ~search_read & ~flush;

    // while stopped for test a request is answered without touching the bank
    assign flush_ack = flush & tap_req & ~access_done & ~access_ack;

    // bank inputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_men <= 1'b0;
            bank_wen <= 1'b0;
            bank_ren <= 1'b0;
            bank_addr <= 6'd0;
        end else if (flush) begin
            bank_men <= 1'b0;
        end else if (search_read) begin
            bank_men <= 1'b1;
            bank_wen <= 1'b0;
            bank_ren <= 1'b1;
            bank_addr <= search_addr;
        end else if (access_start) begin
            bank_men <= 1'b1;
            bank_wen <= tap_write;
            bank_ren <= ~tap_write;
            bank_addr <= tap_addr;
        end else begin
            bank_men <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access_start && tap_write) begin
            bank_din <= tap_wdata;
        end
    end

    // read and acknowledge timing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_pipe <= 3'b000;
            access_pipe <= 2'b00;
            access_ack <= 1'b0;
            access_done <= 1'b0;
        end else begin
            if (flush) begin
                search_pipe <= 3'b000;
                access_pipe <= 2'b00;
                access_ack <= flush_ack;
            end else begin
                search_pipe <= {search_pipe[1:0], search_read};
                access_pipe <= {access_pipe[0], access_start};
                access_ack <= access_pipe[1];
            end
            if (!tap_req) begin
                access_done <= 1'b0;
            end else if (access_ack) begin
                access_done <= 1'b1;
            end
        end
    end

    sram_64x64 u_tap_bank (
        .clk(sram_clk),
        .scan_en(scan_en),
        .men(bank_men),
        .wen(bank_wen),
        .ren(bank_ren),
        .addr(bank_addr),
        .din(bank_din),
        .dout(tap_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm(bist_bm)
    );

    assign tap_valid = search_pipe[2];
    assign tap_word = tap_dout;
    assign tap_ack = access_ack;
    assign active = bank_men | (|search_pipe) | (|access_pipe) | access_ack | access_done;

endmodule
