Release notes
=============

Each release of the block is one commit of this repository, and its layouts
rebuild byte for byte from that commit. A release is judged by its release
run, ``make signoff`` on a clean clone of the release commit, and by CI on a
clean clone. The figures below come from the run named in each table. Every
timing figure that involves the SRAMs is an estimate, because their views are
typical only. Releases 1.0 to 1.4 rebuild from their own commits, and the
current release is also described in the README.

Release 1.6
-----------

Release 1.6 is commit ``fdec1c1``. It mends two faults of the function that
release 1.5 shipped in both grades. With scans of several tracks, a stall
after END_OF_SCAN of about 61,500 cycles at 1.2 GHz filled the 8-entry
descriptor queue within the bounds of Interface, Back-pressure, and a lost
descriptor then let END_OF_SCAN run ahead of codewords queued before it,
which split tracks, shifted the previous-track flags and could stop the block
for good. A codeword cut short by a header was withdrawn only at the next LLR
word, so packets behind a header with no codeword waited, and a read-channel
reset three cycles after the next codeword started could stop the block. The
queue now holds 16 entries, a lost descriptor releases only the packets queued
after it, and the LLR unit ends a codeword at the header word that closes its
sector, which also mends findings R1, R4 and R5 of the design review of
release 1.5 (runs 049 and 050). ``REVISION`` reads 3.

Both grades were laid out again from the mended RTL, each with its own spare
cells (114 and 116 groups). The outline, pins and power grid are release 1.2's,
and the abstracts equal release 1.2's. The 1.2 GHz grade's spare region for
metal changes is split in two, because its layout places the BIST counter apart
from the rest of the configuration unit. Utilization at placement rises to
56.96% and 57.09%, outside the project's bound of 56% within 0.5 points
(pending). CI runs the new repair cases on the mended RTL and on release
1.5's, where each must fail.

Its release run is run 050, ``make signoff`` on a clean clone of ``fdec1c1``
with nothing else on the machine: SIGNOFF PASS for both grades with the
release bars, both shift runs of power and IR pass, every project check passes
but utilization at placement (pending), and both hand-off sets pass their
checks. Both layouts are byte for byte those of run 049's record runs.

======================================  ======================  ======================
Figure (run 050)                        1.2 GHz                 1.333 GHz
======================================  ======================  ======================
setup func SS / hold func FF            +46.3 / +11.8 ps        +26.1 / +12.5 ps
setup shift SS / hold shift FF          +146.2 / +11.8 ps       +235.6 / +12.5 ps
power, functional / shift workload      112.6 / 34.2 mW         123.2 / 35.3 mW
IR drop functional, VDD / VSS           1.92% / 1.66%           2.12% / 1.84%
IR drop shift, VDD / VSS                0.32% / 0.28%           0.30% / 0.30%
spare groups, share of cell area        114, 1.78%              116, 1.80%
======================================  ======================  ======================

An earlier release run, at ``2a437b0``, gave no release: the sign-off
command's design check allows at most 12 bench runs, and queue_wrap had a run
of its own; ``fdec1c1`` plays it in an existing run. In that run the 1.2 GHz
sign-off was also killed by the memory limit, with picture runs on the
machine beside it.

Release 1.5
-----------

Release 1.5 is commit ``20bdf2b``. It mends four faults of the function that
releases 1.3 and 1.4 shipped in both grades: a second BIST_START was answered
before its own test had run; cut sectors of one track filled the descriptor
queue with no stall; a stall of about 50,000 cycles after END_OF_SCAN or
BIST_START lost codewords silently; and the back-pressure figures rested on an
unstated bound on changes of track. Skipped and cut codewords of one track now
share one entry of the queue, and the figures of Interface, Back-pressure hold
for changes of track one sector apart and commands two sectors apart (runs 044
and 045). ``REVISION`` reads 2.

