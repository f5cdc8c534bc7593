Worst paths of the closing run
==============================

The five worst setup paths at SS and hold paths at FF of each level, from the
sign-off runs of ``make signoff`` of 870d538 (timing/MODE/CORNER/setup.rpt and
hold.rpt of each run), made with ``scripts/worst_paths.py``. The largest step is
the biggest single delay on the data path after the launching clock pin.

rtmr_lane
---------

Setup, functional mode, SS:

.. code-block:: text

   slack ps  group        largest step                       start -> end
       23.5  clk_core     116 ps SDFHx1_ASAP7_75t_L          u_dn/u_descramble/out_tag[11]$_DFF_P_ -> scan_out[0]
       24.3  clk_core     111 ps SDFHx1_ASAP7_75t_SL         u_dn/u_parse/os_content[104]$_DFFE_PP_ -> scan_out[1]
       30.0  clk_core     63 ps SDFHx2_ASAP7_75t_SL          u_up/u_parse/content[105]$_DFFE_PP_ -> scan_out[2]
       30.6  clk_core     93 ps SDFHx3_ASAP7_75t_SL          u_regs/mask_q[1][5]$_DFFE_PP_ -> scan_out[6]
       36.6  clk_core     85 ps SDFHx2_ASAP7_75t_SL          u_regs/value_q[0][169]$_DFFE_PP_ -> scan_out[5]

