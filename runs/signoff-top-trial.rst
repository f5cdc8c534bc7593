Top sign-off, layout and timing groups, on trial C
==================================================

``signoff run signoff/rtmr_top.toml --only layout,timing -j 4`` on the routed
top of trial C (runs/top-routing.rst: tree stage of commit d9d32a8, routing and
final stages of 2fab332), with the lane's views and GDS from the routed lane of
commit d14f6ce, before its ECO. The run is partial: the function, logic and
deck groups (drc, lvs) were not run. It took 8 minutes and ended:

.. code-block:: text

    SIGNOFF FAIL rtmr_top (not signed off): 10 passed; failed: ir, slack, clocks, electrical;
    not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size,
    equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

Passed: placement, grid, routing, macros, power, corners, parasitics, sdc,
constrained, exceptions.

==========================  ==============================================
figure                      value
==========================  ==============================================
setup slack                 +56.0 ps
hold slack                  -18.7 ps (FF)
power (workload)            87.4 mW, each lane at its own 14.85 mW
die area                    57,117 um2
cell area                   3,458 um2 (top's own cells)
wire length                 280,680 um
timed endpoints             24,316
==========================  ==============================================

Failed, with the figures as printed:

.. code-block:: text

    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 2.212 % (at most 2), 15.5 mV at u_lane1 (104.022, 72.326)
      fail drop/VSS: 2.8023 % (at most 2), 19.6 mV at u_lane0 (104.022, 23.478)
    FAIL  slack        31 of 36 items passed
      fail hold/func/FF: -0.018678 ns, gen_history[1].u_history.write_record[1]$_SDFFE_PN0P_/QN
        to gen_history[1].u_history.u_sram.u_macro/addr_in[2]; 27 of 9215 endpoints miss
      fail hold/func/TT: -0.004905 ns, u_regfile.sideband_rdata[5] to sideband_rdata[1]/SI; 2 miss
      fail hold/shift/SS: -0.004563 ns, scan_in[32] to u_bond0.gen3_q/SI; 1 miss
      fail hold/shift/FF: -0.018678 ns; 36 of 12853 endpoints miss
    FAIL  clocks       23 of 25 items passed
      fail slew/func/TT: 67.638 ps (at most 60), gen_history[3].u_history.write_record[3]/CLK;
        4 of 3643 pins over (shift/TT the same)
    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 213 pins over; worst clone3965/A 0.5146 ns (at most 0.32),
        u_axi.write_data[30]$_DFFE_PP_/SE 0.5127 ns

Causes, as far as read:

* ir: the worst drop sits in the middle of the lanes (x = 104 um), between bump
  columns; the top's straps and the bump pattern give too little there. Not
  yet changed.
* slack: hold into the history SRAMs' address pins at FF. The SRAMs have a
  typical view only, which serves every corner; the routing stage repairs hold
  at SS alone, and the hold stage's FF repair came before routing. The scan
  input and SI misses are a few ps.
* clocks: four clock pins of history-buffer registers at 67.6 ps of slew at TT
  against 60.
* electrical: the scan_en tree. Its tree stage predates the change of commit
  2ba07d0, which holds scan_en during setup repair; the clones that setup
  repair made on it are among the worst drivers.
