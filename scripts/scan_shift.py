#!/usr/bin/env python3
"""Trace the scan chains of a netlist and shift a random sequence through all of them."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    """Cell instances of the top module as {name: (master, {pin: net})}; assigns become buffers."""
    with open(path) as handle:
        tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
    instances = {}
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word in ("module", "input", "output", "inout", "wire", "endmodule"):
            while index < count and tokens[index] != ";" and word != "endmodule":
                index += 1
            index += 1
            continue
        if word == "assign":
            target, source = net_name(tokens[index + 1]), net_name(tokens[index + 3])
            instances[f"assign {target}"] = ("sg13g2_buf_assign", {"A": source, "X": target})
            while tokens[index] != ";":
                index += 1
            index += 1
            continue
        master, name = word, net_name(tokens[index + 1])
        index += 2
        pins = {}
        depth = 0
        while tokens[index] != ";":
            token = tokens[index]
            if token == "." and depth == 1:
                pin = tokens[index + 1]
                inner = []
                index += 3
                level = 1
                while True:
                    token = tokens[index]
                    if token == "(":
                        level += 1
                    elif token == ")":
                        level -= 1
                        if level == 0:
                            break
                    inner.append(token)
                    index += 1
                if len(inner) == 1 and inner[0] not in ("{", "}"):
                    pins[pin] = net_name(inner[0])
            elif token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            index += 1
        index += 1
        instances[name] = (master, pins)
    return instances


def trace_chains(instances):
    loads = {}
    driven = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driven[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((name, pin))

    def reach(net):
        """Scan data pins and scan_out ports behind a net, with the number of inverters on the way."""
        flops, outputs, queue, seen = [], [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                outputs.append((int(port.group(1)), inversions))
            for name, pin in loads.get(current, []):
                master = instances[name][0]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    flops.append((name, inversions))
                elif BUFFER.match(master) and (name, "X") in driven:
                    queue.append((driven[(name, "X")], inversions))
                elif INVERTER.match(master) and (name, "Y") in driven:
                    queue.append((driven[(name, "Y")], inversions + 1))
        return flops, outputs

    chains = []
    problems = []
    on_chain = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members, inversions = [], 0
        while True:
            flops, outputs = reach(net)
            if len(flops) + len(outputs) != 1:
                ends = [name for name, _ in flops] + [f"scan_out[{port}]" for port, _ in outputs]
                if ends:
                    problems.append(f"chain {chain}: after {len(members)} flops the path forks to "
                                    f"{', '.join(ends[:3])}")
                else:
                    problems.append(f"chain {chain}: after {len(members)} flops the path reaches "
                                    f"no scan data pin and no scan_out")
                break
            if outputs:
                port, count = outputs[0]
                if port != chain:
                    problems.append(f"chain {chain}: ends on scan_out[{port}]")
                inversions += count
                break
            flop, count = flops[0]
            if flop in on_chain:
                problems.append(f"chain {chain}: {flop} is already on chain {on_chain[flop]}")
                break
            on_chain[flop] = chain
            members.append(flop)
            inversions += count
            if (flop, "Q") in driven:
                net = driven[(flop, "Q")]
            elif (flop, "Q_N") in driven:
                net = driven[(flop, "Q_N")]
                inversions += 1
            else:
                problems.append(f"chain {chain}: stops at {flop}, whose output drives nothing")
                break
        chains.append((members, inversions))
    flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return chains, problems, len(flops)


def cell_library(work):
    """A copy of the kit's cell models whose flops drive Q 1 ns after the clock edge.

    The models have no delays. A flop whose clock passes more cells than its neighbour's
    clock and Q together would take the neighbour's new value and shift two places at once."""
    with open(f"{CELL_MODELS}/sg13g2_stdcell.v") as handle:
        text = handle.read()
    text, flops = re.subn(r"\bbuf \((Q|Q_N), int_fwire_IQ(N?)\)", r"buf #1 (\1, int_fwire_IQ\2)", text)
    if flops == 0:
        raise SystemExit("scan_shift: no flop outputs found in the kit's cell models")
    path = f"{work}/sg13g2_stdcell_q_delay.v"
    with open(path, "w") as handle:
        handle.write(text)
    return path


