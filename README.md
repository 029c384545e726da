# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz. It takes CRC-checked FC-2 frames from two MAC ports, keeps the
FCP_DATA frames of target write exchanges in a frame buffer of eight 256x128 SRAMs, checks each frame against
its exchange context (512 contexts in two more SRAMs) and writes the payload to the write cache as 128-bit
beats aligned to host addresses. Completions and errors leave through a 32-entry event queue, and contexts
are set up over a daisy-chained register ring.

<img src="runs/fcx-routed.png" width="480" alt="Routed fcx: the SRAM row along the south edge, logic in the north band">

## Status

This is release 1.2, commit 9b3b32d. It adds CREDIT_OVERRUN_0 and CREDIT_OVERRUN_1 to SLOTS_FREE (bit 16 + p,
written 1 to clear) and makes bit 31 read 1, so that software can tell a link partner that overruns its credit
from a disabled port ([doc/interface.rst](doc/interface.rst), section Credit overrun). It is the first RTL change
since the freeze, and it is built as a metal-only fix: the layout of release 1.1, rebuilt from its commit and
checked against its digests, with 30 spare cells connected by `eco/credit_overrun.eco`. No cell is added, moved,
removed or resized, and 12 metal and cut masks (M2 to M7, V1 to V6) change. Run 14, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an empty home folder, ended `SIGNOFF PASS`
with 30 checks passed and nothing open, rebuilt run 13's patched layout byte for byte, and passed every own check,
the hand-off check and the ECO stage's checks
([runs/release-1.2.rst](runs/release-1.2.rst)). Later commits change documents, run records and the CI script's tool check only. Release
1.1 is commit 1db2396 ([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 is commit ff47144
([runs/release-1.0.rst](runs/release-1.0.rst)).

What changed from 1.1, and why:

- The change itself, with testbench cases that fail on the RTL of release 1.1 and pass now, nine mutants of
  the new logic that the bench catches, and a bounded proof that a set wins over a clear in one cycle, which
  the pins show only as the relation between a READ and a WRITE.
- The metal-only patch on release 1.1's base layers. The ECO guide ([doc/eco.rst](doc/eco.rst)) says how it
  was derived from the changed RTL and the start's netlist, and which clock leaves the six new flops use. The
  flops are left out of scan, and the integration guide names the two scan cells that patterns must mask
  where they capture from them.
- Capture hold into the synchronizer first stages is timed again. Release 1.1 had taken hold off their D pins
  in shift mode, which left capture into them untimed. On the 1.1 base three of them then missed, by up to
  14.7 ps at SS, and four spare buffers of the patch mend them. The hold report counts spare buffers among the
  hold buffers.
- The metal ECO stage checks its start against the release's DEF and GDS digests, and compares the release's
  GDS with the patched one layer by layer.

The figures below come from run 13, a `make signoff SIGNOFF_FLAGS=--record` in the working checkout at
commit 819fa8d with document changes not yet committed, which built the same layout as run 14. It ended
`SIGNOFF PASS`: every check of the sign-off command passed in both modes (func, shift) at every corner, and
the project's own checks passed on the patched layout.

| Target | Required | Measured (run 13) |
|---|---|---|
| fc_clk / fc_clk2 | 941.176 / 1882.352 ps | setup met in both modes at SS, TT and FF, worst +52.1 ps at SS from `g_port[1].u_rx_port.in_be_q[7]` to `end_lines[7]` |
| Hold | at SS, TT and FF | met, worst +9.5 ps (FF, shift mode, into a synchronizer first stage); +11.6 ps in functional mode |
| Placed cells | about 50,000 (estimate) | 49,394 placed cells with 1,184 spares (30 in use) and 160 tie cells, EVQ_DEPTH 32 |
| Outline | 2:1 at 53% starting utilization | core 284.040 x 142.020 um at 52.9%, die 288.360 x 146.340 um (42,198.6 um2, goal at most 42,198.7); 56.4% with the spares |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7, no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | 1.95% (13.7 mV) on VSS, at 66.7 mW of workload power |
| SLVT share | at most 35% of cells | 2.22% |
| Clock skew | 80 ps in each domain | at SS: fc_clk 30.4, fc_clk2 22.3, ring_clk 3.1 ps; scan_clk 65.2 ps over all three trees in shift mode (32.8 TT, 34.3 FF); sign-off figure clock_skew_ns 61.0 ps |
| Clock insertion | at most 350 ps on fc_clk and fc_clk2 | fc_clk 310.3, fc_clk2 300.5 ps at SS |
| Hold buffers | at most 9% of standard-cell area | 5,506 buffers with 4 spares, 4.98% with tap and spare cells counted; none in no class, none on shift paths in the SRAM channels |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s (bench workload run) |
| Frame latency | at most 9 fc_clk cycles | 8 cycles (bench latency run) |
| R_RDY latency | at most 5 cycles | 2 cycles (bench latency run) |
| Router and DRC markers | none beyond a stock block's | 0 and 0 |

Closed: every check of the sign-off command in both modes and every corner, with the base layers, placement,
ports, pins, outline, supply masks and clock tree frozen against release 1.1 and 66 nets rerouted; the
project's own checks on the patched layout (hold report by path class and by place, clock report over each
whole domain, cell report, scan shift through all 8 chains, four-state reset run); the bench with coverage
(99.9% of lines, 99.7% of branches), the sign-off command's mutants (29 of 30 and 19 of 20 caught; survivors
13 and 92 cannot be reached from the pins, tb/README.rst) and the nine credit overrun mutants; the proof of
the credit overrun bits; the protocol models; the hand-off views of the patched layout with their check; and
the ECO stage's start check, mask comparison and patch reader with their bad cases.

