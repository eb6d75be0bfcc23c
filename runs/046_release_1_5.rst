Run 046: release 1.5, stopped
=============================

``make signoff`` ran on a clean clone of commit ``284e641`` with empty build and
home folders. Both lines built their layouts and spare stages, and the routed
DEFs of both grades are byte-identical to those of the record runs of run 045
(``build/spare/6_final.def`` sha256 ``fd2b7568...``,
``build/fast_spare/6_final.def`` ``02c14d36...``). Every project check of both
lines passed, with the 1.2 GHz utilization as its pending row::

   check: pending  utilization: 56.52% of 60970 um2 (...), target 56% within 0.5 points (...)
   check: pass  scan_balance: chains of 748 to 749 flip-flops, limit 2%
   check: pass  clock_insertion_clk: slow corner, 17760 pins, max 296.3 ps (...) (limit 380.0 ps)
   check: pass  clock_skew_clk: slow corner, 38.5 ps (...) (limit 60.0 ps)
   check: pass  clock_insertion_clk: slow corner, 17760 pins, max 326.7 ps (...)   [1.333 GHz]
   check: pass  clock_skew_clk: slow corner, 38.9 ps (...)                          [1.333 GHz]

The 1.2 GHz sign-off run passed rebuilt, placement, size, structure, design,
equiv, frozen and grid, and was then killed by the out-of-memory killer
(``Killed  signoff run signoff/mds.toml -j 6 --release``, 13 GB resident),
with the speed grade's run beside it and four simulations of the repair
bench running on the machine. The speed grade's run had passed nine checks
when the whole run was stopped, 30 minutes in, because it could no longer end
within the session. Neither grade has a release verdict from this run. The
next release run must have the machine to itself.

CI (``.ci/run``, ``make ci``) on a clean clone of ``eb264cb`` with an empty home
folder, after the release run was stopped, passed 14 of 14 steps in 1,305 s,
among them ``ci-function`` (lock, design, bench, coverage and mutants on the
RTL that ships, 679 s), ``repair`` (67 runs, 206 s), ``ci-flow`` and
``fast-ci-flow`` (1,030 s).
