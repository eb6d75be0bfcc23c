Run 040: the speed grade's first revisions
==========================================

Metal revision 1 was mapped onto run 039's spare base with the 1.2 GHz
product's method, with two changes that the speed grade's netlist forced:
address bit 6 has no inverter there and lies beside the decode, so it takes a
spare inverter and no crossing buffers, and the read mux reads its inverted
output, so those three pins move to a tie-high cell. The router left three
violations between a REVISION tie net and a base net on M2; the tie pass now
starts the next round as the main pass does, and round 2 closed. The stage's
own timing on extracted wires then failed::

   metal patch: and2 9, and3 6, and4 7, ao21 10, inv 5, nand2 2, nor2 5, or2 6, tiehi 2, tielo 3, xor2 3
   metal: timing func setup -106.7 ps at the slow corner, hold 11.4 ps at the fast corner

===================================  ===========  ===================================================
Endpoint                             Slack, SS    Cause
===================================  ===========  ===================================================
``register_value[3]``, ``[2]``       -106.7 ps,   REVISION's AND-OR before D (49 ps) at the end of
                                     -106.5 ps    the read mux, whose address inputs slowed under
                                                  the decode's loads (QN slew 151 ps, inverter 178 ps)
``register_value[1]``, ``[5]``       -14.6 ps,    the same address loads, no new gate
                                     -13.3 ps
===================================  ===========  ===================================================

The address registers are SDFHx1 flip-flops whose outputs already drive the
read mux, so the decode was given its own taps (a buffer and an inverter on the
free spares nearest each register) and REVISION's bits were moved to their scan
multiplexers, as the counters' low bits in release 1.3. The next mapping used
75 spares and failed by 74.9 ps::

   u_cfg.read_address[1]/QN  9 loads, 16.2 fF, slew 193 ps
   spare_g086_inv_1/Y        14.6 fF, 139 ps      (low_skipped 13 um away, low_response 55 um)
   spare_g088_and3_0/Y       12.9 fF, 110 ps
   spare_g065_and4_1/Y       15.7 fF, 129 ps      (skipped_taken)
   spare_g085_nor2_1/Y       88 ps  -> OA331 -> u_cfg.skipped[4]/D    slack -74.9 ps

The gates stood 20 to 38 um from their pins' centre, because the region's 14
groups spread over 147 um of height and a group gives at most six cells. Run
041 gives the region more groups.
