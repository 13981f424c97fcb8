#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_reset.py   RTL copy with one control register's reset lost
# ---------------------------------------------------------------------------

import argparse
import shutil
import sys
from pathlib import Path

# The credit counter of the weight load loses its reset. It then holds X from
# the start, and so does wl_credit once reset is released.
FILE = "engine_weight_load.sv"
KEPT = """\
    if (!rst_n) begin
      credits_owed <= ALL_CREDITS;
    end else begin
      credits_owed <= credits_owed - 4'(credit_due) + 4'(fifo_pop);
    end
"""
LOST = """\
    credits_owed <= credits_owed - 4'(credit_due) + 4'(fifo_pop);
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(args.rtl, out)
    text = (out / FILE).read_text()
    if text.count(KEPT) != 1:
        print(f"drop_reset: the reset of credits_owed is not found once in {FILE}")
        return 1
    (out / FILE).write_text(text.replace(KEPT, LOST))
    print(f"drop_reset: {out / FILE} without the reset of credits_owed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
