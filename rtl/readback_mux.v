// read-back word of one engine: selects one of its three SRAM output
// registers for bist_access and control_registers. It is a unit of its own
// so that the layout can keep it beside the banks, where its 128 inputs are,
// and only the selected word leaves the memory side of the engine; its
// border is kept in synthesis so that its cells keep the unit's name.
(* keep_hierarchy *)
module readback_mux (
    input  wire [1:0]  select,
    input  wire [31:0] ref_dout,
    input  wire [31:0] frame_dout,
    input  wire [63:0] tap_dout,
    output reg  [63:0] word
);

    // left unregistered because bist_access and control_registers register
    // the word in the cycle after the bank output register
    always @(*) begin
        case (select)
            2'd0: word = {32'd0, ref_dout};
            2'd1: word = {32'd0, frame_dout};
            default: word = tap_dout;
        endcase
    end

endmodule
