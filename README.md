# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz. It takes CRC-checked FC-2 frames from two MAC ports, keeps the
FCP_DATA frames of target write exchanges in a frame buffer of eight 256x128 SRAMs, checks each frame against
its exchange context (512 contexts in two more SRAMs) and writes the payload to the write cache as 128-bit
beats aligned to host addresses. Completions and errors leave through a 32-entry event queue, and contexts
are set up over a daisy-chained register ring.

<img src="runs/fcx-routed.png" width="480" alt="Routed fcx: the SRAM row along the south edge, logic in the north band">

## Status

This is release 1.3, commit d3df483: a respin of the release 1.2 function with new base layers, made to
recover standard-cell area and power on the same outline, bars and function. Against run 15, the respin of the
same function before any recovery, it has 9.1% less standard-cell area, 18.5% less standard-cell power on the
same workload, and 667 hold buffers (0.61% of standard-cell area) where there were 5,132 (4.67%). Run 26,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit with an empty home folder, ended
`SIGNOFF PASS` for the block with 28 checks passed and its record check within 2% of run 24, rebuilt run 24's
final DEF and GDS byte for byte, passed every own check and the hand-off check, and ended `SIGNOFF PASS` with 29 checks
passed for the neutral patch on it ([runs/release-1.3.rst](runs/release-1.3.rst)). Later commits change documents and run
records only.

What changed from 1.2, and why (each change came from the breakdown of run 15's area and power):

- Hold repair no longer pads endpoints that already meet its margin, which had made the stages place 1.87
  times the buffers that the final wires need. Each stage's hold margin is derived in the specification
  ([doc/spec.rst](doc/spec.rst), section Hold margins) from the measured error of its view of the wires.
- The clock tree stage stitches the scan chains again by clock leaf, before any hold repair. Hops that change
  leaf fell from 8,815 to 615, and hold buffers on scan hops to 9.
- Hold repair may use the kit's RVT hold cells HB1xp67 and HB3xp67, after a routed trial packed them in
  dense blocks, an SRAM channel and an ECO round with no router marker ([runs/hold-cells.rst](runs/hold-cells.rst)).
- The egress frame queue and the slot managers' frame fields are written through clock gates (48 gates over
  1,312 registers), which took most of the power saving.
- The LOOKUP queues hold one entry on port 0 and two on port 1, the bounds that an unbounded proof gives
  (`make prove-lookup`), where they held eight.
- The flow takes the outline frozen at the RTL freeze as fixed rows and sites, and make signoff also signs
  off a neutral metal patch on the new layout, so that the next metal fix starts from this release.

The figures below come from run 24, a `make signoff-respin SIGNOFF_FLAGS=--record` in the working checkout,
which built the same layout as run 26. It ended `SIGNOFF PASS`: every check of the sign-off command passed in
both modes (func, shift) at every corner, and the project's own checks and the hand-off check passed.

| Target | Required | Measured (run 24) |
|---|---|---|
| fc_clk / fc_clk2 | 941.176 / 1882.352 ps | setup met in both modes at SS, TT and FF, worst +39.2 ps at SS, in the frame counter of the fc_clk register bank |
| Hold | at SS, TT and FF | met, worst +3.0 ps (FF, both modes); the flow repairs to 5 ps on its own extraction, which reads up to 3 ps more than sign-off's near the margin |
| Placed cells | about 50,000 (estimate) | 41,891 with 1,344 spares, EVQ_DEPTH 32; fewer than estimated because the hold buffers, the LOOKUP queues and the hold multiplexers of the gated banks went, and nothing is added to reach a count |
| Outline | 2:1 at 53% starting utilization | frozen at the RTL freeze: core 284.040 x 142.020 um, die 288.360 x 146.340 um (42,198.6 um2); the netlist of 1.3 fills it to 52.0% at the start of placement, 54.6% at the end |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7, no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | 1.95% (13.6 mV), at 64.1 mW of workload power |
| SLVT share | at most 35% of cells | 2.34% |
| Clock skew | 80 ps in each domain | at SS: fc_clk 29.6, fc_clk2 16.0, ring_clk 4.8 ps; scan_clk 59.0 ps over all three trees in shift mode; sign-off figure clock_skew_ns 54.2 ps |
| Clock insertion | at most 350 ps on fc_clk and fc_clk2 | latest fc_clk 327.5, fc_clk2 344.2 ps at SS |
| Hold buffers | at most 9% of standard-cell area; release 1.3: 2.5% and 200 on scan shift hops | 667 buffers, 0.61%, 9 on scan shift hops; none in no class, none on shift paths in the SRAM channels |
| Standard-cell area | release 1.3: 3% below run 15's 8,523.96 um2 | 7,751.9 um2 (-9.1%) |
| Standard-cell power | release 1.3: 3% below run 15's 14.707 mW | 11.992 mW (-18.5%), of 64.06 mW with the SRAMs, bench workload run |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s (bench workload run) |
| Frame latency | at most 9 fc_clk cycles | 8 cycles (bench latency run) |
| R_RDY latency | at most 5 cycles | 2 cycles (bench latency run) |
| Router and DRC markers | none beyond a stock block's | 0 and 0 |

