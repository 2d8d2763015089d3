// Peak detector with a 16-entry candidate list, largest key first.
// The four lanes deliver their segment-3 sums in one cycle, at most once per
// four cycles, so a four-place batch register feeds one energy and insert
// path at one result per cycle. The insert is two stages: compare the new key
// with every entry, then shift the smaller ones down by one place. The
// compare looks at the list as the insert ahead of it will leave it, so
// inserts can follow each other in consecutive cycles.

module acq_peak (
  input  logic         clk,
  input  logic         rst_n,

  // commands and fields
  input  logic         cmd_search_start,
  input  logic         cmd_search_stop,
  input  logic         cmd_freeze,
  input  logic [15:0]  cfg_peak_thr,

  // segment-3 sums, lane k at bits 32k+31:32k as {I, Q}
  input  logic         result_valid,
  input  logic [12:0]  result_offset,
  input  logic [1:0]   result_slot,
  input  logic [127:0] result_sums,
  output logic         peak_pending,

  // frozen copy
  input  logic [4:0]   cand_rd_addr,
  input  logic         cand_rd_word,
  output logic [31:0]  cand_rd_data,
  output logic [4:0]   cand_count,
  output logic         irq_freeze_done,

  // park
  output logic         peak_idle
);

  function automatic logic [15:0] magnitude(logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  logic [15:0]  threshold;

  logic [3:0]   batch_mask;
  logic [3:0]   batch_next;
  logic [3:0]   batch_pick;
  logic         batch_any;
  logic [127:0] batch_sums;
  logic [12:0]  batch_offset;
  logic [1:0]   batch_slot;
  logic [1:0]   pick;
  logic [31:0]  picked_sum;

  logic         abs_valid;
  logic [15:0]  abs_i;
  logic [15:0]  abs_q;
  logic [12:0]  abs_offset;
  logic [3:0]   abs_hypothesis;
  logic [15:0]  energy;

  // Candidate entry: {energy, offset, hypothesis}, and its key
  // {energy, ~offset, ~hypothesis} puts the larger energy first, then the
  // smaller offset, then the smaller hypothesis.
  logic         incoming_valid;
  logic [32:0]  incoming;
  logic [32:0]  incoming_key [2];
  logic [15:0]  list_valid;
  logic [32:0]  list [16];
  logic [15:0]  frozen_valid;
  logic [32:0]  frozen [16];
  logic [15:0]  beats;
  logic [15:0]  next_greater;
  logic         beats_inserted;
  logic         insert_valid;
  logic [32:0]  insert_entry;
  logic [32:0]  insert_key;
  logic [15:0]  greater;
  logic [4:0]   count;

  // Batch of four lane results
  // The place to take next is held one-hot in its own register, with a
  // flag for a non-empty batch, so the select starts from flops.
  always_comb begin
    if (cmd_search_start || cmd_search_stop) begin
      batch_next = 4'b0000;
    end else if (result_valid) begin
      batch_next = 4'b1111;
    end else begin
      batch_next = batch_mask & ~batch_pick;
    end
  end

  assign pick = {batch_pick[3] | batch_pick[2], batch_pick[3] | batch_pick[1]};

  always_comb begin
    picked_sum = '0;
    for (int k = 0; k < 4; k++) begin
      picked_sum = picked_sum | (batch_sums[32*k +: 32] & {32{batch_pick[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_mask <= '0;
      batch_pick <= '0;
      batch_any <= 1'b0;
      batch_sums <= '0;
      batch_offset <= '0;
      batch_slot <= '0;
    end else begin
      batch_mask <= batch_next;
      batch_pick <= batch_next & ~(batch_next - 4'd1);
      batch_any <= |batch_next;
      if (result_valid && !cmd_search_start && !cmd_search_stop) begin
        batch_sums <= result_sums;
        batch_offset <= result_offset;
        batch_slot <= result_slot;
      end
    end
  end

  // Magnitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_i <= '0;
      abs_q <= '0;
      abs_offset <= '0;
      abs_hypothesis <= '0;
    end else begin
      abs_valid <= batch_any & ~cmd_search_start & ~cmd_search_stop;
      if (batch_any) begin
        abs_i <= magnitude(picked_sum[31:16]);
        abs_q <= magnitude(picked_sum[15:0]);
        abs_offset <= batch_offset;
        abs_hypothesis <= 4'(3 * pick) + 4'(batch_slot);
      end
    end
  end

  // Energy and threshold
  // E = max + min / 2 of the magnitudes, at most 49,152, so 16 bits hold it.
  assign energy = (abs_i >= abs_q) ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      incoming_valid <= 1'b0;
      incoming <= '0;
    end else begin
      if (cmd_search_start) begin
        threshold <= cfg_peak_thr;
      end
      incoming_valid <= abs_valid & (energy >= threshold) & ~cmd_search_start & ~cmd_search_stop;
      if (abs_valid) begin
        incoming <= {energy, abs_offset, abs_hypothesis};
      end
    end
  end

  // Key copies for the compare
  // The new key meets all 16 places at once, so each half of the list
  // compares against its own kept copy of it, loaded with the candidate.
  for (genvar half = 0; half < 2; half++) begin : g_key_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        incoming_key[half] <= {16'd0, 17'h1FFFF};
      end else if (abs_valid) begin
        incoming_key[half] <= {energy, ~abs_offset, ~abs_hypothesis};
      end
    end
  end

  // Compare
  // The list is sorted and filled from the top, so the entries a key beats
  // form a tail. Where the insert ahead takes place p, place p will hold its
  // key and every place below p will hold the entry now one above it.
  assign beats_inserted = incoming_key[0] > {insert_key[32:17], ~insert_key[16:0]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beats[i] = ~list_valid[i] | (incoming_key[i/8] > {list[i][32:17], ~list[i][16:0]});
    end
    for (int i = 0; i < 16; i++) begin
      if (!greater[i]) begin
        next_greater[i] = beats[i];
      end else if (i == 0 || !greater[i-1]) begin
        next_greater[i] = beats_inserted;
      end else begin
        next_greater[i] = beats[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_entry <= '0;
      greater <= '0;
    end else begin
      insert_valid <= incoming_valid & ~cmd_search_start & ~cmd_search_stop;
      greater <= (incoming_valid & ~cmd_search_start & ~cmd_search_stop) ? next_greater : 16'd0;
      if (incoming_valid) begin
        insert_entry <= incoming;
      end
    end
  end

  // The compare gets its own copy of the entry in flight, placed beside
  // it, because the entry itself fans out to every list place.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_key <= '0;
    end else if (incoming_valid) begin
      insert_key <= incoming;
    end
  end

  // Insert
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      for (int i = 0; i < 16; i++) begin
        list[i] <= '0;
      end
      count <= '0;
    end else if (cmd_search_start) begin
      list_valid <= '0;
      count <= '0;
    end else if (!cmd_search_stop) begin
      for (int i = 0; i < 16; i++) begin
        if (greater[i]) begin
          list_valid[i] <= (i == 0 || !greater[i-1]) ? 1'b1 : list_valid[i-1];
          list[i] <= (i == 0 || !greater[i-1]) ? insert_entry : list[i-1];
        end
      end
      if (greater[15] & ~list_valid[15]) begin
        count <= count + 5'd1;
      end
    end
  end

  // Frozen copy
  // A start in the same cycle acts first, so the copy is then empty.
  logic [15:0] frozen_valid_next;

  assign frozen_valid_next = cmd_freeze ? (cmd_search_start ? 16'd0 : list_valid) : frozen_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_valid <= '0;
      for (int i = 0; i < 16; i++) begin
        frozen[i] <= '0;
      end
      cand_count <= '0;
      irq_freeze_done <= 1'b0;
    end else begin
      irq_freeze_done <= cmd_freeze;
      if (cmd_freeze) begin
        frozen_valid <= frozen_valid_next;
        for (int i = 0; i < 16; i++) begin
          frozen[i] <= list[i];
        end
        cand_count <= cmd_search_start ? 5'd0 : count;
      end
    end
  end

  // Copy read port
  // An empty place or an address past the list reads 0.
  // The address is registered first, because it comes from the APB engine,
  // and we register it decoded, so the entry select starts from flops. Each
  // place's select is qualified by its valid flag as the copy will hold it
  // after this edge, so an empty place adds nothing and the valid flag only
  // sets the word's top bit.
  logic [15:0] read_hit;
  logic        read_word;
  logic [32:0] read_entry;
  logic        read_valid;

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < 16; i++) begin
      read_entry = read_entry | (frozen[i] & {33{read_hit[i]}});
    end
  end

  assign read_valid = |read_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hit <= '0;
      read_word <= 1'b0;
    end else begin
      read_hit <= (cand_rd_addr[4] ? 16'd0 : 16'd1 << cand_rd_addr[3:0]) & frozen_valid_next;
      read_word <= cand_rd_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_rd_data <= '0;
    end else if (read_word) begin
      cand_rd_data <= {19'd0, read_entry[16:4]};
    end else begin
      cand_rd_data <= {read_valid, 11'd0, read_entry[3:0], read_entry[32:17]};
    end
  end

  assign peak_pending = batch_any | abs_valid | incoming_valid | insert_valid;
  assign peak_idle = ~peak_pending & ~irq_freeze_done;

endmodule
