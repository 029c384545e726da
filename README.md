# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz. It takes CRC-checked FC-2 frames from two MAC ports, keeps the
FCP_DATA frames of target write exchanges in a frame buffer of eight 256x128 SRAMs, checks each frame against
its exchange context (512 contexts in two more SRAMs) and writes the payload to the write cache as 128-bit
beats aligned to host addresses. Completions and errors leave through a 32-entry event queue, and contexts
are set up over a daisy-chained register ring.

<img src="runs/fcx-routed.png" width="480" alt="Routed fcx: the SRAM row along the south edge, logic in the north band">

## Status

This is release 1.0: commit ff47144, tagged `v1.0`. Run 8, `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit, ended `SIGNOFF PASS` with nothing open, every own check passed, and
`make handoff` wrote every view with the hold report ([runs/release-1.0.rst](runs/release-1.0.rst),
[runs/hold-report.rst](runs/hold-report.rst)). Later commits change documents and run records only.

The RTL is frozen at commit b59039a. The figures below come from run 7 in [runs/](runs/README.rst), a
`make signoff` from a clean checkout of commit 4d1968c, whose layout run 8 rebuilt byte for byte. It ended `SIGNOFF PASS`: every check of the
sign-off command passed in both modes (func, shift) at every corner, the project's own checks passed,
signoff/pending is empty, and the hand-off views were written with their own checks.

| Target | Required | Measured (run 7) |
|---|---|---|
| fc_clk / fc_clk2 | 941.176 / 1882.352 ps | setup met in both modes at SS, TT and FF, worst +44.5 ps at SS on the egress host-address carry (`u_egress.addr_high_q[0]` to `addr_high_next_q[50]`, [runs/worst-paths.rst](runs/worst-paths.rst)) |
| Hold | at SS, TT and FF | met, worst +11.0 ps (FF), a scan flop's output wired to its neighbour's scan input |
| Placed cells | about 50,000 (estimate) | 48,318 placed cells, EVQ_DEPTH 32 |
| Outline | 2:1 at 53% starting utilization | core 284.040 x 142.020 um at 52.9%, die 288.360 x 146.340 um (42,198.6 um2, goal at most 42,198.7) |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7, no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | 1.95% (13.7 mV) on VSS, 1.65% on VDD, at 66.7 mW of workload power |
| SLVT share | at most 35% of cells | 1.82% |
| Clock skew | 80 ps in each domain | at SS: fc_clk 36.4, fc_clk2 24.4, ring_clk 10.1 ps; scan_clk 52.1 ps over all three trees in shift mode (30.7 TT, 26.0 FF) |
| Clock insertion | at most 350 ps on fc_clk and fc_clk2 | fc_clk 310.5, fc_clk2 317.8 ps at SS |
| Hold buffers | at most 9% of standard-cell area | 5,453 buffers, 5.08% (4.95% with the tap cells counted); none on shift paths in the SRAM channels |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s (bench workload run) |
| Frame latency | at most 9 fc_clk cycles | 8 cycles (bench latency run) |
| R_RDY latency | at most 5 cycles | 2 cycles (bench latency run) |
| Router and DRC markers | none beyond a stock block's | 0 and 0 |

Closed: every check of the sign-off command in both modes and every corner, the project's own checks
(hold report by path class and by place, clock report over each whole domain, cell report, scan shift
through all 8 chains on the final netlist, four-state reset run), the bench with coverage (99.9% of lines,
99.7% of branches) and mutants (29 of 30 and 19 of 20 caught; survivors 13 and 92 cannot be reached from
the pins, tb/README.rst), the protocol models, and the hand-off views with the check that the handed-over
constraints give the same worst slack as the project's own within 1 ps. The scan clock skew, open after
run 6 at 81.1 ps, is closed ([runs/scan-clock.rst](runs/scan-clock.rst)).

Open: nothing in signoff/pending.

Unchecked, and why: the kit's density rules were not run. The SRAM has a typical view only, so every
figure on a path through an SRAM pin, the SRAM power and the IR drop are estimates. The IR drop rests on a
bump model of 16 um pads fed at five points each. The Liberty views model functional mode only and leave
out the path exceptions with `-through` or `-to`, and shift mode at the top level must be timed flat
([doc/integration.rst](doc/integration.rst)). The sign-off figure clock_skew_ns reads 83.9 ps; the
command holds it to no limit, its clocks check passed, and its definition was not traced.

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' constraints and the hold report in build/fcx/handoff, with `make handoff-check` |
| `make checks` | the project's own checks on the final layout |
| `make hold-report`, `make path-report` | the hold report by path class and place, and the five worst setup and hold paths |

The project needs the `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the synthesis,
layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Make `build/` a link to a roomy folder before the first run; a full `make signoff` takes about 25 minutes
on 8 cores.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration guide for the level above, design review results, protocol models, own checks |
| rtl/, tb/, model/ | RTL, testbench with its reference model, Murphi models |
| constraints/ | functional and shift-mode constraints |
| flow/, tools/ | one Tcl script per layout stage driven by make, and everything that names a tool |
| scripts/, tests/cases/ | the project's own checks and the bad inputs that each must reject |
| signoff/, runs/ | sign-off configuration and open items, run table and records |
