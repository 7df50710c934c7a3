module result_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        write,
    input  wire [31:0] write_data,
    output wire        res_valid,
    input  wire        res_ready,
    output wire [31:0] res_data,
    output wire        res_last,
    output wire [3:0]  count
);

    reg  [31:0] entry [0:7];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  entry_count;
    wire        pop;

    assign pop = res_valid & res_ready;

    always @(posedge clk) begin
        if (write && !clear) begin
            entry[write_pointer] <= write_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            entry_count <= 4'd0;
        end else if (clear) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            entry_count <= 4'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            entry_count <= entry_count + {3'b000, write} - {3'b000, pop};
        end
    end

    assign res_valid = (entry_count != 4'd0);
    assign res_data = entry[read_pointer];
    assign res_last = res_valid & (res_data[18:16] == 3'd7);
    assign count = entry_count;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && !clear && write) begin
            assert (entry_count != 4'd8 || pop);
        end
    end
`endif

endmodule
