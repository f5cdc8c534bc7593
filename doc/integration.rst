Integration notes
=================

guereza-rtmr is delivered as one hard block, ``rtmr_top``, 208.0 x 289.2 um in
ASAP7, with four copies of the hardened lane ``rtmr_lane`` and six SRAMs inside.
It takes one functional clock (``clk_core``, 1.0 GHz) and makes clk_half and
clk_quarter itself. What the ports and registers do is described in the
interface page (guereza-rtmr interface).

Floorplan
---------

.. code-block:: text

    north edge: axi_*, irq, clk_phase_north, sbtx, sbrx
   +------------------------------------------------------------+  y = 289.2
   | north band, 87 um: 4 x 256x128 (pairs facing), 2 x 256x64  |
   | stacked, AXI slave, register file, sideband engines,       |
   | history buffers, timestamp and the band's clock tap        |
   +------------------------------------------------------------+  y = 202.0
   | u_lane3 (MX), inner edge down                              |
   +---- ch23, 6 um: u_bond1, tap23 gates ----------------------+
   | u_lane2 (R0), inner edge up                                |
   +---- ch12, 1.5 um: repeaters and clock buffers -------------+
   | u_lane1 (MX), inner edge down                              |
   +---- ch01, 6 um: u_bond0, tap01 gates ----------------------+
   | u_lane0 (R0), inner edge up                                |
   +------------------------------------------------------------+  y = 2
    south strip: clk_core at the southwest corner, clkgen, resets, scan
    west edge: us{k}_* beside lane k     east edge: ds{k}_* beside lane k

The lanes span the width because the top routes over a lane only on M7, which
runs north to south. All east-west wiring of the top therefore stays in the
channels and the bands, and each lane's PHY ports reach the die edge over the 2
um margin that holds the top's port buffers. Lanes 1 and 3 are mirrored, so that
each pair turns its inner edge, with all of its control, capture and clock pins,
towards its own channel.

The history SRAMs stand at the band's ends, those of lanes 0 and 1 at the west
end (x = 2.0 and 38.7 um) and those of lanes 2 and 3 at the east end (x = 152.6
and 189.3 um), each pair with its pin edges facing a 20 um gap. The two sideband
SRAMs are stacked at the middle (x = 95.6 um).

Sizes
~~~~~

The plan sized the outline from 0.165 um2 a cell after scan and 24,000 cells a
lane. The first synthesis gave 34,300 cells a lane with two triggers per
direction (the least the specification allows), at 4,878 um2 after scan, so
the outline was redone from that. At the first plan's 185 um width the lanes
would have made the die about 288 um tall, 1.52 times as tall as wide, so we
widened them to 204 um, which brought the die to 1.32.

The lane's height follows from its cell area after scan at 57%, up to the
specification's outline goal and up to the rows that keep the top within 1.4
times as tall as wide. The Gen2 search of release 2.5 brings the lane to
5,485 um2 of cells after scan, which at 57% would need 176 rows, and four lanes
of 176 rows would make the die 1.42 times as tall as wide. So the lane stays
at 170 rows, 46.44 um, and starts at 58.9%, and the die stays 1.39 times as
tall as wide. We kept the 204 um width. Each micron of lane width
adds about 104 um2 to the top's free area, because the band, the channels and
the south strip span the die, and a die of 1.3 would have taken the top's start
utilization from 45% to about 43%. ch12 lies between two pinless lane edges and
holds a clock trunk buffer, and it went from 8 rows to 6 so that the top's free
area stayed where it was.

==================================  ===============================================  ==================
quantity                            derivation                                       value
==================================  ===============================================  ==================
lane cell area after scan           release 2.5 synthesis                            5,485 um2
lane core at 57%                    5,485 / 0.57                                     9,622 um2
lane width                          kept from release 2.2                            204.0 um
lane height                         176 rows for 57%, held to 170 rows of 0.27 by    46.44 um
                                    the top's aspect ratio, and a row at each edge
north band                          two 42 um SRAMs 1 um apart, 1 um halo each side  87.2 um
die height                          2 + 4 x 46.44 + 6 + 1.5 + 6 + 87.2, whole rows   289.2 um
die width                           204 um lane plus 2 um margin each side           208.0 um
aspect ratio                        289.2 / 208.0                                    1.39
top free area                       60,150 - 4 x 9,474                               22,250 um2
top cells and SRAMs at floorplan    3,000 + 4 x 1,404 + 2 x 702                      about 10,000 um2
top utilization over its free area  measured by the floorplan check                  45.2%
rtmr_lane outline goal              specification                                    at most 9,900 um2
rtmr_top outline goal               specification                                    at most 63,400 um2
rtmr_lane die                       204.012 x 46.44                                  9,474.3 um2
rtmr_top die                        208.008 x 289.17                                 60,149.7 um2
==================================  ===============================================  ==================

