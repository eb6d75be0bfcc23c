Run 006: edge-sign read at placement
====================================

The design review found that stage 4 could not read the edge sign straight
from its macro within one period (finding R7). The fix issues the read at
cycle 2 and registers the old signs at cycle 3 (``u_dec.u_esign.sign_old``),
from where they feed the lanes. This run times both halves on the placed
database of the current RTL (``build/mds/3_place.odb``, the synthesis of
run 005 at ``LANES = 64``), in the functional mode at the slow corner, with
ideal clocks and wires estimated from placement::

   make pnr-script SCRIPT=flow/report_path.tcl REPORT_STAGE=3_place REPORT_MODE=func \
       REPORT_FROM='u_dec.u_esign.u_mem*.u_macro/rdata_out*' REPORT_TO='u_dec.u_esign.sign_old*/D'
   make pnr-script SCRIPT=flow/report_path.tcl REPORT_STAGE=3_place REPORT_MODE=func \
       REPORT_FROM='u_dec.u_esign.sign_old*/CLK' REPORT_TO='u_dec.g_lane*/D'

The worst read path runs from the westmost edge-sign macro to an old-sign
register near the middle of the lanes::

   239.8  239.8 ^ u_dec.u_esign.u_mem0.u_macro/rdata_out[31] (fakeregfile_128x64)
    99.7  339.5 ^ _110053_/Y (AO332x1_ASAP7_75t_R)
    72.7  412.2 ^ _110054_/Y (AO221x1_ASAP7_75t_R)
    69.1  481.2 ^ rebuffer7870/Y (BUFx3_ASAP7_75t_R)
    26.6  507.9 ^ u_dec.u_esign.sign_old[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                763.6   data required time
                255.7   slack (MET)

The worst path behind the register reaches a running minimum of a lane::

    60.6   60.6 v u_dec.u_esign.sign_old[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    65.6  126.2 ^ _093514_/Y (XOR2x2_ASAP7_75t_L)
   ...
    10.0  660.1 ^ u_dec.g_lane[49].u_lane.m[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                745.1   data required time
                 85.0   slack (MET)

=============================================  ==============  ============
Path (slow corner, placed, ideal clocks)       Review figure   Run 006
=============================================  ==============  ============
macro read to stage 4 in one cycle             -17 ps (est.)   not built
macro read to ``sign_old``                                      +255.7 ps
``sign_old`` to the lane registers                              +85.0 ps
=============================================  ==============  ============

The review's figure is its own estimate of 850 ps against 833 ps, before
OCV. The macro's read delay of 239.8 ps includes the 10% derate of its
typical view, so the figures that rest on it are estimates. Not checked in
this run: the path with the built clock tree and extracted wires, where the
macro clock pins sit in the middle of the skew window, and the fast corner.
The placed design as a whole met setup with 31.5 ps to spare in the
layout's own constraints.
