Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. A second set of cases came from
a later reading of the plan and the requirements. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for none)
and the test or run that covers it. Test names are the bench's runs
(``test=NAME``) and the project's own scripts, listed in the README.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The PHY and AXI ports are timed on divided clocks that the chip does not
       have. A PHY that launches a word one clk_core edge early, or captures on
       the wrong one of four edges, misses by up to 0.95 ns, and an AXI master
       cannot tell one transfer from two.
     - serious
     - ``clk_phase_west``, ``clk_phase_east`` and ``clk_phase_north``,
       registered on clk_core, stand beside each divided-clock interface. All
       three reset ports are timed on clk_core.
     - every bench run (the PHY and AXI models take their edges only from the
       phase outputs and fail on any other alignment); port budgets in the
       SDCs of both levels and in ``signoff run --early``
   * - R2
     - A phase counter reset by ``rst_core_n`` stops or frees the divided clocks
       during a core-only reset. From a random count, all resets together can
       leave the quarter domain without an edge during its reset.
     - serious
     - The counter is reset only while all three resets are asserted, both gates
       pass every pulse for that time, and every lane takes the count from the
       top.
     - ``test=reset_each``, ``test=reset_min``; the four-state Icarus run
   * - R3
     - Parity regenerated from the data makes a frame with one errored byte
       leave as a valid codeword with a wrong byte.
     - serious
     - Outgoing parity is the received parity XOR the parity of the rewrite
       difference.
     - ``test=fec``: errored frames with and without a rewritten field, bit for
       bit against the model
   * - R4
     - A field decision that waits for the end of a block needs up to 28 cycles
       when valid gaps split the block.
     - serious
     - Each rewritten bit depends only on bits at or before it and on lane
       state.
     - ``test=gaps``: Gen2 and Gen3 gap patterns that split blocks at every
       slice position, latency checked at 24 on every word
   * - R5
     - With the gates at the southwest corner, clk_core and clk_quarter share
       only the pin buffer, and 5% OCV on about 430 ps of unshared tree gives
       about 103 ps of core-to-divided skew against 60.
     - serious
     - One clk_core trunk to three taps, each with a clk_half gate, a clk_quarter
       gate and a matched always-enabled clk_core gate. The lane's SDC reserves
       the top's 20 ps share as uncertainty between the clocks.
     - gates at the taps in the RTL and floorplan, the lane SDC; the lane's
       own crossing figure (25 ps against its 40 ps share, runs/lane-scan-routing.rst);
       the per-clock report (``make clock-report``) on the flat routed design,
       not yet run because the top is not routed
   * - R6
     - The upright 84 um SRAMs fix a full-width north band, so the top cannot
       start at 53% in a 1.3 outline.
     - serious
     - The outline stays at about 1.3 and the lanes at 57%. Channels and
       margins shrink to what they hold, and the top starts near 48% of its
       free area.
     - the floorplan check, which reports both levels' utilization over their
       own free area and the outline
   * - R7
     - A trigger on every TS1 in both directions of a Gen3 lane asks for more
       SRAM writes than the port has, so records are lost with no rule or reads
       starve.
     - moderate
     - At most one record per three clk_half cycles per lane, reads keep one
       SRAM cycle in three, and every dropped record is counted.
     - ``test=capture``: a trigger on every TS1 in both directions while AXI
       reads, checking stored plus dropped against offered and a bound on read
       latency
   * - R8
     - An AXI read of a sideband buffer whose request meets ``rst_quarter_n``
       never completes, and a toggle cleared on one side makes the other side
       act on its own.
     - moderate
     - An access to a domain in reset completes with SLVERR, and both sides of
       every clk_half to clk_quarter handshake clear when either domain is in
       reset.
     - ``test=reset_min``: ``rst_quarter_n`` and ``rst_half_n`` alone in each
       cycle of an AXI access to a sideband buffer
   * - R9
     - In shift mode the gates' test enable is held at 1, OpenSTA passes no
       edge, and the divided trees get no shift hold repair.
     - moderate
     - The shift SDC creates divide-by-1 generated clocks of scan_clk on the
       gate outputs.
     - the shift SDC at both levels; sign-off shift-mode hold, run on the lane
       (two scan-input paths miss by up to 4.4 ps, listed as open) and not yet on
       the top
   * - R10
     - The plan counted eight lane clock pin groups where there are four.
     - minor
     - Four groups of three clock pins, fed two by two from the ch01 and ch23
       taps.
     - the floorplan check (clock pins at the middle of each lane's inner
       edge); the per-clock report names each lane's pins

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Twelve 132-bit symbols fill all 198 bytes of an FEC frame, so the four
       parity bytes have no room.
     - serious
     - A Gen3 frame sends one type bit per symbol and a 4-bit marker in place of
       the twelve 4-bit headers, which frees the 32 parity bits. The layout is
       the project's own and has not been checked against the USB4
       specification.
     - RS vectors computed by an independent script in tests/cases, checked
       by the model self-test; ``test=fec``
   * - S2
     - When all three resets are released together, the enables take several
       cycles to reach the taps, so clk_quarter keeps pulsing at 1 ns while its
       reset release travels paths timed at 4 ns.
     - serious
     - The internal clk_half and clk_quarter resets are held 16 clk_core cycles
       after the counter starts, so they release on divided edges only.
     - ``test=reset_min`` (all resets together from a random start)
   * - S3
     - ``rst_quarter_n`` alone drops a number of words that keeps the Gen3
       headers in line, so the aligner keeps lock while the FEC and scrambler
       positions are wrong.
     - serious
     - While ``rst_quarter_n`` is asserted, the lane also clears its clk_core
       alignment, descrambler, FEC, parser and training state.
     - ``test=reset_each`` (a quarter reset of 33 words in active Gen3 traffic)
   * - S4
     - One record per 4 ns uses every SRAM cycle, leaving none for the reads the
       plan reserves.
     - moderate
     - One record per three clk_half cycles per lane, two write slots and one
       read slot.
     - ``test=capture``
   * - S5
     - A ring that overwrites the oldest record can hand software the ordered set
       of one record with the timestamp of another.
     - moderate
     - Capture stops when the buffer is full. Software frees records with
       ``HIST_RELEASE``, and ``HIST_FILL`` gives the count.
     - ``test=capture`` (fill, stop, release, restart)

