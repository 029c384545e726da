# Functional constraints with a port that the design lacks

source constraints/func.sdc
set_input_delay -clock fc_clk -max 380 [get_ports rx2_valid]
