Run 050: release 1.6
====================

``make signoff`` ran on a clean clone of commit ``fdec1c1`` beside the
project's checkout, with empty build and home folders and nothing else on the
machine. It took 102 minutes (6,114 s, 09:37 to 11:19) and ended with exit 0.
The summary that the target printed::

   SIGNOFF PASS mds-fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mds: 31 passed; not applicable: antenna, levels, faults
   handoff: 21 files in build/spare/handoff
   handoff: 21 files in build/fast_spare/handoff
   signoff: every run and check passed

Both grades hold the release bars, the lock compared, and the record check
compared the figures of run 049. The shift runs of power and IR passed on
both grades. Both routed DEFs are byte for byte those of run 049's record runs
(``6faed0f0...`` at 1.2 GHz, ``5a2e78b7...`` at 1.333 GHz).

======================================  ======================  ======================
Figure                                  1.2 GHz                 1.333 GHz
======================================  ======================  ======================
setup func SS / hold func FF            +46.3 / +11.8 ps        +26.1 / +12.5 ps
setup shift SS / hold shift FF          +146.2 / +11.8 ps       +235.6 / +12.5 ps
power, functional workload              112.6 mW                123.2 mW
IR drop functional, VDD / VSS           1.92% / 1.66%           2.12% / 1.84%
power, shift workload                   34.2 mW                 35.3 mW
IR drop shift, VDD / VSS                0.32% / 0.28%           0.30% / 0.30%
synthesized cells                       72,577                  72,611
spare groups, share of cell area        114, 1.78%              116, 1.80%
clk insertion / skew, SS                301.3 / 31.4 ps         293.4 / 37.9 ps
sign-off bench, all runs                137 s                   146 s
longest gate-level run                  1,119 s                 1,177 s
mutants caught                          29 of 30, 18 of 20      29 of 30, 18 of 20
======================================  ======================  ======================

The own checks passed 185 items with one pending (``utilization``, 56.96% at
placement against 56% within 0.5 points) on the 1.2 GHz line and 191 with one
pending (57.09%) on the speed grade's. The mutant survivors are 22, 94 and 100;
mutant 27, which loads the last descriptor entry on every push, is caught by
queue_wrap.

The longest gate-level run of the speed grade, the second list of revolution
cases, took 1,177 s against the command's limit of 1,200 s, and that of the
1.2 GHz grade 1,119 s. The margin is 23 s and stays open in the README. Used
memory peaked at 45,100 MiB of 47 GiB while both sign-off runs ran side by
side at six threads.

A first release run, at ``2a437b0``, failed the
design check on both grades with ``bench/runs: 13 runs (at most 12)``, because
queue_wrap had a bench run of its own, and its 1.2 GHz sign-off run was killed
by the memory limit while layout pictures were drawn beside it. It was stopped;
``fdec1c1`` moves queue_wrap into the first list of revolution cases.

CI (``.ci/run``, ``make ci``) on a clean clone of ``99c22b7``, the commit that
records this run, with an empty home folder and nothing else on the machine,
passed 15 of 15 steps in 1,503 s, among them ``ci-function`` (664 s),
``repair`` (359 s) and ``fast-ci-flow`` (1,029 s).
