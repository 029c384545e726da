# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz. It takes CRC-checked FC-2 frames from two MAC ports, keeps the
FCP_DATA frames of target write exchanges in a frame buffer of eight 256x128 SRAMs, checks each frame against
its exchange context (512 contexts in two more SRAMs) and writes the payload to the write cache as 128-bit
beats aligned to host addresses. Completions and errors leave through a 32-entry event queue, and contexts
are set up over a daisy-chained register ring.

<img src="runs/fcx-routed.png" width="480" alt="Routed fcx: the SRAM row along the south edge, logic in the north band">

## Status

The RTL is frozen at commit b59039a. The figures below come from run 6 in [runs/](runs/README.rst), a
`make signoff` from a clean checkout of commit 0b6ae6e, whose layout is that of run 5 (commit 2b9b45c).
It ended `SIGNOFF PASS`: every check of the sign-off command passed in both modes (func, shift) at
every corner, and the project's own checks passed.

| Target | Required | Measured (run 6) |
|---|---|---|
| fc_clk / fc_clk2 | 941.176 / 1882.352 ps | setup met in both modes at SS, TT and FF, worst +33.9 ps at SS |
| Hold | at SS, TT and FF | met, worst +10.0 ps (FF) |
| Placed cells | about 50,000 (estimate) | 48,535 placed cells, EVQ_DEPTH 32 |
| Outline | 2:1 at 53% starting utilization | core 284.040 x 142.020 um at 52.9%, die 288.360 x 146.340 um |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7, no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | 1.95% (13.7 mV) at 66.6 mW of workload power |
| SLVT share | at most 35% of cells | 1.69% |
| Clock skew | 80 ps in each domain | fc_clk 35.5, fc_clk2 22.6, ring_clk 10.1 ps at SS; scan_clk 81.1 ps across its three trees (open) |
| Clock insertion | at most 350 ps on fc_clk and fc_clk2 | fc_clk 310.0, fc_clk2 316.2 ps at SS |
| Hold buffers | at most 9% of standard-cell area | 5,671 buffers, 5.21% |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s (bench workload run) |
| Frame latency | at most 9 fc_clk cycles | 8 cycles (bench latency run) |
| R_RDY latency | at most 5 cycles | 2 cycles (bench latency run) |
| Router and DRC markers | none beyond a stock block's | 0 and 0 |

Closed: every check of the sign-off command in both modes and every corner on run 6, the project's own
checks (hold report by path class, clock report, cell report, scan shift through all 8 chains on the final
netlist, four-state reset run), the bench with coverage (99.9% of lines, 99.7% of branches) and mutants
(three survivors, each listed in tb/README.rst or below), the protocol models, and the hand-off views.

Open, in [signoff/pending](signoff/pending): the scan clock's skew across its three trees in shift mode,
81.1 ps at SS against 80 ps, with each tree within 35.5 ps and a lockup latch at every change of tree.
Mutant 105 (`busy_q[3]` of port 1's slot manager stuck at 0 in its `checked_q` term) survives and still
needs a better test; mutants 13 and 92 are unreachable from the pins (tb/README.rst). The sign-off figure
clock_skew_ns reads 96 ps, taken over all clocks of both modes, while the clocks check passes.
Unchecked: no script counts shift hold buffers in the SRAM channels (the repair keeps them out with
placement blockages), the kit's density rules were not run, the SRAM has a typical view only, so every
figure on a path through an SRAM is an estimate, and the IR drop rests on a bump model of 16 um pads fed
at five points each.

## Running

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, then the layout flow through
detailed placement with its equivalence proof, the early sign-off of the constraints and the floorplan check.
Other targets:

| Target | What it does |
|---|---|
| `make bench` / `make bench-sim` | every testbench run in Verilator / in the four-state simulator |
| `make model` | the Murphi models of the exchange protocol and the context pipeline (needs Debian's rumur) |
| `make place`, `make gds` | synthesis through detailed placement, and on to GDS |
| `make signoff` | every stage to GDS, the whole sign-off, the project's own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both modes' constraints in build/fcx/handoff |
| `make checks` | the project's own checks on the final layout |

The project needs the `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the synthesis,
layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Make `build/` a link to a roomy folder before the first run; a full `make signoff` takes about 25 minutes
on 8 cores.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review results, protocol models, own checks |
| rtl/, tb/, model/ | RTL, testbench with its reference model, Murphi models |
| constraints/ | functional and shift-mode constraints |
| flow/, tools/ | one Tcl script per layout stage driven by make, and everything that names a tool |
| scripts/, tests/cases/ | the project's own checks and the bad inputs that each must reject |
| signoff/, runs/ | sign-off configuration and open items, run table and records |
