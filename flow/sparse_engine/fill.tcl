# ---------------------------------------------------------------------------
# fill.tcl   Filler cells in every gap of the spine's rows
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl

# Every site is filled, with a filler of the neighbours' threshold voltage,
# so that wells and implants run on unbroken along each row.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

check_placement -verbose -report_file_name $reports_dir/fill_placement.rpt
check_supplies $reports_dir/fill_supplies

write_db $::env(STAGE_OUT)
