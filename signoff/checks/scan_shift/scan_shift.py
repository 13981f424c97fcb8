#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py   Shift simulation through every scan chain
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

FLOW_HOME          = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR           = f"{FLOW_HOME}/platforms/asap7/verilog/stdcell"
CELL_FILES         = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                      "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                      "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
BUILD_THREADS      = 8
CLOCK_TO_OUTPUT_NS = 0.02


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the top, then of each hardened block it instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", default=CELL_DIR)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--off-chain", action="append", default=[], metavar="PATTERN",
                        help="register that stays off the chains by design, such as a scan enable register")
    parser.add_argument("--simulator", default="",
                        help="four-state simulator command that builds and runs at once; the sources are "
                             "appended. Without it the harness is built with Verilator.")
    return parser.parse_args()


# ---------------------------------------------------------------------------
# Chains from the netlist
# ---------------------------------------------------------------------------

def chains_of(modules, top, off_chain=()):
    """Traced chains of the top and of every block it instantiates, and the
    problems found on the way."""
    problems = []
    blocks = {}
    top_cells = {cell for cell, _, _ in modules[top].instances}
    for name, module in modules.items():
        if name == top or name not in top_cells:
            continue
        blocks[name] = netlist.trace(module, netlist.scan_ports(module))
        problems += coverage(module, blocks[name], off_chain)
    chains = netlist.trace(modules[top], netlist.scan_ports(modules[top]), blocks)
    problems += coverage(modules[top], chains, off_chain)
    return chains, blocks, problems


def coverage(module, chains, off_chain=()):
    problems = [f"{module.name} chain {chain.index}: {chain.error}" for chain in chains if chain.error]
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.flops)
    flops = {name for cell, name, _ in module.instances if netlist.is_scan_flop(cell)}
    plain = [name for cell, name, _ in module.instances if netlist.is_plain_register(cell)
             and not any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in off_chain)]
    missing = sorted(flops - on_chain)
    if missing:
        problems.append(f"{module.name}: {len(missing)} of {len(flops)} scan flops lie on no chain "
                        f"(first {missing[0]})")
    if plain:
        problems.append(f"{module.name}: {len(plain)} registers have no scan input (first {plain[0]})")
    return problems


# ---------------------------------------------------------------------------
# Simulation sources
# ---------------------------------------------------------------------------

