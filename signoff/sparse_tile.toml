# ---------------------------------------------------------------------------
# sparse_tile.toml   Sign-off configuration of the tile partition
# ---------------------------------------------------------------------------

include = "signoff/sparse_tile.limits.toml"
design  = "designs/sparse_tile.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sparse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sparse_tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The tile's own budgets, as the share of the period spent outside the tile:
# 44% for casc_in_, 70% for casc_out_, 52% for step_, 60% for wr_ and 73%
# for the reset, test and status ports. They are rounded down to the
# picosecond and move with the rebudget.

[[timing.port]]
name      = "casc_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.414]

[[timing.port]]
name      = "casc_out_*"
modes     = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.565]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.688]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.688]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.688]
output_ns = [0.0, 0.688]

[[timing.port]]
name      = "status_*"
modes     = ["func"]
output_ns = [0.0, 0.688]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's models cannot serve: the value macro's ORs a write into the old
# word, and the index macro's is an empty stub.

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/macro_access_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/macro_access_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the four chains after global placement; scan_out is tied low in RTL"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

[files]
synth = "build/sparse_tile/synth.v"
def   = "build/sparse_tile/final.def"
gds   = "build/sparse_tile/final.gds"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Activity comes from the sustained workload alone, between the figures that
# the testbench prints at its start and end.

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# Release 1.2 took out what layout added without need (recovery record,
# section 3): 4,638.03 um2 of standard cells (run S10). Release 1.3 repairs
# with crosstalk and gives the clock nets their rules, which trials put at
# about 4,750 um2 (crosstalk closure record, section 1).

[[goal]]
figure = "cell_area_um2"
max    = 4900