def testbench(work, chains, cycles, seed):
    polarity = "".join(str(inverted) for _, inverted in reversed(chains))
    text = f"""`timescale 1ns/10ps

module scan_shift_tb;

    localparam integer CHAINS = {CHAINS};
    localparam integer CYCLES = {cycles};
    localparam integer HALF = 20;
    localparam [32*CHAINS-1:0] LENGTHS = {{{", ".join(f"32'd{length}" for length, _ in reversed(chains))}}};
    localparam [CHAINS-1:0] INVERTED = {CHAINS}'b{polarity};

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
    wire [CHAINS-1:0] scan_out;
    reg [CHAINS-1:0] sent [0:CYCLES-1];
    reg [31:0] state [0:CHAINS-1];
    integer cycle;
    integer chain;
    integer length;
    integer errors [0:CHAINS-1];
    integer first [0:CHAINS-1];
    integer failed;
    integer checked;
    reg expected;

    always #HALF clk = ~clk;
    always #HALF pclk = ~pclk;

    salzburg_de dut (
        .clk(clk), .rst_n(1'b1), .pclk(pclk), .preset_n(1'b1),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
        .sample_tdata(64'd0), .sample_tvalid(1'b0), .sample_tlast(1'b0), .sample_tuser(1'b0),
        .sample_tready(), .result_tdata(), .result_tvalid(), .result_tlast(), .result_tready(1'b0),
        .apb_addr(12'd0), .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_wdata(32'd0),
        .apb_rdata(), .apb_ready(), .apb_slverr(),
        .bist_enable(1'b0), .bist_select(4'd0), .bist_addr(8'd0), .bist_wdata(64'd0), .bist_mask(64'd0),
        .bist_write(1'b0), .bist_read(1'b0), .bist_rdata(),
        .pass_in_data(256'd0), .pass_in_valid(1'b0), .pass_out_data(), .pass_out_valid()
    );

    // xorshift32, one generator a chain
    function [31:0] next_state(input [31:0] value);
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            next_state = mixed ^ (mixed << 5);
        end
    endfunction

    initial begin
        checked = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = 32'h9E3779B9 * (chain + 1) + {seed};
            errors[chain] = 0;
        end

        // the outputs are read and the inputs changed at each falling edge
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = LENGTHS[32*chain +: 32];
                if (cycle >= length) begin
                    expected = sent[cycle - length][chain] ^ INVERTED[chain];
                    checked = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0)
                            first[chain] = cycle;
                        errors[chain] = errors[chain] + 1;
                        if (errors[chain] <= 5)
                            $display("SCAN MISMATCH chain %0d: shift %0d gave %b, expected %b (bit %0d)",
                                     chain, cycle, scan_out[chain], expected, cycle - length);
                    end
                end
                state[chain] = next_state(state[chain]);
                sent[cycle][chain] = state[chain][31];
            end
            scan_in = sent[cycle];
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (errors[chain] != 0) begin
                failed = failed + 1;
                $display("SCAN FAIL chain %0d: %0d of %0d shifts wrong, the first at shift %0d",
                         chain, errors[chain], CYCLES - LENGTHS[32*chain +: 32], first[chain]);
            end
        if (failed == 0)
            $display("SCAN PASS %0d chains, %0d shifts, %0d bits checked", CHAINS, CYCLES, checked);
        $finish;
    end

endmodule
"""
    path = f"{work}/scan_shift_tb.v"
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/pnr/3_place.v")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--simulator", help="command that compiles and runs a file list given by -f, "
                        "with the top by --top")
    parser.add_argument("--extra", type=int, default=256, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    instances = read_netlist(args.netlist)
    traced, problems, flops = trace_chains(instances)
    chains = [(len(members), inversions % 2) for members, inversions in traced]
    print(f"scan_shift: {args.netlist}, {len(instances)} instances, {flops} scan flops, "
          f"traced in {time.time() - start:.0f} s")
    for chain, (members, inversions) in enumerate(traced):
        print(f"  chain {chain:2d}: {len(members)} flops, {inversions} inverters, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}")
    if problems:
        for problem in problems:
            print(f"SCAN FAIL {problem}")
        sys.exit(1)
    if args.trace_only:
        return

    if not args.simulator:
        raise SystemExit("scan_shift: no simulator given")
    cycles = max(length for length, _ in chains) + args.extra
    sources = [testbench(args.work, chains, cycles, args.seed), os.path.abspath(args.netlist),
               cell_library(args.work), f"{CELL_MODELS}/sg13g2_udp.v"]
    sources += [f"{SRAM_MODELS}/{macro}.v" for macro in MACROS]
    sources.append(f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    file_list = f"{args.work}/files.f"
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(sources) + "\n")

    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise SystemExit(f"scan_shift: the simulator does not start: {error}")
    with open(f"{args.work}/sim.log", "w") as log:
        log.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
    for line in lines:
        print(line)
    print(f"scan_shift: {cycles} shifts simulated in {time.time() - start:.0f} s, log in {args.work}/sim.log")
    if result.returncode != 0 or not any(line.startswith("SCAN PASS") for line in lines):
        if not lines:
            print("\n".join(result.stdout.splitlines()[-20:]))
        print(f"scan_shift: failed, simulator exit {result.returncode}")
        sys.exit(1)


if __name__ == "__main__":
    main()
