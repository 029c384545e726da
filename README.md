# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz. It takes CRC-checked FC-2 frames from two MAC ports, keeps the
FCP_DATA frames of target write exchanges in a frame buffer of eight 256x128 SRAMs, checks each frame against
its exchange context (512 contexts in two more SRAMs) and writes the payload to the write cache as 128-bit
beats aligned to host addresses. Completions and errors leave through a 32-entry event queue, and contexts
are set up over a daisy-chained register ring.

<img src="runs/fcx-routed.png" width="480" alt="Routed fcx: the SRAM row along the south edge, logic in the north band">

## Status

This is release 1.1, a layout release on the RTL of release 1.0, which is frozen at commit b59039a. Release
1.1 is commit 1db2396. Run 11, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit,
ended `SIGNOFF PASS` with nothing open, every own check passed, `make handoff` wrote every view with the
hold report, and the metal-only ECO stage applied its neutral patch and rejected its bad patches
([runs/release-1.1.rst](runs/release-1.1.rst), [runs/hold-report.rst](runs/hold-report.rst)). Run 12 signed off the neutral patch of the ECO stage on run 11's layout, with
the base layers frozen: `SIGNOFF PASS`, no cell added, removed, resized or moved, and 4 nets rerouted.
Later commits change documents and run records only. Release 1.0 is commit ff47144
([runs/release-1.0.rst](runs/release-1.0.rst)).

What changed from 1.0, and why:

- Spare cells: 32 clusters of 37 spares (the netlist's commonest functions, the hold buffer and the scan
  flop) stand in the base layers, 162.8 um2 or about 2% of the cells, so that a later fix needs new metal
  masks only (doc/spec.rst, section Spare cells).
- A metal-only ECO stage takes a release's routed layout and a patch file, connects spares, routes only the
  changed nets and writes a layout of its own ([doc/eco.rst](doc/eco.rst)), and its neutral patch is signed
  off with the base layers frozen.
- The lockup latches hang one level up their clock trees. They act on the falling clock edge, which had put
  the shift domain's spread of sink arrivals at 83.9 ps in the sign-off figure clock_skew_ns, over the 80 ps
  limit. The clock report now judges every clock pin at the edge it acts on.
- The hold report puts every hold path and every hold buffer in a class, by clock and by interface, and
  fails on a buffer in none. The shift constraints take hold off the D pins of the synchronizer first
  stages, whose shift-mode check alone had put 12 buffers there, and the hold report proves that exception.
- Repair keeps the buffers at every input port, after one rebuild had hung two gates on `wc_ready`.

The figures below come from run 9, a `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
d740111, whose layout run 11 rebuilt byte for byte. It ended `SIGNOFF PASS`: every check of the sign-off
command passed in both modes (func, shift) at every corner, and the project's own checks passed. Its
hand-off check failed, at 4.0 ps between the constraints handed over at SS and the project's own at FF,
and the release hands over each corner's constraints, which run 11 checked at 0.0 ps.
[runs/release-1.1.rst](runs/release-1.1.rst) compares each figure with release 1.0's run 7.

| Target | Required | Measured (run 9) |
|---|---|---|
| fc_clk / fc_clk2 | 941.176 / 1882.352 ps | setup met in both modes at SS, TT and FF, worst +52.1 ps at SS from `g_port[1].u_rx_port.in_be_q[7]` to `end_lines[7]` |
| Hold | at SS, TT and FF | met, worst +11.6 ps (FF) |
| Placed cells | about 50,000 (estimate) | 49,394 placed cells with 1,184 spares and 160 tie cells, EVQ_DEPTH 32 |
| Outline | 2:1 at 53% starting utilization | core 284.040 x 142.020 um at 52.9%, die 288.360 x 146.340 um (42,198.6 um2, goal at most 42,198.7); 56.4% with the spares |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7, no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | 1.95% (13.7 mV) on VSS, 1.64% on VDD, at 66.7 mW of workload power |
| SLVT share | at most 35% of cells | 2.22% |
| Clock skew | 80 ps in each domain | at SS: fc_clk 30.4, fc_clk2 22.3, ring_clk 2.4 ps; scan_clk 65.2 ps over all three trees in shift mode (32.8 TT, 34.3 FF); sign-off figure clock_skew_ns 61.0 ps |
| Clock insertion | at most 350 ps on fc_clk and fc_clk2 | fc_clk 310.3, fc_clk2 300.5 ps at SS |
| Hold buffers | at most 9% of standard-cell area | 5,502 buffers, 5.10% (4.98% with tap and spare cells counted); none in no class, none on shift paths in the SRAM channels |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s (bench workload run) |
| Frame latency | at most 9 fc_clk cycles | 8 cycles (bench latency run) |
| R_RDY latency | at most 5 cycles | 2 cycles (bench latency run) |
| Router and DRC markers | none beyond a stock block's | 0 and 0 |

Closed: every check of the sign-off command in both modes and every corner, the project's own checks
(hold report by path class and by place, clock report over each whole domain, cell report, scan shift
through all 8 chains on the final netlist, four-state reset run), the bench with coverage (99.9% of lines,
99.7% of branches) and mutants (29 of 30 and 19 of 20 caught; survivors 13 and 92 cannot be reached from
the pins, tb/README.rst), the protocol models, the hand-off views with the check that the handed-over
constraints give the same worst slack as the project's own within 1 ps, and the metal-only ECO stage with
its patch reader's bad patches.

Open: nothing in signoff/pending. Of the scan shift hold buffers (2,754 on run 9), most sit between scan
neighbours on different clock leaves. Stitching the chains again by leaf after the clock tree would likely
save about 2,900 of run 7's, and is left for a later area release ([runs/scan-hold-buffers.rst](runs/scan-hold-buffers.rst)).

Unchecked, and why: the kit's density rules were not run. The SRAM has a typical view only, so every
figure on a path through an SRAM pin, the SRAM power and the IR drop are estimates. The IR drop rests on a
bump model of 16 um pads fed at five points each. The Liberty views model functional mode only and leave
out the path exceptions with `-through` or `-to`, and shift mode at the top level must be timed flat
([doc/integration.rst](doc/integration.rst)). A fix that uses a spare flop was tried on the ECO stage but
not signed off.

### Building either release

Check out the release's commit, make `build/` a link to an empty folder, and run `make signoff`
(`SIGNOFF_FLAGS=--release` for the release bars). Release 1.0 is commit ff47144 and has no spare cells.
Release 1.1 is commit 1db2396. To patch a release's layout with the metal-only ECO stage, run
`make metal-eco ECO_RELEASE=<commit> ECO_PATCH=<patch>` from any later checkout.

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' constraints at each corner and the hold report in build/fcx/handoff, with `make handoff-check` |
| `make checks` | the project's own checks on the final layout |
| `make hold-report`, `make path-report` | the hold report by path class and place, and the five worst setup and hold paths |
| `make spares-picture` | the final layout's signal wires with the spare clusters marked |
| `make metal-eco`, `make metal-eco-bad`, `make metal-eco-signoff` | the metal-only ECO stage on a patch (`ECO_PATCH`, `ECO_RELEASE`), its patch reader on every bad patch, and the sign-off of the patched layout with the base layers frozen |

The project needs the `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the synthesis,
layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Make `build/` a link to a roomy folder before the first run; a full `make signoff` takes about 30 minutes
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