All five end at a scan output. In functional mode the chains still form paths,
and the SDC gives ``scan_out`` 750 ps of the clk_core cycle outside the lane,
so about 250 ps are left for the flop and the buffers that carry the chain end
to the pin (the largest step is the launching flop's clock-to-output). Next we
would move each chain's last flop next to its port, or give the scan outputs
the budget of shift mode, where they are timed on scan_clk.

Hold, FF, functional mode, then shift mode:

.. code-block:: text

   slack ps  group        largest step                       start -> end
        7.2  clk_half     30 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[0][187]$_DFFE_PP_ -> u_regs/mask_q[0][186]$_DFFE_PP_
        7.3  clk_half     32 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[1][205]$_DFFE_PP_ -> u_regs/value_q[1][173]$_DFFE_PP_
        7.4  clk_half     31 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[0][172]$_DFFE_PP_ -> u_regs/mask_q[0][237]$_DFFE_PP_
        7.7  clk_core     33 ps SDFHx1_ASAP7_75t_L           u_dn/u_tx/pack[34]$_DFFE_PP_ -> u_dn/u_tx/delay_data[56]$_DFF_P_
        7.8  clk_core     32 ps SDFHx1_ASAP7_75t_L           u_dn/u_tx/pack[52]$_DFFE_PP_ -> u_dn/u_tx/delay_data[125]$_DFF_P_

.. code-block:: text

   slack ps  group        largest step                       start -> end
        5.6  scan_clk     17 ps BUFx4_ASAP7_75t_L            scan_in[6] -> u_regs/match_count_q[0][46]$_SDFF_PP0_
        7.2  scan_clk     30 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[0][187]$_DFFE_PP_ -> u_regs/mask_q[0][186]$_DFFE_PP_
        7.3  scan_clk     32 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[1][205]$_DFFE_PP_ -> u_regs/value_q[1][173]$_DFFE_PP_
        7.4  scan_clk     31 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[0][172]$_DFFE_PP_ -> u_regs/mask_q[0][237]$_DFFE_PP_
        7.7  scan_clk     33 ps SDFHx1_ASAP7_75t_L           u_dn/u_tx/pack[34]$_DFFE_PP_ -> u_dn/u_tx/delay_data[56]$_DFF_P_

Each functional path is register to register inside the lane, with one
flop's clock-to-output and a short wire, and sits at the flow's 8 ps hold repair
margin less the difference between the flow's extraction and sign-off's. Shift
mode repeats them on scan_clk. Its worst, ``scan_in[6]`` into its chain's first
flop at 5.6 ps, is limited by the port's 0 ps minimum input delay. Next we
would raise the ECO's hold margin on the scan inputs, as the top does for its
functional inputs.

rtmr_top
--------

Setup, functional mode, SS:

.. code-block:: text

   slack ps  group        largest step                       start -> end
       55.0  clk_core     103 ps BUFx4f_ASAP7_75t_SL         gen_history[3].u_history.hold_data[77]$_DFFE_PP_ -> scan_out[33]
       78.3  clk_core     115 ps SDFHx3_ASAP7_75t_R          gen_history[0].u_history.read_lane_select[1]$_DFFE_PP_ -> scan_out[32]
       89.2  clk_half     60 ps BUFx4f_ASAP7_75t_L           scan_lockup_7 -> u_regfile.lane_rdata_seen[1][0]$_DFFE_PP_
       90.1  clk_core     109 ps HB4xp67_ASAP7_75t_R         rst_quarter_n -> u_reset.quarter_port$_DFF_P_
       98.7  clk_core     153 ps SDFHx2_ASAP7_75t_R          gen_engine[1].u_engine.frames_dropped[3]$_SDFFE_PN0P_ -> scan_out[34]

Three of the five end at the top's scan outputs, as in the lane: ``scan_out``
has 750 ps of the clk_core cycle outside the block, and the chains of the band
end up to 250 um from their south-edge ports, so repeaters across the lanes
carry them (the largest step of the first is one of them). The second starts at
``gen_history[0].u_history.read_lane_select[1]``, the latest clk_half register
of the top (546 ps nominal at SS in the per-clock report), at the far end of the
band's crossing branch. The third is a scan lockup latch into a register-file
register, and the fourth is ``rst_quarter_n`` into its first register, slowed
by a hold delay cell that the FF ECO added for shift mode. Next we would end the
band's chains at scan ports nearer to them.

Hold, FF, functional mode, then shift mode:

.. code-block:: text

   slack ps  group        largest step                       start -> end
        5.9  clk_half     49 ps SDFHx1_ASAP7_75t_L           gen_history[1].u_history.read_word[7]$_DFFE_PP_ -> gen_history[1].u_history.u_sram.u_macro
        7.2  clk_quarter  33 ps SDFHx1_ASAP7_75t_L           gen_engine[2].u_engine.tx_row_data[2]$_DFFE_PP_ -> gen_engine[3].u_engine.tx_row_data[21]$_DFFE_PP_
        7.7  clk_half     33 ps SDFHx1_ASAP7_75t_L           gen_history[0].u_history.in_data[79]$_DFF_P_ -> gen_history[0].u_history.u_sram.u_macro
        7.8  clk_half     34 ps SDFHx1_ASAP7_75t_L           gen_history[2].u_history.in_data[41]$_DFF_P_ -> gen_history[2].u_history.u_sram.u_macro
        8.0  clk_half     32 ps SDFHx1_ASAP7_75t_L           u_axi.write_address[12]$_DFFE_PP_ -> u_axi.write_address[5]$_DFFE_PP_

.. code-block:: text

   slack ps  group        largest step                       start -> end
        5.9  scan_clk_half 49 ps SDFHx1_ASAP7_75t_L           gen_history[1].u_history.read_word[7]$_DFFE_PP_ -> gen_history[1].u_history.u_sram.u_macro
        7.2  scan_clk_quarter 33 ps SDFHx1_ASAP7_75t_L           gen_engine[2].u_engine.tx_row_data[2]$_DFFE_PP_ -> gen_engine[3].u_engine.tx_row_data[21]$_DFFE_PP_
        7.7  scan_clk_half 33 ps SDFHx1_ASAP7_75t_L           gen_history[0].u_history.in_data[79]$_DFF_P_ -> gen_history[0].u_history.u_sram.u_macro
        7.8  scan_clk_half 34 ps SDFHx1_ASAP7_75t_L           gen_history[2].u_history.in_data[41]$_DFF_P_ -> gen_history[2].u_history.u_sram.u_macro
        8.0  scan_clk_half 32 ps SDFHx1_ASAP7_75t_L           u_axi.write_address[12]$_DFFE_PP_ -> u_axi.write_address[5]$_DFFE_PP_

Three of the five end at history SRAM inputs, whose view is a typical one that
serves every corner, and the others are short register-to-register paths in
the sideband engines and the AXI port. Each sits near the FF ECO's 8 ps margin.
Shift mode gives the same five on the scan clocks. Next we would give the SRAM
inputs a margin of their own, since their view is an estimate.
