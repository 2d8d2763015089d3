// Hypothesis file: 16 entries of {I, Q} in flops, written by the lanes.
// Entries 0 to 11 hold the search accumulators and 12 to 15 the tracking
// results. Every entry has exactly one writing lane, so each read port
// bypasses from that lane's write port only. A lane reads only the entries
// it accumulates into, so its read port selects among its own three.

module acq_hyp (
  input  logic         clk,
  input  logic         rst_n,

  // lane write ports, lane k at field k
  input  logic [3:0]   wr_en,
  input  logic [15:0]  wr_addr,
  input  logic [127:0] wr_data,

  // lane read ports
  input  logic [15:0]  lane_rd_addr,
  output logic [127:0] lane_rd_data,

  // tracking read port, entries 12 to 15
  input  logic [3:0]   trk_rd_addr,
  output logic [31:0]  trk_rd_data,
  output logic [1:0]   trk_written,

  // software read port
  input  logic [3:0]   sw_rd_addr,
  output logic [31:0]  sw_rd_data
);

  // Writing lane of an entry
  function automatic int owner(int entry_index);
    return (entry_index < 12) ? entry_index / 3 : entry_index - 12;
  endfunction

  logic [31:0] entry [16];
  logic [15:0] write_hit;
  logic [31:0] write_value [16];

  // Write select
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      write_hit[e] = wr_en[owner(e)] && (wr_addr[4*owner(e) +: 4] == 4'(e));
      write_value[e] = wr_data[32*owner(e) +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 16; e++) begin
        entry[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (write_hit[e]) begin
          entry[e] <= write_value[e];
        end
      end
    end
  end

  // Lane read ports
  // The write compare uses registered addresses, so only the final bypass
  // mux sits in the accumulate loop.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_read
    logic [3:0]  address;
    logic [31:0] stored;
    logic        bypass;

    assign address = lane_rd_addr[4*lane +: 4];
    assign bypass = wr_en[lane] && (wr_addr[4*lane +: 4] == address);

    always_comb begin
      stored = entry[3*lane];
      if (address == 4'(3 * lane + 1)) begin
        stored = entry[3*lane+1];
      end else if (address == 4'(3 * lane + 2)) begin
        stored = entry[3*lane+2];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_rd_data[32*lane +: 32] <= '0;
      end else begin
        lane_rd_data[32*lane +: 32] <= bypass ? wr_data[32*lane +: 32] : stored;
      end
    end
  end

  // Tracking read port
  // The controller reads a path's entries only after their written flag,
  // and the next write to them is a sample period away, so no bypass is needed.
  logic [3:0] trk_entry;

  assign trk_entry = {2'b11, trk_rd_addr[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_rd_data <= '0;
      trk_written <= '0;
    end else begin
      trk_rd_data <= entry[trk_entry];
      trk_written[0] <= write_hit[12] & write_hit[13];
      trk_written[1] <= write_hit[14] & write_hit[15];
    end
  end

  // Software read port
  // The address is registered first, so the entries it then reads already
  // hold a write made in the address cycle, which is the bypass by another route.
  logic [3:0] sw_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_entry <= '0;
      sw_rd_data <= '0;
    end else begin
      sw_entry <= sw_rd_addr;
      sw_rd_data <= entry[sw_entry];
    end
  end

endmodule
