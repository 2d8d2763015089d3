// Sixteen-chip correlation as a carry-save tree and a prefix adder, across
// the issue and correlate stages. Every chip conjugate equals (1 - j) times a
// quarter turn u, so samples arrive already turned by their u and we add them
// into Y here. The rotator applies the (1 - j) factor, so the segment sum
// c = (Yi + Yq) + j(Yq - Yi) is never formed on its own. The first two 3:2
// levels run before the issue register, which holds their outputs instead
// of the samples.

module acq_correlator (
  input  logic         clk,
  input  logic         rst_n,

  // issue stage
  input  logic         load,
  // turned sample k at bits 18k+17:18k as {I, Q}, ones' complement where negated
  input  logic [287:0] turned,
  // chip k at bits 2k+1:2k, 1 means -1
  input  logic [31:0]  chips,

  // correlate stage, Y of the segment loaded at the last edge
  output logic [13:0]  sum_i,
  output logic [13:0]  sum_q
);

  typedef logic [13:0] word_t;

  // 3:2 counter on words, carry returned in the upper half
  function automatic logic [27:0] csa(word_t a, word_t b, word_t c, logic inject);
    word_t sum;
    word_t carry;
    sum = a ^ b ^ c;
    carry = {((a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0])), inject};
    return {carry, sum};
  endfunction

  // First level of one component: five 3:2 counters on terms 0 to 14.
  // Terms have inverted sign bits, so they are positive 9-bit values. A
  // negated term lacks its +1, which goes into the free low bit of a carry.
  // Result: five 9-bit sums and five 10-bit carries, then term 15.
  function automatic logic [103:0] first_level(logic [143:0] terms, logic [4:0] negate);
    logic [103:0] result;
    logic [8:0] a;
    logic [8:0] b;
    logic [8:0] c;
    for (int g = 0; g < 5; g++) begin
      a = terms[27*g +: 9];
      b = terms[27*g+9 +: 9];
      c = terms[27*g+18 +: 9];
      result[19*g +: 9] = a ^ b ^ c;
      result[19*g+9 +: 10] = {((a & b) | (a & c) | (b & c)), negate[g]};
    end
    result[103:95] = terms[143:135];
    return result;
  endfunction

  // Second level: three 3:2 counters on the first level's words 0 to 8
  function automatic logic [111:0] second_level(logic [103:0] first, logic [7:5] negate);
    logic [10:0][13:0] level1;
    logic [7:0][13:0]  level2;
    logic [27:0] result;

    for (int g = 0; g < 5; g++) begin
      level1[2*g] = 14'(first[19*g +: 9]);
      level1[2*g+1] = 14'(first[19*g+9 +: 10]);
    end
    level1[10] = 14'(first[103:95]);

    for (int g = 0; g < 3; g++) begin
      result = csa(level1[3*g], level1[3*g+1], level1[3*g+2], negate[5+g]);
      level2[2*g] = result[13:0];
      level2[2*g+1] = result[27:14];
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    return level2;
  endfunction

  // Remaining levels to a carry-save pair. The extra operand holds the last
  // +1 and the -4096 that undoes the inverted sign bits of the 16 terms.
  function automatic logic [27:0] later_levels(logic [111:0] second, logic [15:8] negate);
    logic [7:0][13:0]  level2;
    logic [5:0][13:0]  level3;
    logic [3:0][13:0]  level4;
    logic [2:0][13:0]  level5;
    logic [27:0] result;

    level2 = second;

    for (int g = 0; g < 2; g++) begin
      result = csa(level2[3*g], level2[3*g+1], level2[3*g+2], negate[8+g]);
      level3[2*g] = result[13:0];
      level3[2*g+1] = result[27:14];
    end
    result = csa(level2[6], level2[7], {2'b11, 11'd0, negate[15]}, negate[10]);
    level3[4] = result[13:0];
    level3[5] = result[27:14];

    for (int g = 0; g < 2; g++) begin
      result = csa(level3[3*g], level3[3*g+1], level3[3*g+2], negate[11+g]);
      level4[2*g] = result[13:0];
      level4[2*g+1] = result[27:14];
    end

    result = csa(level4[0], level4[1], level4[2], negate[13]);
    level5[0] = result[13:0];
    level5[1] = result[27:14];
    level5[2] = level4[3];

    return csa(level5[0], level5[1], level5[2], negate[14]);
  endfunction

  logic [143:0] terms_i;
  logic [143:0] terms_q;
  logic [15:0]  negate_i;
  logic [15:0]  negate_q;
  logic [111:0] second_i;
  logic [111:0] second_q;
  logic [15:8]  late_negate_i;
  logic [15:8]  late_negate_q;
  logic [27:0]  pair_i;
  logic [27:0]  pair_q;

  // Terms with inverted sign bits, so they are positive and need no extension
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      negate_i[k] = chips[2*k+1];
      negate_q[k] = chips[2*k];
      terms_i[9*k +: 9] = {~turned[18*k+17], turned[18*k+16 -: 8]};
      terms_q[9*k +: 9] = {~turned[18*k+8], turned[18*k+7 -: 8]};
    end
  end

  // Issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_i <= '0;
      second_q <= '0;
      late_negate_i <= '0;
      late_negate_q <= '0;
    end else if (load) begin
      second_i <= second_level(first_level(terms_i, negate_i[4:0]), negate_i[7:5]);
      second_q <= second_level(first_level(terms_q, negate_q[4:0]), negate_q[7:5]);
      late_negate_i <= negate_i[15:8];
      late_negate_q <= negate_q[15:8];
    end
  end

  assign pair_i = later_levels(second_i, late_negate_i);
  assign pair_q = later_levels(second_q, late_negate_q);

  // Final adders
  acq_prefix_adder #(.WIDTH(14)) u_add_i (
    .a        (pair_i[13:0]),
    .b        (pair_i[27:14]),
    .carry_in (1'b0),
    .sum      (sum_i)
  );

  acq_prefix_adder #(.WIDTH(14)) u_add_q (
    .a        (pair_q[13:0]),
    .b        (pair_q[27:14]),
    .carry_in (1'b0),
    .sum      (sum_q)
  );

endmodule
