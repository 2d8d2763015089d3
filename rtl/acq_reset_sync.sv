// Reset synchronizer: asynchronous assertion, release after two edges, pin reset in scan_mode

module acq_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_n_out
);

  logic              stage1;
  logic [COPIES-1:0] stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Second stage, one kept copy per unit
  // Each copy releases its own unit at the same edge, so the recovery
  // paths start beside the unit instead of behind one tree over the block.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_stage2
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2[copy] <= 1'b0;
      end else begin
        stage2[copy] <= stage1;
      end
    end
  end

  assign rst_n_out = scan_mode ? {COPIES{rst_n_in}} : stage2;

endmodule
