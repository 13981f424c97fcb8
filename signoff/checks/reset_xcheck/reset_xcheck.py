#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_xcheck.py   Four-state check of control outputs after reset
# ---------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import netlist  # noqa: E402
from scan_shift import CELL_DIR, CELL_FILES, cell_wrappers, renamed_netlist  # noqa: E402

# ---------------------------------------------------------------------------
# Control outputs by level
# ---------------------------------------------------------------------------
# scan_out is read with scan_en low. The RTL and the synthesized netlist hold
# it low from the first edge (the engine's scan stages load the tiles' tied
# outputs). After stitching it follows the last flop of each chain, which is
# often a datapath register without reset, so stitched netlists fail here.
CONTROL_OUTPUTS = {
    "sparse_engine": ["op_ready", "res_valid", "casc_out_valid", "reg_ack", "wl_credit", "scan_out"],
    "sparse_tile":   ["casc_out_valid", "casc_out_slot", "status_overflow", "status_nan", "scan_out"],
}

RESET_CYCLES = 8
CYCLES       = 200
CHECK_FROM   = 2


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="No control output is unknown after reset")
    parser.add_argument("--top", required=True, choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("--rtl", nargs="+", help="RTL sources, package first")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlists of the top and its blocks")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", default=CELL_DIR)
    parser.add_argument("--simulator", required=True, help="simulator command; the sources are appended")
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def top_ports(args):
    """(direction, name) of every port of the top."""
    if args.netlist:
        modules = {}
        for file in args.netlist:
            modules.update(netlist.read(file))
        if args.top not in modules:
            raise CannotRun(f"no module {args.top} in the netlists")
        return [(direction, name) for direction, name, _, _ in modules[args.top].ports], modules
    source = next((file for file in args.rtl if Path(file).stem == args.top), None)
    if source is None:
        raise CannotRun(f"no {args.top}.sv among the RTL sources")
    text = re.sub(r"//.*", "", Path(source).read_text())
    header = text[text.index(f"module {args.top}"):]
    header = header[:header.index(");")]
    ports = re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header)
    if not ports:
        raise CannotRun(f"no ports read from {source}")
    return ports, {}


def harness(top, ports, outputs, path):
    connections = []
    for direction, name in ports:
        if name in ("clk", "rst_n"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    checks = "\n".join(f"""\
        if ($isunknown(dut.{name})) begin
          unknown++;
          $error("cycle %0d: {name} is %b", cycle, dut.{name});
        end""" for name in outputs)

    text = f"""\
// Written by reset_xcheck.py for {top}
`timescale 1ns/1ps

module reset_xcheck_harness;

  localparam int RESET_CYCLES = {RESET_CYCLES};
  localparam int CYCLES       = {CYCLES};
  localparam int CHECK_FROM   = {CHECK_FROM};

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   unknown = 0;
  int   checked = 0;

  {top} dut (
    {("," + chr(10) + "    ").join(connections)}
  );

  always #1 clk = ~clk;

  initial begin
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= CHECK_FROM) begin
        checked++;
{checks}
      end
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
    end
    $display("XCHECK CYCLES %0d CHECKED %0d UNKNOWN %0d", CYCLES, checked, unknown);
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def main():
    args = arguments()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    level = "netlist" if args.netlist else "RTL"
    label = f"RESET XCHECK {args.top} {level}"
    try:
        if not args.netlist and not args.rtl:
            raise CannotRun("neither RTL nor netlist given")
        for file in (args.rtl or []) + args.netlist + args.model:
            if not Path(file).is_file():
                raise CannotRun(f"no file {file}")
        ports, modules = top_ports(args)
        outputs = CONTROL_OUTPUTS[args.top]
        missing = [name for name in outputs if name not in {port for _, port in ports}]
        if missing:
            raise CannotRun(f"{args.top} has no port {', '.join(missing)}")

        harness(args.top, ports, outputs, work / "reset_xcheck_harness.sv")
        sources = [str(work / "reset_xcheck_harness.sv")]
        if args.netlist:
            cell_wrappers(modules, args.cells, work / "cell_wrappers.v")
            sources.append(str(work / "cell_wrappers.v"))
            sources += [str(Path(args.cells) / file) for file in CELL_FILES]
            for index, file in enumerate(args.netlist):
                renamed_netlist(file, work / f"netlist_{index}.v")
                sources.append(str(work / f"netlist_{index}.v"))
        else:
            sources += [str(Path(args.cells) / file) for file in CELL_FILES]
            sources += args.rtl
        sources += args.model

        start = time.time()
        sources = [str(Path(file).resolve()) for file in sources]
        run = subprocess.run(shlex.split(args.simulator) + sources, capture_output=True, text=True, cwd=work)
        seconds = time.time() - start
        (work / "run.log").write_text(run.stdout + run.stderr)
    except (CannotRun, netlist.NetlistError, OSError) as error:
        print(f"{label} FAIL  cannot run: {error}")
        return 1
    except Exception as error:
        print(f"{label} FAIL  cannot run: {type(error).__name__}: {error}")
        return 1

    summary = re.search(r"XCHECK CYCLES (\d+) CHECKED (\d+) UNKNOWN (\d+)", run.stdout)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if " is " in line and "cycle" in line]
    for line in errors[:8]:
        print(f"  {line.strip()}")
    figures = (f"{len(outputs)} outputs, reset {RESET_CYCLES} cycles, checked from cycle {CHECK_FROM} "
               f"to {CYCLES}")
    if summary is None:
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        print(f"{label} FAIL  the simulation ended with {run.returncode} and no summary ({' | '.join(tail)})")
        return 1
    unknown = int(summary.group(3))
    if unknown or run.returncode != 0:
        names = sorted({re.search(r": (\w+) is", line).group(1) for line in errors if re.search(r": (\w+) is", line)})
        print(f"{label} FAIL  {unknown} unknown samples of {', '.join(names) or 'no named output'} "
              f"(exit {run.returncode}), {figures}")
        return 1
    print(f"{label} PASS  {figures}, {summary.group(2)} cycles sampled ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
