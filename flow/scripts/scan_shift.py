#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
MACROS = sorted((PROJECT / "rtl/macros").glob("*.sv"))

# the kit's flops are primitives that switch in the active region, so a clock that
# reaches two flops through different buffer depths would race in a zero-delay run;
# these models switch on nonblocking assignment instead
SEQUENTIAL = {
    "SDFH": "output reg QN; input D, SE, SI, CLK;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "DFFHQN": "output reg QN; input D, CLK;\n  always @(posedge CLK) QN <= ~D;",
    "DFFASRHQN": "output reg QN; input D, RESETN, SETN, CLK;\n"
                 "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;",
    "ICG": "output GCLK; input ENA, SE, CLK; reg open;\n"
           "  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;",
    "DHL": "output reg Q; input D, CLK;\n  always @(CLK or D) if (CLK) Q <= D;",
    "DLL": "output reg Q; input D, CLK;\n  always @(CLK or D) if (!CLK) Q <= D;",
}
PORTS = {"SDFH": "QN, D, SE, SI, CLK", "DFFHQN": "QN, D, CLK", "DFFASRHQN": "QN, D, RESETN, SETN, CLK",
         "ICG": "GCLK, ENA, SE, CLK", "DHL": "Q, D, CLK", "DLL": "Q, D, CLK"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


def run(command, log, timeout, **options):
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True, **options)
        try:
            process.wait(timeout)
        except BaseException as error:
            # the build's compilers run under the tool, so the whole group goes
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if isinstance(error, subprocess.TimeoutExpired):
                raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
            raise
    if process.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} exited {process.returncode}, see {log}:\n  " + "\n  ".join(tail))
    return time.time() - start


def trace(odb, name, folder, partition_chains, timeout):
    if not Path(odb).is_file():
        raise Failure(f"no database {odb}")
    environment = dict(os.environ, PROJECT_DIR=str(PROJECT), SCAN_ODB=str(odb),
                       SCAN_VERILOG=str(folder / f"{name}.v"), SCAN_CHAINS_OUT=str(folder / f"{name}.chains"))
    if partition_chains:
        environment["SCAN_PARTITION_CHAINS"] = str(partition_chains)
    seconds = run(["openroad", "-exit", "-no_init", "-threads", "1", str(PROJECT / "flow/scripts/scan_shift.tcl")],
                  folder / f"{name}_trace.log", timeout, env=environment)
    print(f"traced {name} in {odb} ({seconds:.0f} s)")
    return folder / f"{name}.chains"


def read_chains(path):
    chains, broken, flops = {}, {}, None
    for line in Path(path).read_text().splitlines():
        if match := re.fullmatch(r"chain (\d+) (\d+) ([01]) (\S+)", line):
            chains[int(match[1])] = (int(match[2]), int(match[3]), match[4])
        elif match := re.fullmatch(r"broken (\d+) (.*)", line):
            broken[int(match[1])] = match[2]
        elif match := re.fullmatch(r"flops (\d+) (\d+)", line):
            flops = (int(match[1]), int(match[2]))
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    if flops is None:
        raise Failure(f"{path} has no flop count, so the trace stopped early")
    return chains, broken, flops


