# Okeechobee-FCX

Okeechobee-FCX (`fcx`) is the receive exchange engine for one port pair of a 64GFC storage front-end
controller, built in ASAP7 at 1.0625 GHz, with a fast speed grade at 1.16875 GHz on the same layout. It takes
CRC-checked FC-2 frames from two MAC ports, keeps the FCP_DATA frames of target write exchanges in a frame
buffer of eight 256x128 SRAMs, checks each frame against its exchange context (512 contexts in two more SRAMs)
and writes the payload to the write cache as 128-bit beats aligned to host addresses. Completions and errors
leave through a 32-entry event queue, and contexts are set up over a daisy-chained register ring. The
derivative `fcxw` does the same with a frame buffer of four 256x256 SRAMs, in the same outline and with the
same pins, for a controller whose memory library offers that SRAM ([doc/spec.rst](doc/spec.rst), section
Derivative fcxw). The compact derivative `fcxc` is `fcx`'s netlist laid out again in a die of 259.2 x 129.6
um, the slot of a smaller level above (section Derivative fcxc).

<img src="runs/fcx-routed.png" width="480" alt="Routed fcx: the SRAM row along the south edge, logic in the north band">

## Status

This is release 1.9, commit 1acd8f9. It mends a fault of release 1.8, in which an ABORT or a reset of the
fc_clk2 domain that met a frame before its last word overruled the frame's classification, and lays out and
signs off all three levels again. Run 53, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an
empty home folder, ended `SIGNOFF PASS` for `fcx`, `fcx-fast`, `fcxw`, `fcxc` and `fcxc-fast`, with every check
of the project's own, in 119 minutes ([runs/release-1.9.rst](runs/release-1.9.rst)). Later commits add the
digests from which a metal fix starts and bring the documents and pictures up to date; they change no layout.
The earlier releases are in [runs/history.rst](runs/history.rst).

### fcx

`fcx` is signed off at the base grade against the locked limits and at the fast grade against
`signoff/fcx-fast.limits.toml`. The figures are from run 53.

| Target | Required | Measured |
|---|---|---|
| Setup, fc_clk 941.176 ps, fc_clk2 1,882.352 ps | met in both modes at SS, TT, FF | fc_clk +131.3 ps, fc_clk2 +206.7 ps at SS; fast grade's 855.615 ps +48.3 and +40.8 ps |
| Hold | met at SS, TT, FF | +2.0 ps (FF) |
| Placed cells | about 50,000 | 44,410 (EVQ_DEPTH 32) |
| Outline | 2:1 at 53% starting utilization | core 284.040 x 142.020 um, die 42,198.6 um2, 52.2% at the start |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 |
| Static IR drop | 3% a rail, 2.5 mW per 128 bits of SRAM access | 1.99% (fast grade 2.10%) |
| SLVT share | at most 35% | 5.42% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 49.7 and 323.3 ps, fc_clk2 13.5 and 299.5 ps |
| Hold buffers | at most 9% of cell area | 1,062 (0.96%), 25 on scan hops |
| Standard-cell area | at most 8,139.5 um2 | 7,949.8 um2 |
| Standard-cell power, base grade | at most 12.592 mW | 12.507 mW (64.56 mW with SRAMs) |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s |
| Frame, R_RDY latency | at most 9, 5 cycles | 9, 2 (9 for 240 of 2,048 payload lengths a port, sent without fill bytes) |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### fcxw

`fcxw` is chosen by `design-fcxw.json`, keeps the top module `fcx`, and is signed off at the base grade against
its own locked limits. The figures are from run 53.

| Target | Required | Measured |
|---|---|---|
| Setup | met in both modes at SS, TT, FF | fc_clk +88.7 ps, fc_clk2 +210.8 ps at SS |
| Hold | met at SS, TT, FF | +5.4 ps (FF) |
| Placed cells | about 50,000 | 43,722 |
| Outline | fcx's die area | fcx's outline, 42,198.6 um2, 52.6% at the start |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 |
| Static IR drop | 3% a rail, 5.0 mW a 256x256 SRAM | 1.67% |
| SLVT share | at most 35% | 4.71% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 49.3 and 305.6 ps, fc_clk2 29.3 and 267.5 ps |
| Hold buffers | at most 2.5%, 200 on scan hops | 830 (0.69%), 67 on scan hops |
| Standard-cell area | at most 8,159.3 um2 | 8,079.7 um2 |
| Standard-cell power | at most 12.789 mW | 12.260 mW (52.36 mW with SRAMs) |
| Payload rate | at least 132.5 Gbit/s | 132.89 Gbit/s |
| Frame, R_RDY latency | at most 9, 5 cycles | 9, 2 (9 for 480 of 2,048 payload lengths a port, sent without fill bytes) |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### fcxc

`fcxc` takes `fcx`'s synthesized netlist, checked by its sha256, and is signed off on one layout at the base
grade against its own locked limits and at the fast grade against `signoff/fcxc-fast.limits.toml`. The figures
are from run 53.

<img src="runs/fcxc-routed.png" width="400" alt="Routed fcxc: the same SRAM row in the slot of 259.2 x 129.6 um">

