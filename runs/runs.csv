run,rtl,core_um,stage_reached,cells_synth,area_placed_um2,utilization_placed_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
001,units under a temporary top,306.72x190.08,clock tree,70783,34515,59,20.75,0,5.92,,,placed WNS 41.95 ps at SS; clk tree 375.1 to 401.7 ps on RVT buffers
002,units under a temporary top,306.72x190.08,final,70631,34503,59,17.47,0,7.49,0,0,clk tree 297.2 to 318.0 ps on SLVT buffers; utilization over 56%
003,repository top,317.09x196.56,route,69491,34154,55,108.7,0,-25.6,0,0,placed WNS 30.99 ps; hold read on an extraction that reached the slow corner only
004,repository top,317.09x196.56,final,69491,34154,55,87.4,0,13.0,0,0,placed WNS 30.99 ps; figures on extracted wires per corner; func and shift met
005,repository top; LANES = 32 trial,,synthesis,63229,,,,,,,,"LANES = 32 once for the count; LANES = 64 gives 69,410 from the same RTL (69,491 in run 004), and stays chosen"
006,repository top,317.09x196.56,placement,69410,34177,55,31.5,0,,,,"edge-sign read to sign_old +255.7 ps and sign_old to the lanes +85.0 ps at SS, placed, ideal clocks"
007,repository top,317.09x196.56,final,69410,34177,55,29.9,0,12.4,,0,make ci-flow passed in 689 s; func and shift met on extracted wires; equiv proved
008,repository top,317.09x196.56,final,69410,34177,55,30.9,0,13.0,,0,"root multiplexers on scan_en; placed WNS 29.4 ps; final figures from the flow check on extracted wires"
009,repository top,317.09x196.56,sign-off,69410,34177,55,24.8,0,12.6,,0,"first whole sign-off run: 22 passed; IR 3.12% VDD and 4.51% VSS against 2.4%; structure, crossings, grid, equiv and rtl pass once the configuration was completed"
010,repository top,,final,,,,,,,,,"clock checks on the final database of run 008: clk 316.8/202.6 ps insertion and 31.0/22.9 ps skew at SS/FF, rc_clk 259.4/165.7 ps and 14.5/10.1 ps; hold buffers 3.76% of standard-cell area"
011,repository top,317.09x196.56,sign-off,69383,34209,55,41.3,0,12.0,0,0,"SRAM power at 3 mW and 0.3 mW, M8 and M9 straps 2 um every 6 um: IR 1.96%/1.79% func and 0.34%/0.27% shift; every applicable sign-off check passed, record then written"
012,repository top,317.09x196.56,sign-off,69383,34209,55,41.3,0,12.0,0,0,"make signoff on a clean clone of bb6af97: SIGNOFF PASS, 29 checks, record 18 of 18 within 2%; shift power and IR passed; every own check passed"
013,repository top,317.09x196.56,sign-off,69383,34209,55,41.3,0,12.0,0,0,"test=bist_fault with stuck bits in three SRAM models: 29 of 30 and 18 of 20 mutants; make signoff on a clean clone of 0b25061: SIGNOFF PASS"
014,repository top,313.63x194.40,routed; slack electrical power ir,69383,34199,56,50.1,0,12.1,0,0,"outline of 720 rows at 56.1%, die 317.95 x 198.72 um (63,183 um2): no overflow, 0 router violations; IR 1.93%/1.70% func and 0.28%/0.33% shift; clk 304.3/29.3 ps, rc_clk 223.4/4.5 ps; own checks pass"
015,repository top,313.63x194.40,sign-off,69383,34199,56,50.1,0,12.1,0,0,"whole sign-off with --record on the layout of run 014: SIGNOFF PASS, 29 checks, die-area goal met"
016,repository top,313.63x194.40,release run,69383,34199,56,50.1,0,12.1,0,0,"signoff --release on the layout of run 014: SIGNOFF PASS, 30 checks, record 18 of 18; make ci on a clean clone of e1c7eb3: 7 of 7 in 23 minutes"
017,repository top,313.63x194.40,sign-off and release,69383,34199,56,50.1,0,12.1,0,0,"release 1.0: make signoff on a clean clone of e1c7eb3 (exit 0, 59 min, SIGNOFF PASS, own checks, hand-off set and its check) and make release (exit 0, 37 min, SIGNOFF PASS with --release, 30 checks)"
018,release 1.0 with a draft patch,313.63x194.40,ECO final,,,56,40.9,0,12.6,0,0,"ECO method on a draft patch: 722 logic cells and registers added (432 copied, 271 repair, 19 registers), 105 removed, 1170 nets routed again; layout-tool timer; sign-off slack only: +47.0 ps setup, +12.3 ps hold; clk skew 53.5 ps"
019,release 1.1 patch (unregistered comparisons),313.63x194.40,ECO final,,,56,38.0,0,12.3,0,0,"whole cones copied: 643 and 717 cells added at margins 20 and 45 ps, over the goal of 480; layout-tool timer"
020,release 1.1 patch (unregistered comparisons),313.63x194.40,ECO final,,,56,-26.6,-362.5,11.8,0,0,"netlist update: 435 cells added, 7 removed, 597 nets; setup missed on the comparisons in the layout-tool timer"
021,release 1.1,313.63x194.40,sign-off,69592,,56,50.6,0,11.4,0,0,"ECO with registered comparisons: 315 cells added, 9 removed, 498 nets rerouted; whole sign-off with --record: SIGNOFF PASS, 30 checks, goals 8 of 8"
022,release 1.1,313.63x194.40,sign-off and release,69592,,56,50.6,0,11.4,0,0,"release 1.1: make signoff on a clean clone of 60180cd (exit 0, 77 min): release 1.0 SIGNOFF PASS, the ECO SIGNOFF PASS with --release, 31 checks, 315 cells added, 9 removed, 498 nets rerouted; make ci 7 of 7 in about 20 min"
023,release 1.1 at 750 ps,313.63x194.40,timing only,69592,,56,-29.6,-118.7,,,,"release 1.1's routed layout timed with the speed grade's functional constraints: 11 of 39,367 endpoints fail, by class in the speed-grade plan"
024,speed grade,313.63x194.40,final,69592,12570,56,11.7,0,11.9,0,0,"release 1.0's scripts with constraints at 750 ps; flow check setup +11.7 ps; sign-off run stopped after 27 passed checks; SRAM reads at a 1.46 scale fail 9 endpoints by up to 30.2 ps (estimate)"
025,speed grade,313.63x194.40,final,69592,,56,-145.4,-145.4,11.2,0,0,"SRAM arcs scaled 1.46 in layout: reads +26.3 ps at that scale; functional launch into scan_out[7] unheld in layout, -145.4 ps"
026,speed grade,313.63x194.40,sign-off,69592,12570,56,25.8,0,11.5,0,0,"output delay against clk on scan_out in the grade's layout constraints; whole sign-off with --record: SIGNOFF PASS, 29 checks; one SRAM write 8.4 ps short at the 1.46 scale"
027,speed grade,313.63x194.40,sign-off,69592,12570,56,30.5,0,11.1,0,0,"SRAM setup also scaled in layout; whole sign-off with --record: SIGNOFF PASS, 29 checks; SRAM reads and writes +25.8 and +22.6 ps at the 1.46 scale; own checks pass"
028,release 1.2,313.63x194.40,sign-off and release,69592,12570,56,30.5,0,11.1,0,0,"release 1.2: make signoff on a clean clone of 04d3c1d (exit 0, 126 min): release 1.0 SIGNOFF PASS, the ECO SIGNOFF PASS with --release (+50.6 ps), the speed grade SIGNOFF PASS with --release, 29 checks, record 18 of 18 against run 027, DEF equal to run 027's; both hand-off sets pass their checks"
029,release 1.3 base,313.63x194.40,sign-off,69592,,56,50.7,0,11.4,0,0,"spare base on release 1.1's routed database: 115 groups, 2,645 spares, 243.1 um2 (1.87%), reach 29.5 um; whole sign-off with --record: every check passes but the spare-count goal, which counted the 345 free tie cells that the figure leaves out (corrected)"
030,metal revision 1,313.63x194.40,final,69660,,56,-381.9,-13370,11.4,0,0,"44 gates on spares, nets routed anew on M2-M4 in a scratch layout: 0 router violations, equivalence passes; M5-M7 and V4-V6 remade; functional setup -381.9 ps at SS (slack only)"
031,metal revision 1,313.63x194.40,final,69660,,56,,,,0,0,"nets keep their wires, incremental route: nets with wire above M4 routed anew all the same; same masks"
032,metal revision 1,313.63x194.40,route,69660,,56,,,,,149,"wires above M4 as special wiring of the same nets: 149 violations on the revision's nets; dropped"
033,metal revision 1,313.63x194.40,route,69660,,56,,,,,0,"guides over old wires, router to M7: 552 new shapes on M5-M6; with M5-M7 blocked elsewhere: as run 031"
034,metal revision 1,313.63x194.40,final,69660,,56,50.7,0,11.4,0,0,"59 spares: decode of bits 6:0, bit 6 through two buffers, high bits cleared on reset pins, low bits' events through the scan multiplexers; flow +39.5 ps; sign-off slack +50.7 ps"
035,metal revision 1,313.63x194.40,sign-off,69660,,56,50.7,0,11.4,0,0,"whole sign-off with --record: every check passes but cells_added, which counts the five free tie cells connected as added (base_layers passes); shift power and IR pass; own checks and hand-off pass"
036,release 1.3,313.63x194.40,CI,69592,,56,,,,0,0,"make ci on a clean clone of 835eb2f: 11 of 11 in 22 min; the spare base and metal revision 1 rebuild byte for byte; both hand-off sets pass"
037,release 1.3 base,313.63x194.40,sign-off,69592,,56,50.7,0,11.4,0,0,"mds-spare with --release in the checkout at ae471a7: SIGNOFF PASS, 30 checks, goals 14 of 14, record 19 of 19"
038,release 1.3,313.63x194.40,sign-off,69660,,56,50.7,0,11.4,0,0,"make signoff on a clean clone of 8da8792, 195 min: SIGNOFF PASS for mds-eco, mds-fast and mds-spare with the release bars; mds-metal FAIL on cells_added alone (tool row, 5 free tie cells); every DEF byte-identical; own checks, mask check and four hand-off sets pass"
039,speed grade base,313.63x194.40,final,69592,,56,,,,0,0,"speed grade's spare plan: one cluster of configuration registers (release 1.1 has two); region of 12 groups gives 112 groups, 2,576 spares, 1.83%, reach 28.5 um; 179 nets rerouted"
040,speed grade revision 1,313.63x194.40,final,69660,,56,-106.7,,11.4,0,0,"first mappings at 750 ps: REVISION's AND-OR before D and address loads -106.7 ps; with taps and REVISION through the scan inputs -74.9 ps on wires of 20 to 38 um between gates"
041,speed grade revision 1,313.63x194.40,final,69660,,56,20.5,0,11.4,0,0,"region split by y with 19 groups (122 groups, 2,806 spares, 1.99%); event taps: +20.5 ps as the base (flow timing), new paths +103.5 / +60.1 ps; 77 spares, 93 pins, 143 nets; masks M1 to M6 and V1 to V5"
042,speed grade base and revision 1,313.63x194.40,sign-off,69660,,56,30.3,0,11.1,0,0,"taps mapped first (new paths +134.7 ps); --record runs in the checkout: mds-fast-spare SIGNOFF PASS (+30.5 / +11.1 ps, shift +275.4 / +11.1); mds-fast-metal fails cells_added alone (5 free tie cells, tool row widened), +30.3 / +11.1 ps; own checks pass"
043,release 1.4,313.63x194.40,sign-off,69660,,56,30.3,0,11.1,0,0,"make signoff on a clean clone of 1726ff0, 158 min: SIGNOFF PASS for mds-spare and mds-fast-spare with the release bars; both revisions fail cells_added (tool row) and one gate-level run each timed out beside CI (24 of 24 when run again alone); every DEF byte-identical; own checks, mask checks and four hand-off sets pass"
044,repaired RTL,313.63x194.40,RTL,,,,,,,,,"BIST_START completes on its own test; skipped and cut codewords of one track and scan join one skip entry; hold at 5 entries; make repair 67 runs pass on the mended RTL, make repair-bad fails 36 runs of the faults on the faulty RTL; sign-off bench 20 of 20, mutants 29 of 30"
045,repaired RTL,313.63x194.40,sign-off,71579,,56.52,73.4,0,11.7,0,0,"new layouts of both grades with spares: 1.2 GHz +73.4 / +11.7 ps, shift +234.6 / +12.3 ps, 112.9 mW, 109 groups (1.74%); 1.333 GHz +24.5 / +12.4 ps, shift +233.1 / +12.4 ps, 123.8 mW, 111 groups (1.77%), 56.49%; record runs with --record on the checks that measure the figures; utilization 56.52% pending"
046,release 1.5,313.63x194.40,sign-off,71579,,56.52,,,,0,0,"make signoff on a clean clone of 284e641: DEFs byte-identical to run 045, every project check passes (utilization pending); the 1.2 GHz sign-off run was killed by the memory limit with other runs on the machine, and the run was stopped; no release verdict"
047,release 1.5,313.63x194.40,sign-off,71579,,56.52,73.4,0,11.7,0,0,"make signoff on a clean clone of d9f0f58, 95 min: SIGNOFF PASS for both grades, DEFs byte-identical to run 045, every project check passes (utilization pending); the speed grade's hand-off set was built from its layout without spares, because the hand-off's own makes rebuilt the flow in the spare folder; mended in 20bdf2b"
048,release 1.5,313.63x194.40,sign-off,71579,,56.52,73.4,0,11.7,0,0,"release run, make signoff on a clean clone of 20bdf2b, 92 min: SIGNOFF PASS mds and mds-fast with the release bars (31 checks each, lock compared); IR functional 1.92% / 2.12%, shift 0.29-0.37%; DEFs byte-identical to run 045; hand-off sets of the signed-off layouts; 1.333 GHz +24.5 / +12.4 ps"
049,mended RTL,313.63x194.40,sign-off,72577,,56.96,46.3,0,11.8,0,0,"new layouts of both grades from the mended RTL with spares: 1.2 GHz +46.3 / +11.8 ps, 112.6 mW, 114 groups (1.78%); 1.333 GHz +26.1 / +12.5 ps, 123.2 mW, 116 groups (1.80%), 57.09%; record runs with --record on the checks that measure the figures; the 1.2 GHz spare region split in two; utilization pending"
050,release 1.6,313.63x194.40,sign-off,72577,,56.96,46.3,0,11.8,0,0,"release run, make signoff on a clean clone of fdec1c1, 102 min: SIGNOFF PASS mds and mds-fast with the release bars (31 checks each, lock compared); IR functional 1.92% / 2.12%, shift 0.30-0.32%; DEFs byte-identical to run 049; hand-off sets of the signed-off layouts; 1.333 GHz +26.1 / +12.5 ps; longest gate-level run 1,177 s of 1,200 s; a first attempt at 2a437b0 failed the design check (13 bench runs)"
051,mended RTL,313.63x194.40,RTL,,,,,,,,,"make repair-queue-fill at 36bfc21: the earliest order within the bound (T S C T S T C T S T C) fills the 16-entry descriptor queue at word 58,388 after END_OF_SCAN (77,854 cycles at 1.2 GHz, 86,501 at 1.333 GHz); stalls of 77,500 and 86,000 cycles lose nothing, 78,500 and 87,000 lose 11 codewords; fails with --expect none and on the RTL of release 1.5"
