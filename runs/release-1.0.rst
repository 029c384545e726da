===========
Release 1.0
===========

Release 1.0 is commit ff47144. Run 8 built it from a fresh
clone with an empty build folder and an empty home folder::

    make signoff SIGNOFF_FLAGS=--release RUN_NAME="run 8"

The flow took about 3 minutes from synthesis to GDS, the whole sign-off
about 15 minutes at ``-j 8``, and the project's own checks and the hand-off
views a few minutes more. The final DEF is byte for byte that of run 7, so
the figures of run 7 in the README and in the worst-path record hold for the
release.

Verdict
=======

With ``--release`` an open item fails, and signoff/pending was empty::

    PASS  clocks       16 of 16 items passed, 476 s
    PASS  mutants      2 of 2 items passed, 864 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with runs/signoff.csv, recorded from
run 7. The command gave these reasons for the five checks that were not
applicable: the configuration freezes nothing, the kit has no antenna rules,
no committed view is listed to rebuild, no macro is a hardened block of its
own, and no fault of the project's is listed.

Every own check passed: cell report (SLVT 1.82% of cells, utilization
56.1%), scan shift through all 8 chains of the final netlist, the four-state
reset run on the RTL and on the synthesized netlist, the hold report
(runs/hold-report.rst, generated in this run) and the clock report (scan_clk
52.1 ps at SS over the whole domain).

Hand-off
========

``make handoff`` wrote every view into build/fcx/handoff: fcx.gds, fcx.lef,
fcx_ss.lib, fcx_tt.lib, fcx_ff.lib, fcx.v, fcx.spef, fcx_func.sdc,
fcx_shift.sdc, hold.csv, hold_report.rst and fcx_sdc_check.csv. The check of
the handed-over constraints, with the sign-off installation hidden from the
sessions that read them, gave::

    mode   corner  setup_ref_ps  setup_handed_ps  hold_ref_ps  hold_handed_ps  difference_ps
    func   SS      73.1455       73.1455          27.0492      27.0492         0.0000
    func   FF      245.3347      244.8840         11.3037      11.3037         0.4507
    shift  SS      856.0694      856.0694         27.0493      27.0493         0.0000
    shift  FF      895.6618      895.6618         11.3037      11.3037         0.0000

These slacks are those of the project's own sessions on the flow's SPEF, not
the sign-off command's, which read +44.5 ps setup at SS and +11.0 ps hold
at FF.

Left unchecked
==============

* The kit's density rules were not run.
* Every figure on a path through an SRAM pin, the SRAM power and so the IR
  drop rest on the SRAM's typical-only view and are estimates.
* The IR drop rests on a bump model of 16 um pads fed at five points each.
* The timing views model functional mode only and leave out the path
  exceptions with ``-through`` or ``-to``. Shift mode at the level above must
  be timed flat from the netlist and SPEF.
* The sign-off figure clock_skew_ns reads 83.9 ps. The command holds it to
  no limit, and its definition was not traced.
* Mutants 13 and 92 survive, and cannot be reached from the pins.
