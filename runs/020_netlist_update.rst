Run 020: the netlist update, and the comparisons on the critical path
=====================================================================

With the netlist update (run 019) the same patch added 78 copied gates and 32
gates of the update's own, so the cells fell within the goal, and the chains
stayed within seven new registers each (741 to 749):

==============================  ============  ============
Figure                          Margin 20 ps  Margin 35 ps
==============================  ============  ============
cells added (logic, registers)  435           456
gates removed                   7             7
nets routed again               597           628
router violations               0             0
setup, layout tool, func        -26.6 ps      -28.8 ps
TNS, layout tool, func          -362.5 ps     -513.3 ps
hold, layout tool, func         +11.8 ps      +11.7 ps
==============================  ============  ============

Setup failed on the new paths, and more repair made it worse. The worst path
runs from the codeword index through the comparison with the last stored
codeword, which the patched netlist builds as a ripple chain, into the store
decision and the hold multiplexers of the 35 new registers (margin 20 ps)::

   u_runs.codeword_index[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)        84.95
   eco_cell_105/Y (AO221x2_ASAP7_75t_SL)                          227.59
   eco_cell_101/Y (OA332x2_ASAP7_75t_SL)                          266.46
   ...                                                             (6 more OA332 and AO222)
   eco_cell_74/Y (OA331x2_ASAP7_75t_SL)                           597.60
   eco_cell_313/Y (AND2x4_ASAP7_75t_SL)                           661.05
   ...                                                             (5 inverters to the registers)
   u_runs.track_first_codeword[14]$_DFFE_PP_                      -26.6 slack

The comparison's inputs are all settled long before the decision: the
codeword index from the cycle after the header cycle, and the track's figures
from the last stored codeword, at least 72 cycles earlier. The two comparisons
were therefore registered in the RTL patch, which changes no behaviour at the
ports. The bench, coverage and mutants were run again on that patch (the
verification document gives the figures).
