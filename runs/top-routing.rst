Top routing trials
==================

Scratch builds of ``rtmr_top`` from its scan netlist, on the lane views of the
routed lane of commit d14f6ce, each stage run by hand at the thread count given.
Global route is judged after 40 extra congestion iterations.

================  ==========================  =========  ========  ==========  =================
trial             change from commit 79183ea  overflow   wire (um)  setup SS    detailed route
================  ==========================  =========  ========  ==========  =================
79183ea (before)  channels 4 um, 0.15 / 0.05  7          375,713   -           not started
A (4 threads)     channels 6 um, 0.15 / 0.05  0          352,153   +1.2 ps     not run
B (3, 6 threads)  channels 6 um, 0.10 / 0.0   0          324,051   +27.0 ps    1 marker, 800 s
================  ==========================  =========  ========  ==========  =================

Adjustments are those on M2 to M6 and on M7; setup is after repair at global
route. The seven overflows before were single cells in ch23 (capacity 17, usage
18) and at lane 1's east edge; the east-west wiring of the buses between the
facing lanes and the band runs in ch01 and ch23.

Trial B, routed (extracted, SS alone): setup +44.2 ps, hold at SS -0.8 ps on one
endpoint, 1 DRC marker, 503 slew violations. The marker was an M4 spacing
between the upper sideband SRAM's lowest west pin's wire and the lower SRAM,
which abut. The slew violations were the SE pins of the band's scan_en branches
(up to 924 ps) and two nets from scan-input port buffers to their chains' first
flops in the band (up to 1,130 ps): repair passes over nets that case analysis
holds, and the tree and routing stages ran no slew repair. A second
``detailed_route`` pass on the marker's net, with every other wire kept, had 2
violations after two iterations and was stopped.

Fixes in commits 242aa98 and d9d32a8: the sideband SRAMs stand 1 um apart,
slew is repaired after the tree and at global route, the scan pins' constants
are lifted around each repair, and the hold margin at SS in the routing stage is
12 ps.

Trial C: routed to GDS
----------------------

Placement, tree and hold stages of commit d9d32a8 (four threads), routing and
final stages of commit 2fab332 (six threads). Slew repair on placement
parasitics ahead of global routing found 228 misses and added 217 buffers; on
global-route parasitics it had stopped with GRT-0232 twice.

==================================  ======================================
global route                        0 overflow, 325,700 um
setup at SS, global route           +41.0 ps before repair, +40.9 after
hold at SS, global route            +13.2 ps after repair (12 ps margin)
detailed route                      0 DRC markers, 961 s for the stage
setup at SS, extracted              +40.9 ps, 0 failing
hold at SS, extracted               +8.6 ps, 0 failing
slew over 320 ps                    213 pins, up to 515 ps
cells                               30,920 (7,076 taps), 3,665 um2
SLVT share                          3.7% of cells, taps aside
outline                             208.0 x 274.6 um
==================================  ======================================

Of the 213 slew misses, 179 are SE pins and most of the rest are buffers of the
scan_en tree, among them the clones that setup repair at the tree made on it.
That tree stage is older than commit 2ba07d0, which holds scan_en during setup
repair. The picture rtmr_top_final.png is of this trial's final database.
