Run 041: the speed grade's region and revision 1
================================================

The region rule of ``flow/spares_fast.toml`` splits the cluster again by y at
the same 50 um gap, which leaves the four BIST bits out (a part needs five
registers), and asks for 19 groups there, the most that the 2% area bound
allows::

   groups      122: 96 over the logic, 12 added in the configuration region, 14 for reach ...
   pass  spare area  257.9 um2, 1.99% of 12963.7 um2 of standard cells ...
   pass  reach       28.5 um from _083155_ to g110, mean 6.8 um, target at most 30 um
   region 0    x 249.2 to 283.8 um, y 51.2 to 116.2 um, 19 groups (at least 19)

The spare stage placed 2,806 spares with 0 router violations and rerouted 189
of release 1.2's nets. Revision 1's gates then stood 1 to 16 um from their
pins' centre, and setup rose to +16.1 ps. The worst paths were the counter's
carry chain from ``u_stats.stats_skipped``, whose output the low bits' event
gates loaded; two buffers on the free spares nearest the event registers took
those loads off:

==========================================  ===========  ===========  ========
Mapping                                     Setup, SS    Hold, FF     Spares
==========================================  ===========  ===========  ========
run 040, 14 region groups                   -74.9 ps     +11.4 ps     75
19 region groups                            +16.1 ps     +11.4 ps     75
and the events through taps                 +20.5 ps     +11.4 ps     77
spare base alone, same step                 +20.5 ps     +11.4 ps     0
==========================================  ===========  ===========  ========

The figures are the metal stage's own timing on extracted wires, which reads
about 10 ps below sign-off (the spare base: +20.5 ps here, release 1.2 +30.5
ps in sign-off). The final revision's worst path is the base's own
(``u_stats.low_stage2_count[5]``). The stage now also lists the change's own
paths, through the outputs of the spares that it uses::

   metal patch: and2 13, and3 6, and4 7, ao21 10, buf 7, inv 9, nand2 2, nor2 5, or2 10, tiehi 2, tielo 3, xor2 3
   metal patch: 77 spares used, 93 pins moved
   metal: timing func new paths: setup 103.5 ps at the slow corner, hold 60.1 ps at the fast corner
   metal: timing func setup 20.5 ps at the slow corner, hold 11.4 ps at the fast corner
   metal: timing shift new paths: setup 3400.4 ps at the slow corner, hold 42.4 ps at the fast corner
   metal: timing shift setup 263.7 ps at the slow corner, hold 11.4 ps at the fast corner
   nets rerouted 143 (77 of them new), nets gone 0
   longest: metal1_scan_enable_low 73.0 um on M2 M3 M4

The mask check passed and lists 11 remade masks, M1 to M6 and V1 to V5
(instances that differ: V2 1,454, V3 1,004, V1 658, V4 41, V5 2); the copy
with one moved cell failed on the layers below M1. Release 1.3's spare base
and revision 1, rebuilt with the changed scripts, kept their DEFs byte for
byte (``2e4ec25a...`` and ``036f5792...``). The speed grade's DEFs are
``7ce1c4cb...`` (base) and ``af8e5e02...`` (revision 1).
