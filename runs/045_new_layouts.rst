Run 045: new layouts of both grades from the repaired RTL
=========================================================

The repair changes logic in three units, more than the spares of either grade
can take in a metal change, so both grades were laid out again from ``rtl/``
with the flows of releases 1.0 and 1.2 (``flow/`` at 0.8333 ns, ``fast/flow`` at
0.75 ns), each followed by the spare stage on its own routed database. The
speed grade is now synthesized against its own constraints: the sub-make had
inherited the 1.2 GHz constraints through an exported variable, so release 1.2
was synthesized at 833 ps.

Each grade took about 10 minutes from synthesis to the spare stage's GDS at
four threads, with no overflow and no router violation. The sign-off figures
come from ``signoff --record`` on the checks that measure them, on a clean
clone's layouts of ``664b0cf``:

===========================  ===================  ===================
Figure                       1.2 GHz              1.333 GHz
===========================  ===================  ===================
synthesized cells            71,579               71,326
setup / hold, func SS / FF   +73.4 / +11.7 ps     +24.5 / +12.4 ps
setup / hold, shift          +234.6 / +12.3 ps    +233.1 / +12.4 ps
power, functional workload   112.9 mW             123.8 mW
spare groups, spare area     109, 1.74%           111, 1.77%
utilization at placement     56.52%               56.49%
===========================  ===================  ===================

The floorplan check holds utilization at placement to 56% within 0.5 points.
The mended queue adds about 240 um2 of cells inside the frozen outline, and
the 1.2 GHz layout misses by 0.02 points; it stands in ``signoff/pending``
as ``utilization``. The check's bad input had widened the core only in x,
which the added cells brought inside the bound (55.76%), so it now widens the
core to the die (54.54%) and fails as it must.

The abstracts of both grades equal release 1.2's but for their generated-by
line, and the timing models and chain descriptions were committed from these
layouts (``a445bea``). A first record run of the 1.2 GHz grade lost its routing
check to the out-of-memory killer, with a third sign-off run beside it, and
was run again alone with the other grade.
