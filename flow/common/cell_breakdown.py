# ---------------------------------------------------------------------------
# cell_breakdown.py   Cells added by layout, counted by kind
# ---------------------------------------------------------------------------
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}

# Kinds by instance name, first match wins
NAME_KINDS = [
    ("hold buffers, repair", r"hold\d+$"),
    ("hold buffers, routed ECO", r"eco_hold\d+$"),
    ("slew and load buffers", r"load_slew\d+$"),
    ("long-wire buffers", r"(max_length|wire)\d+$"),
    ("setup rebuffers", r"rebuffer\d+$"),
    ("setup load splits", r"split\d+$"),
    ("setup clones", r"clone\d+$"),
    ("gates rebuilt by setup repair", r"remap\d+$"),
    ("input port buffers", r"input\d+$"),
    ("output port buffers", r"output\d+$"),
    ("scan_en and test_mode buffers", r"(scan_enable|test_mode)_buffer\d*$"),
    ("clock tree buffers", r"clkbuf_.*"),
    ("clock tree inverters", r"clkinv_.*"),
    ("clock tree loads", r"clkload\d+$"),
    ("tile clock delay buffers", r".*_clock_delay\d*$"),
    ("delay cells at u_tile_sw's cascade outputs", r"cascade_delay\d*$"),
]

# Physical cells, left out of the routed count
PHYSICAL = [
    ("tap and end cap cells", r"TAPCELL_"),
    ("fill cells", r"FILLER"),
    ("decap cells", r"DECAP"),
]


def read_instances(path):
    instances = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def kind_of(name, master):
    if master.startswith("TIE"):
        return "tie cells"
    for kind, pattern in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    return "other added cells"


def physical_kind(master):
    for kind, pattern in PHYSICAL:
        if re.match(pattern, master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed Verilog netlist")
    parser.add_argument("--synth", required=True, help="synthesized Verilog netlist")
    parser.add_argument("--blocks", default="sparse_tile", help="masters of hardened blocks, comma separated")
    parser.add_argument("--masters", type=int, default=3, help="masters named per kind")
    arguments = parser.parse_args()
    blocks = set(arguments.blocks.split(","))

    synthesized = {name: master for name, master in read_instances(arguments.synth).items()
                   if master not in blocks}
    routed = read_instances(arguments.routed)

    added = collections.defaultdict(collections.Counter)
    physical = collections.Counter()
    kept = 0
    for name, master in routed.items():
        if master in blocks:
            continue
        left_out = physical_kind(master)
        if left_out:
            physical[left_out] += 1
        elif name in synthesized:
            kept += 1
        else:
            added[kind_of(name, master)][master] += 1
    removed = sum(1 for name in synthesized if name not in routed)
    added_total = sum(sum(masters.values()) for masters in added.values())

    # Table
    width = max([len(kind) for kind in added] + [len(kind) for kind in physical] + [32])
    rule = "=" * width + "  " + "=" * 8 + "  " + "=" * 48
    print(rule)
    print(f"{'Cells':<{width}}  {'Count':>8}  Main masters")
    print(rule)
    print(f"{'synthesized':<{width}}  {len(synthesized):>8,}")
    print(f"{'synthesized, taken out by repair':<{width}}  {-removed:>8,}")
    for kind, masters in sorted(added.items(), key=lambda item: -sum(item[1].values())):
        named = ", ".join(f"{master} {count:,}" for master, count in masters.most_common(arguments.masters))
        print(f"{kind:<{width}}  {sum(masters.values()):>8,}  {named}")
    print(f"{'routed, standard cells':<{width}}  {kept + added_total:>8,}")
    for kind, count in sorted(physical.items()):
        print(f"{kind + ', not counted':<{width}}  {count:>8,}")
    print(rule)


if __name__ == "__main__":
    main()
