// Clock gate for the equivalence checks, where a gated clock net is the enable of its flops

module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk & (enable | scan_en);

endmodule
