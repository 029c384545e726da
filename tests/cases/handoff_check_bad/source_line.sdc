# Shift constraints that lean on the sign-off installation
source /opt/signoff/sdc.tcl
