module apb_bridge (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        core_ready,
    input  wire        core_rst_n,
    output reg         reset_seen,
    input  wire [11:0] apb_addr,
    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [31:0] apb_wdata,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready,
    output reg         apb_slverr,
    output reg         request,
    output reg  [11:0] request_addr,
    output reg  [31:0] request_wdata,
    output reg         request_write,
    input  wire        acknowledge,
    input  wire        core_idle,
    input  wire [31:0] answer_data,
    input  wire        answer_error
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam ANSWER = 2'd2;

    reg  [1:0] state;
    reg  [1:0] settle;
    wire       acknowledge_seen;
    wire       idle_seen;
    wire       settled;
    wire       start;
    wire       finish;
    wire       answered;

    sync_cell u_acknowledge_sync (
        .clk(pclk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    sync_cell u_idle_sync (
        .clk(pclk),
        .rst_n(rst_n),
        .d(core_idle),
        .q(idle_seen)
    );

    // core_ready and acknowledge_seen come out of their synchronizers two
    // edges after an APB reset, so nothing is started or refused before then
    assign settled = settle[1];

    // after an APB reset the core may still be finishing an access that it
    // took before, so a new one starts only once the core is seen idle
    assign start = (state == IDLE) && apb_sel && !apb_ready && settled && !request && !acknowledge_seen && (idle_seen || !core_ready);
    assign finish = (state == WAIT) && (!core_ready || acknowledge_seen);
    assign answered = state[1] || finish || (start && !core_ready);

    // set once core_ready has been seen low since the core reset, so any
    // access in flight has been ended and request cleared; the core takes
    // no request before it sees this
    always @(posedge pclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b0;
        end else if (!core_ready) begin
            reset_seen <= 1'b1;
        end
    end

    // holding registers, loaded only while the core ignores them
    always @(posedge pclk) begin
        if (start && core_ready) begin
            request_addr <= apb_addr;
            request_wdata <= apb_wdata;
            request_write <= apb_write;
        end
    end

    // the synchronized core reset clears the request on a pclk edge, like
    // every other bridge register
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (!core_ready) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            settle <= 2'b00;
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
            apb_rdata <= 32'd0;
        end else begin
            settle <= {settle[0], 1'b1};
            apb_ready <= 1'b0;

            if (apb_ready) begin
                apb_slverr <= 1'b0;
            end

            // refused at once while the core is in reset
            if (start && !core_ready) begin
                apb_slverr <= 1'b1;
                apb_rdata <= 32'd0;
            end

            // a core reset since the start has already cleared request
            if (finish) begin
                apb_slverr <= !core_ready || !request || answer_error;
                apb_rdata <= (core_ready && request) ? answer_data : 32'd0;
            end

            if (start && core_ready) begin
                state <= WAIT;
            end else if (answered && apb_sel && apb_enable) begin
                apb_ready <= 1'b1;
                state <= IDLE;
            end else if (answered) begin
                state <= ANSWER;
            end
        end
    end

endmodule
