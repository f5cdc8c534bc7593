# Gen2 split of the parser slice (parser_split_props.sv), run through run.sh RTL_DIR OUT_DIR.
# One clock: the properties hold for every slice sequence into the aligner, so the RX gearbox's
# clk_quarter flops may step with clk_core. The split reaches the parser four cycles after the candidate.
[options]
mode prove
depth 8
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top rtmr_direction rtmr_pkg.sv rtmr_rx_gearbox.sv rtmr_block_aligner.sv rtmr_descrambler.sv rtmr_os_parser.sv rtmr_trigger.sv rtmr_reencoder.sv rtmr_rs_syndrome.sv rtmr_tx_gearbox.sv rtmr_direction.sv parser_split_props.sv
prep -top rtmr_direction

[files]
rtmr_pkg.sv $LANE_RTL/rtmr_pkg.sv
rtmr_rx_gearbox.sv $LANE_RTL/rtmr_rx_gearbox.sv
rtmr_block_aligner.sv $LANE_RTL/rtmr_block_aligner.sv
rtmr_descrambler.sv $LANE_RTL/rtmr_descrambler.sv
rtmr_os_parser.sv $LANE_RTL/rtmr_os_parser.sv
rtmr_trigger.sv $LANE_RTL/rtmr_trigger.sv
rtmr_reencoder.sv $LANE_RTL/rtmr_reencoder.sv
rtmr_rs_syndrome.sv $LANE_RTL/rtmr_rs_syndrome.sv
rtmr_tx_gearbox.sv $LANE_RTL/rtmr_tx_gearbox.sv
rtmr_direction.sv $LANE_RTL/rtmr_direction.sv
parser_split_props.sv
