// One stream input: pin register, ready pacing, sample counter and live window.
// A sample is taken into the pin register at the edge where valid and ready
// are both 1. At the next edge it enters the 18-sample window with its index
// and live_valid pulses for one cycle.

module acq_sin_stream (
  input  logic         clk,
  input  logic         rst_n,

  // pins
  input  logic         pin_valid,
  input  logic [7:0]   pin_i,
  input  logic [7:0]   pin_q,
  output logic         pin_ready,

  // control
  input  logic         enable,
  input  logic         park_stop,

  // live samples
  output logic         live_valid,
  output logic [1:0]   live_valid_copies,
  output logic [15:0]  live_sample,
  output logic [15:0]  live_index,
  output logic [287:0] window,
  output logic [15:0]  count,

  // park
  output logic         idle
);

  logic        taken;
  logic [3:0]  holdoff;
  logic        held_valid;
  logic [15:0] held_sample;

  assign taken = pin_valid & pin_ready;

  // Ready pacing
  // Ready stays low for the 14 cycles after a transfer, which paces the stream
  // at one sample per 15 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
      pin_ready <= 1'b0;
    end else begin
      if (taken) begin
        holdoff <= 4'd13;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
      pin_ready <= enable & ~park_stop & ~taken & (holdoff == 4'd0);
    end
  end

  // Pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_sample <= '0;
    end else begin
      held_valid <= taken;
      if (taken) begin
        held_sample <= {pin_i, pin_q};
      end
    end
  end

  // Live window, newest sample in the low field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_index <= '0;
      window <= '0;
      count <= '0;
    end else begin
      live_valid <= held_valid;
      if (held_valid) begin
        window <= {window[271:0], held_sample};
        live_index <= count;
        count <= count + 16'd1;
      end
    end
  end

  assign live_sample = window[15:0];

  // Scheduler copies
  // The scheduler's issue decision and its tracking grant each take their
  // own kept copy of live_valid, so that neither waits behind the other's
  // fan-out or behind the long net to the other units.
  for (genvar copy = 0; copy < 2; copy++) begin : g_valid_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live_valid_copies[copy] <= 1'b0;
      end else begin
        live_valid_copies[copy] <= held_valid;
      end
    end
  end

  // The ready flop must be low before the clock stops, or it would stay high in park.
  assign idle = ~held_valid & ~live_valid & ~pin_ready;

endmodule