The last two rows are the die areas of ``make signoff`` of f6b2400. The lane
starts at 58.9% by the floorplan check, which counts the tap cells.
The top starts near 45% instead of the specification's 53%, and the floorplan
check, which holds 53%, fails on it. Reaching 53% at this width would need
the band lower, which an upright 84 um SRAM does not allow, and narrower lanes
would push the outline towards 1.5. Turning the SRAMs by 90
degrees is not done, because the macro's fins must run with the rows and its M4
pins would then lie on an edge across M4's direction. Sign-off's own
utilization for the top counts the lanes as macros, so the floorplan check
computes the top's figure over its free area.

Pins
----

Each PHY pin lies on the die edge level with the lane pin that it feeds, on the
same layer, so its port buffer and wire stay in the 2 um edge margin. The other
pins are spread by the pin placer inside the regions that the floorplan script
gives them: the phase outputs at the middle of the west and east edges, the
register port and sideband over the band's middle (but not over an SRAM), and
clocks, resets and scan at the west end of the south edge. Positions below are
pin centres in the layout of ``make signoff`` of aa6ae6e, measured from the
die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 22 10 36 14 18

   * - pins
     - edge, layer
     - position (um)
     - budget (func)
     - clock and phase
   * - ``us{k}_rx_*``, ``us{k}_tx_*``
     - west, M4
     - lane 0 y = 2.75 to 48.01, lane 1 55.40 to 100.67, lane 2 103.45 to 148.72,
       lane 3 156.11 to 201.37. Bit *i* of RX and TX stand side by side, 0.32 um
       a bit, with bit 0 at the lane's outer edge and the two valids at its
       inner edge.
     - in 1.6 ns, out 1.8 ns
     - clk_quarter, phase 0 of ``clk_phase_west``
   * - ``ds{k}_rx_*``, ``ds{k}_tx_*``
     - east, M4
     - as ``us{k}``, at the same heights
     - in 1.6 ns, out 1.8 ns
     - clk_quarter, phase 0 of ``clk_phase_east``
   * - ``clk_phase_west``, ``clk_phase_east``
     - west, east, M4
     - y = 144.34 and 144.59, among lane 2's PHY pins
     - out 0.5 ns
     - clk_core
   * - ``axi_*``
     - north, M5
     - x = 113.5 to 143.3 (``axi_araddr[0]`` at 143.29, the rest up to 140.41)
     - in 1.0 ns, out 1.0 ns
     - clk_half, phases 0 and 2 of ``clk_phase_north``
   * - ``clk_phase_north``
     - north, M5
     - x = 140.65 and 140.89
     - out 0.5 ns
     - clk_core
   * - ``irq``
     - north, M5
     - x = 141.13
     - out 1.0 ns
     - clk_half
   * - ``sbrx[3:0]``, ``sbtx[3:0]``
     - north, M5
     - x = 141.37 to 142.09 and 142.33 to 143.05
     - 4.0 ns, no hold
     - asynchronous
   * - ``clk_core``, ``scan_clk``
     - south, M5
     - x = 1.02 and 3.13
     - clock
     -
   * - ``scan_in``, ``scan_out``
     - south, M5
     - x = 3.37 to 29.29, in groups of four bits, inputs and outputs alternating
     - in 0.5 ns, out 0.5 ns (shift: 2.0 ns)
     - clk_core (shift: scan_clk)
   * - ``scan_mode``, ``scan_en``
     - south, M5
     - x = 18.97 and 19.21
     - ``scan_en`` 2.0 ns in shift, ``scan_mode`` static
     - scan_clk
   * - ``rst_core_n``, ``rst_quarter_n``, ``rst_half_n``
     - south, M5
     - x = 28.33, 29.53 and 29.77
     - in 0.5 ns
     - clk_core

A budget is the time that the chip's side takes: an input delay for inputs and
an output delay for outputs, from the constraints ``rtmr_top.func.sdc`` and
``rtmr_top.shift.sdc``. Every input and output delay counts from the clock edge
at the block's own registers (the register nearest the clock's mean arrival),
so the chip must clock its interface registers at the same time as the block's.
The minimum delays are 0 throughout, so the chip holds an input for the whole
period and captures an output at the next edge of the same clock. The chip's
drivers are taken as BUFx4 and its loads as 10 fF. The sideband lines have no
clock: they are held to 4.0 ns each way with the clock latency ignored and have
no hold check, because each goes into a two-flop synchronizer or comes from a
register. In shift mode every pin has 2.0 ns each way on scan_clk.

