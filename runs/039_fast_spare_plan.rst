Run 039: the speed grade's spare plan
=====================================

The spare stage ran on release 1.2's routed layout (DEF ``7b95f416...``, now
``eco/release_1_2.sha256``) with the speed grade's flow folder and the 1.2 GHz
product's settings. The plan stopped at once::

   1 clusters of configuration registers, 2 expected

Release 1.2's placer put the configuration unit's registers and the parser's
command registers into one cluster at the east end of the band (x 250 to
280 um), where release 1.1 has two, 200 um apart. A region table for the speed
grade (``flow/spares_fast.toml``) with one part of at least 12 groups, twice
the need of the kind that a group holds once, then gave::

   groups      112: 96 over the logic, 2 added in the configuration region, 14 for reach ...
   pass  spare area  236.8 um2, 1.83% of 12963.7 um2 of standard cells ...
   pass  reach       28.5 um from _083155_ to g100, mean 6.9 um, target at most 30 um
   region 0    x 249.2 to 294.8 um, y 51.2 to 198.6 um, 14 groups (at least 12)

The region ran up to the top edge, because four BIST counter bits stand at
y 190 um, apart from the rest (y 50 to 115 um). The layout of this plan placed
2,576 spares with 0 router violations and rerouted 179 of release 1.2's nets.
Metal revision 1 on it failed setup (run 040), and the plan was changed in run
041. The figures of this run were not signed off.