Closure review
--------------

These cases came from reading the reports of ``make signoff`` of 4124fcd, which
left both levels open. Each was fixed at its cause, and the closing run below
covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The rtl check of rtmr_lane found 712 of 5,810 registers whose next
       state differed from the RTL's. Synthesis merged the words of register
       arrays pairwise before mapping them to flip-flops, so a netlist register
       held another RTL word than its name says.
     - serious
     - Register arrays are mapped to flip-flops one word to a register ahead
       of synthesis, at both levels.
     - ``rtl`` and ``equiv`` at rtmr_lane in ``make signoff`` of c9d83bc
       (release 1.0) and of 870d538 (release 1.1), both passed in each
   * - C2
     - Lane outputs that cross two lanes to the band (``cap_data`` of lane 1,
       140 um of M7, 51 fF) reached 710 ps of slew at SS against 320 ps. The
       lane's SDC gave every output 10 fF, and the top can place no cell over a
       lane, so neither side buffered them.
     - serious
     - The integration notes derive each lane pin group's load and input slew
       in the top, and the lane's SDC uses them (40 fF on ``cap_data`` and
       ``cap_valid``, 150 to 280 ps on the inputs). The top's placement puts a
       repeater in ch01, ch12 or ch23 on every net whose driver and loads are
       two or more lanes apart.
     - ``electrical`` at rtmr_top in ``make signoff`` of c9d83bc and of
       870d538, passed at every corner in both modes (worst slew 274.7 and
       279.4 ps)
   * - C3
     - The per-clock report failed at SS: clk_quarter skew 103.1 ps against
       100 ps, and 44 core-to-quarter crossings inside the lanes over 60 ps
       (worst 64.1 ps). The lane's two clk_quarter reset registers hung on a
       chain of six buffers and arrived 38 ps late, and the top's quarter gates
       drove the lanes' clk_quarter pins about 40 ps after the core gates,
       because the three pins differ in load.
     - moderate
     - The lane's reset branch has four buffers. The top pads each tap gate on
       its own, aiming its lanes' registers at one arrival with each clock's
       insertion from the lane's timing view.
     - ``make clock-report`` (SS and FF) in ``make signoff`` of c9d83bc
       still failed at SS: clk_quarter skew 65.6 ps passed, but 5 crossings
       were over 60 ps (worst 63.1 ps). Measured then: the gates drove the
       lanes' clk_quarter pins with 213 ps of slew, which slowed the lanes'
       root buffers, and two of the top's crossing pairs sat at opposite ends
       of the band's large branches. Each gate now drives its lanes' pins
       through a BUFx16f, the top aims at the lane's mean insertion from its
       views, and the top's 45 crossing registers have branches of their own.
       ``make clock-report`` in ``make signoff`` of 870d538 passed at SS and
       FF (worst crossing 50.3 ps, clk_quarter skew 38.3 ps).
   * - C4
     - The changes above move the margins that were thin (lane setup +6.2 ps,
       top hold +4.0 ps).
     - moderate
     - Each change was judged at placement and global route on both levels
       before routing. The figures before and after are in the run record
       Closure of the open classes after make signoff of 4124fcd.
     - ``slack`` at both levels in ``make signoff`` of c9d83bc, passed (lane
       +19.1 / +4.3 ps, top +38.8 / +5.5 ps), and in ``make signoff`` of
       870d538, passed (lane +23.5 / +5.6 ps, top +55.0 / +5.9 ps)

