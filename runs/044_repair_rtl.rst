Run 044: the BIST command and the descriptor queue mended
=========================================================

Four faults of the shipped function were reproduced at the ports on the RTL
that both grades ship (release 1.1's RTL with metal revision 1's change,
folded into ``rtl/`` at ``8aab182``): a second BIST_START answered about 20
cycles after its packet while its March test ran on over the next codeword;
cut sectors of one track filling the descriptor queue with no stall; a stall
of about 50,000 cycles after END_OF_SCAN or BIST_START losing codewords
silently; and back-pressure figures that needed a bound on changes of track.

The BIST unit keeps ``bist_done`` from its previous test until the cycle after
``bist_start``, and the register unit took that level as the end of the new
test. It now ignores ``bist_done`` in the cycle of ``bist_start``. Each
skipped or cut codeword took an entry of the 8-entry descriptor queue, and
those entries left only in order. Skipped and cut codewords of one track and
scan now join one skip entry with a count, the run detector adds the count at
once, and the register unit counts entries and takes a joining codeword as
absorbed. The congestion hold starts at five entries instead of six, one above
the four that traffic without a stall can leave, after the review found that
tracks of cut sectors reached six entries soon enough to lose a codeword
before 80,000 cycles (Design review, Release 1.5, R3). The back-pressure
figures are stated for changes of track one sector apart and commands two
sectors apart (Interface, Back-pressure).

``make repair`` (``tb/repair``) runs the report's inputs and streams that keep
the bound, at both clock periods; ``make repair-bad`` runs them on the faulty
RTL (``tb/repair/unrepaired.patch``):

===============================  ====================================  ===================================
Case (0.8333 ns)                 Faulty RTL                            Mended RTL
===============================  ====================================  ===================================
bist_twice                       answered 22 cycles after its packet,  answered after 2,589 to 2,597
                                 BIST_STATUS 0, UNSATISFIED_1 1,053    cycles, BIST_STATUS 1, 969 and 951
cut_eight                        SKIP count 7 of 8, SKIPPED 9          one SKIP record of 8, SKIPPED 8
cut_many_words (200 cuts)        SKIP count 7 of 200, SKIPPED 201      one SKIP record of 200
end_of_scan_stall, 55,000        SKIP of 7, SKIPPED 8, TRACK runs 2    SKIP of 8, SKIPPED 8, every
                                 of 3                                  TRACK record complete
tracks_word_cuts, 80,000         SKIP count 212 of 1,535               14 SKIP records for 21,496
                                                                       codewords, SKIPPED 21,496
===============================  ====================================  ===================================

The first form of ``scan_changes`` put END_OF_SCAN a sector apart and lost a
codeword under an 80,000-cycle stall at 0.8333 ns (SKIPPED 21, 20 named; the
longest stall without loss was 70,000 cycles). The first codeword after a
command waits in the statistics unit until the command completes, so commands
are stated two sectors apart and the case keeps that. The sign-off bench
passes 20 of 20 and its mutant check catches 29 of 30 with the case
``cut_words_decoding`` added (survivors 22, 92 and 98). The margins of each
stream are in Verification, Release 1.5.

Not mended: the review's findings R1, R4 and R5 and a cut codeword followed by
a header with no LLR word, which is not retired until a word comes (Open in the
README).