Partition budgets
-----------------

The lane is built and signed off alone, so its own SDC has to describe what
its pins see in the top. The lane's timing view gives scalar setup and hold at
each pin, which do not depend on the input slew, and carries no slew limit for
the top's check, so the top's sign-off does not see the lane's loads or input
slews. The project's flat timing (``make flat-timing``) checks them instead. It
reads the ``set_input_transition``, ``set_driving_cell`` and ``set_load`` lines
of the lane SDC and fails on any pin of any lane copy that sees a slower input
or a heavier load than they assume, in every mode and at every corner that it
times.

The timer keeps no slew at a hierarchical pin, so an input's slew is read at
the cells that the pin reaches inside the copy. A pin with a transition in the
SDC is held to that figure. A pin with only the BUFx4 driving cell (PHY inputs,
``scan_en``, ``scan_in`` and the clocks) is held to the slew that the lane's
own sign-off sees at the same cells: the lane alone with its own parasitics,
driven by a BUFx4 whose input switches in 0 ps, as ``set_driving_cell`` gives
by default. An output's load is the capacitance of its net beyond the lane's
own part, wire and pins, against the pin's ``set_load``. Note that OpenSTA
times a pin that has both a transition and a driving cell by the driving cell,
so the lane's own sign-off sees about 15 ps on the register bus rather than
280 ps. The check holds the 280 ps that the SDC states.

The lane is 204 x 46.44 um and all of its control, capture and clock pins are
on its inner edge on M5: scan at x = 2.5 to 16.8 um, the register bus at 17.7 to
84.2, ``lane_irq``, bonding, phase, lane index and resets at 85.1 to 98.6, the
three clocks at 101.0 to 103.0 and the capture port at 105.4 to 201.6. Lanes 1
and 3 are mirrored, so the pins of lanes 0 and 1 face ch01 and those of lanes 2
and 3 face ch23 (6 um each, ch12 between lanes 1 and 2 is 1.5 um). The band
with the SRAMs and the history logic is north of lane 3. A lane's capture
port therefore runs north to the band's ends, over lanes 1, 2 and 3 from lanes 0
and 1, and over lane 3 from lanes 2 and 3. Since the top
places no cell over a lane, the placement stage gives every net whose driver
and loads lie two or more lanes apart a repeater in each of ch01 and ch23 that
it passes (ch12 where it passes no other), found by query from the lanes'
positions. A lane pin then sees the wire to its repeater, and a capture pin of
lane 0 or 1 sees the wire up to ch23.

The scan pins, ``lane_irq`` and ``cfg_ack`` have buffers of their own beside
the pin, in the channel that the pin faces. An output drives a BUFx4f, so that
the pin sees the buffer's input and a short stub. An input is driven by a
BUFx4f and then a BUFx6f, because a BUFx6f beats the lane SDC's BUFx4 only from
a sharp edge (at FF from under about 60 ps). The nets between those buffers and
the pin are kept from later repair.

Wire capacitance on the routed top is about 0.16 to 0.19 fF/um (lane 1's
``cap_data[20]`` in ``make signoff`` of 4124fcd, before the repeaters across
the lanes: 52.9 fF on 322 um of route, 140 um of it northward over the lanes to
the band). The top's slew limit is 320 ps at SS, and its repair aims 10 to 20%
under it.

The tables give the worst bit of each group in release 2.4 (flat timing of
the final netlists and extraction of ``make signoff`` of f61a28e, functional
mode, SS).

.. list-table:: Loads on lane outputs (fF beyond the pin, wire and pins, worst bit of the group)
   :header-rows: 1
   :widths: 26 9 9 9 9 38

   * - pins
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane SDC and derivation
   * - ``cap_data``
     - 28.4
     - 27.8
     - 28.0
     - 28.5
     - 40 fF. Up to 200 um from the pin to the first top cell, repeaters
       included: 200 x 0.19 = 38 fF of wire and the cell's input.
   * - ``cap_valid``
     - 1.8
     - 19.0
     - 2.5
     - 21.5
     - 40 fF, as ``cap_data``, since it runs the same way
   * - ``cfg_rdata``, ``cfg_ack``, ``lane_irq``, ``bond_status``
     - 1.5
     - 1.7
     - 2.7
     - 3.3
     - 10 fF. The top buffers them at the pin, or the coordinator stands in
       the lane's own channel. ``cfg_ack`` and ``lane_irq`` drive a buffer
       at the pin.
   * - ``us_tx_*``, ``ds_tx_*``
     - 0.9
     - 0.9
     - 0.9
     - 1.0
     - 10 fF. The top's port buffer stands in the edge margin beside the pin.
   * - ``scan_out``
     - 1.1
     - 1.1
     - 1.1
     - 1.0
     - 10 fF. Each pin drives a buffer beside it, since the chains run to the
       south strip over the lanes below them.

