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

This is release 1.8, commit 68c920b. It mends four faults of the ABORT and of the start of egress that release
1.7 had, and lays out and signs off all three levels again, `fcx` with release 1.4's pins. Run 51, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout with an empty home folder, ended `SIGNOFF PASS` for `fcx`,
`fcx-fast`, `fcxw`, `fcxc` and `fcxc-fast`, with every check of the project's own, in 86 minutes
([runs/release-1.8.rst](runs/release-1.8.rst)). Later commits add the digests from which a metal fix starts,
set `fcx`'s placement gate from run 51, and bring the documents and pictures up to date; they change no
layout. The earlier releases are in [runs/history.rst](runs/history.rst).

### fcx

`fcx` is signed off at the base grade against the locked limits and at the fast grade against
`signoff/fcx-fast.limits.toml`. The figures are from run 51.

| Target | Required | Measured |
|---|---|---|
| Setup, fc_clk 941.176 ps, fc_clk2 1,882.352 ps | met in both modes at SS, TT, FF | fc_clk +90.8 ps, fc_clk2 +205.6 ps at SS; fast grade's 855.615 ps +7.8 and +125.1 ps |
| Hold | met at SS, TT, FF | +4.7 ps (FF) |
| Placed cells | about 50,000 | 42,993 (EVQ_DEPTH 32) |
| Outline | 2:1 at 53% starting utilization | core 284.040 x 142.020 um, die 42,198.6 um2, 52.2% at the start |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 |
| Static IR drop | 3% a rail, 2.5 mW per 128 bits of SRAM access | 1.96% (fast grade 2.06%) |
| SLVT share | at most 35% | 5.77% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 39.8 and 344.7 ps, fc_clk2 15.7 and 343.1 ps |
| Hold buffers | at most 9% of cell area | 1,046 (0.95%), 11 on scan hops |
| Standard-cell area | at most 8,139.5 um2 | 7,845.0 um2 |
| Standard-cell power, base grade | at most 12.592 mW | 12.354 mW (64.41 mW with SRAMs) |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s |
| Frame, R_RDY latency | at most 9, 5 cycles | 9, 2 (9 for 240 of 2,048 payload lengths a port, sent without fill bytes) |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### fcxw

`fcxw` is chosen by `design-fcxw.json`, keeps the top module `fcx`, and is signed off at the base grade against
its own locked limits. The figures are from run 51, whose layout is run 48's byte for byte.

| Target | Required | Measured |
|---|---|---|
| Setup | met in both modes at SS, TT, FF | fc_clk +54.7 ps, fc_clk2 +181.8 ps at SS |
| Hold | met at SS, TT, FF | +7.4 ps (FF) |
| Placed cells | about 50,000 | 44,573 |
| Outline | fcx's die area | fcx's outline, 42,198.6 um2, 52.6% at the start |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 |
| Static IR drop | 3% a rail, 5.0 mW a 256x256 SRAM | 1.67% |
| SLVT share | at most 35% | 4.50% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 38.5 and 327.4 ps, fc_clk2 15.0 and 321.7 ps |
| Hold buffers | at most 2.5%, 200 on scan hops | 924 (0.80%), 68 on scan hops |
| Standard-cell area | at most 8,159.3 um2 | 8,140.7 um2 |
| Standard-cell power | at most 12.789 mW | 12.452 mW (52.55 mW with SRAMs) |
| Payload rate | at least 132.5 Gbit/s | 132.89 Gbit/s |
| Frame, R_RDY latency | at most 9, 5 cycles | 9, 2 (9 for 480 of 2,048 payload lengths a port, sent without fill bytes) |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### fcxc

`fcxc` takes `fcx`'s synthesized netlist, checked by its sha256, and is signed off on one layout at the base
grade against its own locked limits and at the fast grade against `signoff/fcxc-fast.limits.toml`. The figures
are from run 51, whose layout is run 48's byte for byte.

<img src="runs/fcxc-routed.png" width="400" alt="Routed fcxc: the same SRAM row in the slot of 259.2 x 129.6 um">

| Target | Required | Measured |
|---|---|---|
| Setup | met in both modes at SS, TT, FF | base fc_clk +109.0 ps, fc_clk2 +193.8 ps; fast grade +26.0 and +113.4 ps |
| Hold | met at SS, TT, FF | +2.8 ps (FF) |
| Placed cells | about 50,000 | 42,907 |
| Outline | the slot, at most 33,592.4 um2 | die 259.200 x 129.600 um, 65.9% at the start |
| Static IR drop | 3% a rail | 1.92% (fast grade 2.06%) |
| SLVT share | at most 35% | 4.57% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 36.6 and 329.4 ps, fc_clk2 25.0 and 340.2 ps |
| Hold buffers | at most 2.5%, 200 on scan hops | 1,286 (1.27%), 26 on scan hops |
| Standard-cell area | at most 8,110 um2 | 7,828.6 um2 |
| Standard-cell power, base grade | at most 12.789 mW | 12.229 mW (64.29 mW with SRAMs) |
| Payload rate, latencies | as `fcx` | 132.8 Gbit/s, 9 and 2 cycles |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### Closed and open

Run 51 on 68c920b passed every check of the sign-off command for all three levels, in both modes and every
corner, with the area, power and rate goals, `fcx` and `fcxc` at both grades, and the project's own checks and
hand-off views of every level. The bench passes on `fcx`'s netlist, which `fcxc` shares, and on `fcxw`, with
coverage and the sign-off command's mutants (29 of 30 and 18 of 20 caught on every level). The four faults of
release 1.7 each have a case that failed on release 1.7 and passes now. `make bench-long` runs every payload
length's latency and the ABORT cases over their whole ranges. `fcx` takes its pins from release 1.4's plan
(`flow/fcx_pins.txt`), as `fcxw` does, so the two are drop-ins for each other, and CI's pin check of `fcxw`
against `fcx` passes.

Open, and listed with what was not checked in [runs/release-1.8.rst](runs/release-1.8.rst):

- The clock plan keeps 20 ps of headroom under the 350 ps insertion limit. `fcx` keeps 5.3 ps on fc_clk and
  6.9 ps on fc_clk2, and `fcxc` 9.8 ps on fc_clk2. The limit holds at every level.
- A kept frame with an empty payload that an ABORT or a reset of the fc_clk2 domain discards before its end is
  counted in both DISCARDS and EMPTY.
- A slot whose header has not arrived holds ABORTED, and a later ABORT, until that header arrives.
- Three mutants of the sign-off command's draw survive on each level, one of the whole draw and two of the
  control draw, listed with their reasons in the record.
- CI's time varies from run to run: 1,130 s in the dry run of 4949dc0, against 1,503 s in the CI of the
  previous landing, so it may pass the aim of 20 minutes.

## Building a release

Make `build/` a link to an empty folder first.

- Release 1.8: `make signoff` in this checkout builds and signs off all three levels, each in a lane of five
  CPUs (`SIGNOFF_FLAGS=--release` for the release bars, `LEVEL=fcx`, `LEVEL=fcxw` or `LEVEL=fcxc` for one).
  Commit eac8df6 (run 48) signed off an earlier layout of `fcx` whose pins had moved from release 1.4's plan,
  and commit 5d7a46d (run 50) one whose clock passed the insertion limit; 68c920b replaces both. `fcxw`'s and
  `fcxc`'s layouts are the same at all three commits.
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
of CPUs. It passed in 1,130 s (18.8 minutes, against an aim of 20) in a CI dry run of commit 4949dc0 from a clean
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
