// A Gen2 header below a unit start begins at parser slice bit 29 or lower, bound into the aligner and the parser (rtl/ is not edited)

// Aligner: a Gen2 candidate stays inside its 66-bit block, so a slice with header bits below the unit start
// leaves at most 29 bits of the unit before
module aligner_split_props (
  input logic        clk,
  input logic        rst_n,
  input logic        mode,
  input logic [10:0] pos,
  input logic        s2_valid,
  input logic        s2_start,
  input logic [4:0]  s2_start_pos,
  input logic [1:0]  s2_head_low,
  input logic        out_valid,
  input logic        unit_start,
  input logic [4:0]  unit_pos,
  input logic [1:0]  head_before
);
  logic past_valid = 1'b0;
  always_ff @(posedge clk) past_valid <= 1'b1;

  always_comb begin
    if (!past_valid) starts_in_reset: assume (!rst_n);
    if (past_valid && rst_n) begin
      if (!mode)                             gen2_candidate_in_block: assert (pos <= 11'd65);
      if (s2_valid && s2_head_low != 2'd0)   stage_split_below_30:    assert (s2_start && 6'({1'b0, s2_start_pos}) - 6'(s2_head_low) <= 6'd29);
      if (out_valid && head_before != 2'd0)  output_split_below_30:   assert (unit_start && 6'({1'b0, unit_pos}) - 6'(head_before) <= 6'd29);
    end
  end
endmodule

// Parser: a written slice with header bits has its split at bit 29 or below, so above the split the packing
// shift gives every bit that the split keeps in place
module parser_split_props (
  input logic        clk,
  input logic        p1_valid,
  input logic [1:0]  p1_head,
  input logic [5:0]  p1_split,
  input logic [31:0] packed_bits,
  input logic [33:0] data_pad
);
  logic past_valid = 1'b0;
  always_ff @(posedge clk) past_valid <= 1'b1;

  always_comb begin
    if (past_valid && p1_valid && p1_head != 2'd0) written_split_below_30: assert (p1_split <= 6'd29);
    if (past_valid && p1_valid)                    bit_29_either_way:      assert (packed_bits[29] == data_pad[29 + 32'(p1_head)]);
  end
endmodule

bind rtmr_block_aligner aligner_split_props u_split_props (.*);
bind rtmr_os_parser parser_split_props u_split_props (.*);
