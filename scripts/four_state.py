#!/usr/bin/env python3
"""Four-state simulation of the RTL after reset, which fails on any x or z at a control output."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

TESTBENCH = r"""`timescale 1ns/1ps

module four_state_tb;

    localparam real CLK_HALF = 3.125;
    localparam real PCLK_HALF = 10.0;
    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES = 200;
    localparam int TRAFFIC_CYCLES = 64;
    localparam int APB_TIMEOUT = 50;
    localparam int SIGNALS = 10;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [63:0] sample_tdata = '0;
    logic sample_tvalid = 1'b0;
    logic sample_tlast = 1'b0;
    logic sample_tuser = 1'b0;
    wire sample_tready;
    wire [31:0] result_tdata;
    wire result_tvalid;
    wire result_tlast;
    logic result_tready = 1'b1;
    logic pclk = 1'b0;
    logic preset_n = 1'b0;
    logic [11:0] apb_addr = '0;
    logic apb_sel = 1'b0;
    logic apb_enable = 1'b0;
    logic apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    wire [31:0] apb_rdata;
    wire apb_ready;
    wire apb_slverr;
    logic bist_enable = 1'b0;
    logic [3:0] bist_select = '0;
    logic [7:0] bist_addr = '0;
    logic [63:0] bist_wdata = '0;
    logic [63:0] bist_mask = '0;
    logic bist_write = 1'b0;
    logic bist_read = 1'b0;
    wire [63:0] bist_rdata;
    logic [255:0] pass_in_data = '0;
    logic pass_in_valid = 1'b0;
    wire [255:0] pass_out_data;
    wire pass_out_valid;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    logic released = 1'b0;
    int failures = 0;
    int clk_edges = 0;
    int pclk_edges = 0;
    int result_beats = 0;
    int pass_beats = 0;
    int apb_answers = 0;

    always #(CLK_HALF) clk = ~clk;
    always #(PCLK_HALF) pclk = ~pclk;

    salzburg_de dut (.*);

    int unknown [SIGNALS];

    function automatic string name_of(input int signal);
        case (signal)
            0: return "sample_tready";
            1: return "result_tvalid";
            2: return "result_tlast";
            3: return "apb_ready";
            4: return "apb_slverr";
            5: return "pass_out_valid";
            6: return "scan_out";
            7: return "result_tdata";
            8: return "pass_out_data";
            default: return "apb_rdata";
        endcase
    endfunction

    task automatic known(input int signal, input logic [255:0] value, input string clock, input int edge_count);
        if ($isunknown(value)) begin
            if (unknown[signal] == 0)
                $display("FOUR-STATE UNKNOWN %s first at %s edge %0d after release (%0t), value %0h",
                         name_of(signal), clock, edge_count, $time, value);
            unknown[signal]++;
            failures++;
        end
    endtask

    task automatic controls(input string clock, input int edge_count);
        known(0, sample_tready, clock, edge_count);
        known(1, result_tvalid, clock, edge_count);
        known(2, result_tlast, clock, edge_count);
        known(3, apb_ready, clock, edge_count);
        known(4, apb_slverr, clock, edge_count);
        known(5, pass_out_valid, clock, edge_count);
        known(6, scan_out, clock, edge_count);
    endtask

    always @(posedge clk) begin
        if (released) begin
            clk_edges++;
            controls("clk", clk_edges);
            if (result_tvalid === 1'b1) begin
                result_beats++;
                known(7, result_tdata, "clk", clk_edges);
            end
            if (pass_out_valid === 1'b1) begin
                pass_beats++;
                known(8, pass_out_data, "clk", clk_edges);
            end
        end
    end

    always @(posedge pclk) begin
        if (released) begin
            pclk_edges++;
            controls("pclk", pclk_edges);
            if (apb_ready === 1'b1) begin
                apb_answers++;
                known(9, apb_rdata, "pclk", pclk_edges);
            end
        end
    end

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        int waited;
        @(negedge pclk);
        apb_sel = 1'b1;
        apb_write = write;
        apb_addr = address;
        apb_wdata = data;
        @(negedge pclk);
        apb_enable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT);
        if (apb_ready !== 1'b1) begin
            failures++;
            $display("FOUR-STATE FAIL APB access to %h got no apb_ready in %0d pclk cycles", address, APB_TIMEOUT);
        end
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);
        for (int signal = 0; signal < SIGNALS; signal++)
            unknown[signal] = 0;

        // resets over several cycles of both clocks, every input idle
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        preset_n = 1'b1;
        released = 1'b1;

        repeat (IDLE_CYCLES) @(negedge clk);

        // a little traffic, so that the data outputs are seen with their valids high
        fork
            begin
                apb_access(1'b0, 12'h000, 32'd0);
                apb_access(1'b0, 12'h004, 32'd0);
                apb_access(1'b0, 12'h014, 32'd0);
                apb_access(1'b1, 12'h008, 32'h0000_1234);
                apb_access(1'b0, 12'h008, 32'd0);
                apb_access(1'b0, 12'h0FC, 32'd0);
            end
            begin
                repeat (TRAFFIC_CYCLES) begin
                    @(negedge clk);
                    pass_in_valid = $urandom_range(0, 1);
                    pass_in_data = {8{$urandom}};
                end
                @(negedge clk);
                pass_in_valid = 1'b0;
            end
        join
        repeat (8) @(negedge clk);

        if (failures == 0)
            $display("FOUR-STATE PASS %0d clk and %0d pclk edges after release", clk_edges, pclk_edges,
                     "; data seen on %0d APB answers, %0d pass-through beats, %0d result beats",
                     apb_answers, pass_beats, result_beats);
        else
            for (int signal = 0; signal < SIGNALS; signal++)
                if (unknown[signal] != 0)
                    $display("FOUR-STATE FAIL %s unknown at %0d edges after release", name_of(signal), unknown[signal]);
        $finish;
    end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that holds the RTL files design.json lists")
    parser.add_argument("--work", default="build/four_state")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs a file list given by -f, with the top by --top")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    os.makedirs(args.work, exist_ok=True)
    testbench = f"{args.work}/four_state_tb.sv"
    with open(testbench, "w") as handle:
        handle.write(TESTBENCH)

    sources = [testbench] + [os.path.join(args.root, path) for path in design["files"]]
    sources += [f"{CELL_MODELS}/sg13g2_stdcell.v", f"{CELL_MODELS}/sg13g2_udp.v"]
    sources += [f"{SRAM_MODELS}/{macro}.v" for macro in design["macros"]]
    sources.append(f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        print(f"FOUR-STATE FAIL missing source {missing[0]}")
        sys.exit(1)
    file_list = f"{args.work}/files.f"
    with open(file_list, "w") as handle:
        defines = ["FUNCTIONAL"] + [f"{name}={value}" for name, value in (design.get("defines") or {}).items()]
        handle.write("".join(f"+define+{define}\n" for define in defines) + "\n".join(sources) + "\n")

    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "four_state_tb"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise SystemExit(f"four_state: the simulator does not start: {error}")
    with open(f"{args.work}/sim.log", "w") as log:
        log.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FOUR-STATE ")]
    for line in lines:
        print(line)
    print(f"four_state: simulated in {time.time() - start:.0f} s, log in {args.work}/sim.log")
    if result.returncode != 0 or not any(line.startswith("FOUR-STATE PASS") for line in lines):
        if not lines:
            print("\n".join(result.stdout.splitlines()[-20:]))
        print(f"four_state: failed, simulator exit {result.returncode}")
        sys.exit(1)


if __name__ == "__main__":
    main()