Change 1 after release 1.1
--------------------------

The plan of the first change after release 1.1 (sideband counts that clear and
saturate, made as an ECO on the released top) was reviewed in the same way
before it was built. The review of release 1.1 itself gave the rows F1 to F3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``SB_DIV`` stores at least 8, so the quickest framing error costs about
       160 clk_quarter cycles, and 0xFFFF takes about 10.5 million cycles (26
       million for dropped frames). No bench run reaches saturation, and a
       mutant that keeps the count wrapping survives.
     - serious
     - Saturation, the clear and the single increment are proved on
       ``rtmr_sb_engine`` alone by k-induction (SymbiYosys, smtbmc with z3),
       and the bench covers the clear, each strobe half and ordinary counting.
     - ``make eco-proof`` passes (induction at depth 1) and
       ``make eco-proof-bad`` fails the proof on a copy of each count that
       wraps, in make signoff of 314fc6e (runs/release-1.2.rst)
   * - E2
     - The plan's first estimate of 250 added cells counted only new gates, but
       the ECO copies each count's whole fan-in cone, so a goal from it fails
       on the first run, and the frozen placement check reports every removed
       cell.
     - moderate
     - The goals on added, removed and moved cells and rerouted nets are
       derived from the cones in the specification (Change 1 after release
       1.1), and the frozen exceptions are generated from the sweep.
     - ``goals`` and ``frozen`` of rtmr_top_eco in make signoff of 314fc6e
       (runs/release-1.2.rst)
   * - E3
     - With the interface change only inside the patch, the interface still
       said read-only and wrapping, and firmware that takes differences modulo
       2^16 sees no new errors once a count holds at 0xFFFF. Views written from
       the released database would not match the ECO's GDS.
     - moderate
     - The interface is edited in place and says which release behaves how,
       with rows in Requests that meet and in the reset table. Every hand-off
       view of the top is written from the ECO's database.
     - the interface (Top registers, Requests that meet, Resets during an
       access) and ``make eco-views`` (hand-off read-back of the ECO database)
       in make signoff of 314fc6e (runs/release-1.2.rst)
   * - E4
     - The new cones sit beside the count registers in the north band among the
       clk_half and clk_quarter trunks, and incremental detailed routing can
       move clock wires while the frozen clock tree check, which keeps cells
       and sinks but not wires, still passes.
     - moderate
     - The per-clock report, flat timing and every own check run on the ECO
       database with the release's targets, and a comparison lists each
       clock net whose wires differ from the released database. Holding the
       clock nets during the route failed three ways (runs/eco-change-1.rst),
       so the wires are compared after the route instead of held.
     - ``make eco-clock-report`` and ``make eco-flat-timing`` in make signoff
       of 314fc6e (runs/release-1.2.rst), and ``make eco-clock-wires`` (0 of
       483 clock nets moved in make signoff of 314fc6e; 1 in the ECO of 47f444d
       on the other layout of release 1.1, runs/release-1.2.rst)
   * - E5
     - A count reads 0x0012, software clears it, and a framing error arrives in
       the cycle that the write reaches the engine. A clear to 0 loses that
       error.
     - minor
     - A clear that meets an increment of the same count leaves 1. The
       interface says that events between a read and the following clear are
       in neither value.
     - ``test=registers`` sweeps a clear across a framing error cycle by cycle,
       and the proof's clear rule
   * - F1
     - Three top-level and two lane-level mutants survived the release 1.1
       runs without a better test.
     - moderate
     - A trigger check on an SLOS whose last bits share a slice with the next
       unit catches the block aligner survivor. The other six can't be reached
       by a short run or change no output at the ports that a bench of the top
       can see, and each is named with its reason in the bench's survivor file.
     - ``mutants`` of rtmr_top_eco in make signoff of 314fc6e (runs/release-1.2.rst)
   * - F2
     - The bench's AXI master drove the ports from a class, which Verilator
       re-evaluates only at the next edge, so a netlist with cells ahead of the
       AXI flops could see a late input.
     - moderate
     - The AXI master's outputs are module-level variables, written by a
       process that the class tasks wake in the same time step.
     - ``bench`` and ``gatesim`` of rtmr_top_eco, every run on the RTL and on
       both netlists, in make signoff of 314fc6e (runs/release-1.2.rst)
   * - F3
     - The hand-off SDC picked one reference pin per clock over all corners,
       and read back it gave -5.6 ps shift-mode hold at FF in release 1.0 where
       sign-off read +5.5 ps.
     - moderate
     - The hand-off has an SDC for each mode and corner, written in a session
       with that corner alone, and a comparison holds the read-back's worst
       setup and hold at each mode and corner to sign-off's within 1 ps, and
       its reference pins to sign-off's.
     - ``make lane-handoff-compare``, ``top-handoff-compare``,
       ``eco-handoff-compare`` and ``handoff-compare-bad`` in make signoff of
       314fc6e (runs/release-1.2.rst)

