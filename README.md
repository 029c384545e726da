# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz, with a fast speed grade at 1.16875 GHz on the same layout. It takes CRC-checked FC-2 frames from two MAC ports, keeps the
FCP_DATA frames of target write exchanges in a frame buffer of eight 256x128 SRAMs, checks each frame against
its exchange context (512 contexts in two more SRAMs) and writes the payload to the write cache as 128-bit
beats aligned to host addresses. Completions and errors leave through a 32-entry event queue, and contexts
are set up over a daisy-chained register ring.

<img src="runs/fcx-routed.png" width="480" alt="Routed fcx: the SRAM row along the south edge, logic in the north band">

## Status

This is release 1.4, commit ad0027c: release 1.3's function with a fast speed grade. The base grade runs the
controller PLL at ten times the 106.25 MHz FC reference (fc_clk 941.176 ps), the fast grade at eleven (855.615
ps). Both share one netlist, one layout and one GDS, which are signed off at the base grade against the locked
limits (`signoff/fcx.toml`, `signoff/fcx.limits.toml`) and at the fast grade against the project's own limits
(`signoff/fcx-fast.toml`, `signoff/fcx-fast.limits.toml`). The fast grade's limits are the locked ones with only
the periods and setup uncertainties of fc_clk and fc_clk2 changed; the port delays stay as they are, so the
block's own share at each port is smaller by the whole difference in period
([doc/spec.rst](doc/spec.rst), section Speed grades). Run 34, `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout with an empty home folder, rebuilt run 33's final DEF and GDS byte for byte and ended `SIGNOFF PASS` at the base
grade (28 checks) and at the fast grade (28 checks), each with its record check within 2% of run 33, passed
every own check and the hand-off check at both grades, and ended `SIGNOFF PASS` for the neutral metal patch on
the layout at both grades (29 checks each) ([runs/release-1.4.rst](runs/release-1.4.rst)). Later
commits change documents and run records only.

What changed from 1.3, and why (each change came from a timing report of release 1.3's layout at the fast grade,
where 24 endpoints missed by up to 43.8 ps, every one a path of 12 to 19 cell levels):

- One functional constraint file serves both grades through the variable `FCX_GRADE`, and the flow closes the
  layout at the fast grade. Release 1.3's flow had stopped its repairs at the base period; timed at the fast
  grade, the unchanged flow already signed off at +18.8 ps.
- Placement must keep 60 ps of setup slack at the fast grade, release 1.3's measured loss from placement to
  sign-off (`make place-gate`, in CI with a bad case).
- The counters of the fc_clk register bank count in 4-bit fields with carry flags formed a cycle ahead, and the
  egress page-number successor is formed from 8-bit blocks with flags loaded with the page number. The
  testbench never reaches the high bits of either, so each is proved equal at its pins to release 1.3's RTL by
  an unbounded proof that fails on its mutants (`make prove-carries`, `make prove-egress`, both in `make test`).
- At the global route stage the worst setup endpoints take their clock through one small buffer where the paths
  out of them have room (useful skew), which let the stage's repair reach the egress read sequencer.
- The flow's extraction read up to 3.85 ps more hold slack than sign-off's near the margin on the first
  fast-grade layout, so the final hold margin is 6 ps (4 ps for that gap and 2 ps for a metal fix).
- `make signoff` signs the layout off at both grades, the hand-off writes both grades' constraints, and every
  metal fix is signed off at both grades with one frozen table shared by the two ECO configurations, starting
  from `eco/release-1.4.digests`.

The figures below come from run 33, `make signoff SIGNOFF_FLAGS=--record` in the working checkout, which built
the same layout as run 34 (DEF sha256 8f5e7cbe).

| Target | Required | Measured (run 33) |
|---|---|---|
| fc_clk / fc_clk2, base grade | 941.176 / 1882.352 ps | setup met in both modes at SS, TT and FF, worst +129.8 ps at SS, in the egress read sequencer |
| fc_clk / fc_clk2, fast grade | 855.615 / 1711.230 ps, same port delays | setup met in both modes at SS, TT and FF, worst +46.8 ps at SS (5.5% of the period), same path; the layout would pass up to about 1.237 GHz (808.5 ps) |
| Hold | at SS, TT and FF | met, worst +3.6 ps (FF, both modes, an SRAM write data input); the flow repairs to 6 ps on its own extraction, which reads up to 3.2 ps more than sign-off's near the margin |
| Placed cells | about 50,000 (estimate) | 42,286 with 1,344 spares, EVQ_DEPTH 32; fewer than estimated because nothing is added to reach a count |
| Outline | 2:1 at 53% starting utilization | frozen at the RTL freeze: core 284.040 x 142.020 um, die 288.360 x 146.340 um (42,198.6 um2), 54.6% at the end |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7, no signal wire on M8 or M9 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | 1.95% (13.7 mV) at the base grade's 64.2 mW, 2.06% (14.4 mV) at the fast grade's 67.9 mW |
| SLVT share | at most 35% of cells | 4.91% |
| Clock skew | 80 ps in each domain | at SS: fc_clk 39.0, fc_clk2 18.2, ring_clk 6.9 ps; scan_clk 41.7 ps over all three trees in shift mode |
| Clock insertion | at most 350 ps on fc_clk and fc_clk2 | latest fc_clk 310.5, fc_clk2 287.2 ps at SS, at both grades |
| Hold buffers | at most 9% of standard-cell area; 2.5% and 200 on scan shift hops | 932 buffers, 0.80%, 6 on scan shift hops; none in no class, none on shift paths in the SRAM channels |
| Standard-cell area | release 1.4: at most 8,139.5 um2 (1.3's 7,751.9 plus 5%) | 7,770.8 um2 (+0.24%) |
| Standard-cell power, base grade | release 1.4: at most 12.592 mW (1.3's 11.992 plus 5%) | 12.180 mW (+1.6%) of 64.24 mW with the SRAMs, bench workload run; 13.22 mW of 67.87 mW at the fast clock |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s at the base grade, 146.1 at the fast (bench workload run) |
| Frame latency | at most 9 fc_clk cycles | 8 cycles (bench latency run) |
| R_RDY latency | at most 5 cycles | 2 cycles (bench latency run) |
| Router and DRC markers | none beyond a stock block's | 0 and 0 |

Closed: every check of the sign-off command at both grades, in both modes and every corner, with the
area and power goals; the neutral patch on the new layout, signed off at both grades with the base layers frozen
against it (runs 33 and 34); the project's own checks (hold report by path class and by place, clock report over each
whole domain, cell report, scan shift through all 8 chains, four-state reset runs); the bench with coverage
(99.9% of lines, 99.7% of branches) and the sign-off command's mutants (29 of 30 and 20 of 20 caught; the
survivor is listed in the run log); the proofs of the counters and of the egress against release 1.3, of the
LOOKUP queue bounds and of the credit overrun bits; the placement gate; the protocol models; the hand-off views
of both grades with their check.

Open: nothing in signoff/pending.

Unchecked, and why: the kit's density rules were not run. The SRAM has a typical view only, so every figure on
a path through an SRAM pin, the SRAM power and the IR drop are estimates, and the IR drop rests on a bump model
of 16 um pads fed at five points each. Power rests on one workload, and at the fast grade on the same stimulus
run at the fast clock. The egress proof covers equal power-up values of the registers both designs share and a
reset in the first cycle, and both new proofs are two-state. The LOOKUP proofs leave out a start inside a frame,
whose outcome the interface leaves free, and scan shift. No fault count was run. The Liberty views model
functional mode only and leave out the path exceptions with `-through` or `-to`, and shift mode at the top level
must be timed flat ([doc/integration.rst](doc/integration.rst)).

### Building each release

Make `build/` a link to an empty folder first.

- Release 1.4: `make signoff` in this checkout (`SIGNOFF_FLAGS=--release` for the release bars). It builds the
  layout to GDS, signs it off with `signoff/fcx.toml` and then `signoff/fcx-fast.toml`, runs the own checks and
  `make handoff`, then applies `eco/neutral_pair_1.4.eco` to that layout and signs the patched layout off with
  `signoff/fcx-eco.toml` and `signoff/fcx-eco-fast.toml`, and runs the ECO stage's checks. `make signoff-respin`
  does the first half alone. The digests of the final DEF and GDS are in `eco/release-1.4.digests`, against
  which a later metal fix checks its start.
- Release 1.3: check out commit d3df483 and run `make signoff` there; its digests are in
  `eco/release-1.3.digests` ([runs/release-1.3.rst](runs/release-1.3.rst)).
- Release 1.2: check out commit 9b3b32d and run `make signoff` there. It extracts commit 1db2396, builds
  release 1.1's layout, checks it against `eco/release-1.1.digests` and applies `eco/credit_overrun.eco`
  ([runs/release-1.2.rst](runs/release-1.2.rst)).
- Release 1.1 or 1.0: check out commit 1db2396 or ff47144 and run `make signoff` there. Release 1.0 has no
  spare cells.

## Running

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the proofs of the credit overrun
bits, of the counters and the egress page-number successor against release 1.3 and of the LOOKUP queue bounds,
then the layout flow of this checkout's RTL at the fast grade through detailed placement with its equivalence
proof, the early sign-off of the constraints, the floorplan check and the placement gate with their bad cases,
and the clock tree stage with the chain check on the final scan order.
Other targets:

| Target | What it does |
|---|---|
| `make bench` / `make bench-sim` | every testbench run in Verilator / in the four-state simulator |
| `make model` | the Murphi models of the exchange protocol and the context pipeline (needs Debian's rumur) |
| `make place`, `make gds` | synthesis through detailed placement, and on to GDS |
| `make place LEVEL=fcxw`, `make signoff LEVEL=fcxw` | the same for the derivative fcxw, whose frame buffer is four fakeram7_256x256, in build/fcxw at the base grade; every layout, check and hand-off target takes `LEVEL`, and the settings of each level are in `flow/fcx.mk` and `flow/fcxw.mk` |
| `make check-pins`, `make check-pins-bad` | the placed pins against fcx's, and the check on a copy with one pin moved and one on another layer |
| `make pin-plan` | the plan of fcx's pins, `flow/fcx_pins.txt`, written from fcx's floorplan; fcxw places its pins from it |
| `make congestion-picture` | the congestion map of the global routes and the usage of each routing cell |
| `make signoff` | release 1.4: the layout to GDS, the whole sign-off at both grades, the own checks, the hand-off views, and the neutral metal patch on the layout with its sign-off at both grades and the ECO stage's checks |
| `make signoff-respin` | the layout to GDS, the whole sign-off at both grades, the own checks and the hand-off views |
| `make place-gate`, `make place-gate-bad` | the placed design's setup slack at the fast grade against the 60 ps gate, and the gate on a stretched path |
| `make prove-carries`, `make prove-egress` | the unbounded proofs of the counters and of the egress against release 1.3's RTL, and their mutants |
| `make prove` | the bounded proof of the credit overrun bits, and its rejection of a mutant |
| `make prove-lookup` | the unbounded proofs of the LOOKUP queue bounds, the same bounds less one, the full queues, and the queue against a FIFO |
| `make power-breakdown`, `make hold-margins`, `make hold-cell-trial` | the area and power breakdown of a sign-off run, the error of each stage's view of the wires against sign-off's extraction, and the routed trial of the hold cells |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both grades' constraints for both modes at each corner and the hold report in build/fcx/handoff, with `make handoff-check` |
| `make checks` | the project's own checks on the final layout |
| `make hold-report`, `make path-report`, `make slack-causes` | the hold report by path class and place, the five worst setup and hold paths, and a sign-off run's failing setup endpoints by cause and unit (setup at `FLOW_GRADE`, `fast` unless given) |
| `make spares-picture` | the final layout's signal wires with the spare clusters marked |
| `make metal-eco`, `make metal-eco-bad`, `make metal-eco-signoff` | the metal-only ECO stage on a patch (`ECO_PATCH`, `ECO_RELEASE`, by default the neutral patch on this checkout's layout), its patch reader on every bad patch, and the sign-off of the patched layout with the base layers frozen |
| `make metal-eco-start-bad`, `make metal-eco-masks`, `make metal-eco-masks-bad` | the start check on its bad starts, and the layer by layer comparison of the start's and the patched GDS with its bad cases |

The project needs the `signoff` command, Verilator, OpenROAD, Yosys, SymbiYosys and KLayout, and the synthesis,
layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
Make `build/` a link to a roomy folder before the first run; a full `make signoff` takes about 80 to 90 minutes
on 15 cores.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration guide for the level above, design review results, protocol models, own checks |
| rtl/, tb/, model/ | RTL, testbench with its reference model, Murphi models |
| constraints/ | functional constraints of both grades and shift-mode constraints |
| flow/, tools/ | one Tcl script per layout stage driven by make, and everything that names a tool |
| scripts/, tests/cases/ | the project's own checks and the bad inputs that each must reject |
| signoff/, runs/ | sign-off configurations of both grades and open items, run table and records; `signoff/fcx-fast.limits.toml` is the project's own file, not a locked one |
