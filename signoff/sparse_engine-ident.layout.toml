# ---------------------------------------------------------------------------
# sparse_engine-ident.layout.toml   Release 1.1 engine, IDENT added by ECO
# ---------------------------------------------------------------------------

design  = "designs/sparse_engine_ident.json"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The netlist is the synthesis of the patched RTL, which the ECO's routed
# netlist must equal. The layout is the ECO's.

[files]
synth = "build/sparse_engine_ident/synth.v"
def   = "build/sparse_engine_ident/final.def"
gds   = "build/sparse_engine_ident/final.gds"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------
# The ECO starts from the routed engine of the frozen design and only adds
# cells. Its new register joins a leaf net of the clock tree, the one change
# to the tree.

[frozen]
start  = "build/sparse_engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_registers.ident_*"]
reason = "release 1.1 adds the IDENT register by ECO on the routed engine of the frozen design; its one register is a new sink of the clock tree"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------
# From the plan: one register, its input cone (about ten cells), 16 AND-OR
# gates at the read data ports, one inverter, 32 tie cells and a few hold
# buffers. Nets: 16 read data port nets, 16 address nets, the clock leaf,
# the scan enable and scan input of the chain it joins, and about 45 that
# the ECO adds, which the figure counts as rerouted too.

[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
