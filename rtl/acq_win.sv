// Search window of 64 samples, x(o) to x(o+63) for the offset o in search.
// In replay it is filled from snapshot words through a two-word prefetch
// buffer, one sample per shift. In live search it takes every accepted sample
// of the selected stream. The window shifts at the edge that issues an
// offset's last segment, so the next offset can start in the following cycle.

module acq_win (
  input  logic         clk,
  input  logic         rst_n,

  // search commands and fields
  input  logic         cmd_search_start,
  input  logic         cfg_search_live,
  input  logic         cfg_search_src,
  input  logic [12:0]  cfg_search_first,
  input  logic         park_stop,

  // live samples
  input  logic         live_sat_valid,
  input  logic [15:0]  live_sat_sample,
  input  logic [15:0]  live_sat_index,
  input  logic         live_ter_valid,
  input  logic [15:0]  live_ter_sample,
  input  logic [15:0]  live_ter_index,

  // ring replay port
  input  logic [10:0]  ring_base,
  output logic         replay_req,
  output logic [10:0]  replay_addr,
  input  logic         replay_gnt,
  input  logic [63:0]  replay_data,
  input  logic         replay_data_valid,

  // scheduler
  input  logic         win_enable,
  input  logic         win_advance,
  input  logic         win_issue,
  // eight copies of the segment, copy c for samples 2c and 2c+1
  input  logic [15:0]  win_segment,
  input  logic [31:0]  win_chips,
  output logic         win_ready,
  output logic [12:0]  win_offset,
  output logic [287:0] win_turned,
  output logic         win_idle
);

  logic        live;
  logic        source;
  logic [15:0] sample [64];
  logic [6:0]  filled;

  logic        blank;
  logic        pending_valid;
  logic [15:0] pending_sample;
  logic [12:0] pending_index;

  logic [2:0]  in_flight;
  logic [2:0]  keep;
  logic        first_word;
  logic [1:0]  skip;
  logic        head_valid;
  logic [1:0]  head_pointer;
  logic        head_last;
  logic [63:0] head_word;
  logic        next_valid;
  logic [63:0] next_word;

  logic        live_valid;
  logic [15:0] live_sample;
  logic [15:0] live_index;
  logic        live_arrive;
  logic        word_arrive;
  logic        granted;
  logic        available;
  logic [15:0] next_sample;
  logic        shift;
  logic        head_done;
  logic [2:0]  words_held;

  // Sample source
  assign live_valid = source ? live_ter_valid : live_sat_valid;
  assign live_sample = source ? live_ter_sample : live_sat_sample;
  assign live_index = source ? live_ter_index : live_sat_index;
  assign live_arrive = live & win_enable & live_valid & ~blank;
  assign word_arrive = replay_data_valid & in_flight[2] & keep[2];

  assign available = live ? pending_valid : head_valid;
  assign next_sample = live ? pending_sample : head_word[16*head_pointer +: 16];
  assign shift = win_enable & available & ((filled != 7'd64) | ~win_ready | win_advance);
  assign head_done = ~live & shift & head_last;

  // Replay requests
  // A word is requested only while a buffer place is free for it, counting
  // the words still on their way from the ring.
  assign words_held = 3'(head_valid) + 3'(next_valid) + 3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]);
  assign replay_req = ~live & win_enable & ~park_stop & (words_held < 3'd2);
  assign granted = replay_req & replay_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      source <= 1'b0;
      replay_addr <= '0;
      skip <= '0;
      in_flight <= '0;
      keep <= '0;
    end else begin
      in_flight <= {in_flight[1:0], granted};
      if (cmd_search_start) begin
        live <= cfg_search_live;
        source <= cfg_search_src;
        replay_addr <= ring_base + 11'(cfg_search_first[12:2]);
        skip <= cfg_search_first[1:0];
        keep <= '0;
      end else begin
        keep <= {keep[1:0], granted};
        if (granted) begin
          replay_addr <= replay_addr + 11'd1;
        end
      end
    end
  end

  // Prefetch buffer
  // The first word of a replay starts at the sample that SEARCH_FIRST picks in it.
  // head_last flags head_pointer at 3 in a register of its own, so the
  // end-of-word test does not wait behind the pointer's sample select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= 1'b0;
      head_valid <= 1'b0;
      head_pointer <= '0;
      head_last <= 1'b0;
      head_word <= '0;
      next_valid <= 1'b0;
      next_word <= '0;
    end else if (cmd_search_start) begin
      first_word <= 1'b1;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (head_done) begin
      head_pointer <= 2'd0;
      head_last <= 1'b0;
      if (next_valid) begin
        head_word <= next_word;
        next_valid <= word_arrive;
        if (word_arrive) begin
          next_word <= replay_data;
        end
      end else if (word_arrive) begin
        head_word <= replay_data;
      end else begin
        head_valid <= 1'b0;
      end
    end else begin
      if (shift & ~live) begin
        head_pointer <= head_pointer + 2'd1;
        head_last <= (head_pointer == 2'd2);
      end
      if (word_arrive & ~head_valid) begin
        head_valid <= 1'b1;
        head_word <= replay_data;
        head_pointer <= first_word ? skip : 2'd0;
        head_last <= first_word & (skip == 2'd3);
        first_word <= 1'b0;
      end else if (word_arrive) begin
        next_valid <= 1'b1;
        next_word <= replay_data;
      end
    end
  end

  // Live sample waiting for the window
  // A sample that arrives in the cycle after the start was accepted before
  // the start acted, so it is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank <= 1'b0;
      pending_valid <= 1'b0;
      pending_sample <= '0;
      pending_index <= '0;
    end else begin
      blank <= cmd_search_start;
      if (cmd_search_start) begin
        pending_valid <= 1'b0;
      end else if (live_arrive) begin
        pending_valid <= 1'b1;
        pending_sample <= live_sample;
        pending_index <= live_index[12:0];
      end else if (shift) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Window shift, oldest sample in place 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 64; j++) begin
        sample[j] <= '0;
      end
    end else if (shift) begin
      for (int j = 0; j < 63; j++) begin
        sample[j] <= sample[j+1];
      end
      sample[63] <= next_sample;
    end
  end

  // Window state and offset
  // In replay the offset starts 64 below SEARCH_FIRST and counts the shifts.
  // In live search it is the index of the oldest sample, modulo 8192.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      win_ready <= 1'b0;
      win_offset <= '0;
    end else if (cmd_search_start) begin
      filled <= '0;
      win_ready <= 1'b0;
      win_offset <= cfg_search_first - 13'd64;
    end else if (shift) begin
      if (filled != 7'd64) begin
        filled <= filled + 7'd1;
      end
      win_ready <= (filled >= 7'd63);
      win_offset <= live ? pending_index - 13'd63 : win_offset + 13'd1;
    end else if (win_advance) begin
      win_ready <= 1'b0;
    end
  end

  // Segment select for the lanes
  // All lanes take the same segment against the same chips in a search, so
  // the quarter turn is done once here, on samples widened to 9 bits.
  logic [287:0] segment_samples;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [15:0] value;
      value = sample[16*int'(win_segment[2*(k/2) +: 2])+k];
      segment_samples[18*k +: 18] = {value[15], value[15:8], value[7], value[7:0]};
    end
  end

  logic [287:0] segment_turned;

  acq_quarter_turn u_turn (
    .samples (segment_samples),
    .chips   (win_chips),
    .turned  (segment_turned)
  );

  // Registered with the scheduler's issue register, before the shift at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_turned <= '0;
    end else if (win_issue) begin
      win_turned <= segment_turned;
    end
  end

  assign win_idle = ~(|in_flight);

endmodule