.. list-table:: Input slews at lane pins (ps at SS, worst bit of the group)
   :header-rows: 1
   :widths: 26 9 9 9 9 38

   * - pins
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane SDC and derivation
   * - ``cfg_we``
     - 32.0
     - 31.9
     - 152.4
     - 152.4
     - 280 ps for the whole group. The register bus is broadcast from the
       band to all four lanes, and ``cap_room`` of lanes 0 and 1 runs down
       from the band over the lanes. The top must bring them under its 320 ps
       limit with repeaters and repairs 10 to 20% under it (256 to 288 ps).
   * - ``cfg_wdata``
     - 63.1
     - 62.6
     - 222.8
     - 222.7
     - 280 ps, as above
   * - ``cfg_addr``
     - 55.1
     - 54.8
     - 91.7
     - 91.5
     - 280 ps, as above
   * - ``cfg_req``
     - 36.6
     - 17.6
     - 36.4
     - 35.3
     - 280 ps, as above (one request line a lane, driven near the pin)
   * - ``cap_room``
     - 63.0
     - 67.1
     - 33.6
     - 210.3
     - 280 ps, as above
   * - ``bond_cmd``
     - 100.7
     - 100.8
     - 120.0
     - 120.0
     - 150 ps. From the coordinator in the pair's channel to both lanes.
   * - ``clk_phase``
     - 24.4
     - 22.2
     - 22.0
     - 22.0
     - 150 ps. From the lane's own phase register in the channel.
   * - ``lane_index``
     - 115.8
     - 114.7
     - 74.2
     - 75.0
     - 150 ps. Tie cells, shared with other constant inputs.
   * - ``rst_core_n``, ``rst_half_n``, ``rst_quarter_n``
     - 25.4
     - 22.9
     - 26.6
     - 28.7
     - 60 ps. Each from the last register of its pipeline, beside the lane.
   * - ``us_rx_*``, ``ds_rx_*``
     - 17.7
     - 18.1
     - 17.5
     - 18.0
     - BUFx4 driver, 15.1 to 17.6 ps at the lane's own load. The port buffer
       stands beside the pin. A few bits are over, by up to 0.5 ps at SS
       and 1.0 ps at FF.
   * - ``scan_en``
     - 11.7
     - 11.7
     - 11.9
     - 11.8
     - BUFx4 driver, 21.2 ps. Driven by a BUFx6f beside the pin.
   * - ``scan_in``
     - 7.5
     - 7.4
     - 7.4
     - 7.4
     - BUFx4 driver, 14.8 to 15.2 ps. Driven by a BUFx6f beside the pin, since
       the inputs run from their port buffers in the south strip over the lanes.
   * - ``clk_core``, ``clk_half``, ``clk_quarter``
     - 25.5, 13.5, 36.3
     - 25.8, 13.5, 36.4
     - 25.6, 13.8, 36.6
     - 25.7, 13.8, 36.2
     - BUFx4 driver, 45.3, 24.3 and 88.8 ps at the lane's heavy clock pins.
       Each comes from its tap's ICGx2 gate, which also drives the other
       lane of the pair and the top's branch.

In release 2.5 (``make signoff`` of f6b2400) flat timing finds no PHY input
bit over the lane SDC: the top's PHY port buffers are low-threshold BUFx4f,
and the worst bit has 1.5 ps of margin at FF. It finds 5 lane pins over at SS
and 1 at FF: ``bond_cmd[3]`` of every lane, up to 180.3 ps against 150 at SS,
and lane 2's ``cap_data[9]`` at 44.2 fF against 40, whose routed net detours
to its only load. That net's load pin is also the one slew violation of the
flat design (382.9 ps at SS against 320).

Clocks
------

