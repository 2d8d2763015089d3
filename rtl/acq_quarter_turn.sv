// Quarter turn of 16 samples by their chips, ahead of the correlator.
// Chip (+1,+1) keeps x, (+1,-1) gives j x, (-1,+1) gives -j x and (-1,-1)
// gives -x. A negated part is left in ones' complement, and the correlator
// adds its missing +1.

module acq_quarter_turn (
  // sample k at bits 18k+17:18k as {I, Q}, 9 bits each
  input  logic [287:0] samples,
  // chip k at bits 2k+1:2k, 1 means -1
  input  logic [31:0]  chips,
  output logic [287:0] turned
);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [8:0] sample_i;
      logic [8:0] sample_q;
      logic       swap;
      sample_i = samples[18*k+17 -: 9];
      sample_q = samples[18*k+8 -: 9];
      swap = chips[2*k] ^ chips[2*k+1];
      turned[18*k+17 -: 9] = (swap ? sample_q : sample_i) ^ {9{chips[2*k+1]}};
      turned[18*k+8 -: 9] = (swap ? sample_i : sample_q) ^ {9{chips[2*k]}};
    end
  end

endmodule
