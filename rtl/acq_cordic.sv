// Iterative vectoring CORDIC: 8-bit angle of a 21-bit complex value in 13 cycles

module acq_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        start,
  input  logic [20:0] value_i,
  input  logic [20:0] value_q,

  output logic        busy,
  output logic        done,
  output logic [7:0]  phase
);

  // The gain of 1.647 takes a magnitude of at most 2^19 * sqrt(2) to
  // 1.22 * 2^20, so x and y need 22 bits.
  localparam int W = 22;

  logic signed [W-1:0] x;
  logic signed [W-1:0] y;
  logic [15:0]         z;
  logic [3:0]          step;
  logic [3:0]          shift_step [4];

  logic signed [W-1:0] in_i;
  logic signed [W-1:0] in_q;
  logic signed [W-1:0] x_shift;
  logic signed [W-1:0] y_shift;
  logic [15:0]         angle;
  logic [15:0]         z_next;

  assign in_i = W'(signed'(value_i));
  assign in_q = W'(signed'(value_q));
  // Shifts
  // Each half of each shifter has its own copy of the step count, because
  // one count would drive about 180 mux selects. The keep attribute stops
  // synthesis from merging the copies.
  for (genvar copy = 0; copy < 4; copy++) begin : g_step_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_step[copy] <= '0;
      end else if (start) begin
        shift_step[copy] <= '0;
      end else if (busy) begin
        shift_step[copy] <= step + 4'd1;
      end
    end
  end

  always_comb begin
    logic signed [W-1:0] x_low;
    logic signed [W-1:0] x_high;
    logic signed [W-1:0] y_low;
    logic signed [W-1:0] y_high;
    x_low = x >>> shift_step[0];
    x_high = x >>> shift_step[1];
    y_low = y >>> shift_step[2];
    y_high = y >>> shift_step[3];
    x_shift = {x_high[W-1:W/2], x_low[W/2-1:0]};
    y_shift = {y_high[W-1:W/2], y_low[W/2-1:0]};
  end

  // arctangent table, one turn is 65536
  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      default: angle = 16'd5;
    endcase
  end

  assign z_next = y[W-1] ? z - angle : z + angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      phase <= '0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
      end

      // The datapath ignores a clear, which only stops the iteration. The
      // values left behind are never used, because the next start reloads
      // them, and the clear then stays off a wide fan-out.
      if (start) begin
        step <= '0;
        if (in_i < 0) begin
          x <= -in_i;
          y <= -in_q;
          z <= 16'd32768;
        end else begin
          x <= in_i;
          y <= in_q;
          z <= '0;
        end
      end else if (busy) begin
        if (y[W-1]) begin
          x <= x - y_shift;
          y <= y + x_shift;
        end else begin
          x <= x + y_shift;
          y <= y - x_shift;
        end
        z <= z_next;
        step <= step + 4'd1;
        if (step == 4'd11 && !clear) begin
          busy <= 1'b0;
          done <= 1'b1;
          phase <= 8'((z_next + 16'd128) >> 8);
        end
      end
    end
  end

endmodule
