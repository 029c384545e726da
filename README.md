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

This is release 1.7, commit 2bbc6f7. Run 45, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an
empty home folder, ended `SIGNOFF PASS` for `fcx`, `fcx-fast`, `fcx-eco`, `fcx-eco-fast`, `fcxw`, `fcxc` and
`fcxc-fast` in 105 minutes ([runs/release-1.7.rst](runs/release-1.7.rst)). `fcx` is release 1.4 and `fcxw`
release 1.6 byte for byte, and `fcxc` is new. Later commits change no layout. The release history and the
earlier releases are in [runs/history.rst](runs/history.rst).

### fcx

`fcx` is release 1.4 (commit ad0027c), byte for byte, signed off at the base grade against the locked limits
and at the fast grade against `signoff/fcx-fast.limits.toml`. The figures are from run 33.

| Target | Required | Measured |
|---|---|---|
| Setup, fc_clk 941.176 ps, fc_clk2 1,882.352 ps | met in both modes at SS, TT, FF | worst +129.8 ps at SS, +46.8 ps at the fast grade's 855.615 ps |
| Hold | met at SS, TT, FF | +3.6 ps (FF, SRAM write data) |
| Placed cells | about 50,000 | 42,286 (EVQ_DEPTH 32) |
| Outline | 2:1 at 53% starting utilization | core 284.040 x 142.020 um, die 42,198.6 um2, 52.1% at the start |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 |
| Static IR drop | 3% a rail, 2.5 mW per 128 bits of SRAM access | 1.95% (fast grade 2.06%) |
| SLVT share | at most 35% | 4.91% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 39.0 and 310.5 ps, fc_clk2 18.2 and 287.2 ps |
| Hold buffers | at most 9% of cell area | 932 (0.80%), 6 on scan hops |
| Standard-cell area | at most 8,139.5 um2 | 7,770.8 um2 |
| Standard-cell power, base grade | at most 12.592 mW | 12.180 mW (64.24 mW with SRAMs) |
| Payload rate | at least 108.8 Gbit/s | 132.8 Gbit/s |
| Frame, R_RDY latency | at most 9, 5 cycles | 8, 2 |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### fcxw

`fcxw` is chosen by `design-fcxw.json`, keeps the top module `fcx`, and is signed off at the base grade against
its own locked limits. The figures are from run 41 (`signoff run signoff/fcxw.toml --record` on run 40's
layout).

| Target | Required | Measured |
|---|---|---|
| Setup | met in both modes at SS, TT, FF | fc_clk +94.2 ps, fc_clk2 +217.3 ps at SS |
| Hold | met at SS, TT, FF | +7.5 ps (FF, context SRAM write data, both modes) |
| Placed cells | about 50,000 | 43,643 |
| Outline | fcx's die area | fcx's outline, 42,198.6 um2 |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 |
| Static IR drop | 3% a rail, 5.0 mW a 256x256 SRAM | 1.71% |
| SLVT share | at most 35% | 4.25% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 38.3 and 313.9 ps, fc_clk2 13.6 and 305.9 ps |
| Hold buffers | at most 2.5%, 200 on scan hops | 747 (0.62%), 40 on scan hops |
| Standard-cell area | at most 8,159.3 um2 | 8,054.3 um2 |
| Standard-cell power | at most 12.789 mW | 12.264 mW (52.36 mW with SRAMs) |
| Payload rate | at least 132.5 Gbit/s | 132.89 Gbit/s |
| Frame, R_RDY latency | at most 9, 5 cycles | 8, 2 |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### fcxc

`fcxc` takes `fcx`'s synthesized netlist (release 1.4's, checked by its sha256) and is signed off on one layout
at the base grade against its own locked limits and at the fast grade against `signoff/fcxc-fast.limits.toml`.
The figures are from runs 43 and 44 ([runs/release-1.7.rst](runs/release-1.7.rst)).

<img src="runs/fcxc-routed.png" width="400" alt="Routed fcxc: the same SRAM row in the slot of 259.2 x 129.6 um">

| Target | Required | Measured |
|---|---|---|
| Setup | met in both modes at SS, TT, FF | base +95.8 ps, fast grade fc_clk +12.8 ps, fc_clk2 +69.0 ps |
| Hold | met at SS, TT, FF | +3.9 ps (FF, shift mode) |
| Placed cells | about 50,000 | 41,721 |
| Outline | the slot, at most 33,592.4 um2 | die 259.200 x 129.600 um, 65.8% at the start |
| Static IR drop | 3% a rail | 1.93% (fast grade 2.07%) |
| SLVT share | at most 35% | 3.90% |
| Clock skew, latest insertion | 80 ps, 350 ps | fc_clk 42.5 and 320.4 ps, fc_clk2 15.6 and 298.2 ps |
| Hold buffers | at most 2.5%, 200 on scan hops | 861 (0.82%), 15 on scan hops |
| Standard-cell area | at most 8,110 um2 | 7,746.9 um2 |
| Standard-cell power, base grade | at most 12.789 mW | 12.161 mW (64.22 mW with SRAMs) |
| Payload rate, latencies | as `fcx` | 132.8 Gbit/s, 8 and 2 cycles |
| Router, DRC markers | none beyond a stock block's | 0, 0 |

### Closed and open

Run 45 on 2bbc6f7 passed every check of the sign-off command for all three levels, in both modes and every
corner, with the area, power and rate goals, `fcx` and its neutral patch at both grades, `fcxc` at both grades,
and the project's own checks and hand-off views of every level. The bench passes with coverage and mutants on
`fcx`'s netlist, which `fcxc` shares, and on `fcxw`. The sign-off command's lock check was not applicable in
run 45, whose clone stood apart from the locked files; `signoff lock` passes in the working checkout and CI
runs it.

Nothing is open. `signoff/pending` is empty and no test fails. What was not checked is listed in
[runs/release-1.7.rst](runs/release-1.7.rst), [runs/release-1.6.rst](runs/release-1.6.rst) and
[runs/history.rst](runs/history.rst).

## Building a release

Make `build/` a link to an empty folder first.

- Release 1.7: `make signoff` in this checkout builds and signs off all three levels in two lanes of eight CPUs
  (`SIGNOFF_FLAGS=--release` for the release bars, `LEVEL=fcx`, `LEVEL=fcxw` or `LEVEL=fcxc` for one). For
  `fcx` it checks the layout against `eco/release-1.4.digests` and signs off release 1.4's neutral patch.
  `fcxw`'s digests are in `eco/fcxw-1.6.digests` and `fcxc`'s in `eco/fcxc-1.7.digests`.
- Release 1.6: check out commit b0873d1 and run `make signoff` there.
- Release 1.5: check out commit dbe4522 and run `make signoff` there. `fcxw`'s digests are in
  `eco/fcxw-1.5.digests` ([runs/release-1.5.rst](runs/release-1.5.rst)).
- Release 1.4: check out commit ad0027c and run `make signoff` there. Its digests are in
  `eco/release-1.4.digests`.

## Testing

CI runs the test command:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks on `fcx` and `fcxw`, the proofs,
the layout flow of every level through the clock tree stage with its gates and bad cases, `fcxc`'s outline and
pin checks, and for `fcxw` the egress wait count, the directed tests and the read side's induction, in two lanes
of CPUs. It took 1,038 s (17.3 minutes, against an aim of 20) in a CI dry run of commit a385085 from a clean
clone with an empty home folder. The full list and the other make targets are in
[runs/history.rst](runs/history.rst).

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