Release 2.0
-----------

The plan of release 2.0 (a base built from RTL with change 1 in it, a build
that repeats, derived hold margins and spare cells) was reviewed before it was
built, and gave the rows G1 to G4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The mirror pass gave 13,340 or 13,339 mirrored cells from one input, so
       two builds that agree show little: they agree by chance about half the
       time.
     - serious
     - The mirror pass leaves the placement and tree stages of both levels,
       with its cost recorded. Every stage runs at the thread count that the
       Makefile pins. The placement and tree stages of both levels run five
       times each from one saved input through make, in clones at paths of
       different lengths, and two full builds of one commit are compared
       stage by stage.
     - make signoff of 8f69372 with a second build of it (runs/compare-2.0.txt, 35 of 35 the same) and scripts/repeat_stages.sh (runs/repeat-2.0.txt, 25 of 25), runs/release-2.0.rst
   * - G2
     - No flow session timed functional hold at FF on the final extraction, so
       a margin derived from a correlation table would go to repairs that
       never see that case, and a derate of the SRAMs' typical view would
       hide the missing FF view.
     - serious
     - Each level ends with one FF session a mode, functional then shift,
       that repairs hold with the SDCs that sign-off reads before the last
       reroute, and hold in both modes is reported on the final extraction.
       The margin stands above the worst amount by which the flow's slack
       after repair exceeded sign-off's over the worst 200 endpoints. SRAM
       inputs take 12 ps more in both SDCs, an estimate with its basis in the
       specification.
     - ``make hold-table`` and ``hold-table-bad`` in make signoff of 8f69372 (runs/release-2.0.rst); the flat hold miss of 1.2 ps found there is open
   * - G3
     - A plain spare flop fails the scan check's "no DFF left", an unchained
       SDFH fails "every flop on a chain", and a plain flop taken into use can
       never be scanned.
     - serious
     - Spare flops are SDFH with clock, scan enable and scan input tied low.
       The floorplan and scan check counts ``spare_*`` cells apart and holds
       them tied and open, and a used spare joins the nearest chain by metal.
     - ``make check-floorplan FLOORPLAN_STAGE=final`` and ``check-floorplan-bad`` in make signoff of 8f69372, and ``scan-shift``
   * - G4
     - The tags v1.1 and v1.2 each build one of two layouts, and v1.2 still
       holds pending rows written for the other one, so neither layout passes
       at that tag.
     - moderate
     - The README says how to rebuild releases 1.1 and 1.2 from their tags,
       how to tell the two layouts apart from the lane's tree stage log, and
       which commit holds release 1.2's signed-off records.
     - the README's section Earlier releases
