// Root clock gates, one per group, and the park sequence. Parking raises
// park_stop, waits until every group is idle and every strobe output is low,
// and then closes the gates. Leaving park opens them, and one cycle later
// unpark pulses and parked falls. The first bist_en stage is kept here on the
// free-running clock, so that it can hold the ring's gate open through BIST.

module acq_clk (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       scan_mode,

  // park request and unit state
  input  logic       cfg_park,
  input  logic       search_idle,
  input  logic       ring_idle,
  input  logic       gcor_idle,
  input  logic       trk_idle,
  input  logic       sin_idle,
  input  logic [4:0] strobes,

  // single edges for commands while parked
  input  logic       wake_search,
  input  logic       wake_trk,

  // BIST
  input  logic       bist_en,
  input  logic       ring_bist_hold,
  output logic       bist_stage1,

  // gated clocks
  output logic       clk_search,
  output logic       clk_ring,
  output logic       clk_gcor,
  output logic       clk_trk,
  output logic       clk_sin,

  // park state
  output logic       park_stop,
  output logic       parked,
  output logic       unpark,

  // the guard correlator's gate passes the next edge
  output logic       gcor_enable,

  // the gated group had an edge at the start of this cycle
  output logic       tick_search,
  output logic       tick_gcor,
  output logic       tick_trk
);

  typedef enum logic [1:0] {
    RUN,
    STOPPING,
    PARKED,
    OPENING
  } park_state_t;

  park_state_t state;
  logic        gate_open;
  logic        idle_q;
  logic        stopping_q;

  // The idle flags are registered to keep the groups' logic away from the
  // gate enables. A registered flag counts only once park_stop has been up
  // for a full cycle, so that no unit can start new work behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
      stopping_q <= 1'b0;
    end else begin
      idle_q <= search_idle & ring_idle & gcor_idle & trk_idle & sin_idle & ~(|strobes);
      stopping_q <= (state == STOPPING);
    end
  end

  // park sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PARKED;
      gate_open <= 1'b0;
      park_stop <= 1'b1;
      parked <= 1'b1;
      unpark <= 1'b0;
    end else begin
      unpark <= 1'b0;
      case (state)
        RUN: begin
          if (cfg_park) begin
            park_stop <= 1'b1;
            state <= STOPPING;
          end
        end
        STOPPING: begin
          if (idle_q && stopping_q) begin
            gate_open <= 1'b0;
            parked <= 1'b1;
            state <= PARKED;
          end
        end
        PARKED: begin
          if (!cfg_park) begin
            gate_open <= 1'b1;
            state <= OPENING;
          end
        end
        default: begin
          unpark <= 1'b1;
          parked <= 1'b0;
          park_stop <= 1'b0;
          state <= RUN;
        end
      endcase
    end
  end

  // first bist_en stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_stage1 <= 1'b0;
    end else begin
      bist_stage1 <= bist_en;
    end
  end

  // gate enables
  logic enable_search;
  logic enable_ring;
  logic enable_gcor;
  logic enable_trk;
  logic enable_sin;

  assign enable_search = gate_open | wake_search | scan_mode;
  assign enable_ring = gate_open | bist_stage1 | ring_bist_hold | scan_mode;
  assign enable_gcor = gate_open | scan_mode;
  assign gcor_enable = enable_gcor;
  assign enable_trk = gate_open | wake_trk | scan_mode;
  assign enable_sin = gate_open | scan_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_search <= 1'b0;
      tick_gcor <= 1'b0;
      tick_trk <= 1'b0;
    end else begin
      tick_search <= enable_search;
      tick_gcor <= enable_gcor;
      tick_trk <= enable_trk;
    end
  end

  // root gates
  acq_clock_gate u_gate_search (
    .clk     (clk),
    .enable  (enable_search),
    .scan_en (scan_en),
    .gclk    (clk_search)
  );

  acq_clock_gate u_gate_ring (
    .clk     (clk),
    .enable  (enable_ring),
    .scan_en (scan_en),
    .gclk    (clk_ring)
  );

  acq_clock_gate u_gate_gcor (
    .clk     (clk),
    .enable  (enable_gcor),
    .scan_en (scan_en),
    .gclk    (clk_gcor)
  );

  acq_clock_gate u_gate_trk (
    .clk     (clk),
    .enable  (enable_trk),
    .scan_en (scan_en),
    .gclk    (clk_trk)
  );

  acq_clock_gate u_gate_sin (
    .clk     (clk),
    .enable  (enable_sin),
    .scan_en (scan_en),
    .gclk    (clk_sin)
  );

endmodule