| Target | Required | Measured |
|---|---|---|
| Setup | met in both modes at SS, TT, FF | base fc_clk +94.7 ps, fc_clk2 +123.0 ps; fast grade +11.8 and +42.5 ps |
| Hold | met at SS, TT, FF | +4.3 ps (FF) |
| Placed cells | about 50,000 | 42,854 |
| Outline | the slot, at most 33,592.4 um2 | die 259.200 x 129.600 um, 66.0% at the start |
| Static IR drop | 3% a rail | 2.01% (fast grade 2.15%) |
| SLVT share | at most 35% | 3.77% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 46.4 and 309.1 ps, fc_clk2 24.3 and 288.4 ps |
| Hold buffers | at most 2.5%, 200 on scan hops | 981 (0.88%), 23 on scan hops |
| Standard-cell area | at most 8,110 um2 | 7,822.1 um2 |
| Standard-cell power, base grade | at most 12.789 mW | 12.362 mW (64.42 mW with SRAMs) |
| Payload rate, latencies | as `fcx` | 132.8 Gbit/s, 9 and 2 cycles |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### Closed and open

Run 53 on 1acd8f9 passed every check of the sign-off command for all three levels, in both modes and every corner,
with the area, power and rate goals, `fcx` and `fcxc` at both grades, and the project's own checks and hand-off
views of every level. The bench passes on `fcx`'s netlist, which `fcxc` shares, and on `fcxw`, with coverage and
the sign-off command's mutants (28 of 30 and 19 of 20 caught on `fcx` and `fcxc`, 29 of 30 and 20 of 20 on
`fcxw`). Each form of the fault of release 1.8 has a case that failed on release 1.8 and passes now. `make
bench-long` runs every payload length's latency and the ABORT and reset cases over their whole ranges. `fcx` takes
its pins from release 1.4's plan (`flow/fcx_pins.txt`), as `fcxw` does, so the two are drop-ins for each other.
Every level keeps the clock plan's 20 ps of headroom under the 350 ps insertion limit.

Open, and listed with what was not checked in [runs/release-1.9.rst](runs/release-1.9.rst):

- A slot whose header has not arrived holds ABORTED, and a later ABORT, until that header arrives.
- Mutants of the sign-off command's draw that survive, listed with their reasons in the record.
- The flow's extraction sees up to 4.2 ps more hold slack than sign-off at the 99.9th percentile on `fcx`'s
  layout, against the 4 ps that its routed-design hold margin sets aside for it. Sign-off's hold passes at every
  level.
- CI took 31 minutes in the dry run of 9399a2a, over the aim of 20. The bench's runs take 51 s under the sign-off
  command there, over the 40 s that it repeats for every mutant and netlist.

## Building a release

Make `build/` a link to an empty folder first.

- Release 1.9: `make signoff` in this checkout builds and signs off all three levels, each in a lane of five
  CPUs (`SIGNOFF_FLAGS=--release` for the release bars, `LEVEL=fcx`, `LEVEL=fcxw` or `LEVEL=fcxc` for one).
  A metal fix of release 1.9 starts from commit 1acd8f9's layouts (`eco/*-1.9.digests`, the default
  `ECO_RELEASE`).
- Release 1.8: check out commit 68c920b and run `make signoff` there. A metal fix of release 1.8 starts from
  that commit's layouts (`eco/fcx-1.8.digests`, `fcxw-1.8.digests`, `fcxc-1.8.digests`, with
  `ECO_RELEASE=68c920bd166f`).
- Release 1.7: check out commit 2bbc6f7 and run `make signoff` there. It also signs off release 1.4's neutral
  metal patch (`eco/neutral_pair_1.4.eco`, `signoff/fcx-eco.toml`, `signoff/fcx-eco-fast.toml`), which the
  new layout of `fcx` no longer takes, and compares `fcx` with `eco/release-1.4.digests`.
- Release 1.6 and earlier: [runs/history.rst](runs/history.rst).

## Testing

CI runs the test command:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks on `fcx` and `fcxw`, the proofs,
the layout flow of every level through the clock tree stage with its gates and bad cases, `fcxc`'s outline and
pin checks, and for `fcxw` the egress wait count, the directed tests and the read side's induction, in two lanes
of CPUs. It passed in 1,873 s (31 minutes, against an aim of 20) in a CI dry run of commit 9399a2a from a clean
clone with an empty home folder, `fcxw`'s pin check against `fcx` included. The full list and the other make
targets are in [runs/history.rst](runs/history.rst).

## Tools

You need the `signoff` command, Verilator, OpenROAD, Yosys, SymbiYosys and KLayout, and the synthesis,
layout, simulation and equivalence tools. [tools/README.rst](tools/README.rst) gives their versions and which
tool runs each step.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration guide, design review, protocol models, own checks |
| rtl/, tb/, model/ | RTL (`rtl/fcxw/` holds fcxw's configuration), testbench with its reference model, Murphi models |
| constraints/, flow/ | constraints of both grades and shift mode, one Tcl script per layout stage |
| scripts/, tests/cases/ | the project's own checks and the bad inputs that each must reject |
| signoff/, runs/ | sign-off configurations and open items, run table and records |
| sim/, tools/ | the wide SRAM's simulation model, and everything that names a tool |
