==========================================
Scan clock skew and the SRAM channels
==========================================

Run 6 passed the whole sign-off with one project item open: scan_clk reached
its sinks over 330.1 to 411.2 ps at SS in shift mode, 81.1 ps against the
specification's 80 ps within a domain. The clock report judged each of the
three trees behind the clock muxes on its own and left the spread across them
unjudged. Run 7 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 4d1968c, with the report and the clock tree stage changed
as below.

The report first
================

In shift mode scan_clk is one clock domain, so the clock report now holds
the 80 ps limit over all 13,356 clock pins that it reaches, and prints the
rows of each tree for information. Run on run 6's layout before any change to
the flow, it failed as it should::

    clock report: FAIL scan_clk at SS: skew 81.1 ps (scan_lockup_0_0/CLK to u_ctx_pipe.u_bank_pipe0.w_word[7]$_DFF_P_/CLK), over 80 ps
    clock report: FAIL

TT (68.9 ps) and FF (65.3 ps) passed on that layout.

Cause
=====

The clock tree stage balanced the scan clock at the three mux inputs. That
is no measure of the sinks, because the trees behind the muxes differ. On
run 6 at SS the ring_clk sinks (294 of them) lay 254 to 264 ps behind their
mux input, and the fc_clk sinks 277 to 313 ps behind theirs. Two further
faults made it worse:

* The scan clock's way from its port to the muxes is data in functional mode,
  so it was estimated and routed as a signal net. Its estimate at the fc_clk
  mux input was 151 ps at SS against 92 ps extracted after routing.
* With that estimate the ring_clk mux looked 41 ps early, and its one delay
  buffer stepped by 83 ps, so the stage took it out again and left the
  ring_clk registers 40 ps early on the routed layout.

Fix
===

The clock tree stage now marks the scan clock's nets as clock nets, so they
are estimated and routed on the clock layers. On run 6's layout the
estimate then came to about 11 ps of the extracted delay at the mux inputs,
and to 3 to 11 ps at the midpoints of the three trees' sinks. It then balances on the sinks. For each tree it measures the late
arrival at SS of every clock pin behind the mux, and puts delay buffers ahead
of the mux input of each earlier tree until the midpoint of its sink range
is within half a buffer of the latest tree's midpoint. The midpoint is
measured at the sinks after each buffer, because a buffer also sharpens the
slew at the mux input and so speeds up the mux (its first buffer moved the
ring_clk sinks by 44.4 ps where the mux input moved by 62.4 ps). From the
clock tree stage of run 7::

    tree shift_ss scan clock domain: 317.8 to 401.4 ps, skew 83.6 ps
    scan clock delay 1 at u_ring_clk_mux.u_select/B1: gap 67.3 ps, step 44.4 ps
    scan clock delay 2 at u_ring_clk_mux.u_select/B1: gap 22.9 ps, step 33.7 ps
    balanced shift_ss scan clock domain: 368.2 to 408.2 ps, skew 40.0 ps
    balanced shift_ff scan clock domain: 236.7 to 263.0 ps, skew 26.3 ps

Shift hold buffers in the channels
==================================

The hold report now counts the shift hold buffers in each SRAM channel, each
gap between pairs and the logic band, and fails on any in a channel. On
run 6's layout it found 168 in four channels. None came from the shift hold
repair, which blocks the channels. Functional mode times the scan inputs too,
and the functional hold repair, which must reach the SRAM pins in the
channels, had buffered scan-input paths of the channel registers there. Of
the 172 such buffers of a trial run, 171 reached scan inputs alone.

Before each shift hold repair the flow now takes out the hold buffers in a
channel whose output reaches scan inputs alone (57 at the clock tree stage,
93 after global routing and 26 in the ECO of run 7), and the repair, with the
channels blocked, mends those paths outside them. The blockage covers the
row at the SRAMs' top edge as well, since the SRAM height is no whole number
of rows and that row reaches 0.03 um into the channel, where one buffer of a
trial run stood.

Results
=======

=========================================  =================  =================
Figure                                     Run 6              Run 7
=========================================  =================  =================
scan_clk skew at SS / TT / FF (ps)         81.1 / 68.9 / 65.3  52.1 / 30.7 / 26.0
scan_clk sinks at SS (ps)                  330.1 to 411.2     351.2 to 403.2
Shift hold buffers in SRAM channels        168                0
Shift hold buffers from the tree stage     877                457
Hold buffers, all                          5,671 (5.21%)      5,453 (5.08%)
Setup at SS, sign-off (ps)                 +33.9              +44.5
Hold at FF, sign-off (ps)                  +10.0              +11.0
fc_clk / fc_clk2 insertion at SS (ps)      310.0 / 316.2      310.5 / 317.8
Placed cells                               48,535             48,318
=========================================  =================  =================

The hold-buffer shares are of the standard-cell area without taps, as the
flow reports them. The hold report, which counts the tap cells in, gives
4.95% for run 7.

Run 7 ended::

    PASS  clocks       16 of 16 items passed, 641 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 1000 s
    SIGNOFF PASS fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote runs/signoff.csv.
The project's own checks all passed on its layout, with the clock report at
52.1 ps for scan_clk at SS and the hold report at 0 shift hold buffers in
the channels, and the hand-off views were written. signoff/pending is empty.

The sign-off figure clock_skew_ns reads 83.9 ps on run 7 (96 ps on run 6).
The command holds it to no limit and its clocks check passed. It is neither
the spread of late arrivals over the scan_clk domain (52.1 ps) nor the
latest late less the earliest early arrival (98.2 ps, from a session on the
same layout), and it was not traced further.
