# ---------------------------------------------------------------------------
# sparse_engine.layout.toml   Frozen engine, release 1.0 and the ECO's start
# ---------------------------------------------------------------------------

design  = "designs/sparse_engine.json"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

[files]
synth = "build/sparse_engine/synth.v"
def   = "build/sparse_engine/final.def"
gds   = "build/sparse_engine/final.gds"
