#!/usr/bin/env python3
# Hold margin tables for the bad case

# Writes the four tables of a made-up layout in functional mode at FF, with line 4 of the global route table
# cut short, which the summary must reject. The tables beside this script were written by it.
import random

random.seed(3)
ENDPOINTS = [f"u_unit.reg_q[{index}]/D" for index in range(150)]

for source in ["placement", "global_route", "flow", "signoff"]:
    with open(f"slack_func_FF_{source}.csv", "w") as table:
        table.write("endpoint,slack_ps\n")
        for index, endpoint in enumerate(ENDPOINTS):
            slack = 10 + random.uniform(-3, 3)
            if source == "global_route" and index == 2:
                table.write(f"{endpoint}\n")
            else:
                table.write(f"{endpoint},{slack:.3f}\n")
