# ---------------------------------------------------------------------------
# hold_movement.py   How far FF hold slack moves from an estimate to routing
# ---------------------------------------------------------------------------
# Joins the endpoint slacks that hold_movement.tcl wrote for an estimated
# stage and for the routed, extracted layout, over the endpoints that lie
# behind a hold buffer of the routed layout, and prints the movement
# (routed less estimated, in ps) by percentile. An endpoint missing from
# either file (slack above the file's limit) is counted apart, never guessed.
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as tsv:
        for number, line in enumerate(tsv, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            slacks[fields[0].replace("\\", "")] = float(fields[1])
    return slacks


def percentile(values, share):
    index = min(len(values) - 1, max(0, int(round(share * (len(values) - 1)))))
    return values[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ends", required=True, help="endpoint pins behind hold buffers")
    parser.add_argument("--estimate", required=True, help="slacks of the estimated stage")
    parser.add_argument("--routed", required=True, help="slacks of the routed layout")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    with open(args.ends) as ends_file:
        ends = {line.strip().replace("\\", "") for line in ends_file if line.strip()}
    estimate = read_slacks(args.estimate)
    routed = read_slacks(args.routed)
    if not ends:
        sys.exit("no endpoint behind a hold buffer")

    both = sorted(end for end in ends if end in estimate and end in routed)
    only_estimate = sum(1 for end in ends if end in estimate and end not in routed)
    only_routed = sum(1 for end in ends if end in routed and end not in estimate)
    if not both:
        sys.exit("no endpoint behind a hold buffer is in both files")
    moves = sorted(routed[end] - estimate[end] for end in both)
    worst = min(both, key=lambda end: routed[end] - estimate[end])

    print(f"{args.label}")
    print(f"  endpoints behind hold buffers      {len(ends):8d}")
    print(f"  timed in both files                {len(both):8d}")
    print(f"  under the limit when estimated only {only_estimate:7d}")
    print(f"  under the limit when routed only   {only_routed:8d}")
    print("  movement, routed less estimated (ps):")
    for name, share in (("least", 0.0), ("0.1%", 0.001), ("1%", 0.01), ("5%", 0.05),
                        ("median", 0.5), ("95%", 0.95), ("most", 1.0)):
        print(f"    {name:8s} {percentile(moves, share):+8.1f}")
    print(f"  least at {worst}: estimated {estimate[worst]:.1f}, routed {routed[worst]:.1f}")
    print(f"  routed slack of these endpoints: least {min(routed[end] for end in both):.1f} ps")


if __name__ == "__main__":
    main()
