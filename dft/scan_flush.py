#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

PLATFORM_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
THRESHOLDS = ["R", "L", "SL"]
SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 96
SHORTEST_MATCH = 64
CLOCK_PORTS = ["clk", "apb_pclk"]
HIGH_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "apb_presetn": 1}


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


# cell models for every threshold voltage
# The platform ships RVT models only, so the LVT and SLVT cells are copies with their
# names changed. Flop and latch outputs get 20 ps, because a zero-delay QN would race
# the clock edge of the next stage behind a clock gate or clock buffer.
def write_library(path):
    directory = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    text = ""
    for name in PLATFORM_MODELS:
        source = os.path.join(directory, name)
        if not os.path.isfile(source):
            fail(f"cell models {source} not found")
        with open(source) as stream:
            body = stream.read()
        if name.startswith("asap7sc7p5t_SEQ"):
            body, count = re.subn(r"\bbuf \((QN?), ", r"buf #(0.02) (\1, ", body)
            if count == 0:
                fail(f"no flop output found in {source}")
        text += body + "\n"
    with open(path, "w") as stream:
        for threshold in THRESHOLDS:
            stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))


def read_chains(path):
    chains = {}
    if not os.path.isfile(path):
        fail(f"chain table {path} not found")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) length (\d+) inversions (\d+) through (\S+)", line)
            if match:
                chains[int(match[1])] = {"length": int(match[2]), "inversions": int(match[3]), "through": match[4]}
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_order(path):
    if not os.path.isfile(path):
        fail(f"chain order {path} not found")
    orders = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) ", line)
            if match:
                current = orders.setdefault(int(match[1]), [])
            elif line.startswith("  ") and current is not None:
                current.append(line.strip())
    return orders


def read_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            direction, name = line.split()
            match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
            base, bit = (match[1], int(match[2])) if match else (name, -1)
            entry = ports.setdefault(base, {"direction": direction, "width": 0, "bus": bit >= 0})
            entry["width"] = max(entry["width"], bit + 1)
    return ports


# the chains in the database against the order that the stitching recorded
def compare_with_stitching(orders, report_path, problems):
    stitched = read_order(report_path)
    for index in sorted(set(stitched) | {index for index, flops in orders.items() if flops}):
        if index not in stitched:
            problems.append(f"chain {index} is in the database but not in the stitching report")
        elif orders.get(index) != stitched[index]:
            found = orders.get(index, [])
            position = next((step for step, (a, b) in enumerate(zip(found, stitched[index])) if a != b),
                            min(len(found), len(stitched[index])))
            problems.append(f"chain {index} differs from the stitching report at stage {position} "
                            f"({len(found)} flops in the database, {len(stitched[index])} stitched)")