Closed: every check of the sign-off command in both modes and every corner, with the area and power goals; the
neutral patch on the new layout, signed off with the base layers frozen against it (run 25); the project's own
checks (hold report by path class and by place with its new bars, clock report over each whole domain, cell
report, scan shift through all 8 chains, four-state reset run); the bench with coverage (99.9% of lines, 99.7% of
branches) and the sign-off command's mutants (29 of 30 and 19 of 20 caught; the survivors are listed in the run
log); the proofs of the LOOKUP queue bounds and of the credit overrun bits; the protocol models; the hand-off
views with their check.

Open: nothing in signoff/pending.

Unchecked, and why: the kit's density rules were not run. The SRAM has a typical view only, so every figure on
a path through an SRAM pin, the SRAM power and the IR drop are estimates, and the IR drop rests on a bump model
of 16 um pads fed at five points each. The LOOKUP proofs leave out a start inside a frame, whose outcome the
interface leaves free, and scan shift. No fault count was run. The Liberty views model functional mode only and
leave out the path exceptions with `-through` or `-to`, and shift mode at the top level must be timed flat
([doc/integration.rst](doc/integration.rst)).

### Building each release

Make `build/` a link to an empty folder first.

- Release 1.3: `make signoff` in this checkout (`SIGNOFF_FLAGS=--release` for the release bars). It builds the
  layout to GDS, signs it off with `signoff/fcx.toml`, runs the own checks and `make handoff`, then applies
  `eco/neutral_pair_1.3.eco` to that layout, signs the patched layout off with `signoff/fcx-eco.toml` and runs
  the ECO stage's checks. `make signoff-respin` does the first half alone. The digests of the final DEF and GDS
  are in `eco/release-1.3.digests`, against which a later metal fix checks its start (`ECO_RELEASE=` the
  release commit).
- Release 1.2: check out commit 9b3b32d and run `make signoff` there. It extracts commit 1db2396, builds
  release 1.1's layout, checks it against `eco/release-1.1.digests` and applies `eco/credit_overrun.eco`
  ([runs/release-1.2.rst](runs/release-1.2.rst)).
- Release 1.1 or 1.0: check out commit 1db2396 or ff47144 and run `make signoff` there. Release 1.0 has no
  spare cells.

## Running

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the proofs of the credit overrun
bits and of the LOOKUP queue bounds, then the layout flow of this checkout's RTL through detailed placement with
its equivalence proof, the early sign-off of the constraints and the floorplan check, and the clock tree stage
with the chain check on the final scan order.
Other targets:

| Target | What it does |
|---|---|
| `make bench` / `make bench-sim` | every testbench run in Verilator / in the four-state simulator |
| `make model` | the Murphi models of the exchange protocol and the context pipeline (needs Debian's rumur) |
| `make place`, `make gds` | synthesis through detailed placement, and on to GDS |
| `make signoff` | release 1.3: the layout to GDS, the whole sign-off, the own checks, the hand-off views, and the neutral metal patch on the layout with its sign-off and the ECO stage's checks |
| `make signoff-respin` | the layout to GDS, the whole sign-off, the own checks and the hand-off views |
| `make prove` | the bounded proof of the credit overrun bits, and its rejection of a mutant |
| `make prove-lookup` | the unbounded proofs of the LOOKUP queue bounds, the same bounds less one, the full queues, and the queue against a FIFO |
| `make power-breakdown`, `make hold-margins`, `make hold-cell-trial` | the area and power breakdown of a sign-off run, the error of each stage's view of the wires against sign-off's extraction, and the routed trial of the hold cells |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' constraints at each corner and the hold report in build/fcx/handoff, with `make handoff-check` |
| `make checks` | the project's own checks on the final layout |
| `make hold-report`, `make path-report` | the hold report by path class and place, and the five worst setup and hold paths |
| `make spares-picture` | the final layout's signal wires with the spare clusters marked |
| `make metal-eco`, `make metal-eco-bad`, `make metal-eco-signoff` | the metal-only ECO stage on a patch (`ECO_PATCH`, `ECO_RELEASE`, by default the neutral patch on this checkout's layout), its patch reader on every bad patch, and the sign-off of the patched layout with the base layers frozen |
| `make metal-eco-start-bad`, `make metal-eco-masks`, `make metal-eco-masks-bad` | the start check on its bad starts, and the layer by layer comparison of the start's and the patched GDS with its bad cases |

The project needs the `signoff` command, Verilator, OpenROAD, Yosys, SymbiYosys and KLayout, and the synthesis,
layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Make `build/` a link to a roomy folder before the first run; a full `make signoff` takes about 45 minutes
on 12 cores.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration guide for the level above, design review results, protocol models, own checks |
| rtl/, tb/, model/ | RTL, testbench with its reference model, Murphi models |
| constraints/ | functional and shift-mode constraints |
| flow/, tools/ | one Tcl script per layout stage driven by make, and everything that names a tool |
| scripts/, tests/cases/ | the project's own checks and the bad inputs that each must reject |
| signoff/, runs/ | sign-off configuration and open items, run table and records |