clk_core enters at the southwest corner and passes the scan clock mux (an
INVx2 and an AO22x2) in the south strip. From there one trunk runs east along
the south strip and north through the channels to three taps: ch01 (lanes 0 and
1), ch23 (lanes 2 and 3) and the foot of the band, just west of the sideband
SRAMs. Each tap has a clk_half gate, a clk_quarter gate and an always-enabled
clk_core gate of the same cell (ICGx2), so the three clocks leave the tap through
matched cells. A gate drives its two lanes' clock pins through a BUFx16f of their
own, placed between them, and the head of a branch for the top's own registers
and SRAMs. Each SRAM clock pin has a leaf buffer of its own.

A lane's three clock pins sit together at the middle of its inner edge, facing
its tap. Inside the lane the three trees are balanced to one insertion delay, and
the gearbox registers at the west and east ends have branches of their own.

The lane's clock pins are heavy (clk_quarter 14.8 fF, clk_core 6.9 fF,
clk_half 2.9 fF at SS), and a lane's insertion grows with the slew at its pins.
Driven by the gate alone, the lanes' clk_quarter pins saw 213 ps of slew at SS
and clk_core 100 ps (release 1.0), and the lanes' clk_quarter registers then came
20 to 25 ps late against their clk_core registers. In release 1.1 the lane's
own sign-off run, which drives the pins through the SDC's driving cell, reads
mean arrivals of 151.9, 151.4 and 155.9 ps at SS (clk_core, clk_half,
clk_quarter), while from an ideal edge the lane's insertion tables below give
141.4, 151.6 and 123.0 ps. An integrator who builds a tree of their own should
drive each lane clock pin with a sharp edge, as the top does (14 to 43 ps).

The top balances the whole hierarchy, not the taps. Every sink of the top is
padded to one arrival at SS, where a lane's registers count as the arrival at
its clock pin plus the lane's mean insertion of that clock at its registers.
The lane's views carry that insertion for each corner and clock
(``build/rtmr_lane/views/rtmr_lane_CORNER.clocks``: shortest, mean and longest
arrival at its registers from the clock pin, written by the views step). The
top's registers at either end of a path between clk_core and a divided clock
(45) are taken out of the large band branches onto branches of their own,
aimed at the same arrival, since the per-clock report judges each such pair by
the skew between its two ends. The band's
clk_half tree is the deepest (1,982 registers and SRAM pins in the run of
d14f6ce), so the ch01 and ch23 taps are delayed with BUFx4 pads ahead of their
trunk buffers and their gates, and every branch ahead of its head.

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

The table gives the figures of the release run, ``make signoff`` of 870d538,
from the project's clock report (flat, both levels' final netlists and
sign-off's parasitics, insertion from the clk_core port). The run record Clock
tree figures of the flat rtmr_top has them at both corners and by crossing
class.

=====================================  ======  =========  =========
figure                                 limit   SS         FF
=====================================  ======  =========  =========
clk_core insertion, latest             595 ps  545.1 ps   332.4 ps
clk_half insertion, latest             714 ps  584.6 ps   362.5 ps
clk_quarter insertion, latest          714 ps  533.2 ps   324.3 ps
clk_core skew                          100 ps  44.4 ps    35.5 ps
clk_half skew                          100 ps  77.3 ps    61.7 ps
clk_quarter skew                       100 ps  38.3 ps    27.6 ps
core to divided skew at crossings      60 ps   50.3 ps    36.1 ps
=====================================  ======  =========  =========

Release 2.0's top (``make signoff`` of 8f69372, the report run again on that
run's sign-off outputs at abcfc96, which counts spare flops apart) has
clk_core insertion 549.7 ps late at SS and 333.5 ps at FF, clk_half 580.6 and
354.3 ps, clk_quarter 558.6 and 340.7 ps, and skew 46.7, 62.0 and 41.4 ps at
SS. Its core to divided skew reaches 66.4 ps at SS in lanes 0 and 1 (41.8 ps
at FF), over the 60 ps limit at 185 crossings, because tap01's clk_quarter
reaches those lanes later than in release 1.2. That row is open in release
2.0; the rows below it describe release 1.1.

Every figure passes at both corners. The worst crossing is inside lane 2, from
its clk_half registers to its clk_core registers. clk_half's skew is set by one
register of the band's crossing branch, ``gen_history[0].u_history.read_lane_select[1]``,
whose ten registers lie across the band. Inside the lane, the
gearbox branches come to 140 to 165 ps at SS against the clock budget's
150 ps, which the specification's clock section explains.

Resets
------

