# Handed-over constraints without the fc_clk setup uncertainty
/^set_clock_uncertainty -setup [0-9.]* fc_clk$/d
