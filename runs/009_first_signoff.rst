Run 009: first whole sign-off run
=================================

The sign-off command ran every check once on the layout of run 008, on six
cores, in 51 minutes. It judged 22 checks as passed and 7 as failed. Five of
the seven failures came from the sign-off configuration, which did not yet
name what the layout flow adds or where the supply enters; the configuration
was completed and those checks were run again (last table).

=============  ========  =======================================================================
Check          Verdict   Report line
=============  ========  =======================================================================
slack          pass      setup/func/SS 24.8 ps (bm_ready to u_merge.out_count[1]), hold 12.6 ps
clocks         pass      clk port skew 5.8 ps of 41.7 at SS; clock slew 28.1 ps of 60 at TT
electrical     pass      13 of 13
drc, lvs       pass      3 of 3, 7 of 7
routing        pass      6 of 6
gatesim        pass      18 of 18, synthesized and final netlists
coverage       pass      lines 98.66%, branches 96.95%
mutants        pass      27 of 30 and 18 of 20 caught
power          pass      72.25 mW on test=workload at TT, with the kit's SRAM power tables
goals          pass      codeword_cycles_x_lanes 303,168 against 307,200
structure      fail      the lockup latch scan_lockup_0 not listed under [[allow]]
crossings      fail      FIFO pointers, FIFO words and both resets not listed
grid, ir       fail      no power.sources, so neither supply had a feed point
equiv, rtl     fail      every register differed, because the scan logic was not listed as inserted
record         error     runs/signoff.csv has no row yet
=============  ========  =======================================================================

The configuration now lists the scan ports and holds ``scan_en`` and
``test_mode`` at 0 as inserted by the layout, allows the lockup latch, lists
the Gray pointers as a synchroniser, the FIFO words as qualified by them and
both resets as reset crossings, and includes the bump feed points that the
power-grid stage writes. The checks run again with it:

=============  ========  =======================================================================
Check          Verdict   Run
=============  ========  =======================================================================
structure      pass      build/signoff/fix1, 7 of 7
crossings      pass      build/signoff/fix1, 6 of 6
grid           pass      build/signoff/fix1, 7 of 7
ir             fail      build/signoff/fix1, VDD 3.12% and VSS 4.51% against 2.4%, worst at u_v2c
equiv          pass      build/signoff/fix2, 6 of 6
rtl            pass      build/signoff/fix2, 7 of 7
=============  ========  =======================================================================

The drop is worst at the variable-to-check FIFO macros in the south row (VSS
31.6 mV at ``u_dec.u_v2c.u_mem3.u_macro``), where the register files draw the
kit's 1.345 pJ on every clock edge. It stays open in the pending list until the
SRAM power follows the specification and the grid over the south row is
reviewed.

Not yet in this run: the SRAM power at the specification's figures (3 mW
accessed, 0.3 mW idle) through run-time views without power tables, the
shift-mode IR run, and a run with ``--record``. Every timing figure rests on
the SRAMs' typical-only views and is an estimate.
