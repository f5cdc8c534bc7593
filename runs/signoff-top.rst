Top sign-off, whole run, and the own checks after it (commit 2fab332)
=====================================================================

This is the end of the ``make signoff`` run of runs/README.rst. Its top
sign-off step had not ended when the session that started it stopped, so the
rest of ``scripts/signoff.sh`` was run again by hand in the same clone and
folder (commit 2fab332, nothing rebuilt): ``signoff run signoff/rtmr_top.toml
-j 6 --record``, then the own checks in the script's order. The sign-off run
took 30 minutes (the mutants were the last, at 1,777 s; drc took 1,591 s) and
ended::

    SIGNOFF FAIL rtmr_top (not signed off): 20 passed; failed: equiv, rtl, structure,
    ir, drc, slack, clocks, electrical; open: levels; not applicable: frozen, antenna,
    rebuilt, faults, record

Passed: lock, placement, size, grid, design, crossings, parasitics, corners,
bench, routing, coverage, macros, lvs, power, exceptions, constrained, sdc,
gatesim, mutants, goals. ``levels`` is open because the lane is.

==========================  ==============================================
figure                      value
==========================  ==============================================
setup slack                 +53.2 ps
hold slack                  -18.8 ps (FF)
power (workload)            87.4 mW
die area                    57,117 um2
cell area                   3,452 um2 (the top's own cells)
wire length                 278,480 um
timed endpoints             24,316
==========================  ==============================================

Failures, as printed, and what was found
----------------------------------------

.. code-block:: text

    FAIL  structure  fail drivers: 1 nets with drivers that can fight ...: scan_out[32]
    FAIL  equiv      fail registers: 3 of 3643 ... u_clkgen.gen_tap[0].u_core_enable ...
                     fail macros: 4 of 2010 macro inputs differ ...: u_lane2/lane_index[0],
                     u_lane1/lane_index[1], u_lane0/lane_index[0], u_lane0/lane_index[1]

One cause. Synthesis named the shared tie-low net after the first port bit it
drove, scan_out[32]; the same net held the lanes' zero lane_index bits and the
clock generator's core-enable inputs. Stitching moved the port to its chain's
end and left the tie net with the port's name, and write_verilog then wrote
that net as the port: in the final netlist the chain's end drives the lanes'
lane_index pins. The database itself had two nets. The project's scan shift
simulation on the final netlist failed on the same chain (chain 32: 485 of 973
bits wrong). Fixed in the top's placement stage, which now renames such nets.

.. code-block:: text

    FAIL  rtl        fail registers: 484 of 3560 registers' next states differ from the RTL
                     note: 64 registers of the RTL have no partner: lane_cfg_req[2] ...

Not analysed apart from the short above, which reaches the lanes' inputs and the
clock enables, and the register naming found in the lane (runs/signoff-lane.rst
has the lane's cause): the top's synthesis now maps register arrays to
flip-flops before Yosys merges their words.

.. code-block:: text

    FAIL  drc        fail rule/FIN.S.1: 404 ... at (5.87, 34.32) in rtmr_top ...
                     fail rule/M2.S.6: 36 ... at (2.01, 70.19) in rtmr_top ...
                     fail rule/WELL.S.2: 489 ... at (206.05, 152.88) in rtmr_top ...
                     note: the deck ran on 118 of the die's 588 windows

All three at the lanes' west and east edges, where the top's margin rows meet
the lanes. Cause not settled at the time of writing.

.. code-block:: text

    FAIL  slack      fail hold/func/FF: -0.018789 ns ... write_record[1] ... to ...
                     u_sram.u_macro/addr_in[2]; 28 of 9215 endpoints miss
                     fail hold/shift/SS: -0.001368 ns, scan_in[32] to u_bond0.gen3_q/SI
    FAIL  clocks     fail slew/func/TT: 67.606 ps (at most 60), ...write_record[3]/CLK;
                     4 of 3643 pins over
    FAIL  electrical fail slew/func/SS: 20 pins over; worst ...in_data[76]/D 0.3791 ns
    FAIL  ir         fail drop/VDD: 2.212 % (at most 2); fail drop/VSS: 2.8021 %

The same four as on trial C (runs/signoff-top-trial.rst), with the scan_en
tree's slew now mended. Each has a change in the top's flow since: an ECO stage
after routing (hold at FF on extracted parasitics, slew at SS with a 25% margin),
the SRAMs' clock pins on leaves of their own (each shared a leaf buffer with 28
registers), and a denser M8 and M9 mesh fed over each bump's pad.

Own checks
----------

==================  =======  ==================================================
check               result   figures and cause
==================  =======  ==================================================
flat timing         FAIL     func FF hold -18.8 ps (93 endpoints, the SRAM
                             addresses); shift SS -232.3 ps and FF -155.8 ps,
                             which the script itself caused (below)
clock report        FAIL     clk_quarter skew 114.1 ps against 100 (top's own
                             sinks 446 ps, lane 3's latest 560 ps at SS); 37
                             core-quarter crossings over 60 ps, worst 63.9 ps
clock report fault  pass     fails on the slowed lane copy, as it must
scan shift          FAIL     chain 32 broken by the short above; the 35 others
                             and the lanes' eight pass
scan shift fault    pass     the cut chain is caught
SLVT share          pass     lane 0.0%, top 3.5%, all 0.5%
SLVT share fault    pass
floorplan (final)   FAIL     scan chains not traced past hold-repair delay
                             cells (HB*), a fault of the check
bonding             pass     round trip 1 to 3 clk_core cycles, limit 6
bonding fault       pass     the 7-cycle case is rejected
four-state          pass
four-state fault    pass
==================  =======  ==================================================

Flat timing in shift mode read the shift clocks from the tap gates: with
scan_mode held at 1 the gates' test enables are constant, and OpenSTA then
passes no edge through them, so scan_clk_core had 137 ps of latency against
scan_clk's 491 ps at SS and the port budgets came out early by the difference.
Sign-off reads the same paths at -1.4 ps. The script now frees scan_mode in shift
mode (the shift SDC puts no clock on clk_core). The floorplan check now follows
HB* delay cells on a chain like buffers; on this run's final databases it then
passes (8 lane chains, 4 top chains, every flop on a chain, no fault).
