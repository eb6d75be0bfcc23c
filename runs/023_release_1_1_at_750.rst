Run 023: release 1.1's layout timed at 750 ps
=============================================

Release 1.1's routed layout (the ECO's database of run 022) was timed once
with the speed grade's functional constraints: clk at 750 ps with 22.5 ps of
setup uncertainty, setup at SS on the parasitics of release 1.1's sign-off
run, every endpoint once with its worst path (``fast/plan/classes.tcl``). The
run decided the plan of the speed grade (Speed grade, Release 1.1 at 750 ps).

::

   plan: 39367 endpoints timed, 11 failing at 750 ps, slow corner; worst -29.6 ps, total -118.7 ps
   plan: register to register, u_stats              4699 endpoints,     5 failing, worst   -29.6 ps
   plan: register to register, u_runs                942 endpoints,     3 failing, worst   -14.5 ps
   plan: register to register, u_cfg                1355 endpoints,     1 failing, worst    -8.8 ps
   plan: register to register, u_dec.g_lane[*]      9337 endpoints,     1 failing, worst    -2.5 ps
   plan: east-edge ports (bm_*)                       71 endpoints,     1 failing, worst    -2.0 ps
   plan: SRAM writes                                2810 endpoints,     0 failing, worst     3.6 ps
   plan: rotator                                    3668 endpoints,     0 failing, worst     9.2 ps

Every failing path is an adder or counter that synthesis had mapped for
833 ps: the population counts of the statistics unit, the product of the
codeword index and 72 in the run detector, the configuration unit's 32-bit
count, one lane's sign and magnitude, and the link's output count behind
``bm_ready``. The classes that the architecture names as tight (SRAM reads and
writes, the rotator, the running-minimum loop and the clock-gate enables) met
750 ps on this layout. The plan therefore takes synthesis at the new clock and
the flow's repair, and no change of floorplan or RTL.

Not run here: hold, the shift mode and the SRAMs at a scaled slow corner
(run 024 on).
