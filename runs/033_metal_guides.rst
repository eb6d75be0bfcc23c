Run 033: guides over the old wires
==================================

The changed nets kept their wires; the global route of the new connections on
M2 to M4 was merged with guides over every old wire, and the router ran up to
M7 so that a net with wire above M4 would not be routed anew. It kept most of
the old wires above M4 (61 pieces removed) but added 552 new shapes on M5 and
M6, since the guides over old wires let new branches use those layers. A
second run blocked M5 to M7 and V4 to V6 everywhere except around the old
wires (bloated by 40 nm): the router then removed the old wires above M4 of
all nine nets (216 pieces), as in run 030.

The router routes a net anew once it has wire above its top layer and prunes
wire outside its guides, so none of the four methods kept the held layers. The
target stays open in signoff/pending with this cause.
