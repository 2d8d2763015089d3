// Phasor table in the form the rotator multiplies by.
// We hold C - S and C + S rather than C and S, each as five radix-4 Booth
// digits {negative, two, one}, so the rotator starts at its partial products.
// Only the first quarter turn is tabulated. The other quarters swap the two
// values and negate them, and a Booth value negates by flipping every
// digit's sign (a zero digit with its sign flipped still adds zero).

module acq_phasor_rom (
  input  logic [7:0]  phase,
  // digit j at bits 3j+2:3j
  output logic [14:0] diff_digits,
  output logic [14:0] sum_digits
);

  // Quarter-wave cosine, round(127 cos(2 pi r / 256)) with halves rounded up,
  // for r = 0 to 64 from the left
  localparam logic [519:0] QUARTER = {
    8'd127, 8'd127, 8'd127, 8'd127, 8'd126, 8'd126, 8'd126, 8'd125, 8'd125, 8'd124, 8'd123, 8'd122, 8'd122, 8'd121, 8'd120, 8'd118,
    8'd117, 8'd116, 8'd115, 8'd113, 8'd112, 8'd111, 8'd109, 8'd107, 8'd106, 8'd104, 8'd102, 8'd100, 8'd98,  8'd96,  8'd94,  8'd92,
    8'd90,  8'd88,  8'd85,  8'd83,  8'd81,  8'd78,  8'd76,  8'd73,  8'd71,  8'd68,  8'd65,  8'd63,  8'd60,  8'd57,  8'd54,  8'd51,
    8'd49,  8'd46,  8'd43,  8'd40,  8'd37,  8'd34,  8'd31,  8'd28,  8'd25,  8'd22,  8'd19,  8'd16,  8'd12,  8'd9,   8'd6,   8'd3,
    8'd0
  };

  function automatic logic [9:0] quarter(int r);
    return {2'b00, QUARTER[8*(64-r) +: 8]};
  endfunction

  function automatic logic [14:0] booth(logic [9:0] bits);
    logic [14:0] digits;
    for (int digit = 0; digit < 5; digit++) begin
      logic [2:0] code;
      code = {bits[2*digit+1], bits[2*digit], (digit == 0) ? 1'b0 : bits[2*digit-1]};
      digits[3*digit+2] = code[2];
      digits[3*digit+1] = (code == 3'b011) || (code == 3'b100);
      digits[3*digit] = code[1] ^ code[0];
    end
    return digits;
  endfunction

  // Digits of C - S and C + S over the first quarter, r in bits 30r+29:30r
  function automatic logic [1919:0] build_table();
    logic [1919:0] result;
    for (int r = 0; r < 64; r++) begin
      result[30*r +: 15] = booth(quarter(r) - quarter(64 - r));
      result[30*r+15 +: 15] = booth(quarter(r) + quarter(64 - r));
    end
    return result;
  endfunction

  localparam logic [1919:0] DIGIT_TABLE = build_table();

  logic [1:0]  quadrant;
  logic [29:0] entry;
  logic [14:0] first_diff;
  logic [14:0] first_sum;
  logic        negate_diff;
  logic        negate_sum;

  assign quadrant = phase[7:6];
  assign entry = DIGIT_TABLE[30*phase[5:0] +: 30];
  assign first_diff = entry[14:0];
  assign first_sum = entry[29:15];

  // Quarter turns
  // Quadrant 1 gives (-P, D), 2 gives (-D, -P) and 3 gives (P, -D).
  assign negate_diff = quadrant[1] ^ quadrant[0];
  assign negate_sum = quadrant[1];
  assign diff_digits = (quadrant[0] ? first_sum : first_diff) ^ {5{negate_diff, 2'b00}};
  assign sum_digits = (quadrant[0] ? first_diff : first_sum) ^ {5{negate_sum, 2'b00}};

endmodule