def cell_models(netlists, path):
    types = set()
    for netlist in netlists:
        types |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    library = {}
    for file in COMBINATIONAL:
        text = (CELLS / file).read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \(.*?^endmodule", text, re.M | re.S):
            library[match[1]] = match[0]

    models = ["`timescale 1ns/1ps"]
    for cell in sorted(types):
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        kind = re.match(r"(SDFH|DFFHQN|DFFASRHQN|ICG|DHL|DLL)x", base)
        if kind:
            models.append(f"module {cell} ({PORTS[kind[1]]});\n  {SEQUENTIAL[kind[1]]}\nendmodule")
        elif PHYSICAL.match(base):
            models.append(f"module {cell};\nendmodule")
        elif base in library:
            models.append(re.sub(r"^module \w+", f"module {cell}", library[base]))
        else:
            raise Failure(f"no simulation model for {cell}")
    path.write_text("\n\n".join(models) + "\n")
    return len(types)


def ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module {module} \(", text, re.M)
    if not start:
        raise Failure(f"{netlist} has no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    found = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M):
        width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
        found[match[4]] = (match[1], width)
    return found


def bench(level, netlist, folder, width, cycles):
    found = ports(netlist, level)
    for name, size in (("scan_in", width), ("scan_out", width), ("scan_en", 1), ("scan_mode", 1)):
        if found.get(name, (None, 0))[1] != size:
            raise Failure(f"{netlist} has no {size}-bit port {name}")
    connections = []
    for name, (direction, size) in found.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input" and "clk" in name:
            connections.append(f".{name}({{{size}{{clock}}}})")
        elif direction == "input":
            connections.append(f".{name}({size}'d0)")
    connections = ",\n    ".join(connections)
    (folder / "bench.v").write_text(f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;
  reg [1023:0] path;

  {level} dut (
    {connections}
  );

  // sample at the end of the low phase, then drive the next bit
  initial begin
    $readmemb("{folder}/pattern.txt", pattern);
    if (!$value$plusargs("out=%s", path))
      $fatal(1, "no +out=");
    file = $fopen(path, "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #4 $fdisplay(file, "%b", scan_out);
      scan_in = pattern[cycle];
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fdisplay(file, "done");
    $fclose(file);
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("--level", required=True, choices=["fec_module", "holbaek_fec"])
    parser.add_argument("--odb", help="the level's database (default: its final database)")
    parser.add_argument("--partition-odb", help="the partition's database, for the top")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=2, help="threads for the Verilator build")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=256, help="pattern bits checked past the longest chain")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool run")
    args = parser.parse_args()

    final = "build/{0}/results/asap7/{0}/base/6_final.odb"
    odb = Path(args.odb or PROJECT / final.format(args.level))
    folder = Path(args.out).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for tool in ("openroad", "iverilog", "vvp") if args.simulator == "icarus" else ("openroad", "verilator"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not on PATH")
    start = time.time()

    # expected chains, from the databases
    partition_chains = None
    netlists = []
    if args.level == "holbaek_fec":
        partition_chains = trace(args.partition_odb or PROJECT / final.format("fec_module"),
                                 "fec_module", folder, None, args.timeout)
        inner, inner_broken, inner_flops = read_chains(partition_chains)
        if inner_broken or inner_flops[0] != inner_flops[1]:
            raise Failure(f"the partition's chains are broken in {partition_chains}")
        netlists.append(folder / "fec_module.v")
    chains, broken, flops = read_chains(trace(odb, args.level, folder, partition_chains, args.timeout))
    netlists.append(folder / f"{args.level}.v")

    problems = []
    settings = (PROJECT / f"flow/{args.level}/config.mk").read_text()
    planned = re.search(r"^export SCAN_CHAINS\s*=\s*(.*)$", settings, re.M)
    if not planned:
        raise Failure(f"flow/{args.level}/config.mk sets no SCAN_CHAINS")
    width = len(planned[1].split())
    for index in sorted(broken):
        problems.append(f"chain {index} is broken in the database: {broken[index]}")
    for index in range(width):
        if index not in chains and index not in broken:
            problems.append(f"chain {index} is missing: the netlist has no scan_in[{index}]")
    for index in sorted(set(chains) | set(broken)):
        if index >= width:
            problems.append(f"chain {index} is not in SCAN_CHAINS")
    if flops[0] != flops[1]:
        problems.append(f"{flops[0] - flops[1]} of {flops[0]} scan flops are on no chain")
    if args.level == "holbaek_fec":
        for index, (_, _, clock) in chains.items():
            if index < 16 and clock != f"u_module{index // 4}:{index % 4}":
                problems.append(f"chain {index} runs through {clock}, not u_module{index // 4} chain {index % 4}")

    # simulation
    cycles = max([length for length, _, _ in chains.values()] + [0]) + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.randrange(2) for _ in range(width)] for _ in range(cycles)]
    (folder / "pattern.txt").write_text("".join("".join(map(str, reversed(bits))) + "\n" for bits in pattern))
    count = cell_models(netlists, folder / "cells.v")
    bench(args.level, netlists[-1], folder, width, cycles)
    sources = [str(folder / "bench.v"), str(folder / "cells.v")] + [str(path) for path in MACROS] + [str(path) for path in netlists]
    if args.simulator == "icarus":
        seconds = run(["iverilog", "-g2012", "-o", str(folder / "bench.vvp"), "-s", "scan_shift_bench"] + sources,
                      folder / "compile.log", args.timeout)
        runs = {"four-state": ["vvp", "-n", str(folder / "bench.vvp")]}
    else:
        seconds = run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-lint", "-Wno-style",
                       "-Wno-SPECIFYIGN", "--top-module", "scan_shift_bench", "-Mdir", str(folder / "obj"),
                       "-o", "bench"] + sources, folder / "compile.log", args.timeout)
        # two-state, so state left from the start is tried as zeros, ones and at random
        runs = {name: [str(folder / "obj/bench"), f"+verilator+rand+reset+{mode}", f"+verilator+seed+{args.seed}"]
                for name, mode in (("zeros", 0), ("ones", 1), ("random", 2))}
    print(f"compiled {count} cell types with {args.simulator} ({seconds:.0f} s)")

    outputs = []
    for name, command in runs.items():
        seconds = run(command + [f"+out={folder}/scan_out_{name}.txt"], folder / f"simulate_{name}.log", args.timeout)
        print(f"simulated {cycles} shift cycles, {name} ({seconds:.0f} s)")
        lines = (folder / f"scan_out_{name}.txt").read_text().split()
        if len(lines) != cycles + 1 or lines[-1] != "done":
            raise Failure(f"the {name} simulation stopped after {len(lines)} of {cycles} cycles")
        outputs.append(lines[:-1])

    # a bit that differs between the runs depends on the state left from the start
    lines = ["".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*samples)) for samples in zip(*outputs)]
    report = []
    passed = 0
    for index in range(width):
        sent = "".join(str(bits[index]) for bits in pattern)
        seen = "".join(line[width - 1 - index] for line in lines)
        if index not in chains:
            report.append(f"chain {index}: no expected length, {where(sent, seen)}")
            continue
        length, inverted, clock = chains[index]
        expected = sent[:cycles - length].translate(str.maketrans("01", "10")) if inverted else sent[:cycles - length]
        got = seen[length:]
        unknown = sum(bit not in "01" for bit in got)
        wrong = sum(a != b for a, b in zip(expected, got))
        line = f"chain {index} ({clock}): {length} flops, {'inverting' if inverted else 'not inverting'}"
        if wrong or unknown:
            problems.append(f"chain {index}: {wrong} of {len(got)} bits wrong ({unknown} unknown) after "
                            f"{length} cycles, {where(sent, seen)}")
            line += ", FAIL"
        else:
            line += f", {len(got)} bits out as sent"
            passed += 1
        report.append(line)

    report += [f"FAIL {problem}" for problem in problems]
    report.append(f"{passed} passed, {len(problems)} failed")
    (folder / "scan_shift.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"took {time.time() - start:.0f} s")
    return 1 if problems else 0


def where(sent, seen):
    head = sent[:64]
    for inverted in (False, True):
        probe = head.translate(str.maketrans("01", "10")) if inverted else head
        found = seen.find(probe)
        if found >= 0:
            return f"the pattern comes out {'inverted ' if inverted else ''}after {found} cycles"
    return "the pattern never comes out"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
