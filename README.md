# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz. It takes CRC-checked FC-2 frames from two MAC ports, keeps the
FCP_DATA frames of target write exchanges in a frame buffer of eight 256x128 SRAMs, checks each frame against
its exchange context (512 contexts in two more SRAMs) and writes the payload to the write cache as 128-bit
beats aligned to host addresses. Completions and errors leave through an event queue, and contexts are set up
over a register ring.

## Running

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, then the layout flow through detailed placement
with its equivalence proof, the early sign-off of the constraints and the floorplan check. `make bench` runs
the testbench alone, `make model` the protocol models, and `make signoff` builds every stage to GDS and runs
the whole sign-off. The tools that each step needs, and their versions, are listed in [tools/README.rst](tools/README.rst).
