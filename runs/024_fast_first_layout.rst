Run 024: the speed grade's first layout
=======================================

The first layout of the speed grade ran release 1.0's scripts unchanged from
synthesis to GDS, with the functional constraints at 750 ps alone
(``fast/flow/constraints/mds_func.sdc``; every other script a link to
``flow/``), at 8 threads. Synthesis at the new clock closed every class of
run 023: the flow check read +11.7 ps of setup at SS and +11.9 ps of hold at
FF, and the clock check 296.4 / 26.8 ps for clk at SS.

A whole sign-off run with ``--record`` was started on this layout and stopped
after 27 checks, all passed (slack, clocks, electrical, sdc, exceptions,
constrained, equiv, rtl, bench, coverage, lvs, power, ir among them), once the
class timing below had decided the next layout. It wrote no figures. Its
worst setup paths in the functional mode at SS were::

   Startpoint: u_stats.low_stage2_count[0]$_DFF_P_     Endpoint: scan_out[7]    path delay   +8.0 ps
   Startpoint: bm_ready (input port clocked by clk)    Endpoint: u_merge.out_count[0]   clk   +21.7 ps

The first is the bound of one core period that the functional mode puts on
the chain ports, on a chain whose last register lies 290 um from its port.

The review of the plan (Design review, S1) asked for the SRAMs at a scaled
slow corner. Timed with their arcs and checks 1.46 times slower (the kit's
scan flip-flop from TT to SS) and the 5% derate on top, the layout failed
9 endpoints, all SRAM reads, by up to 30.2 ps (149.0 ps in total), which is an
estimate on typical-only views:

==============================  ===============  ====================
Class                           Sign-off derate  SRAMs scaled by 1.46
==============================  ===============  ====================
SRAM reads                      passes           9 failing, -30.2 ps
SRAM writes                     +36.7 ps         +13.7 ps
scan outputs (bounded in func)  +8.7 ps          +8.7 ps
register to register, merger    +18.3 ps         +18.3 ps
east-edge ports                 +24.1 ps         +24.1 ps
==============================  ===============  ====================

The next layout (run 025) times the SRAM arcs at the scaled figure during
layout. Not checked here: gatesim, mutants and drc, whose run was stopped.