def write_bench(path, level, ports, chain_count, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", ""]
    clocks = [name for name in CLOCK_PORTS if name in ports]
    for name in clocks:
        lines.append(f"  reg {name} = 1'b0;")
    lines += [f"  reg [{chain_count - 1}:0] scan_in;",
              f"  wire [{chain_count - 1}:0] scan_out;",
              f"  reg [{chain_count - 1}:0] stimulus [0:{cycles}];",
              "  integer cycle;",
              "  integer response;", ""]
    connections = []
    for name, port in sorted(ports.items()):
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif port["direction"] == "input":
            value = HIGH_INPUTS.get(name, 0)
            connections.append(f".{name}({{{port['width'] if port['bus'] else 1}{{1'b{value}}}}})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]
    for name in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {name} = ~{name};")
    lines += ["",
              "  initial begin",
              "    $readmemb(\"stimulus.txt\", stimulus);",
              "    response = $fopen(\"response.txt\", \"w\");",
              "    scan_in = stimulus[0];",
              f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
              "      @(posedge clk);",
              "      #1 scan_in = stimulus[cycle];",
              f"      #{SHIFT_PERIOD_NS - 2} $fdisplay(response, \"%b\", scan_out);",
              "    end",
              "    $fclose(response);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def bit_string(rows, chain):
    return "".join(row[-1 - chain] for row in rows)


def matches(sent, received, delay, inverted):
    expected = sent[:len(received) - delay]
    if inverted:
        expected = expected.translate(str.maketrans("01", "10"))
    return received[delay:] == expected


# what a failing chain carries instead: another chain's pattern, another length
def diagnose(sent_by_chain, received, cycles):
    for source, sent in sent_by_chain.items():
        for delay in range(0, cycles - SHORTEST_MATCH):
            for inverted in (False, True):
                if matches(sent, received, delay, inverted):
                    return source, delay, inverted
    return None


def run(args):
    for path in args.netlist + args.models:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    work = args.work
    os.makedirs(work, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.ports)
    if "scan_in" not in ports or "scan_out" not in ports or "clk" not in ports:
        fail(f"{args.level} lacks clk, scan_in or scan_out")
    chain_count = ports["scan_in"]["width"]
    if sorted(chains) != list(range(chain_count)):
        fail(f"chain table lists {sorted(chains)}, the level has {chain_count} scan_in bits")

    # pseudo-random patterns, one for each chain, the same in every run
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN_CYCLES
    generator = random.Random(args.seed)
    sent_by_chain = {index: "".join(generator.choice("01") for _ in range(cycles + 1)) for index in range(chain_count)}
    with open(os.path.join(work, "stimulus.txt"), "w") as stream:
        for cycle in range(cycles + 1):
            stream.write("".join(sent_by_chain[index][cycle] for index in reversed(range(chain_count))) + "\n")
    write_bench(os.path.join(work, "scan_flush_tb.v"), args.level, ports, chain_count, cycles)

    start = time.time()
    compile_log = os.path.join(work, "compile.log")
    try:
        with open(compile_log, "w") as log:
            status = subprocess.run(["iverilog", "-g2012", "-o", os.path.join(work, "scan_flush.vvp"), "-s", "scan_flush_tb",
                                     os.path.join(work, "scan_flush_tb.v")] + args.netlist + args.models,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except (subprocess.TimeoutExpired, FileNotFoundError) as error:
        fail(f"iverilog did not run: {error}")
    if status != 0:
        fail(f"iverilog failed, see {compile_log}")
    compiled = time.time()
    response_path = os.path.join(work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    try:
        with open(os.path.join(work, "simulate.log"), "w") as log:
            status = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    except FileNotFoundError as error:
        fail(f"vvp did not run: {error}")
    if status != 0 or not os.path.isfile(response_path):
        fail("simulation failed")
    with open(response_path) as stream:
        rows = [line.strip().lower() for line in stream if line.strip()]
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        fail(f"{len(rows)} responses of {cycles}")

    # received[n] is scan_out after edge n, and edge n takes sent[n - 1], so a chain of
    # L stages shows sent[n - L] after edge n
    print(f"{args.level}: {chain_count} chains, {cycles} shift cycles, compile {compiled - start:.0f} s, "
          f"simulation {time.time() - compiled:.0f} s")
    failures = 0
    for index in range(chain_count):
        chain = chains[index]
        received = "x" + bit_string(rows, index)
        inverted = chain["inversions"] % 2 == 1
        label = (f"chain {index:2d} scan_in[{index}] to scan_out[{index}], {chain['length']} flops, "
                 f"{chain['inversions']} inversions ({'odd' if inverted else 'even'})"
                 + (f", through {chain['through']}" if chain["through"] != "-" else ""))
        if matches(sent_by_chain[index], received, chain["length"], inverted):
            print(f"pass  {label}")
            continue
        found = diagnose(sent_by_chain, received, cycles + 1)
        if found is None:
            values = sorted(set(received[chain["length"]:]))
            seen = f"no pattern arrives (values {''.join(values)})"
        else:
            source, delay, flipped = found
            seen = (f"the pattern of scan_in[{source}] arrives after {delay} stages, "
                    f"{'inverted' if flipped else 'not inverted'}")
        print(f"FAIL  {label}: {seen}")
        failures += 1
    if failures:
        print(f"SCAN FLUSH FAIL: {args.level}, {failures} of {chain_count} chains")
        sys.exit(1)
    print(f"SCAN FLUSH PASS: {args.level}")


def order(args):
    problems = []
    compare_with_stitching(read_order(args.order), args.stitch_report, problems)
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"SCAN ORDER FAIL: {args.level}")
        sys.exit(1)
    print(f"SCAN ORDER PASS: {args.level}, the database holds the stitched order")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    library = commands.add_parser("library")
    library.add_argument("output")
    flush = commands.add_parser("run")
    flush.add_argument("--level", required=True)
    flush.add_argument("--chains", required=True)
    flush.add_argument("--ports", required=True)
    flush.add_argument("--netlist", nargs="+", required=True)
    flush.add_argument("--models", nargs="+", required=True)
    flush.add_argument("--work", required=True)
    flush.add_argument("--seed", type=int, default=1)
    flush.add_argument("--timeout", type=int, default=3600)
    stitched = commands.add_parser("order")
    stitched.add_argument("--level", required=True)
    stitched.add_argument("--order", required=True)
    stitched.add_argument("--stitch-report", required=True)
    args = parser.parse_args()
    if args.command == "library":
        write_library(args.output)
    elif args.command == "order":
        order(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
