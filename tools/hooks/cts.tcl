# Sign-off aim without crosstalk

# Keep the sign-off aim of placement, but without its crosstalk term: sign-off times the extracted wires
# without coupling, and with that term hold repair after the tree padded every early edge, for 16.8% of the
# standard-cell area in hold buffers where the budget is 9%. The setting stays in the database for the
# later stages.
#
# Without -share the router reads late data at 0.94 of the tables for a library under 1.2 V, where sign-off
# reads the tables as they are. Repair after the tree then slows long paths by that 6% (fcxw's context
# pipeline lost about 95 ps on 1.56 ns in release 1.5). A level that sets CTS_LATE_DATA_FACTOR gets it as
# the factor on late data.
if {[info exists ::env(CTS_LATE_DATA_FACTOR)] && $::env(CTS_LATE_DATA_FACTOR) ne ""} {
    set_signoff_aim -ports 0 -coupling 1 -share $::env(CTS_LATE_DATA_FACTOR)
} else {
    set_signoff_aim -ports 0 -coupling 1
}
