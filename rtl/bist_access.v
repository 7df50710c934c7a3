module bist_access #(
    parameter ENGINES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  bist_enable,
    input  wire [3:0]            bist_select,
    input  wire [7:0]            bist_addr,
    input  wire [63:0]           bist_wdata,
    input  wire [63:0]           bist_mask,
    input  wire                  bist_write,
    input  wire                  bist_read,
    output reg  [63:0]           bist_rdata,
    output reg                   stop,
    output reg                   sram_enable,
    output wire [3*ENGINES-1:0]  sram_select,
    output wire                  write_enable,
    output wire                  read_enable,
    output wire [7:0]            address,
    output wire [63:0]           data,
    output wire [63:0]           mask,
    output wire [1:0]            readback_select,
    input  wire [64*ENGINES-1:0] readback,
    output wire                  active,
    input  wire                  close_done,
    output reg                   taps_invalidate
);

    localparam OFF = 2'd0;
    localparam ENTER = 2'd1;
    localparam OPEN = 2'd2;
    localparam LEAVE = 2'd3;

    // steps count from the first cycle in ENTER or LEAVE, which follows the
    // edge that registers the change of bist_enable
    localparam [2:0] RAISE_STEP = 3'd4;
    localparam [2:0] OPEN_STEP = 3'd6;
    localparam [2:0] RESUME_STEP = 3'd6;

    reg  [1:0]  state;
    reg  [2:0]  step;
    reg         enable_port;
    reg  [3:0]  select_port;
    reg  [7:0]  address_port;
    reg  [63:0] data_port;
    reg  [63:0] mask_port;
    reg         write_port;
    reg         read_port;
    reg         first_read;
    reg  [3:0]  first_select;
    reg         second_read;
    reg  [3:0]  second_select;
    wire [3:0]  read_engine;
    wire [3:0]  read_bank;
    wire [1023:0] engine_words;
    wire [63:0] selected;
    wire        access;

    assign active = enable_port || stop;

    // port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_port <= 1'b0;
            select_port <= 4'd0;
            address_port <= 8'd0;
            data_port <= 64'd0;
            mask_port <= 64'd0;
            write_port <= 1'b0;
            read_port <= 1'b0;
        end else begin
            enable_port <= bist_enable;
            select_port <= bist_select;
            address_port <= bist_addr;
            data_port <= bist_wdata;
            mask_port <= bist_mask;
            write_port <= bist_write;
            read_port <= bist_read;
        end
    end

    // the macros take the port registers at the next edge, so a read comes
    // back on bist_rdata after the fourth edge: port, macro, dout, bist_rdata
    assign access = (state == OPEN) && enable_port && (read_port || write_port);
    assign read_enable = read_port;
    assign write_enable = write_port && !read_port;
    assign address = address_port;
    assign data = data_port;
    assign mask = mask_port;

    genvar bank;

    generate
        for (bank = 0; bank < 3 * ENGINES; bank = bank + 1) begin : g_select
            assign sram_select[bank] = access && (select_port == bank);
        end
    endgenerate

    // read-back, the engines return the taps word outside BIST for the tap port
    assign read_engine = second_select / 4'd3;
    assign read_bank = second_select % 4'd3;
    assign readback_select = active ? read_bank[1:0] : 2'd2;

    // engines past ENGINES read 0
    assign engine_words = {{(16-ENGINES){64'd0}}, readback};
    assign selected = engine_words[64*read_engine +: 64];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_read <= 1'b0;
            first_select <= 4'd0;
            second_read <= 1'b0;
            second_select <= 4'd0;
            bist_rdata <= 64'd0;
        end else begin
            first_read <= access && read_port;
            first_select <= select_port;
            second_read <= first_read;
            second_select <= first_select;

            if (second_read) begin
                bist_rdata <= selected;
            end
        end
    end

    // entry and exit, with quiet SRAM cycles on both sides of sram_enable
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= OFF;
            step <= 3'd0;
            stop <= 1'b0;
            sram_enable <= 1'b0;
            taps_invalidate <= 1'b0;
        end else begin
            taps_invalidate <= 1'b0;

            if (step != 3'd7) begin
                step <= step + 3'd1;
            end

            case (state)
                OFF: begin
                    if (enable_port) begin
                        state <= ENTER;
                        step <= 3'd0;
                        stop <= 1'b1;
                    end
                end

                // the taps are marked for reload as the exit begins, so that
                // the sample port stays closed when the engines resume
                ENTER: begin
                    if (!enable_port) begin
                        state <= LEAVE;
                        step <= 3'd0;
                        taps_invalidate <= 1'b1;
                    end else if (step == OPEN_STEP) begin
                        state <= OPEN;
                    end

                    if (enable_port && (step == RAISE_STEP)) begin
                        sram_enable <= 1'b1;
                    end
                end

                OPEN: begin
                    if (!enable_port) begin
                        state <= LEAVE;
                        step <= 3'd0;
                        taps_invalidate <= 1'b1;
                    end
                end

                // resume once the result line is closed
                default: begin
                    sram_enable <= 1'b0;

                    if (enable_port) begin
                        state <= ENTER;
                        step <= 3'd0;
                    end else if ((step >= RESUME_STEP) && close_done) begin
                        state <= OFF;
                        stop <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