The change is more than the spares of either grade can make in metal, so both
grades were laid out again from the mended RTL, each with its own spare cells
(109 and 111 groups). The outline, pins and power grid are release 1.2's, and
the abstracts equal release 1.2's. ``rtl/`` now holds the RTL that ships, with
release 1.1's and metal revision 1's RTL patches folded in; the bench keeps
release 1.0's locked files, and release 1.1's, metal revision 1's and this
release's bench patches apply to a copy. The ECO and metal-change flows of
releases 1.1 to 1.4 are no longer built and run at commit ``1668317``. CI now
runs the sign-off command's bench, coverage and mutant checks on the RTL that
ships.

Its release run is run 048, ``make signoff`` on a clean clone of ``20bdf2b``
with nothing else on the machine: SIGNOFF PASS for both grades with the
release bars, both shift runs of power and IR pass, every project check passes
but the 1.2 GHz utilization at placement (56.52%, pending), and both hand-off
sets pass their checks. Both layouts are byte for byte those of run 045's
record runs.

======================================  ======================  ======================
Figure (run 048)                        1.2 GHz                 1.333 GHz
======================================  ======================  ======================
setup func SS / hold func FF            +73.4 / +11.7 ps        +24.5 / +12.4 ps
setup shift SS / hold shift FF          +234.6 / +12.3 ps       +233.1 / +12.4 ps
power, functional / shift workload      112.9 / 33.4 mW         123.8 / 34.6 mW
IR drop functional, VDD / VSS           1.92% / 1.67%           2.12% / 1.84%
IR drop shift, VDD / VSS                0.29% / 0.33%           0.37% / 0.30%
spare groups, share of cell area        109, 1.74%              111, 1.77%
======================================  ======================  ======================

Two earlier release runs gave no release. In run 046, at ``284e641``, the
1.2 GHz sign-off run was killed by the memory limit with other simulations on
the machine. Run 047, at ``d9f0f58``, passed, but the speed grade's hand-off
set was built from its layout without spares; ``20bdf2b`` mends the hand-off
target and makes it fail whenever its layout changes while the set is built.

Release 1.4
-----------

Release 1.4 is commit ``1726ff0``. It gives the 1.333 GHz speed grade
of release 1.2 base layers with 2,806 LVT spare cells in 122 groups of 23
(257.9 um2, 1.99% of its standard-cell area) and a metal revision 1 that makes
release 1.3's change with 77 of them (Metal-only changes, The speed grade).
No cell is added, removed, resized or moved, fill included, and 144 nets are
rerouted. Both grades now carry spares, and firmware sees the same revisions
on both (Integration, Revisions). The back-pressure guarantee is tested at
both clock periods (``make backpressure``), the README is short, and the
history of releases moved into this document.

``make signoff`` now signs off the four layouts that ship: both grades' spare
bases and metal revisions, each with its shift-mode power and IR run, its own
checks, its mask check and its hand-off set. Releases 1.0, 1.1 and 1.2 are
rebuilt and compared with their committed checksums
(``eco/release_1_0.sha256``, ``eco/release_1_1.sha256``,
``eco/release_1_2.sha256``) and not signed off again. Their SIGNOFF PASS
stands in runs 017 and 022, 022 and 038, and 027, 028 and 038.

The release run is run 043. It took 158 minutes and ended with exit 2. Every
DEF equalled the one recorded before, and every own check, both mask checks
and all four hand-off sets passed.

==================================  ===============================================
Configuration                       Verdict with the release bars (run 043)
==================================  ===============================================
``mds-spare``, 1.2 GHz base         SIGNOFF PASS, 29 checks
``mds-metal``, 1.2 GHz revision     27 checks pass; ``cells_added`` fails, and one
                                    gate-level run timed out (24 of 24 alone)
``mds-fast-spare``, 1.333 GHz base  SIGNOFF PASS, 29 checks
``mds-fast-metal``, 1.333 GHz       27 checks pass; ``cells_added`` fails, and one
revision                            gate-level run timed out (24 of 24 alone)
==================================  ===============================================

