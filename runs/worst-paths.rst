Worst paths of the release run
==============================

The five worst setup paths at SS and hold paths at FF of each level, from the
sign-off runs of ``make signoff`` of c9d83bc (timing/MODE/CORNER/setup.rpt and
hold.rpt of each run), made with ``scripts/worst_paths.py``. The largest step is
the biggest single delay on the data path after the launching clock pin.

rtmr_lane
---------

Setup, functional mode, SS:

.. code-block:: text

   slack ps  group        largest step                       start -> end
       19.1  clk_core     114 ps SDFHx1_ASAP7_75t_SL         u_dn/u_parse/os_content[104]$_DFFE_PP_ -> scan_out[1]
       23.8  clk_core     116 ps SDFHx1_ASAP7_75t_L          u_dn/u_descramble/out_tag[11]$_DFF_P_ -> scan_out[0]
       31.2  clk_core     93 ps SDFHx3_ASAP7_75t_SL          u_regs/mask_q[1][5]$_DFFE_PP_ -> scan_out[6]
       32.2  clk_core     63 ps SDFHx2_ASAP7_75t_SL          u_up/u_parse/content[105]$_DFFE_PP_ -> scan_out[2]
       35.9  clk_core     85 ps SDFHx2_ASAP7_75t_SL          u_regs/value_q[0][169]$_DFFE_PP_ -> scan_out[5]

All five end at a scan output. In functional mode the chains still form paths,
and the SDC gives ``scan_out`` 750 ps of the clk_core cycle outside the lane,
so about 250 ps are left for the flop and the buffers that carry the chain end
to the pin (the largest step is the launching flop's clock-to-output). Next we
would move each chain's last flop next to its port, or give the scan outputs
the budget of shift mode, where they are timed on scan_clk.

Hold, FF (functional, then shift):

.. code-block:: text

   slack ps  group        largest step                       start -> end
        7.4  clk_half     31 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[0][187]$_DFFE_PP_ -> u_regs/mask_q[0][186]$_DFFE_PP_
        7.7  clk_half     33 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[1][205]$_DFFE_PP_ -> u_regs/value_q[1][173]$_DFFE_PP_
        7.8  clk_core     32 ps SDFHx1_ASAP7_75t_L           u_dn/u_tx/pack[52]$_DFFE_PP_ -> u_dn/u_tx/delay_data[125]$_DFF_P_
        8.1  clk_core     29 ps SDFHx1_ASAP7_75t_L           u_dn/u_encode/pipe_data[23]$_DFF_P_ -> u_up/u_parse/pipe_raw[50]$_DFF_P_
        8.1  clk_core     31 ps SDFHx1_ASAP7_75t_L           u_dn/u_align/out_frame_pos[7]$_DFF_P_ -> u_up/u_tx/delay_valid[3]$_SDFF_PN0_
        4.3  scan_clk     17 ps BUFx4_ASAP7_75t_L            scan_in[6] -> u_regs/match_count_q[0][46]$_SDFF_PP0_
        7.4  scan_clk     31 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[0][187]$_DFFE_PP_ -> u_regs/mask_q[0][186]$_DFFE_PP_
        7.7  scan_clk     33 ps SDFHx1_ASAP7_75t_L           u_regs/value_q[1][205]$_DFFE_PP_ -> u_regs/value_q[1][173]$_DFFE_PP_
        7.8  scan_clk     32 ps SDFHx1_ASAP7_75t_L           u_dn/u_tx/pack[52]$_DFFE_PP_ -> u_dn/u_tx/delay_data[125]$_DFF_P_
        8.1  scan_clk     29 ps SDFHx1_ASAP7_75t_L           u_dn/u_encode/pipe_data[23]$_DFF_P_ -> u_up/u_parse/pipe_raw[50]$_DFF_P_

Each functional path is register to register inside the lane, with one
flop's clock-to-output and a short wire, and sits at the flow's 8 ps hold repair
margin less the difference between the flow's extraction and sign-off's. Shift
mode repeats them on scan_clk. Its worst, ``scan_in[6]`` into its chain's first
flop at 4.3 ps, is limited by the port's 0 ps minimum input delay. Next we
would raise the ECO's hold margin on the scan inputs, as the top does for its
functional inputs.

rtmr_top
--------

.. code-block:: text

   slack ps  group        largest step                       start -> end
       38.8  clk_core     106 ps BUFx4f_ASAP7_75t_L          gen_history[3].u_history.hold_data[77]$_DFFE_PP_ -> scan_out[33]
       55.1  clk_core     151 ps SDFHx2_ASAP7_75t_R          gen_engine[1].u_engine.frames_dropped[3]$_SDFFE_PN0P_ -> scan_out[34]
       82.9  clk_core     128 ps SDFHx2_ASAP7_75t_R          gen_engine[2].u_engine.row_data[16]$_DFFE_PP_ -> scan_out[35]
       96.9  clk_core     0 ps                               u_lane2 -> scan_out[16]
       97.7  clk_core     109 ps HB4xp67_ASAP7_75t_R         rst_core_n -> u_reset.core_port$_DFF_P_

Setup, functional mode, SS. Three of the five end at the top's scan outputs,
as in the lane: ``scan_out`` has 750 ps of the clk_core cycle outside the
block, and the chains of the band end up to 250 um from their south-edge ports,
so repeaters across the lanes carry them (the largest step of the first is one
of them). The fourth is lane 2's chain end, which the lane's timing view gives
as one arc. The fifth is ``rst_core_n`` into its first register, slowed by a
hold delay cell that the FF ECO added for shift mode. Next we would end the
band's chains at scan ports nearer to them.

.. code-block:: text

   slack ps  group        largest step                       start -> end
        5.5  clk_half     48 ps SDFHx1_ASAP7_75t_L           gen_history[1].u_history.read_word[7]$_DFFE_PP_ -> gen_history[1].u_history.u_sram.u_macro
        6.9  clk_half     35 ps SDFHx1_ASAP7_75t_L           gen_history[2].u_history.in_data[3]$_DFF_P_ -> gen_history[2].u_history.u_sram.u_macro
        7.8  clk_quarter  33 ps SDFHx1_ASAP7_75t_L           gen_engine[3].u_engine.row_data[43]$_DFFE_PP_ -> gen_engine[2].u_engine.row_data[53]$_DFFE_PP_
        7.9  clk_half     33 ps SDFHx1_ASAP7_75t_L           gen_history[2].u_history.cap_room$_SDFF_PN0_ -> gen_history[2].u_history.hold_data[32]$_DFFE_PP_
        8.0  clk_half     50 ps SDFHx1_ASAP7_75t_L           gen_history[1].u_history.fill[1]$_SDFF_PN0_ -> gen_history[1].u_history.fill[0]$_SDFF_PN0_

Hold, FF, functional mode. Shift mode gives the same five on scan_clk. Two end
at history SRAM inputs, whose view is a typical one that serves every corner,
and the others are short register-to-register paths in the history buffers and
the sideband engines. Each sits near the FF ECO's 8 ps margin. Next we would
give the SRAM inputs a margin of their own, since their view is an estimate.

