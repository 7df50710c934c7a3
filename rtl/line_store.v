module line_store (
    input  wire        clk,
    input  wire        sram_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        flush,
    input  wire        line_valid,
    output wire        line_ready,
    input  wire [63:0] line_data,
    input  wire [5:0]  line_beat,
    input  wire        line_ref,
    input  wire        line_half,
    input  wire        line_end,
    output wire        line_written,
    output wire        line_open,
    input  wire        frame_step,
    input  wire        frame_read,
    input  wire        frame_first,
    input  wire [7:0]  frame_addr,
    input  wire        ref_read,
    input  wire [7:0]  ref_addr,
    output wire        frame_valid,
    output wire        frame_first_out,
    output wire [31:0] frame_sample,
    output wire        ref_valid,
    output wire [31:0] ref_sample,
    input  wire        bist_en,
    input  wire [1:0]  bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire [31:0] bist_bm,
    output wire [31:0] ref_dout,
    output wire [31:0] frame_dout,
    output wire        active
);

    // write buffer of four beats
    reg  [63:0] buffer_data [0:3];
    reg  [5:0]  buffer_beat [0:3];
    reg  [3:0]  buffer_ref;
    reg  [3:0]  buffer_half;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  buffer_count;
    reg         second_sample;
    reg         ready;
    reg         open;
    reg         end_pending;
    reg  [3:0]  end_remaining;
    wire        buffer_clk;
    wire        push;
    wire        head_ref;
    wire        drain;
    wire        pop;
    wire [2:0]  count_next;
    wire [3:0]  samples_held;
    wire [3:0]  samples_left;
    wire [7:0]  drain_addr;
    wire [31:0] drain_data;

    // bank inputs
    reg         ref_men;
    reg         ref_wen;
    reg         ref_ren;
    reg  [7:0]  ref_bank_addr;
    reg  [31:0] ref_din;
    reg         frame_men;
    reg         frame_wen;
    reg         frame_ren;
    reg  [7:0]  frame_bank_addr;
    reg  [31:0] frame_din;

    // read timing: address, macro and output register stages
    reg  [2:0]  frame_pipe;
    reg  [2:0]  frame_zero_pipe;
    reg  [2:0]  frame_first_pipe;
    reg  [2:0]  ref_pipe;

    assign push = line_valid & ~flush;
    assign head_ref = buffer_ref[read_pointer];
    assign drain = (buffer_count != 3'd0) & ~flush & (head_ref ? ~ref_read : ~frame_read);
    assign pop = drain & second_sample;
    assign count_next = buffer_count + {2'b00, push} - {2'b00, pop};
    assign drain_addr = {buffer_half[read_pointer], buffer_beat[read_pointer], second_sample};
    assign drain_data = second_sample ? buffer_data[read_pointer][63:32] : buffer_data[read_pointer][31:0];
    assign samples_held = {buffer_count, 1'b0} - {3'b000, second_sample};
    assign samples_left = samples_held - {3'b000, drain};

    clock_gate u_buffer_gate (
        .clk(clk),
        .enable(line_valid),
        .test_mode(test_mode),
        .gated_clk(buffer_clk)
    );

    // a beat taken during a flush is harmless, as the pointers are cleared
    always @(posedge buffer_clk) begin
        if (line_valid) begin
            buffer_data[write_pointer] <= line_data;
            buffer_beat[write_pointer] <= line_beat;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_ref <= 4'b0000;
            buffer_half <= 4'b0000;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 3'd0;
            second_sample <= 1'b0;
            ready <= 1'b0;
            open <= 1'b0;
        end else if (flush) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            buffer_count <= 3'd0;
            second_sample <= 1'b0;
            ready <= 1'b0;
            open <= 1'b0;
        end else begin
            if (push) begin
                buffer_ref[write_pointer] <= line_ref;
                buffer_half[write_pointer] <= line_half;
                write_pointer <= write_pointer + 2'd1;
            end
            if (drain) begin
                second_sample <= ~second_sample;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffer_count <= count_next;

            // ingest may still send a beat in the cycle after ready falls, so room for two is kept
            ready <= (count_next <= 3'd2);

            if (line_end) begin
                open <= 1'b0;
            end else if (push) begin
                open <= 1'b1;
            end
        end
    end

    // a line counts as written once every sample received before its end is in the bank
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_pending <= 1'b0;
            end_remaining <= 4'd0;
        end else if (flush) begin
            end_pending <= 1'b0;
        end else if (line_end) begin
            end_pending <= 1'b1;
            end_remaining <= samples_left;
        end else if (end_pending) begin
            if (end_remaining == 4'd0) begin
                end_pending <= 1'b0;
            end else if (drain) begin
                end_remaining <= end_remaining - 4'd1;
            end
        end
    end

    // reference bank: search reads win
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_men <= 1'b0;
            ref_wen <= 1'b0;
            ref_ren <= 1'b0;
            ref_bank_addr <= 8'd0;
        end else if (flush) begin
            ref_men <= 1'b0;
        end else if (ref_read) begin
            ref_men <= 1'b1;
            ref_wen <= 1'b0;
            ref_ren <= 1'b1;
            ref_bank_addr <= ref_addr;
        end else if (drain && head_ref) begin
            ref_men <= 1'b1;
            ref_wen <= 1'b1;
            ref_ren <= 1'b0;
            ref_bank_addr <= drain_addr;
        end else begin
            ref_men <= 1'b0;
        end
    end

    // frame bank: search reads win
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_men <= 1'b0;
            frame_wen <= 1'b0;
            frame_ren <= 1'b0;
            frame_bank_addr <= 8'd0;
        end else if (flush) begin
            frame_men <= 1'b0;
        end else if (frame_read) begin
            frame_men <= 1'b1;
            frame_wen <= 1'b0;
            frame_ren <= 1'b1;
            frame_bank_addr <= frame_addr;
        end else if (drain && !head_ref) begin
            frame_men <= 1'b1;
            frame_wen <= 1'b1;
            frame_ren <= 1'b0;
            frame_bank_addr <= drain_addr;
        end else begin
            frame_men <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (drain && head_ref) begin
            ref_din <= drain_data;
        end
        if (drain && !head_ref) begin
            frame_din <= drain_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_pipe <= 3'b000;
            frame_zero_pipe <= 3'b000;
            frame_first_pipe <= 3'b000;
            ref_pipe <= 3'b000;
        end else if (flush) begin
            frame_pipe <= 3'b000;
            ref_pipe <= 3'b000;
        end else begin
            frame_pipe <= {frame_pipe[1:0], frame_step};
            frame_zero_pipe <= {frame_zero_pipe[1:0], ~frame_read};
            frame_first_pipe <= {frame_first_pipe[1:0], frame_first};
            ref_pipe <= {ref_pipe[1:0], ref_read};
        end
    end

    sram_256x32 u_ref_bank (
        .clk(sram_clk),
        .scan_en(scan_en),
        .men(ref_men),
        .wen(ref_wen),
        .ren(ref_ren),
        .addr(ref_bank_addr),
        .din(ref_din),
        .dout(ref_dout),
        .bist_en(bist_en),
        .bist_men(bist_men[0]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm(bist_bm)
    );

    sram_256x32 u_frame_bank (
        .clk(sram_clk),
        .scan_en(scan_en),
        .men(frame_men),
        .wen(frame_wen),
        .ren(frame_ren),
        .addr(frame_bank_addr),
        .din(frame_din),
        .dout(frame_dout),
        .bist_en(bist_en),
        .bist_men(bist_men[1]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm(bist_bm)
    );

    // samples outside the line are never read and enter as zero
    assign frame_valid = frame_pipe[2];
    assign frame_first_out = frame_first_pipe[2];
    assign frame_sample = frame_zero_pipe[2] ? 32'd0 : frame_dout;
    assign ref_valid = ref_pipe[2];
    assign ref_sample = ref_dout;

    assign line_ready = ready;
    assign line_written = end_pending & (end_remaining == 4'd0);
    assign line_open = open | (buffer_count != 3'd0);
    assign active = (buffer_count != 3'd0) | end_pending | ~ready | ref_men | frame_men | (|frame_pipe) | (|ref_pipe);

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && push) begin
            assert (buffer_count != 3'd4 || pop);
        end
    end
`endif

endmodule
