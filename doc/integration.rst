Integration notes
=================

These notes are for the team that places guereza-rtmr on the chip. They give the
floorplan and how its sizes were derived, the clock structure and its budget,
the power grid and its share of the IR-drop limit, and the views the block
hands off.

Floorplan
---------

.. code-block:: text

    north edge: axi_*, irq, clk_phase_north, sbtx, sbrx
   +------------------------------------------------------------+  y = 274.6
   | north band, 87 um: 4 x 256x128 (pairs facing), 2 x 256x64  |
   | stacked, AXI slave, register file, sideband engines,       |
   | history buffers, timestamp and the band's clock tap        |
   +------------------------------------------------------------+  y = 187.4
   | u_lane3 (MX), inner edge down                              |
   +---- ch23, 6 um: u_bond1, tap23 gates ----------------------+
   | u_lane2 (R0), inner edge up                                |
   +---- ch12, 2 um: repeaters and clock buffers ---------------+
   | u_lane1 (MX), inner edge down                              |
   +---- ch01, 6 um: u_bond0, tap01 gates ----------------------+
   | u_lane0 (R0), inner edge up                                |
   +------------------------------------------------------------+  y = 2
    south strip: clk_core at the southwest corner, clkgen, resets, scan
    west edge: us{k}_* beside lane k     east edge: ds{k}_* beside lane k

The lanes span the width because the top routes over a lane only on M7, which
runs north to south. All east-west wiring of the top therefore stays in the
channels and the bands, and each lane's PHY ports reach the die edge over the 2
um margin that holds the top's port buffers.

Sizes
~~~~~

The plan sized the outline from 0.165 um2 a cell after scan and 24,000 cells a
lane. The first synthesis gave 34,300 cells a lane with two triggers per
direction (the least the specification allows), at 4,878 um2 after scan, so
the outline was redone from that. At the plan's 185 um width the lanes would
have made the die about 288 um tall, 1.52 times as tall as wide, so we widened
them until the die came back to about 1.3.

=====================================  =============================================  ==========
quantity                               derivation                                     value
=====================================  =============================================  ==========
lane cell area after scan              first synthesis, 34,300 cells                   4,878 um2
lane core at 57%                       4,878 / 0.57                                    8,558 um2
lane width                             die about 1.3 times as tall as wide             204.0 um
lane height                            8,558 / 204 um, rounded to 156 rows of 0.27     42.66 um
north band                             two 42 um SRAMs 1 um apart, 1 um halo each side  87.2 um
die height                             2 + 4 x 42.66 + 6 + 2 + 6 + 87.2, whole rows    274.6 um
die width                              204 um lane plus 2 um margin each side          208.0 um
aspect ratio                           274.6 / 208.0                                   1.32
top free area                          57,100 - 4 x 8,703                              22,300 um2
top cells and SRAMs at floorplan       3,000 + 4 x 1,404 + 2 x 702                     about 10,000 um2
top utilization over its free area     measured by the floorplan check                 45.0%
=====================================  =============================================  ==========

The top starts near 45% instead of 53%. Reaching 53% at this width would need
the band lower, which an upright 84 um SRAM does not allow, and narrower lanes
would push the outline towards 1.5. Turning the SRAMs by 90
degrees is not done, because the macro's fins must run with the rows and its M4
pins would then lie on an edge across M4's direction. Sign-off's own
utilization for the top counts the lanes as macros, so the floorplan check
computes the top's figure over its free area.

Clocks
------

clk_core enters at the southwest corner and runs as one trunk to three taps:
ch01 (lanes 0 and 1), ch23 (lanes 2 and 3) and the root of the north band. Each
tap has a clk_half gate, a clk_quarter gate and an always-enabled clk_core gate
of the same cell, so the three clocks leave the tap through matched cells. The
trunk is padded so that the three taps see one arrival.

A lane's three clock pins sit together at the middle of its inner edge, a few
microns from its tap. Inside the lane the three trees are balanced to one
insertion delay, and the gearbox registers at the west and east ends are reached
within 150 ps.

==========================  ======  ========  =====================================
budget                      top     lane      target
==========================  ======  ========  =====================================
clk_core insertion          300 ps  200 ps    595 ps
clk_half, clk_quarter       300 ps  200 ps    714 ps
skew within a domain                          100 ps across the hierarchy
core to divided skew        20 ps   40 ps     60 ps at both ends of every crossing
==========================  ======  ========  =====================================

The core-to-divided skew is counted as the nominal skew plus 5% of the unshared
clock path on each side. The shared path ends at the tap gates, so the unshared
part is the tap-to-pin nets and the lane's own trees. The lane's SDC reserves
the top's 20 ps as uncertainty between the clocks, because the lane's own run
sees its clock pins as ideal.

As built, the band's clk_half tree lags its gate by about 244 ps, far more than
a lane's 132 ps behind its pins, so the trunk does not give the three taps one
arrival. Every sink of the top is padded instead to one arrival, 508 ps at SS,
with a lane's registers counted as its pin arrival plus the insertion in its
timing view, and the ch01 and ch23 taps arrive earlier than the band's. These
figures rest on placement parasitics, since the top is not routed yet.

Power grid
----------

The lane's grid runs from the M1 rails to M6 straps, which are its supply pins.
The top joins them with M7 straps and carries a mesh on M8 and M9, fed from bumps
on M9 at a 40 um pitch. The 3% static IR limit is shared as 1% inside the lane
and 2% in the top, because the drops of the two levels add. For IR analysis each
256x128 SRAM draws 3 mW and each 256x64 draws 2 mW.

Scan
----

Every flop is an SDFH scan flop, and the chains are stitched by location after
global placement at each level. A lane has eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``), the top four of its own, so the top's ``scan_in`` and
``scan_out`` are 36 bits wide and bits 8k to 8k+7 pass through lane k. The
lane's chains are 727 to 729 flops long. Each clock's flops are taken in strips
and the chain changes clock only where one clock's flops run out, through a
DLLx1 lockup latch on the launching clock (two in each lane). SDFH has only an
inverted output, so a chain inverts once per flop, and its table in
``reports/scan_chains.tsv`` of each level gives the order, the cells and their
clocks. No chain ends on a synchronizer's first stage.

Shift mode holds ``scan_mode`` and ``scan_en`` high and clocks every flop from
``scan_clk`` through the clock mux and the tap gates, at 10 ns. In functional
mode the chip holds ``scan_en`` and ``scan_in`` low. The scan outputs still
toggle in functional mode and are timed there with the other clk_core outputs.

Hand-off views
--------------

``make lane-views`` and ``make top-views`` write each level's views into
``build/LEVEL/views``: the abstract LEF, a Liberty timing view for the slow,
typical and fast corners, the netlist, the extracted SPEF and the functional
SDC. Each timing view is written in an OpenROAD session with its corner alone,
because with several corners loaded every view got the slow corner's
clock-to-output, and from the SDC less its ``set_driving_cell``, because
``write_timing_model`` counts the clock port's driving cell into every arc. The
top is timed by the routed lane's views. Views rest on one set of extraction
rules for all corners, and the SRAMs' figures on their typical view, so they
are estimates where they touch an SRAM.