The three resets are synchronous and active low, one for each domain, and all
three are timed on clk_core at the pins. They are registered at the southwest
corner and reach every unit through pipelines of fixed length, and each lane
registers them once more.

After power-up the three must first be asserted together. The phase counter
and the counter that holds back the divided resets are cleared only then, and
in simulation both stay unknown until it happens. While all three are asserted,
both dividing gates of every tap pass every clk_core pulse, so each domain
clocks its reset at 1 GHz, and ``clk_phase_*`` read 3. Each reset must be held
for at least 64 clk_core cycles, which covers the pipelines, the lane pipeline
and one clk_quarter period. The three may then be released together or in any
order. After a release of all three, the phase counter starts, and the internal
clk_half and clk_quarter resets are held 16 clk_core cycles longer, so that they
are released on divided edges only.

==================================================================  =============================
destination                                                         register stages from the pins
==================================================================  =============================
lanes (all three resets) and bonding coordinators                   5, and 1 in the lane
north band clk_half units (AXI, register file, timestamp, history)  10
north band clk_quarter units, clk_half to clk_quarter handshake     6
phase counter (all three asserted)                                  2
==================================================================  =============================

Each pipeline starts on the ungated clk_core (three stages for the lanes and
coordinators, four for the band) and ends on the destination's own clock. The
band's clk_half units are released about four clk_half cycles after the lanes,
so every lane is out of reset when
the AXI port starts to accept transfers.

========================  ==================================================================
reset                     what it clears alone
========================  ==================================================================
``rst_core_n``            the lane pipelines' valids, aligners, descramblers, parsers, FEC
                          state, training state, the lane's event and capture gathering on
                          clk_core, and the coordinators. Words received meanwhile leave as
                          invalid words. Registers, the AXI slave and the clocks run on.
``rst_half_n``            the lanes' register files (trigger value and mask words keep their
                          contents) and capture decisions, the top's register file, the
                          timestamp, the history pointers and the clk_half to clk_quarter
                          handshake. The AXI slave keeps its state and answers every access
                          that has a beat inside it with SLVERR, with its ready outputs low.
``rst_quarter_n``         the PHY word registers' valids, the sideband engines and buffers
                          (SRAM contents stay), the handshake, and, taken on clk_core in the
                          lane, the same stream state as ``rst_core_n``, so that each
                          direction searches again
all three                 also the phase counter and the AXI slave, whose accesses in flight
                          get no response. The AXI master must be reset with the block.
========================  ==================================================================

A reset of one domain alone leaves the phase counter, and so clk_half and
clk_quarter, running in phase. A unit accepts a transfer in the first cycle
after its internal reset ends.

Power
-----

The lane's grid runs from the M1 and M2 rails along its rows to M5 and M6
straps, and its M6 straps are its supply pins. The top has its own rails and
M5 and M6 straps outside the lanes, M7 straps (0.544 um at a 10.8 um pitch)
that cross the lanes and pick up their M6 straps, and a mesh on M8 and M9: a
VDD and VSS pair of 1.4 um straps 1.1 um apart every 5 um, eight pairs to a
bump pitch. The SRAMs' M4 supply pins meet the top's M5 straps.

The bumps stand on M9 on a 40 um checkerboard of 5 columns and 6 rows, at
x = 24, 64, 104, 144 and 184 um and y = 25, 65, 105, 145, 185 and 225 um, VDD
where the column and row numbers add up to an even number (VDD at 24, 25). A
pad is taken as 12 um square, and each bump feeds every M9 strap of its net
under its pad at three points 6 um apart, which gives sign-off 180 source
points. Sign-off's list of sources is written from the power grid stage's bump
report, and ``make signoff`` checks that the two still match.

The static IR limit is 3% of the supply per rail, shared as 1% inside the lane
and 2% in the top, because the drops of the two levels add at a lane's
registers. For IR analysis each 256x128 SRAM draws 3 mW and each 256x64 draws
2 mW, as the sign-off configuration sets them, since the SRAM views carry no power.

======================  ==========  =====================================================
figure                  limit       release run (make signoff of 870d538)
======================  ==========  =====================================================
lane static IR drop     1%          0.31% VDD, 0.30% VSS
top static IR drop      2%          0.88% VDD, 1.10% VSS
lane power (workload)               14.9 mW at TT
top power (workload)                87.9 mW, the four lanes included
======================  ==========  =====================================================

Scan
----

Every flop is an SDFH scan flop, and the chains are stitched by location after
global placement at each level. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``. Bits 8j to 8j+7 pass lane *j* (its ``scan_in[7:0]`` and
``scan_out[7:0]``) and nothing else, and bits 32 to 35 are the top's own.

