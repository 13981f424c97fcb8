# ---------------------------------------------------------------------------
# sparse_engine_common.toml   Engine settings shared by every release
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sparse_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sparse_engine_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The tile is hardened and placed four times. The weight macros inside it
# need their entries at this level too.

[[macro]]
name = "sparse_tile"
lef  = "build/sparse_tile/views/sparse_tile.lef"
gds  = "build/sparse_tile/final.gds"
lib  = { slow = "build/sparse_tile/views/sparse_tile_ss.lib", typical = "build/sparse_tile/views/sparse_tile_tt.lib", fast = "build/sparse_tile/views/sparse_tile_ff.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/macro_access_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/macro_access_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# scan_en reaches the scan flops through the scan enable register, whose
# state is free in a comparison, so their SE pins are held as well.

[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin, stitches the top's four chains after global placement and joins the tiles' chains at their ports; scan_out is tied low in RTL"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# No register is wider than 16 bits (PASSES), so the upper half of the
# register port's data carries nothing: it reads as zero and is ignored on
# writes, as the register map states.

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "upper half of register read data, zero by the register map"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "upper half of register write data, ignored by the register map"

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
# section 3): 5,712.08 um2 of the top's own standard cells (run S10).
# Release 1.3 repairs with crosstalk, adds setup repair after routing and
# builds a planned clock tree of about 700 buffers, which trials put at
# about 6,050 um2 (crosstalk closure record, section 1). The ECO of IDENT
# adds about 4 um2.

[[goal]]
figure = "cell_area_um2"
max    = 6300
