// Rotation of a segment sum by the conjugate phasor, rounded half up.
// The segment sum arrives as Y with c = (1 - j) Y, and the phasor as the
// Booth digits of D = C - S and P = C + S, which gives ri = Yi D + Yq P and
// rq = Yq D - Yi P before the rounding shift. All ten partial products of
// one output meet in one carry-save tree. We hand the carry-save pair on,
// and the lane's add stage does the final add and drops the seven fraction
// bits, because this stage has no time left for it.

module acq_rotator (
  input  logic [13:0] sum_i,
  input  logic [13:0] sum_q,
  // Booth digits of C - S and C + S, and a copy of each for the Q output
  input  logic [14:0] diff_digits,
  input  logic [14:0] sum_digits,
  input  logic [14:0] diff_digits_q,
  input  logic [14:0] sum_digits_q,
  // 128 times the rotated value plus 64, as sum + carry modulo 2^23
  output logic [22:0] rotated_i_sum,
  output logic [22:0] rotated_i_carry,
  output logic [22:0] rotated_q_sum,
  output logic [22:0] rotated_q_carry
);

  typedef logic [22:0] word_t;

  // 3:2 counter on words, carry returned in the upper half
  function automatic logic [45:0] csa(word_t a, word_t b, word_t c);
    word_t sum;
    word_t carry;
    sum = a ^ b ^ c;
    carry = {((a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0])), 1'b0};
    return {carry, sum};
  endfunction

  // Negative digit of a coefficient, flipped for the negated coefficient
  function automatic logic negative(logic [14:0] digits, int digit, logic flip);
    return digits[3*digit+2] ^ flip;
  endfunction

  // Partial product rows of one coefficient.
  // A row is the digit times the value in ones' complement with its sign bit
  // inverted, so it is positive and needs no extension (the constant row
  // takes back the 2^14 this adds). The +1 of a negative row rides in the
  // empty low bits of the next row, and that of the last row goes to the
  // constant row.
  function automatic word_t partial(logic [13:0] value, logic [14:0] digits, int digit, logic flip);
    logic [14:0] magnitude;
    word_t row;
    magnitude = digits[3*digit] ? {value[13], value} : digits[3*digit+1] ? {value, 1'b0} : 15'd0;
    magnitude = magnitude ^ {15{negative(digits, digit, flip)}};
    row = 23'({~magnitude[14], magnitude[13:0]}) << (2 * digit);
    if (digit > 0) begin
      row[2*digit-2] = negative(digits, digit - 1, flip);
    end
    return row;
  endfunction

  // Eleven operands to a carry-save pair
  function automatic logic [45:0] reduce(logic [10:0][22:0] operand);
    logic [7:0][22:0] level1;
    logic [5:0][22:0] level2;
    logic [3:0][22:0] level3;
    logic [2:0][22:0] level4;
    logic [45:0] result;
    for (int g = 0; g < 3; g++) begin
      result = csa(operand[3*g], operand[3*g+1], operand[3*g+2]);
      level1[2*g] = result[22:0];
      level1[2*g+1] = result[45:23];
    end
    level1[6] = operand[9];
    level1[7] = operand[10];
    for (int g = 0; g < 2; g++) begin
      result = csa(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g] = result[22:0];
      level2[2*g+1] = result[45:23];
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      result = csa(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g] = result[22:0];
      level3[2*g+1] = result[45:23];
    end
    result = csa(level3[0], level3[1], level3[2]);
    level4[0] = result[22:0];
    level4[1] = result[45:23];
    level4[2] = level3[3];
    return csa(level4[0], level4[1], level4[2]);
  endfunction

  // Rounding +64 less the ten sign offsets of 2^14 at their weights,
  // 64 - 2^15 * 341 modulo 2^23
  localparam word_t OFFSET = 23'h558040;

  // Constant row with the +1 of both last rows at bit 8 (bits 9:8 of OFFSET are clear)
  function automatic word_t constant_row(logic last_a, logic last_b);
    word_t row;
    row = OFFSET;
    row[8] = last_a ^ last_b;
    row[9] = last_a & last_b;
    return row;
  endfunction

  logic [10:0][22:0] operand_i;
  logic [10:0][22:0] operand_q;
  logic [45:0] pair_i;
  logic [45:0] pair_q;

  // Partial products
  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      operand_i[digit] = partial(sum_i, diff_digits, digit, 1'b0);
      operand_i[5+digit] = partial(sum_q, sum_digits, digit, 1'b0);
      operand_q[digit] = partial(sum_q, diff_digits_q, digit, 1'b0);
      operand_q[5+digit] = partial(sum_i, sum_digits_q, digit, 1'b1);
    end
    operand_i[10] = constant_row(negative(diff_digits, 4, 1'b0), negative(sum_digits, 4, 1'b0));
    operand_q[10] = constant_row(negative(diff_digits_q, 4, 1'b0), negative(sum_digits_q, 4, 1'b1));
  end

  assign pair_i = reduce(operand_i);
  assign pair_q = reduce(operand_q);

  assign rotated_i_sum = pair_i[22:0];
  assign rotated_i_carry = pair_i[45:23];
  assign rotated_q_sum = pair_q[22:0];
  assign rotated_q_carry = pair_q[45:23];

endmodule