===========  =======================  ===============================================
chains       flops                    clocks, in chain order, and lockup latches
===========  =======================  ===============================================
lane 0 to 6  781 each                 one clock each, except lane chain 5: clk_core,
                                      clk_quarter, clk_half, with two lockups
lane 7       779                      one clock
top 32       908                      the clk_core, clk_quarter and clk_half flops of
                                      tap01, the ungated root, tap23 and the band's
                                      clk_core and clk_half, with eight lockups
top 33       908                      one clock
top 34       908                      the band's clk_half, then clk_quarter, one lockup
top 35       908                      one clock
===========  =======================  ===============================================

Figures are from the chain tables of ``make signoff`` of aa6ae6e. Each clock's
flops are taken in strips, and a chain changes clock only where one clock's
flops run out, through a DLLx1 lockup latch on the launching clock. SDFH has
only an inverted output, so a chain inverts once per flop. No chain ends on a
synchronizer's first stage. The table ``reports/scan_chains.tsv`` of each level
gives every chain's order, cells and clocks, and the scan shift simulation in
``make signoff`` shifts through all 36 chains of the final netlists.

In shift mode the chip holds ``scan_mode`` and ``scan_en`` high and pulses
``scan_clk`` at 10 ns. ``scan_mode`` turns the clock mux to ``scan_clk`` and
holds the test enable of all nine tap gates, so every flop and lockup latch is
clocked by ``scan_clk`` through its usual tree. The shift SDC declares
``scan_clk`` on its pin and, because OpenSTA passes no edge through a gate whose
test enable is held, a divide-by-1 copy of it on the output of each gate
(``scan_clk_core``, ``scan_clk_half`` and ``scan_clk_quarter``), with 300 ps of
setup uncertainty and 2.0 ns of budget on every pin. In functional mode the
chip holds ``scan_mode``, ``scan_en`` and ``scan_in`` low. The scan outputs
still toggle in functional mode and are timed there with the other clk_core
outputs.

SRAM views
----------

The six SRAMs are the kit's generated macros ``fakeram_256x128`` (16.72 x 84.0
um, history buffers) and ``fakeram_256x64`` (16.72 x 42.0 um, sideband
buffers), behind the wrappers ``rtmr_sram_256x128`` and ``rtmr_sram_256x64``.
The kit gives each an abstract LEF and one Liberty view, characterized at a
single typical point (0.7 V, 25 C). That one view serves the SS, TT and FF
corners alike, and the SDCs derate its cell delays by 10% each way instead of
the 5% of the standard cells. Every figure on a path that starts or ends at an
SRAM is therefore an estimate, and so are the corners of the top's timing
views where they touch one. In the release run the worst functional hold path
at FF ended at a history SRAM's input. The views carry no power,
so IR analysis takes the powers given under Power. Simulation uses the
behavioural models in ``tb/models``, where a read returns the word at the
clock edge after its address and a write returns nothing.

Hand-off views
--------------

``make lane-views`` and ``make top-views`` write each level's views into
``build/LEVEL/handoff`` (LEVEL is ``rtmr_lane`` or ``rtmr_top``) from its final
database, and then load every view in a fresh session, as below, before they
write ``build/LEVEL/reports/handoff.rpt``. The top is read with the lane's
views.

Release 2.0 hands off both levels from their own final databases again, as
release 1.1 did; release 1.2 handed off the top from its ECO's database. Each
level now holds spare cells, whose outputs are open, so a reader of the views
finds 330 drivers without parasitics in each and should count them apart
(the specification, Spare cells).

==============================  ===================================================================
view                            content
==============================  ===================================================================
``LEVEL.gds``                   layout with the kit's cells merged and, for the top, each lane copy
                                from the lane's GDS; one top cell, named LEVEL
``LEVEL.lef``                   abstract: outline, pins, VDD and VSS, and obstructions over every
                                layer that the level occupies
``LEVEL_SS.lib``,               timing view of each corner, functional mode only, each written in a
``LEVEL_TT.lib``,               session with that corner alone; time shift mode from the netlist,
``LEVEL_FF.lib``                its SPEF and the shift SDC
``LEVEL.v``                     netlist without supply pins
``LEVEL.pg.v``                  netlist with VDD and VSS on every cell
``LEVEL_SS.spef``,              parasitics of the routed level for each sign-off corner
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL.func.SS.sdc``,          constraints of each mode at each corner, stand-alone: they name no
``LEVEL.func.TT.sdc``, ...,     file of the project or of the sign-off tool
``LEVEL.shift.FF.sdc``
==============================  ===================================================================

