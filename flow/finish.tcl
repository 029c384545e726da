# Fillers and the final views

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(STAGE_IN)
stage_hook finish

# fill every gap in the rows
# Fillers come in every threshold voltage, because a gap takes the implant of the cells beside it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# write the final database, DEF and netlist
save_stage $::top

# Extract the final wires once the database is written, because extraction drops the router's patches.
extract_spef $::env(STAGE_OUT)/$::top.spef
