#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_scan.py   Netlist copies with one scan connection broken
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "signoff" / "checks" / "scan_shift"))
import netlist  # noqa: E402

# Each defect hits the middle flop of one chain:
#   cut     its SI back on its own D net, as before stitching
#   swap    its SI exchanged with the SI of the middle flop of the next chain
#   enable  its SE tied low, so that it captures D during shift
DEFECTS = ["cut", "swap", "enable"]
CHAIN   = 2


def statement_span(text, name):
    """Start and end of the instance statement of one instance."""
    found = re.search(r"(?m)^\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"break_scan: instance {name} not found")
    return found.start(), text.index(";", found.end()) + 1


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"break_scan: {name} has {count} {pin} pins")
    return text[:start] + statement + text[end:]


def connection(module, name, pin):
    for _, instance, pins in module.instances:
        if instance == name:
            return pins[pin][0]
    raise SystemExit(f"break_scan: instance {name} not found")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one broken scan connection")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--defect", required=True, choices=DEFECTS)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = netlist.read(args.netlist)[args.top]
    chains = netlist.trace(module, netlist.scan_ports(module))
    if any(chain.error for chain in chains) or len(chains) <= CHAIN + 1:
        raise SystemExit("break_scan: the source netlist's chains do not trace cleanly")
    victim = chains[CHAIN].flops[len(chains[CHAIN].flops) // 2]
    other  = chains[CHAIN + 1].flops[len(chains[CHAIN + 1].flops) // 2]

    text = Path(args.netlist).read_text()
    if args.defect == "cut":
        text = reconnect(text, victim, "SI", connection(module, victim, "D"))
    elif args.defect == "swap":
        victim_si, other_si = connection(module, victim, "SI"), connection(module, other, "SI")
        text = reconnect(text, victim, "SI", other_si)
        text = reconnect(text, other, "SI", victim_si)
    else:
        text = reconnect(text, victim, "SE", "1'b0")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"break_scan: {args.defect} at {victim} (chain {CHAIN}) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