Each timing view is written with its corner alone, because with several corners
loaded every view got the slow corner's clock-to-output, and from the SDC less
its ``set_driving_cell``, because ``write_timing_model`` counts the clock port's
driving cell into every arc that the parent's tree already gives. The kit's
extraction rules hold one RC corner and sign-off extracts once for SS, TT and
FF, so the three SPEF files are one extraction. Taps, fill and decaps are left
out of both netlists. The project's SDCs take the reference pin of their port
budgets from a helper of the sign-off tool, which picks the register nearest
the mean clock arrival of the corner. Each hand-off SDC is written out of a
session of its corner alone that has read the project's SDC, as sign-off does,
with the pin that sign-off chose at that corner fixed. After sign-off,
``make lane-handoff-compare`` and ``make top-handoff-compare`` (or ``make
handoff-compare CONFIG=NAME``) check that the read-back's worst setup and hold
of each mode and corner are sign-off's within 1 ps (``build/signoff/NAME``),
and that each SDC keeps sign-off's reference pins.

To place the block, read its abstract and its timing view with the kit's
technology LEF, one corner a session. In OpenROAD:

.. code-block:: tcl

    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef build/rtmr_top/handoff/rtmr_top.lef
    read_liberty build/rtmr_top/handoff/rtmr_top_SS.lib

To time the top itself, read the kit's Liberty files of the corner, the SRAM
views and the lane's view of the same corner, then the netlist, its
parasitics and its SDC. In OpenSTA (or OpenROAD) at SS:

.. code-block:: tcl

    foreach vt {LVT RVT SLVT} {
      foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*] {
        read_liberty $lib
      }
    }
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib
    read_liberty $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty build/rtmr_lane/handoff/rtmr_lane_SS.lib
    read_verilog build/rtmr_top/handoff/rtmr_top.v
    link_design rtmr_top
    read_spef build/rtmr_top/handoff/rtmr_top_SS.spef
    read_sdc build/rtmr_top/handoff/rtmr_top.func.SS.sdc
    report_checks -path_delay min_max

Here ``$kit`` is the ASAP7 platform folder of OpenROAD-flow-scripts, and the
other corners take the ``_TT`` and ``_FF`` files. For shift mode, read the
``SEQ`` files with the condition ``when : "(ENA) + (!ENA * SE)"`` taken off the
clock gates' falling CLK to GCLK arc, as sign-off does. With it, no edge passes
a gate whose test enable is held, and the shift clocks start at the gates (240
ps of false hold at the top's scan pins at SS). To time the top flat, read
``rtmr_lane.v`` as well in place of the lane's timing view, and each lane
copy's parasitics with ``read_spef -path u_lane0
build/rtmr_lane/handoff/rtmr_lane_SS.spef`` and so on for the four copies. The
netlist with supply pins is linked against the kit's cell LEFs, the SRAM LEFs
and the lane's abstract. The layout is opened in KLayout with the kit's layer
properties:

.. code-block:: text

    klayout -l $kit/KLayout/asap7.lyp build/rtmr_top/handoff/rtmr_top.gds

Known limitations
-----------------

* The lane's clock insertion tables count from an ideal edge at its clock
  pins. The top drives them with 14 to 43 ps of slew at SS (release 1.1, read
  in a flat session on sign-off's parasitics); a slower edge makes the lane's
  root buffers slower than the tables say (about 20 ps at 210 ps of slew on
  clk_quarter in release 1.0).
* The kit's clock-gate Liberty puts a condition on the ICG's falling arc that
  blocks the clock through a gate held open. Timed with the Liberty as shipped,
  the top in shift mode reads about -240 ps of hold at SS. The read-back uses a
  copy without that condition, as sign-off does, and an integrator needs the
  same, or must time shift mode with ``scan_mode`` free.
* The lane's timing view has no slew or load limit at its pins, so a top timed
  with it does not see a pin driven slower or loaded more than the lane was
  built for. Only a flat session does (Partition budgets).
* The SRAM figures are estimates at every corner, as above.
* The kit has one RC corner, so the parasitics of every corner are one
  extraction.
* The line format is the project's own reduced model of the USB4 logical layer
  and has not been checked against the USB4 specification (guereza-rtmr
  specification, Line format). Its protocol limitations are listed there
  (guereza-rtmr specification, Known limitations).
* The first reset after power-up must assert all three resets together.
