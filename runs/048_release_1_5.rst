Run 048: release 1.5
====================

``make signoff`` ran on a clean clone of commit ``20bdf2b`` beside the
project's checkout, with empty build and home folders and nothing else on the
machine. It took 92 minutes (5,487 s, 03:05 to 04:36) and ended with exit 0.
The summary that the target printed::

   SIGNOFF PASS mds-fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PARTIAL mds-fast-shift (not signed off): 2 passed; not run: ... (power and ir only)
   SIGNOFF PARTIAL mds-shift (not signed off): 2 passed; not run: ... (power and ir only)
   SIGNOFF PASS mds: 31 passed; not applicable: antenna, levels, faults
   handoff: 21 files in build/spare/handoff
   handoff: 21 files in build/fast_spare/handoff
   signoff: every run and check passed

Both grades hold the release bars. The lock check compared the limits of both
grades with the lock and passed (3 of 3 items each). The kit has no antenna
rules, no macro is a hardened block, and no fault is listed, so those three
checks do not apply. The record check passed 20 of 20 figures on each grade
against ``runs/signoff.csv``.

What the run built
------------------

===========================  ======================  ======================
Layout                       SHA-256 of the DEF      compared with
===========================  ======================  ======================
1.2 GHz, with spares         ``fd2b7568...``         runs 045 to 047
1.333 GHz, with spares       ``02c14d36...``         runs 045 to 047
===========================  ======================  ======================

Synthesis ran once in each line. The hand-off sets hold the signed-off layouts:
each set's GDS equals its layout's GDS byte for byte, and the netlists hold
6,309 and 6,436 spare-cell lines. The hand-off target's check that the layout
does not change while its set is built passed on both.

Figures
-------

======================================  ======================  ======================
Figure                                  1.2 GHz                 1.333 GHz
======================================  ======================  ======================
setup func SS / hold func FF            +73.4 / +11.7 ps        +24.5 / +12.4 ps
setup shift SS / hold shift FF          +234.6 / +12.3 ps       +233.1 / +12.4 ps
power, functional workload              112.9 mW                123.8 mW
IR drop functional, VDD / VSS           1.92% / 1.67%           2.12% / 1.84%
power, shift workload                   33.4 mW                 34.6 mW
IR drop shift, VDD / VSS                0.29% / 0.33%           0.37% / 0.30%
synthesized cells                       71,579                  71,326
spare groups, share of cell area        109, 1.74%              111, 1.77%
clk insertion / skew, SS                296.3 / 38.5 ps         326.7 / 38.9 ps
rc_clk insertion, SS                    239.0 ps                250.8 ps
sign-off bench, all runs                120 s                   123 s
mutants caught                          29 of 30                29 of 30
======================================  ======================  ======================

The own checks passed 184 items with one pending (``utilization``, 56.52% at
placement against 56% within 0.5 points) on the 1.2 GHz line and 191 on the
speed grade's (56.49%), among them the floorplan, flow, clock trees, scan
clocks, the chain description, the shift simulation of all 24 chains, the
views and their check, the four-state check, the speed grade's comparison and
the abstracts of both grades against the committed ones. Each grade's one
``check: skip`` is the utilization of the final layout, which the check judges
at placement.

The longest gate-level run, the long list of revolution cases, took 1,117 s
against the command's limit of 1,200 s (1,064 s in run 047). Used memory peaked
at 41.5 GiB of 47 GiB (free -m: 42,452 MiB) while both sign-off runs ran side by
side at six threads.

CI (``.ci/run``, ``make ci``) on a clean clone of ``705a5e4``, the commit that
records this run, with an empty home folder and nothing else on the machine,
passed 14 of 14 steps in 1,241 s, among them ``ci-function`` (660 s), ``ci-flow``
(1,239 s) and ``fast-ci-flow`` (969 s), which ran side by side.