``cells_added`` reads 5 against 0 on both revisions: the command counts the
free tie cells that each connects as added, although ``base_layers`` passes.
It stands in ``signoff/pending`` as a fault of the command, and the mask
checks stand in for it. The gate-level run that timed out ran beside CI,
which was started during the release run; run alone in the same clone, the
gate-level check passed 24 of 24 on both revisions. The revisions' longest
gate-level runs take 1,061 to 1,122 s against the command's 1,200 s.

=================================  ===================  ===================
Figure (run 043)                   1.333 GHz base       1.333 GHz revision 1
=================================  ===================  ===================
setup, func, SS                    +30.5 ps             +30.3 ps
hold, func, FF                     +11.1 ps             +11.1 ps
setup, shift, SS                   +275.4 ps            +275.4 ps
hold, shift, FF                    +11.1 ps             +11.1 ps
functional power, drop             122.6 mW, 2.12%      122.6 mW, 2.12%
shift power, drop                  34.1 mW, 0.31%       34.1 mW, 0.31%
spare cells, area                  2,806, 257.97 um2    77 used, 93 pins moved
nets rerouted                      189                  144 (at most 150)
masks remade                       full set             M1 to M6, V1 to V5
=================================  ===================  ===================

Release 1.2's margins (run 027) are +30.5 / +11.1 ps and +275.4 / +11.1 ps in
shift, so the base keeps them and the revision loses 0.2 ps of functional
setup. The 1.2 GHz base and revision repeat run 038's figures.
``make backpressure`` measured the longest stall without a skip at 5,561
cycles at 1.2 GHz and 6,245 at 1.333 GHz, against the guarantee of 5,400.

Release 1.3
-----------

Release 1.3 is commit ``8da8792``. It makes the 1.2 GHz block ready for
changes in metal alone (Metal-only changes). Its base layers are release
1.1's routed layout with 2,645 LVT spare cells in 115 groups of 23 (243.1
um2, 1.87% of the standard-cell area) in free sites, their inputs tied and
their outputs open, and no other cell moved. Metal revision 1 of that base
adds clearing reads of ``SKIPPED``, ``RESPONSE_OVERFLOW`` and
``RUN_OVERFLOW`` at each counter's address plus 0x40, and a ``REVISION``
register at 0x0065 (Interface). It uses 59 of the spares and new wiring
alone. No cell is added, removed, resized or moved, fill included, and 128
nets are rerouted. The speed grade keeps its layout without spare cells.

``make signoff`` now signs off release 1.1, the speed grade, the spare base
and metal revision 1, each with its shift-mode power and IR run, its own
checks and its hand-off set. Release 1.0 is no longer signed off there. Its
routed DEF is rebuilt and compared with ``eco/release_1_0.sha256``, and its
SIGNOFF PASS stands in runs 017 and 022.

The release run is run 038. It took 195 minutes and ended with exit 2,
because one goal of metal revision 1 failed. Every DEF was equal byte for byte
to the one recorded before, and every own check, the mask check and all four
hand-off sets passed.

==============================  ===============================================
Configuration                   Verdict with the release bars (run 038)
==============================  ===============================================
``mds-eco``, release 1.1        SIGNOFF PASS, 30 checks
``mds-fast``, speed grade       SIGNOFF PASS, 29 checks
``mds-spare``, spare base       SIGNOFF PASS, 29 checks
``mds-metal``, revision 1       28 checks pass, goals 9 of 10
==============================  ===============================================

The failing goal is ``cells_added``, which reads 5 against 0. The command
counts the five free tie cells of the base that the revision connects as
added, although its frozen item ``base_layers`` (the same cells in the same
places) passes. It stands in ``signoff/pending`` as a fault of the command,
and ``make check-masks``, which fails on any base layer that differs, stands
in for it. The revision remakes M1 to M7 and V1 to V6, against the plan's
target of M1 to M4 and V1 to V3, because thirteen nets of the change reach
above M4 in the base and the router routes such a net anew (runs 030 to 033).
The clone had no lock to compare, and in the project's checkout the lock
check passed for every configuration.

