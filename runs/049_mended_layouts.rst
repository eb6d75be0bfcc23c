Run 049: new layouts of both grades from the mended RTL
=======================================================

The mend of the cut at a header and of the descriptor queue changes logic in
the parser, the LLR unit, the statistics unit and the configuration unit, and
doubles the descriptor queue, far more than the spares of either grade can
take. Both grades were laid out again from ``rtl/`` with the flows of release
1.5 (``flow/`` at 0.8333 ns, ``fast/flow`` at 0.75 ns), each followed by the
spare stage on its own routed database, at four threads. Each grade took about
10 minutes from synthesis to the spare stage's GDS, with no overflow and no
router violation.

The first 1.2 GHz layout stopped in the spare stage with ``2 clusters of
configuration registers, 1 expected``. The configuration snapshot registers
and the parser's command registers had moved west, next to the LLR unit's
descriptor registers, about 200 um from the rest of the unit. After ``REVISION``
moved to 3 the layout kept only the BIST counter and ``cmd_valid`` there (five
registers at x 44 to 84 um), and the rest of the unit at x 260 to 310 um. The
spare settings now give the west cluster a region of six groups and the east
one twelve, as before. The speed grade's layout keeps one cluster, which the
split by y no longer cuts (x 265 to 300 um, y 70 to 190 um).

The figures come from ``signoff run --record`` on the checks that measure them
(bench, size, placement, slack, power, constrained, exceptions, routing,
frozen and goals) on the layouts of ``efa0685``:

===========================  ===================  ===================
Figure                       1.2 GHz              1.333 GHz
===========================  ===================  ===================
synthesized cells            72,577               72,611
setup / hold, func SS / FF   +46.3 / +11.8 ps     +26.1 / +12.5 ps
power, functional workload   112.6 mW             123.2 mW
spare groups, spare area     114, 1.78%           116, 1.80%
utilization at placement     56.96%               57.09%
wire length                  920,771 um           951,077 um
===========================  ===================  ===================

Against release 1.5 (run 045) the 1.2 GHz grade has about 1,000 more cells and
295 um2 more cell area, mostly the eight new entries of the descriptor queue,
and 27 ps less setup slack. The speed grade gained 1.6 ps. Both hold margins
stand. The chains grow from 748 to 749 flip-flops to 774 to 775. The
abstracts equal release 1.5's, and the timing models and chain descriptions
were committed from these layouts.

The floorplan check holds utilization at placement to 56% within 0.5 points.
Both grades now miss it (56.96% and 57.09%), and the pending row
``utilization`` carries the new figures.

Unchecked here: the record runs are not a sign-off. The release run is run
050.