Open: nothing in signoff/pending. The respin of this RTL with new base layers (`make signoff-respin`) was run
once as run 15, in the working checkout at commit 5523001: `SIGNOFF PASS` for `signoff/fcx.toml` with 28 checks
passed, setup +55.7 ps at SS, hold +12.1 ps, 49,230 placed cells and 5,132 hold buffers (4.67%), every own
check and the hand-off check passed. It is not a release, and its figures replace run 9's in runs/signoff.csv
as the block's record. Of the scan shift hold buffers, most sit between scan
neighbours on different clock leaves, and stitching the chains again by leaf after the clock tree would likely
save about 2,900 of them in a respin ([runs/scan-hold-buffers.rst](runs/scan-hold-buffers.rst)).

Unchecked, and why: the kit's density rules were not run. The SRAM has a typical view only, so every figure on
a path through an SRAM pin, the SRAM power and the IR drop are estimates. The IR drop rests on a bump model of
16 um pads fed at five points each. The six flops of the patch are not scanned, and no fault count was run
for the new logic. The Liberty views model functional mode only and leave out the path exceptions with
`-through` or `-to`, and shift mode at the top level must be timed flat ([doc/integration.rst](doc/integration.rst)).

### Building each release

Make `build/` a link to an empty folder first.

- Release 1.2: `make signoff` in this checkout (`SIGNOFF_FLAGS=--release` for the release bars). It extracts
  commit 1db2396, builds release 1.1's layout there, checks it against `eco/release-1.1.digests`, applies
  `eco/credit_overrun.eco`, signs off the patched layout with `signoff/fcx-overrun.toml`, runs the own checks
  and `make handoff` on it, and the ECO stage's bad cases. `make metal-eco` builds the patched layout alone,
  into `build/eco/release-1db23960c516/build/fcx/metal_eco/`.
- A respin of this RTL with new base layers: `make gds`, and `make signoff-respin` for its sign-off, checks and
  hand-off on the checkout's own layout (`signoff/fcx.toml`).
- Release 1.1 or 1.0: check out commit 1db2396 or ff47144 and run `make signoff` there. Release 1.0 has no
  spare cells.

## Running

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the proof of the credit overrun
bits, then the layout flow of this checkout's RTL through detailed placement with its equivalence proof, the
early sign-off of the constraints and the floorplan check.
Other targets:

| Target | What it does |
|---|---|
| `make bench` / `make bench-sim` | every testbench run in Verilator / in the four-state simulator |
| `make model` | the Murphi models of the exchange protocol and the context pipeline (needs Debian's rumur) |
| `make place`, `make gds` | synthesis through detailed placement, and on to GDS |
| `make signoff` | release 1.2: release 1.1 rebuilt and patched, the whole sign-off, the own checks, the hand-off views and the ECO stage's checks |
| `make signoff-respin` | this checkout's own layout to GDS, the whole sign-off, the own checks and the hand-off views |
| `make prove` | the bounded proof of the credit overrun bits, and its rejection of a mutant |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' constraints at each corner and the hold report in build/fcx/handoff, with `make handoff-check` |
| `make checks` | the project's own checks on the final layout |
| `make hold-report`, `make path-report` | the hold report by path class and place, and the five worst setup and hold paths |
| `make spares-picture` | the final layout's signal wires with the spare clusters marked |
| `make metal-eco`, `make metal-eco-bad`, `make metal-eco-signoff` | the metal-only ECO stage on a patch (`ECO_PATCH`, `ECO_RELEASE`, by default release 1.2's), its patch reader on every bad patch, and the sign-off of the patched layout with the base layers frozen |
| `make metal-eco-start-bad`, `make metal-eco-masks`, `make metal-eco-masks-bad` | the start check on its bad starts, and the layer by layer comparison of the start's and the patched GDS with its bad cases |

The project needs the `signoff` command, Verilator, OpenROAD, Yosys, SymbiYosys and KLayout, and the synthesis,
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
