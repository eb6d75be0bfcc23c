Run 011: SRAM power, power grid and the whole sign-off
======================================================

Run 009 left the static drop over its limit, with the kit's SRAM power still
counted. Two changes close it. The power and IR runs now read copies of the
four SRAM views with their power tables removed (``make macro-libs``) and add
each macro's power from the specification, 3 mW in the functional workload
and 0.3 mW in the shift workload, through ``power.macro_mw``. The shift
workload runs as a second configuration, ``signoff/mds_shift.toml``, which
shares the design file with ``signoff/mds.toml`` and differs only in its
power table.

With the specification's SRAM power the functional drop stayed far over the
limit on the run-008 grid, and the drop map showed it spread over the whole
south half, not only at the macros. M8 and M9 carry power only, yet their
straps were 1.6 um wide every 10 um for each net. They are now 2 um wide, the
rules' maximum width, at the 1 um wide-metal spacing, so that each net has a
strap every 6 um on both layers. A pad also meets each strap under it along
its whole 20 um, so each strap under a pad is now fed at four points 5 um
apart instead of one at the pad's centre (200 feed points for each net, where
there were 28 for VDD and 26 for VSS). The two changes went into one run, and their shares of the gain were
not measured apart.

=================  ==========================  =====================  ===================
Run                SRAM power                  Grid                   Drop VDD / VSS
=================  ==========================  =====================  ===================
009, ``func``      kit's tables, 72.25 mW      M8, M9 1.6 um / 10 um  3.12% / 4.51%
ir_func            specification, 112.26 mW    M8, M9 1.6 um / 10 um  3.44% / 4.33%
ir_shift           specification, 33.05 mW     M8, M9 1.6 um / 10 um  0.59% / 0.85%
011, ``func``      specification, 112.11 mW    M8, M9 2 um / 6 um     1.96% / 1.79%
011, ``shift``     specification, 32.92 mW     M8, M9 2 um / 6 um     0.34% / 0.27%
=================  ==========================  =====================  ===================

The limit is 2.4% at each workload's own power. The rows ``ir_func`` and
``ir_shift`` ran on the layout of run 008 with ``--only power,ir``. The worst
functional points are still the variable-to-check register files of the south
row::

   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.956 % (at most 2.4), 13.7 mV at u_dec.u_v2c.u_mem0.u_macro (169.05, 16.08)
           pass drop/VSS: 1.7891 % (at most 2.4), 12.5 mV at u_dec.u_v2c.u_mem3.u_macro (210.13, 16.08)

The SRAMs give 81.9 mW of the 112.1 mW, 27 times 3 mW and 0.86 mW of pin
power that the view copies keep. In shift they give 8.1 mW of 32.9 mW.

The flow then ran again from the power grid (``make finish``, 2 min 54 s on
eight threads). Setup at the end of routing improved from +30.1 ps to
+43.1 ps and hold moved from +13.0 ps to +12.2 ps, because the placement
changed with the grid.

Whole sign-off
--------------

``signoff run signoff/mds.toml -j 8 --record`` ran every check on this layout
in 40 minutes. All 28 checks that apply passed. The verdict was FAIL only
because the pending list still held the row for the missing record, with
nothing left to fail under it; the row was then removed, and the figures are
in ``runs/signoff.csv``. Antenna, frozen, rebuilt, levels and faults have
nothing to judge (the kit has no antenna rules).

=============  =========  ================================================================
Check          Verdict    Report line
=============  =========  ================================================================
slack          36 of 36   setup/func/SS +41.3 ps (bm_ready to u_merge.out_count[1]);
                          hold/func/FF +12.0 ps; setup/shift/SS +94.4 ps
clocks         22 of 22   clk port skew 10.0 ps of 41.7 at SS; clock slew 31.6 ps of 60
electrical     13 of 13
routing        6 of 6     0 violations, 0 opens of 88,991 nets, 0 nets above M7
drc, lvs       3, 7       258 rules run, no marker; 0 opens, 0 shorts
gatesim        18 of 18   synthesized and final netlists
coverage       3 of 3     lines 98.66%, branches 96.95%
mutants        2 of 2     27 of 30 and 18 of 20 caught
equiv, rtl     6, 7
power, ir      4, 2       112.1 mW; 1.96% and 1.79%
goals          1 of 1     codeword_cycles_x_lanes 303,168 against 307,200
size           2 of 2     69,271 cells, buffers and ties aside
record         fail       pending row ``mds:record`` with nothing under it
=============  =========  ================================================================

The shift configuration ran with ``--only power,ir`` on the same layout
(``build/signoff/mds-shift``): power 32.92 mW, drop 0.336% on VDD at
``clkbuf_0__020903_`` and 0.270% on VSS.

The project's own checks on the same database:

============================  ==============================================================
Check                         Result
============================  ==============================================================
``check-clocks``              clk 302.6 ps insertion and 40.8 ps skew at SS (193.3 and 23.3
                              ps at FF), rc_clk 219.5 and 2.7 ps (144.8 and 3.0 ps)
hold-buffer share             3.83%, 6,448 buffers, 498.2 of 13,001.1 um2
``check-floorplan``           54.9% of 62,327 um2 (cells and taps 12,580 um2, macros
                              21,629 um2), SLVT 4.1% of placed cells, 24 chains of 741
                              to 742, every item passed
``check-scan-clocks``         17,802 scan flip-flops, the lockup latch and 40 SRAM clock pins
                              on their own group's root multiplexer
``shift-sim``                 24 of 24 chains, 1,487 or 1,488 bits each, 2.0 s
``check-views``               23 items passed; clk insertion in the SS model 278.7 ps
============================  ==============================================================

Each figure that depends on the SRAMs rests on their typical-only views and is
an estimate. The IR maps of both modes are in ``doc/``.