=================================  ===================  ===================
Figure (run 038)                   Spare base           Metal revision 1
=================================  ===================  ===================
setup, func, SS                    +50.7 ps             +50.7 ps
hold, func, FF                     +11.4 ps             +11.4 ps
setup, shift, SS                   +285.2 ps            +285.2 ps
hold, shift, FF                    +11.4 ps             +11.4 ps
power, func                        111.98 mW            111.99 mW
drop, func, VDD / VSS              1.93% / 1.70%        1.93% / 1.70%
power, shift                       33.29 mW             33.31 mW
drop, shift, VDD / VSS             0.28% / 0.33%        0.28% / 0.33%
clk skew at the port registers     12.5 ps              12.5 ps
codeword cycles at 64 lanes        4,737                4,737
synthesized cells                  69,592               69,660
record check                       19 of 19             18 of 18
=================================  ===================  ===================

Release 1.1 and the speed grade repeated the figures of their own releases in
the same run. CI passed 11 of 11 steps in 22 minutes on a clean clone of
``835eb2f`` (run 036), before the release commit. The commits after it, up
to ``65d07e1``, add the base layers' answer at the revision's new addresses
to CI (``make metal-base-answer``), correct two lines of the summary of
``make signoff``, give the pictures of the spare and metal layouts their own
targets, and add the records. CI passed 13 of 13 steps on clean clones of
``fa5c9cf`` (22 minutes) and ``532d5ae`` (20 minutes).

Release 1.2
-----------

Release 1.2 is commit ``04d3c1d``. It adds the speed grade (Speed grade:
1.333 GHz), release 1.1's function with the core clock at 1.333 GHz (750 ps
at SS). The grade is a drop-in for the 1.2 GHz block with the same outline,
pins, pin order, bumps and power grid. It is built again from synthesis in
its own folder, with its own constraints and sign-off configurations, and its
layout runs release 1.0's scripts with the SRAMs timed 1.46 times slower. It
has no RTL change and no spare cells. Its decoding rate is 5.19 Gb/s, against
4.67 Gb/s at 1.2 GHz.

The release run is run 028. It took about 126 minutes and ended with exit 0.
Release 1.0 passed with 28 checks, and release 1.1's ECO (30 checks) and the
speed grade (29 checks) passed with the release bars. The speed grade's DEF
equalled run 027's byte for byte, and its record check passed 18 of 18
against run 027. Both hand-off sets and every own check passed. CI passed 10
of 10 steps in 16 minutes on a clean clone of the release commit.

=================================  ======================  ========
Figure                             Speed grade             Run
=================================  ======================  ========
setup, func, SS                    +30.5 ps                028
hold, func, FF                     +11.1 ps                028
setup, shift, SS                   +275.4 ps               028
hold, shift, FF                    +11.1 ps                028
codeword cycles at 64 lanes        4,738                   028
lines, branches                    99.31%, 97.64%          028
mutants, all and control           29 of 30, 18 of 20      028
power, func                        122.6 mW                028
drop, func, VDD / VSS              2.12% / 1.84%           027
power, shift                       34.1 mW                 028
drop, shift, VDD / VSS             0.31% / 0.31%           027
clk insertion and skew, SS         314.0 / 35.4 ps         027
rc_clk insertion and skew, SS      219.9 / 6.5 ps          027
hold buffers                       3.23% (5,499)           027
SLVT share, final layout           6.6% (5,511 of 83,733)  027
SRAM reads, writes at 1.46 scale   +25.8 ps, +22.6 ps      027
synthesized cells                  69,592                  027
=================================  ======================  ========

The SRAM figures at the 1.46 scale are estimates of the slow corner, scaled
from the kit's own flip-flops. The SRAMs count at 3.33 mW accessed and 0.33
mW idle at this clock.

Release 1.1
-----------

