Lane sign-off run
=================

Whole run in make signoff, with the ECO stage
----------------------------------------------

``signoff run signoff/rtmr_lane.toml -j 4 --record``, run by ``make signoff``
in a fresh clone (runs/README.rst says how that run was started), on the lane
built at commit 2fab332 with its ECO stage, both modes, SS, TT and FF. It took
about 20 minutes and ended:

.. code-block:: text

    SIGNOFF OPEN rtmr_lane (not signed off): 25 passed; open: rtl; not applicable: frozen,
    macros, antenna, rebuilt, levels, goals, faults, record

Slack (setup +6.9 ps, hold +6.9 ps, worst of both modes and three corners),
electrical, mutants, DRC, LVS, IR, gatesim and the bench pass. The rtl check
is unchanged: 712 of 5,810 registers differ. runs/signoff.csv holds this run's
figures.

Cause of the rtl misses
-----------------------

The lane's synthesis renames the words of register arrays. Yosys turns an
array such as ``u_regs.event_count_q`` (ten 2-bit words) into a memory, and its
memory_share and opt_mem_widen passes merge the words pairwise before they are
mapped to flip-flops, so the netlist holds five 4-bit words under the same name.
Its ``event_count_q[0][2]`` is the XOR of ``event_recent_q[1]`` and
``event_older_q[1]`` in 1_synth.v, which is the RTL's ``event_count_q[1][0]``.
The rtl check reads the RTL without those passes, matches registers of equal
names, and so compares registers that hold different bits. The FEC counters,
match counters and read data that the event counts feed differ in turn, and
the RTL's ``event_count_q[5..9]`` are left without partners.

A Yosys hook ahead of synthesis (``flow/common/synth_names.tcl``: memory_collect
and memory_map before Yosys's memory passes) keeps one RTL word to a register.
A scratch synthesis of the lane with it named all twenty bits as the RTL does
(``event_count_q[0][0]`` to ``event_count_q[9][1]``), with the same 5,830
flip-flops and 0.4% more cell area. The top's synthesis uses it now. The lane
is not yet rebuilt with it, since that means the whole lane and then the top
again; its rtl item stays open with this cause.

Whole run of commit d14f6ce
---------------------------

``signoff run signoff/rtmr_lane.toml -j 4 --record`` on the lane of commit
d14f6ce (chains stitched, balanced trees, SI hold margin 12 ps), both modes,
SS, TT and FF, took 18 minutes. It ended:

.. code-block:: text

    SIGNOFF FAIL rtmr_lane (not signed off): 22 passed; failed: mutants, rtl, slack,
    electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was made with an empty list of open items, so that every miss shows as a
failure; the four are now listed in signoff/pending with their figures.

Passed
------

Placement, grid, routing (0 router violations, no open or short), DRC (the kit's
deck), LVS (traced from the GDS, since ASAP7 has no LVS deck), equivalence of the
final netlist to the synthesized one, the bench on the RTL and on both netlists
(gatesim, 24 runs), coverage, crossings, corners, parasitics, clocks, sdc,
constrained, exceptions, power and IR.

================================  ==================
figure                            value
================================  ==================
setup slack, func SS              +8.4 ps
hold slack, func FF               +5.3 ps
setup slack, shift SS             +4,347 ps
clock arrival at SS (mean)        147 to 150 ps, all three clocks
clock skew                        47.7 ps
clock-pin slew                    30.5 ps
power (workload, TT)              14.8 mW
static IR drop                    0.27% (limit 1%)
utilization                       59.3%
cells (placed, no fill or taps)   35,502
================================  ==================

Failed
------

* ``slack``: shift-mode hold misses by 4.4 ps at FF and 1.9 ps at TT on two
  endpoints, ``scan_in[0]`` and ``scan_in[1]`` to the first SI of their chains.
  Functional mode holds the scan inputs low, so the flow's repair never saw
  these paths.
* ``electrical``: slew of 443 ps and 425 ps against 320 ps at SS on
  ``scan_lockup_1/Q`` and the SI pin that it drives. The lockup latch is placed
  beside its launching flop and drives the chain across a strip boundary.
* ``mutants``: 23 of 30 caught at the lane level, against 26. Checks written
  for the survivors since (every trigger value and mask word read back as 1 and
  0, three bad headers on all eight directions, FEC frames at the other byte
  phase, a second trigger round on another grid) catch 28 of 30
  (``signoff run signoff/rtmr_lane.toml --only bench,mutants``). The two left are
  a read-data bit that the top never samples while no request is answered, and
  a packing condition that no Gen2 stream reaches.
* ``rtl``: 712 of 5,810 registers' next states differ from the RTL's.
  Synthesis removed 21 registers of the RTL that hold a constant after reset or
  equal another register (``event_count_q[5..9]`` bits 0 and 1,
  ``align_frame_pos[0]``, ``p1_length[3:2]``, ``history[0]``), and the check
  compares next states from arbitrary register values, where those differ. The
  final netlist's equivalence to the synthesized one and the gate-level bench
  both pass. Which of the 608 unmatched registers come from merging was not
  worked out.

ECO stage
---------

``flow/rtmr_lane/eco.tcl`` loads the routed database with the shift SDC, locks
every placed cell, and repairs slew and hold. On a copy of this lane it found
both slew misses (4 buffers in 2 nets) and three hold endpoints (3 hold buffers),
14 nets in all, and then stopped in detailed routing:

.. code-block:: text

    [ERROR DRT-1231] Pin u_dn/u_encode/pipe_data\[63\]$_DFF_P_/SE does not have access point

That pin's net was not touched. The stage is not yet in the build's chain, so
the lane above and its views are from before it.
