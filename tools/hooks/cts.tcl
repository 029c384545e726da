# Sign-off aim without crosstalk

# Keep the sign-off aim of placement, but without its crosstalk term: sign-off times the extracted wires
# without coupling, and with that term hold repair after the tree padded every early edge, for 16.8% of the
# standard-cell area in hold buffers where the budget is 9%. The setting stays in the database for the
# later stages.
set_signoff_aim -ports 0 -coupling 1
