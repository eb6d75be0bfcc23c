Run 031: the change's nets keep their wires
===========================================

The scratch layout kept the old wires of the changed nets, and the router ran
after an incremental global route, so that it could prune the ends of moved
pins and add the new branches. On a net that stays below M5 it did so, keeping
every old wire (a trial on one net kept 29 of 29 pieces and added 12). Nets
with wire above M4 were routed anew all the same::

   [WARNING DRT-9675] 12 nets have wire above the top routing layer and are routed anew.

The masks were as in run 030 (M5 to M7 and V4 to V6 changed), with fewer vias
changed on M1 to M4 (742, 641 and 241 against 854, 1,110 and 487). With the
later mappings of run 034 this method left violations at crowded spares that
routing anew did not, so the stage routes anew.
