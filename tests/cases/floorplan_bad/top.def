# rtmr_top floorplan with a seeded fault for each floorplan, scan and spare-cell check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtmr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250830 189000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 4645 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3937 STEP 48 LAYER M4 ;
TRACKS X 12 DO 5225 STEP 48 LAYER M5 ;
COMPONENTS 32 ;
    - u_lane0 rtmr_lane + FIXED ( 2000 2160 ) N ;
    - u_lane1 rtmr_lane + FIXED ( 2000 54000 ) N ;
    - u_lane2 rtmr_lane + FIXED ( 2000 94000 ) FS ;
    - u_lane3 rtmr_lane + FIXED ( 2000 134000 ) FS ;
    - u_history0 fakeram_256x128 + FIXED ( 200000 2160 ) N ;
    - u_cache DFFHQNx1_ASAP7_75t_L + PLACED ( 150000 1080 ) N ;
    - u_feed BUFx4_ASAP7_75t_L + PLACED ( 199500 20000 ) N ;
    - u_reader BUFx4_ASAP7_75t_L + PLACED ( 230000 40000 ) N ;
    - u_stage SDFHx1_ASAP7_75t_L + PLACED ( 160000 1080 ) N ;
    - u_rx_sync/sync_first SDFHx1_ASAP7_75t_L + PLACED ( 170000 1080 ) N ;
    - spare_0_tie_flops TIELOx1_ASAP7_75t_L + PLACED ( 100000 1080 ) N ;
    - spare_0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 101000 1080 ) N ;
    - u_bank_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - u_bank_1 SDFHx1_ASAP7_75t_L + PLACED ( 20800 1080 ) N ;
    - u_bank_2 SDFHx1_ASAP7_75t_L + PLACED ( 21600 1080 ) N ;
    - u_bank_3 SDFHx1_ASAP7_75t_L + PLACED ( 22400 1080 ) N ;
    - u_bank_4 SDFHx1_ASAP7_75t_L + PLACED ( 23200 1080 ) N ;
    - u_bank_5 SDFHx1_ASAP7_75t_L + PLACED ( 24000 1080 ) N ;
    - u_bank_6 SDFHx1_ASAP7_75t_L + PLACED ( 24800 1080 ) N ;
    - u_bank_7 SDFHx1_ASAP7_75t_L + PLACED ( 25600 1080 ) N ;
    - u_bank_8 SDFHx1_ASAP7_75t_L + PLACED ( 26400 1080 ) N ;
    - u_bank_9 SDFHx1_ASAP7_75t_L + PLACED ( 27200 1080 ) N ;
    - u_bank_10 SDFHx1_ASAP7_75t_L + PLACED ( 28000 1080 ) N ;
    - u_bank_11 SDFHx1_ASAP7_75t_L + PLACED ( 28800 1080 ) N ;
    - u_bank_12 SDFHx1_ASAP7_75t_L + PLACED ( 29600 1080 ) N ;
    - u_bank_13 SDFHx1_ASAP7_75t_L + PLACED ( 30400 1080 ) N ;
    - u_bank_14 SDFHx1_ASAP7_75t_L + PLACED ( 31200 1080 ) N ;
    - u_bank_15 SDFHx1_ASAP7_75t_L + PLACED ( 32000 1080 ) N ;
    - u_bank_16 SDFHx1_ASAP7_75t_L + PLACED ( 32800 1080 ) N ;
    - u_bank_17 SDFHx1_ASAP7_75t_L + PLACED ( 33600 1080 ) N ;
    - u_bank_18 SDFHx1_ASAP7_75t_L + PLACED ( 34400 1080 ) N ;
    - u_bank_19 SDFHx1_ASAP7_75t_L + PLACED ( 35200 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - us0_rx_data[0] + NET us0_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 250710 12000 ) N ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -20 -120 ) ( 20 120 ) + PLACED ( 100000 120 ) N ;
    - ds0_tx_data[0] + NET ds0_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -120 -16 ) ( 120 16 ) + PLACED ( 250710 20000 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 150000 120 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 152000 120 ) N ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 154000 120 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 156000 120 ) N ;
END PINS
NETS 11 ;
    - us0_rx_data[0] ( PIN us0_rx_data[0] ) ( u_lane0 us_rx_data[0] ) + USE SIGNAL ;
    - axi_rdata[0] ( PIN axi_rdata[0] ) ( u_reader Y ) + USE SIGNAL ;
    - history_write ( u_feed Y ) ( u_history0 wd_in[0] ) + USE SIGNAL ;
    - history_read ( u_history0 rd_out[0] ) ( u_reader A ) + USE SIGNAL ;
    - ds0_tx_data[0] ( PIN ds0_tx_data[0] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_stage SI ) + USE SIGNAL ;
    - stage_q ( u_stage QN ) ( u_rx_sync/sync_first SI ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( u_rx_sync/sync_first QN ) + USE SIGNAL ;
    - clk_a ( PIN clk_a ) ( u_stage CLK ) ( spare_0_flop0 CLK ) + USE SIGNAL ;
    - spare_0_lo_flops ( spare_0_tie_flops L ) ( spare_0_flop0 D ) ( spare_0_flop0 SI ) ( spare_0_flop0 SE ) + USE SIGNAL ;
    - clk_b ( PIN clk_b ) ( u_rx_sync/sync_first CLK ) + USE SIGNAL ;
END NETS
END DESIGN
