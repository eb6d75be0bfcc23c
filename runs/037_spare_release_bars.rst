Run 037: the spare base under the release bars
==============================================

The whole sign-off of ``mds-spare`` ran with ``--release`` in the checkout at
commit ``ae471a7``, on the spare base that runs 029 and 036 built (the same
routed DEF, SHA-256 ``2e4ec25a...``), with the spare-count goal corrected after
run 029. Nothing was open, and every check passed::

   PASS  frozen       8 of 8 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  rtl          7 of 7 items passed, 924 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  gatesim      24 of 24 items passed, 2489 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mds-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock was compared, since the run ran in the project's checkout. The goals
held the spare count (2,300 cells on nets and 345 free tie cells), the spare
area (243.1 um2, 1% to 2%) and release 1.1's four margins within 2 ps. The
run took 42 minutes beside CI. It is not the release run: that is ``make
signoff`` on a clean clone of the release commit.