Release 1.1 is commit ``60180cd``, an ECO on the routed database of release
1.0 (Functional ECO: one revolution per track). A track now stores at most
one revolution, so its REGION records ascend for any order of positions,
which release 1.0 did not keep for a track read for more than one
revolution. The run detector keeps the first and last stored codeword of
each track and a flag, and discards the counts of a codeword outside the
stored revolution. The RTL and test changes are the patches in ``eco/``,
which make applies to a copy. The ECO starts only from a release 1.0 DEF that
matches ``eco/release_1_0.sha256``. It added 315 cells (37 of them
registers), removed 9 and rerouted 498 nets, and kept the pins, outline,
power grid and bumps. The port arcs of the timing models moved by at most
0.5 ps (Integration, Release 1.1).

The release run is run 022. It took 77 minutes and ended with exit 0.
Release 1.0 was rebuilt byte for byte and passed with 29 checks, and the ECO
passed with the release bars and nothing open, with 31 checks, goals 8 of 8,
frozen 7 of 7 and record 18 of 18 against run 021. CI passed 7 of 7 steps in
about 20 minutes on a clean clone of the release commit.

=================================  ======================  ========
Figure                             Release 1.1             Run
=================================  ======================  ========
setup, func, SS                    +50.6 ps                022
hold, func, FF                     +11.4 ps                022
setup, shift, SS                   +285.5 ps               021
hold, shift, FF                    +11.4 ps                022
codeword cycles at 64 lanes        4,737                   028
lines, branches                    99.31%, 97.64%          028
mutants, all and control           29 of 30, 18 of 20      028
power, func                        112.0 mW                021
drop, func, VDD / VSS              1.93% / 1.70%           021
power, shift                       33.3 mW                 022
drop, shift, VDD / VSS             0.28% / 0.33%           022
clk insertion and skew, SS         304.4 / 38.9 ps         022
rc_clk insertion and skew, SS      223.4 / 4.5 ps          021
hold buffers                       3.70% (6,283)           021
SLVT share, final layout           6.2% (5,207 of 84,260)  027
scan chains                        741 to 749              021
synthesized cells                  69,592                  021
=================================  ======================  ========

Release 1.0
-----------

Release 1.0 is commit ``e1c7eb3``, the first release, at the outline frozen
with the RTL. The RTL is frozen at commit ``2863629``, and release 1.0's RTL,
testbench and layout scripts stay unchanged in later releases.

The release run is run 017. ``make signoff`` took 59 minutes and ended with
exit 0. It gave SIGNOFF PASS with 29 checks, and the shift-mode power and IR
run, every own check and the hand-off set with its check passed. ``make
release`` then ran the command with the release bars on the same build and
passed 30 checks with nothing open in 37 minutes. CI passed 7 of 7 steps in 23 minutes on a clean
clone of the release commit (run 016).

=================================  ==============================  ========
Figure                             Release 1.0                     Run
=================================  ==============================  ========
die                                317.95 x 198.72 um, 63,183 um2  017
utilization, placed                56.09%                          017
setup, func, SS                    +50.1 ps                        017
hold, func, FF                     +12.1 ps                        017
setup, shift, SS                   +285.3 ps                       017
hold, shift, FF                    +12.1 ps                        017
codeword cycles at 64 lanes        4,737                           017
lines, branches                    99.01%, 97.35%                  017
mutants, all and control           29 of 30, 18 of 20              017
drop, func, VDD / VSS              1.93% / 1.70% at 111.9 mW       017
drop, shift, VDD / VSS             0.28% / 0.33% at 33.1 mW        017
clk insertion and skew, SS         304.3 / 29.3 ps                 017
rc_clk insertion and skew, SS      223.4 / 4.5 ps                  017
hold buffers                       3.70% (6,271)                   017
SLVT share, final layout           6.1% (5,081 of 83,954)          021, 027
synthesized cells                  69,383                          017
=================================  ==============================  ========

Release 1.0 gave the regions of a track read for more than one revolution out
of order, which release 1.1 corrects. LANES 32 elaborates and synthesizes but
was not verified.
