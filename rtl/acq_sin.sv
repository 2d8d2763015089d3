// Stream inputs, one acq_sin_stream per stream

module acq_sin (
  input  logic         clk,
  input  logic         rst_n,

  // satellite pins
  input  logic         sat_valid,
  input  logic [7:0]   sat_i,
  input  logic [7:0]   sat_q,
  output logic         sat_ready,

  // terrestrial pins
  input  logic         ter_valid,
  input  logic [7:0]   ter_i,
  input  logic [7:0]   ter_q,
  output logic         ter_ready,

  // control
  input  logic         cfg_sat_en,
  input  logic         cfg_ter_en,
  input  logic         park_stop,

  // satellite live samples
  output logic         live_sat_valid,
  output logic [1:0]   live_sat_copies,
  output logic [15:0]  live_sat_sample,
  output logic [15:0]  live_sat_index,
  output logic [287:0] sat_window,
  output logic [15:0]  sat_count,

  // terrestrial live samples
  output logic         live_ter_valid,
  output logic [1:0]   live_ter_copies,
  output logic [15:0]  live_ter_sample,
  output logic [15:0]  live_ter_index,
  output logic [287:0] ter_window,
  output logic [15:0]  ter_count,

  // park
  output logic         sin_idle
);

  logic sat_idle;
  logic ter_idle;

  acq_sin_stream u_sat (
    .clk           (clk),
    .rst_n         (rst_n),
    .pin_valid     (sat_valid),
    .pin_i         (sat_i),
    .pin_q         (sat_q),
    .pin_ready     (sat_ready),
    .enable        (cfg_sat_en),
    .park_stop     (park_stop),
    .live_valid    (live_sat_valid),
    .live_valid_copies (live_sat_copies),
    .live_sample   (live_sat_sample),
    .live_index    (live_sat_index),
    .window        (sat_window),
    .count         (sat_count),
    .idle          (sat_idle)
  );

  acq_sin_stream u_ter (
    .clk           (clk),
    .rst_n         (rst_n),
    .pin_valid     (ter_valid),
    .pin_i         (ter_i),
    .pin_q         (ter_q),
    .pin_ready     (ter_ready),
    .enable        (cfg_ter_en),
    .park_stop     (park_stop),
    .live_valid    (live_ter_valid),
    .live_valid_copies (live_ter_copies),
    .live_sample   (live_ter_sample),
    .live_index    (live_ter_index),
    .window        (ter_window),
    .count         (ter_count),
    .idle          (ter_idle)
  );

  assign sin_idle = sat_idle & ter_idle;

endmodule
