Run 010: clock tree and hold-buffer checks
==========================================

The insertion delay and skew of both functional clocks and the area of the hold
buffers are targets that the sign-off command does not measure. A new check
(``make check-clocks``) measures them on the final database of run 008. It
reads the functional constraints with propagated clocks and times one corner
per run, SS and then FF Liberty, on wires extracted from the routed layout with
the platform's extraction rules. The insertion delay of a pin is the late
arrival of its active clock edge, from the clock port, so the 5% late derate of
the functional constraints is included. It is taken over every edge-triggered
register and every SRAM clock pin, and clock-gate pins are not counted. Skew is
the largest minus the smallest of these arrivals within one clock and corner.

Every target is met:

=============================  ============  ============  =========
Figure                         SS            FF            Limit
=============================  ============  ============  =========
clk insertion delay, max       316.8 ps      202.6 ps      380 ps
clk skew                       31.0 ps       22.9 ps       60 ps
rc_clk insertion delay, max    259.4 ps      165.7 ps      380 ps
rc_clk skew                    14.5 ps       10.1 ps       60 ps
hold-buffer area               3.76%                       7%
=============================  ============  ============  =========

The clock ``clk`` has 17,591 sink pins and ``rc_clk`` has 238. All 27 SRAM
clock pins are among them. Hold repair names its buffers ``hold`` followed by a
number, and the final database holds 6,396 of them (BUFx2 and BUFx4). Their
488.9 um2 is set against the 12,993.4 um2 of standard cells, without fill,
decaps, taps and macros::

   check: pass  clock_insertion_clk: slow corner, 17591 pins, max 316.8 ps at u_llr.g_block[11].block[32]$_DFF_P_/CLK (limit 380.0 ps)
   check: pass  clock_skew_clk: slow corner, 31.0 ps, min 285.7 ps at u_dec.late[32][19]$_DFF_P_/CLK (limit 60.0 ps)
   check: pass  clock_insertion_rc_clk: slow corner, 238 pins, max 259.4 ps at u_rx.g_entry[0].word[1]$_DFF_P_/CLK (limit 380.0 ps)
   check: pass  clock_skew_rc_clk: slow corner, 14.5 ps, min 244.9 ps at u_rx.port_data[18]$_DFF_P_/CLK (limit 60.0 ps)
   check: pass  clock_macros: 27 of 27 macro clock pins timed
   check: pass  clock_insertion_clk: fast corner, 17591 pins, max 202.6 ps at u_dec.g_lane[56].u_lane.lane_offset[3]$_DFF_P_/CLK (limit 380.0 ps)
   check: pass  clock_skew_clk: fast corner, 22.9 ps, min 179.7 ps at u_cfg.pending[4][3]$_DFF_P_/CLK (limit 60.0 ps)
   check: pass  hold_area: 6396 hold buffers, 488.9 of 12993.4 um2 standard-cell area, 3.76 % (limit 7.0 %)

``make check-clocks-bad`` runs the same check with limits of 100 ps, 5 ps and
0.1%. It passed because all five items failed, for example::

   check: FAIL  clock_insertion_clk: slow corner, 17591 pins, max 316.8 ps at u_llr.g_block[11].block[32]$_DFF_P_/CLK (limit 100.0 ps)
   check: FAIL  hold_area: 6396 hold buffers, 488.9 of 12993.4 um2 standard-cell area, 3.76 % (limit 0.1 %)

A missing database fails as ``clock_stage``, and a run that finds no sink pin
on a clock or no buffer named by hold repair fails too.

The SRAMs have a typical view only, at both corners, so their clock pin loads
are estimates. The skew is a late-to-late figure and holds no early derate.
Hold buffers are found by their names alone. The FF run checks the same
pins as the SS run, and the shift mode was not checked. The new targets are not part
of ``ci-flow`` yet.