def kit_ports(cell_dir):
    """Port directions of every kit cell, from the kit's own models."""
    ports = {}
    for file in CELL_FILES:
        text = (Path(cell_dir) / file).read_text()
        for name, body in re.findall(r"(?ms)^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text):
            directions = {}
            for direction, names in re.findall(r"(?m)^\s*(input|output)\s+([^;]+);", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = directions
    return ports


def cell_wrappers(modules, cell_dir, path):
    """Wrappers for the cells that the kit's models do not give as they are.
    The models are of the regular threshold cells only, and a cell of
    another threshold is written around its regular twin. Every register
    gets a clock-to-output delay, because the models have none and Verilator
    then lets a register behind a deeper branch of the clock tree take its
    neighbour's new value, which halves the apparent chain length."""
    kit = kit_ports(cell_dir)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    lines = []
    for cell in sorted(used):
        found = re.match(r"^(\w+_ASAP7_75t_)(R|L|SL)$", cell)
        if not found:
            continue
        register = is_register(cell)
        if found.group(2) == "R" and not register:
            continue
        twin = found.group(1) + "R"
        if twin not in kit:
            raise CannotRun(f"no model of {twin} for {cell} in {cell_dir}")
        pins = kit[twin]
        name = cell + "_sim" if register else cell
        lines.append(f"module {name} ({', '.join(pins)});" if pins else f"module {name};")
        for pin, direction in pins.items():
            lines.append(f"  {direction} {pin};")
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if register:
            lines.append(f"  wire {', '.join(pin + '_cell' for pin in outputs)};")
            for pin in outputs:
                lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_cell;")
        connections = ", ".join(f".{pin}({pin}_cell)" if register and pin in outputs else f".{pin}({pin})"
                                for pin in pins)
        if pins:
            lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def is_register(cell):
    return re.match(r"^(SDF|DFF)", cell) is not None


def renamed_netlist(source, target):
    """A copy of a netlist whose registers use the delayed wrappers."""
    text = Path(source).read_text()
    text = re.sub(r"(?m)^(\s*)((?:SDF|DFF)\w+_ASAP7_75t_(?:R|L|SL))(\s)", r"\1\2_sim\3", text)
    Path(target).write_text(text)


def harness(module, chains, cycles, seed, path):
    count = len(chains)
    checked = "".join("1" if not chain.error else "0" for chain in reversed(chains))
    inverted = "".join("1" if chain.inverted else "0" for chain in reversed(chains))
    lengths = ", ".join(str(chain.length) for chain in chains)

    connections = []
    for direction, name, msb, lsb in module.ports:
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "rst_n":
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    text = f"""\
// Written by scan_shift.py for {module.name}
`timescale 1ns/1ps

module scan_shift_harness;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int MIN_COMPARED = {min(32, cycles // 2)};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] CHECKED  = {count}'b{checked};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [63:0]       state    [CHAINS];
  int                compared   [CHAINS];
  int                mismatched [CHAINS];
  int                first_bad  [CHAINS];

  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #1 clk = ~clk;

  function automatic int matching_length(int chain);
    for (int length = 1; length <= CYCLES - MIN_COMPARED; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int good = 1;
        for (int cycle = length; cycle < CYCLES && good == 1; cycle++) begin
          if (received[cycle][chain] !== (sent[cycle - length][chain] ^ polarity[0])) begin
            good = 0;
          end
        end
        if (good == 1) begin
          return polarity == 1 ? -length : length;
        end
      end
    end
    return 0;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]      = 64'h9e37_79b9_7f4a_7c15 * 64'(chain + {seed});
      compared[chain]   = 0;
      mismatched[chain] = 0;
      first_bad[chain]  = -1;
    end

    // The engine registers scan_en before its tree, so the enable reaches
    // the scan pins one edge after the port.
    repeat (2) @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHECKED[chain] && cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 7;
        state[chain] ^= state[chain] << 17;
        scan_in[chain] = state[chain][32];
      end
      sent[cycle] = scan_in;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHECKED[chain]) begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d COMPARED %0d MISMATCHED %0d FIRST %0d SEEN %0d",
                 chain, LENGTH[chain], INVERTED[chain], compared[chain], mismatched[chain], first_bad[chain],
                 mismatched[chain] != 0 ? matching_length(chain) : LENGTH[chain]);
      end
    end
    $display("HARNESS DONE");
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def waivers(paths, path):
    lines = ["`verilator_config"]
    for item in paths:
        lines.append(f'lint_off -file "{item}"')
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def simulate(args, modules, chains, work):
    cycles = max(chain.length for chain in chains) + args.margin
    cell_files = [str(Path(args.cells) / file) for file in CELL_FILES]
    for file in cell_files + args.model + args.netlist:
        if not Path(file).is_file():
            raise CannotRun(f"no file {file}")

    cell_wrappers(modules, args.cells, work / "cell_wrappers.v")
    netlists = []
    for index, file in enumerate(args.netlist):
        netlists.append(work / f"netlist_{index}.v")
        renamed_netlist(file, netlists[-1])
    harness(modules[args.top], chains, cycles, args.seed, work / "scan_shift_harness.sv")
    waivers([f"{args.cells}/*", f"{work.resolve()}/*"], work / "waivers.vlt")

    sources = [work / "waivers.vlt", work / "scan_shift_harness.sv", work / "cell_wrappers.v",
               *cell_files, *args.model, *netlists]
    sources = [str(Path(file).resolve()) for file in sources]
    if args.simulator:
        build_seconds = 0.0
        command = shlex.split(args.simulator) + sources[1:]
    else:
        build = (work / "obj_dir").resolve()
        compile_command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-SPECIFYIGN",
                           "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique",
                           "--build-jobs", str(BUILD_THREADS), "-CFLAGS", "-O1",
                           "--Mdir", str(build), "--top-module", "scan_shift_harness", "-o", "harness", *sources]
        start = time.time()
        with open(work / "build.log", "w") as log:
            status = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode
        build_seconds = time.time() - start
        if status != 0:
            raise CannotRun(f"the simulator build failed with {status}, see {work / 'build.log'}")
        command = [str(build / "harness"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]

    start = time.time()
    run = subprocess.run(command, capture_output=True, text=True, cwd=work)
    (work / "run.log").write_text(run.stdout + run.stderr)
    run_seconds = time.time() - start
    if run.returncode != 0 or "HARNESS DONE" not in run.stdout:
        raise CannotRun(f"the simulation ended with {run.returncode} before its end, see {work / 'run.log'}")

    results = {}
    for line in run.stdout.splitlines():
        found = re.match(r"CHAIN (\d+) LENGTH (\d+) INVERTED (\d) COMPARED (\d+) MISMATCHED (\d+) "
                         r"FIRST (-?\d+) SEEN (-?\d+)", line)
        if found:
            results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    return results, cycles, build_seconds, run_seconds


def main():
    args = arguments()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = f"SCAN SHIFT {args.top}"
    failures = []
    try:
        modules = {}
        for file in args.netlist:
            if not Path(file).is_file():
                raise CannotRun(f"no netlist {file}")
            modules.update(netlist.read(file))
        if args.top not in modules:
            raise CannotRun(f"no module {args.top} in {', '.join(args.netlist)}")

        chains, blocks, problems = chains_of(modules, args.top, args.off_chain)
        if not chains:
            raise CannotRun(f"{args.top} has no scan_in port")
        for name, block_chains in blocks.items():
            figures = ", ".join(f"{chain.length}" for chain in block_chains)
            print(f"  block {name}: {len(block_chains)} chains of {figures} flops")
        for problem in problems:
            print(f"  FAIL  trace: {problem}")
        failures += problems

        traced = [chain for chain in chains if not chain.error]
        if not traced:
            raise CannotRun("no chain could be traced")
        results, cycles, build_seconds, run_seconds = simulate(args, modules, chains, work)

        for chain in traced:
            if chain.index not in results:
                failures.append(f"chain {chain.index} not reported by the simulation")
                continue
            length, inverted, compared, mismatched, first, seen = results[chain.index]
            polarity = "inverted" if inverted else "true"
            line = f"chain {chain.index:2d}  {length:5d} flops  {polarity:8s}  {compared:5d} bits compared"
            if mismatched or compared < args.margin:
                if seen > 0:
                    found = f"the pattern appears after {seen} cycles, true"
                elif seen < 0:
                    found = f"the pattern appears after {-seen} cycles, inverted"
                else:
                    found = "the pattern never appears"
                print(f"  FAIL  {line}  {mismatched} wrong from cycle {first}; {found}")
                failures.append(f"chain {chain.index} shift ({mismatched} of {compared} bits wrong)")
            else:
                print(f"  pass  {line}")
    except (CannotRun, netlist.NetlistError, OSError) as error:
        print(f"{label} FAIL  cannot run: {error}")
        return 1
    except Exception as error:
        print(f"{label} FAIL  cannot run: {type(error).__name__}: {error}")
        return 1

    lengths = [chain.length for chain in chains if not chain.error]
    timing = f"build {build_seconds:.0f} s, " if build_seconds else ""
    figures = (f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles "
               f"({timing}run {run_seconds:.1f} s)")
    if failures:
        print(f"{label} FAIL  {len(failures)} failures: {'; '.join(failures[:4])}  [{figures}]")
        return 1
    print(f"{label} PASS  {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
