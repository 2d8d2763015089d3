// One unique-word lane: issue, correlate, rotate with the entry read beside
// it, and add. At issue we take the search segment, which the window has
// already turned by its chips, or our own tracking operand, turned here. The
// phasor table gives the rotator its Booth digits one stage early. The
// rotated value reaches the add stage in carry-save form, where we complete
// it and load it, or add it with saturation to the lane's entry.

module acq_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // search issue
  input  logic         issue_search,
  input  logic [1:0]   issue_segment,
  input  logic [1:0]   issue_slot,
  input  logic [31:0]  issue_chips,
  input  logic [7:0]   issue_phase,
  input  logic [287:0] search_turned,

  // tracking issue, granted by the scheduler one cycle ahead
  input  logic         track_grant,
  input  logic [287:0] track_samples,
  input  logic [31:0]  track_chips,
  input  logic [7:0]   track_phase,

  // hypothesis file ports
  output logic [3:0]   rd_addr,
  input  logic [31:0]  rd_data,
  output logic         wr_en,
  output logic [3:0]   wr_addr,
  output logic [31:0]  wr_data
);

  localparam logic [3:0] TRACK_ENTRY = 4'(12 + LANE);
  localparam logic [3:0] FIRST_ENTRY = 4'(3 * LANE);

  // Saturating 16-bit add
  function automatic logic [15:0] saturate(logic sign_a, logic sign_b, logic [15:0] sum);
    logic overflow;
    overflow = (sign_a == sign_b) && (sum[15] != sign_a);
    return overflow ? {sign_a, {15{~sign_a}}} : sum;
  endfunction

  // Carry out of two 7-bit fractions, since a + b > 127 exactly when b > 127 - a
  function automatic logic fraction_carry(logic [6:0] a, logic [6:0] b);
    return b > ~a;
  endfunction

  // 3:2 counter, carry in the upper half with its free low bit set to inject
  function automatic logic [31:0] count3(logic [15:0] a, logic [15:0] b, logic [15:0] c, logic inject);
    return {((a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0])), inject, a ^ b ^ c};
  endfunction

  logic [8:0]   track_select;
  logic         issue_track;
  logic         issue_valid;
  logic [31:0]  issue_chip_set;
  logic [287:0] track_turned;
  logic [287:0] issue_turned;

  logic         correlate_valid;
  logic         correlate_load;
  logic [3:0]   correlate_entry;
  logic [7:0]   correlate_phase;
  logic [13:0]  correlate_sum_i;
  logic [13:0]  correlate_sum_q;
  logic [14:0]  correlate_diff_digits;
  logic [14:0]  correlate_sum_digits;

  logic         rotate_valid;
  logic         rotate_load;
  logic [3:0]   rotate_entry;
  logic [13:0]  rotate_y_i;
  logic [13:0]  rotate_y_q;
  logic [14:0]  rotate_diff_digits;
  logic [14:0]  rotate_sum_digits;
  logic [14:0]  rotate_diff_digits_q;
  logic [14:0]  rotate_sum_digits_q;
  logic [22:0]  rotate_sum_i;
  logic [22:0]  rotate_carry_i;
  logic [22:0]  rotate_sum_q;
  logic [22:0]  rotate_carry_q;

  logic         add_valid;
  logic         add_load;
  logic [3:0]   add_entry;
  logic [22:0]  add_sum_i;
  logic [22:0]  add_carry_i;
  logic [22:0]  add_sum_q;
  logic [22:0]  add_carry_q;
  logic         fraction_i;
  logic         fraction_q;
  logic [15:0]  rotated_i;
  logic [15:0]  rotated_q;
  logic [31:0]  merged_i;
  logic [31:0]  merged_q;
  logic [15:0]  total_i;
  logic [15:0]  total_q;

  // Issue select
  // The tracking operand is turned ahead of the select, so the late select
  // from the scheduler passes only one mux before the issue register.
  acq_quarter_turn u_turn (
    .samples (track_samples),
    .chips   (track_chips),
    .turned  (track_turned)
  );

  // Select copies
  // The tracking select drives a mux on every operand bit, so the issue
  // register keeps one copy of it per two samples and one for the control
  // fields. The keep attribute stops synthesis from merging the copies.
  for (genvar copy = 0; copy < 9; copy++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        track_select[copy] <= 1'b0;
      end else begin
        track_select[copy] <= track_grant;
      end
    end
  end

  assign issue_track = track_select[8];
  assign issue_valid = issue_search | issue_track;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      issue_chip_set[2*k +: 2] = track_select[k/2] ? track_chips[2*k +: 2] : issue_chips[2*k +: 2];
      issue_turned[18*k +: 18] = track_select[k/2] ? track_turned[18*k +: 18] : search_turned[18*k +: 18];
    end
  end

  // Issue register
  // The operands themselves are held in the correlator, after its first two 3:2 levels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate_valid <= 1'b0;
      correlate_load <= 1'b0;
      correlate_entry <= '0;
      correlate_phase <= '0;
    end else begin
      correlate_valid <= issue_valid;
      if (issue_valid) begin
        correlate_load <= issue_track | (issue_segment == 2'd0);
        correlate_entry <= issue_track ? TRACK_ENTRY : FIRST_ENTRY + 4'(issue_slot);
        correlate_phase <= issue_track ? track_phase : issue_phase;
      end
    end
  end

  // Correlate
  acq_correlator u_correlator (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (issue_valid),
    .turned (issue_turned),
    .chips  (issue_chip_set),
    .sum_i  (correlate_sum_i),
    .sum_q  (correlate_sum_q)
  );

  acq_phasor_rom u_phasor (
    .phase       (correlate_phase),
    .diff_digits (correlate_diff_digits),
    .sum_digits  (correlate_sum_digits)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_load <= 1'b0;
      rotate_entry <= '0;
      rotate_y_i <= '0;
      rotate_y_q <= '0;
      rotate_diff_digits <= '0;
      rotate_sum_digits <= '0;
    end else begin
      rotate_valid <= correlate_valid;
      if (correlate_valid) begin
        rotate_load <= correlate_load;
        rotate_entry <= correlate_entry;
        rotate_y_i <= correlate_sum_i;
        rotate_y_q <= correlate_sum_q;
        rotate_diff_digits <= correlate_diff_digits;
        rotate_sum_digits <= correlate_sum_digits;
      end
    end
  end

  // Digit copies for the Q output
  // Every digit selects a partial product row in both outputs' trees, so
  // the Q tree takes its own kept copy of the digits.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_diff_digits_q <= '0;
      rotate_sum_digits_q <= '0;
    end else if (correlate_valid) begin
      rotate_diff_digits_q <= correlate_diff_digits;
      rotate_sum_digits_q <= correlate_sum_digits;
    end
  end

  // Rotate, with the entry read beside it
  acq_rotator u_rotator (
    .sum_i              (rotate_y_i),
    .sum_q              (rotate_y_q),
    .diff_digits        (rotate_diff_digits),
    .sum_digits         (rotate_sum_digits),
    .diff_digits_q      (rotate_diff_digits_q),
    .sum_digits_q       (rotate_sum_digits_q),
    .rotated_i_sum      (rotate_sum_i),
    .rotated_i_carry    (rotate_carry_i),
    .rotated_q_sum      (rotate_sum_q),
    .rotated_q_carry    (rotate_carry_q)
  );

  assign rd_addr = rotate_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_load <= 1'b0;
      add_entry <= '0;
      add_sum_i <= '0;
      add_carry_i <= '0;
      add_sum_q <= '0;
      add_carry_q <= '0;
    end else begin
      add_valid <= rotate_valid;
      if (rotate_valid) begin
        add_load <= rotate_load;
        add_entry <= rotate_entry;
        add_sum_i <= rotate_sum_i;
        add_carry_i <= rotate_carry_i;
        add_sum_q <= rotate_sum_q;
        add_carry_q <= rotate_carry_q;
      end
    end
  end

  // Rotated value, for a load and for the saturation sign
  // The rounding shift drops bits 6:0, so only their carry is kept.
  assign fraction_i = fraction_carry(add_sum_i[6:0], add_carry_i[6:0]);
  assign fraction_q = fraction_carry(add_sum_q[6:0], add_carry_q[6:0]);

  acq_prefix_adder #(.WIDTH(16)) u_rotated_i (
    .a        (add_sum_i[22:7]),
    .b        (add_carry_i[22:7]),
    .carry_in (fraction_i),
    .sum      (rotated_i)
  );

  acq_prefix_adder #(.WIDTH(16)) u_rotated_q (
    .a        (add_sum_q[22:7]),
    .b        (add_carry_q[22:7]),
    .carry_in (fraction_q),
    .sum      (rotated_q)
  );

  // Accumulate
  // This is the one-cycle loop: read register, 3:2 counter, adder, saturation,
  // and the bypass in the hypothesis file back into the read register. The
  // counter takes the rotated value in carry-save form, which keeps the adder
  // above out of the loop.
  assign merged_i = count3(rd_data[31:16], add_sum_i[22:7], add_carry_i[22:7], fraction_i);
  assign merged_q = count3(rd_data[15:0], add_sum_q[22:7], add_carry_q[22:7], fraction_q);

  acq_prefix_adder #(.WIDTH(16)) u_total_i (
    .a        (merged_i[15:0]),
    .b        (merged_i[31:16]),
    .carry_in (1'b0),
    .sum      (total_i)
  );

  acq_prefix_adder #(.WIDTH(16)) u_total_q (
    .a        (merged_q[15:0]),
    .b        (merged_q[31:16]),
    .carry_in (1'b0),
    .sum      (total_q)
  );

  assign wr_en = add_valid;
  assign wr_addr = add_entry;
  assign wr_data[31:16] = add_load ? rotated_i : saturate(rd_data[31], rotated_i[15], total_i);
  assign wr_data[15:0] = add_load ? rotated_q : saturate(rd_data[15], rotated_q[15], total_q);

endmodule
