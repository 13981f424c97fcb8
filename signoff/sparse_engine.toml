# ---------------------------------------------------------------------------
# sparse_engine.toml   Sign-off configuration of the engine top level
# ---------------------------------------------------------------------------
# The frozen engine by default. With -D variant=-ident the same limits and
# settings judge release 1.1, whose IDENT register is added by ECO on the
# frozen engine's routed database.

include = ["signoff/sparse_engine.limits.toml", "signoff/sparse_engine_common.toml",
           "signoff/sparse_engine$variant.layout.toml"]
name    = "sparse_engine$variant"

[vars]
variant = ""
