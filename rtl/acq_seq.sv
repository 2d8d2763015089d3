// Search scheduler. Lane k takes hypotheses 3k to 3k+2 of every offset, with
// the four segments of a hypothesis in consecutive cycles, so all lanes step
// through the same position (slot, segment) and an offset takes 12 cycles.
// A tracking request is issued before a segment 0, or at once when no offset
// is in progress, and holds all four lanes for that cycle.

module acq_seq (
  input  logic         clk,
  input  logic         rst_n,

  // commands and fields
  input  logic         cmd_search_start,
  input  logic         cmd_search_stop,
  input  logic [13:0]  cfg_search_count,
  input  logic [127:0] cfg_uw,
  input  logic [95:0]  cfg_hyp_step,
  input  logic         park_stop,

  // window
  input  logic         win_ready,
  input  logic [12:0]  win_offset,
  input  logic         win_idle,
  output logic         win_enable,
  output logic         win_advance,
  output logic         win_issue,
  output logic [15:0]  win_segment,
  output logic [31:0]  win_chips,

  // tracking requests, raised by each accepted sample of a tracked path,
  // from two copies of each stream's live_valid
  input  logic [1:0]   live_sat_copies,
  input  logic [1:0]   live_ter_copies,
  input  logic         cfg_trk_sat_en,
  input  logic         cfg_trk_ter_en,
  output logic         trk_ack_sat,
  output logic         trk_ack_ter,

  // lane issue
  output logic         issue_search,
  output logic [1:0]   issue_segment,
  output logic [1:0]   issue_slot,
  output logic [31:0]  issue_chips,
  output logic [31:0]  issue_phase,

  // results to the peak detector
  output logic         result_valid,
  output logic [12:0]  result_offset,
  output logic [1:0]   result_slot,
  input  logic         peak_pending,

  // status
  output logic         search_busy,
  output logic [23:0]  search_cycles,
  output logic [13:0]  search_done_count,
  output logic         irq_search_done,

  // park
  output logic         seq_idle,
  output logic         lanes_idle
);

  logic [127:0] unique_word;
  logic [95:0]  steps;
  logic [13:0]  remaining;
  logic         in_offset;
  logic [1:0]   slot;
  logic [1:0]   segment;
  logic         counting;
  logic         started;
  logic [31:0]  segment_chips;
  logic [31:0]  following_chips;
  logic [1:0]   segment_next;
  logic         hypothesis_next;
  logic         enable_next;

  logic [1:0]   raise_sat;
  logic [1:0]   raise_ter;
  logic [1:0]   pending_sat;
  logic [1:0]   pending_ter;
  logic [1:0]   request_sat;
  logic [1:0]   request_ter;
  logic [1:0]   grant_sat;
  logic [1:0]   grant_ter;
  logic [1:0]   in_hypothesis;
  logic         track_go;
  logic         offset_go;
  logic         search_go;
  logic         issue_load;
  logic         last_segment;
  logic         offsets_left;
  logic         last_issue;
  logic         finished;

  // Lane pipeline shadow, one place per stage after the decision (issue,
  // correlate, rotate, add) and one more for the cycle after a tracking write
  logic [3:0]   stage_busy;
  logic [3:0]   stage_result;
  logic [12:0]  stage_offset [4];
  logic [1:0]   stage_slot [4];
  logic [4:0]   stage_track;
  logic [31:0]  phase_next;

  // Tracking requests
  // We keep our own copy of the tracking controller's pending flags and
  // raise requests straight from the live samples, so the decision does
  // not wait for a round trip through the controller. Requests and grants
  // are formed twice, copy 0 for the issue decision and copy 1 for the
  // grant to the lanes and the controller, each from its own kept flops,
  // so that the decision does not sit behind the grant's fan-out.
  assign raise_sat = live_sat_copies & {2{cfg_trk_sat_en}};
  assign raise_ter = live_ter_copies & {2{cfg_trk_ter_en}};
  assign request_sat = raise_sat | pending_sat;
  assign request_ter = raise_ter | pending_ter;
  assign grant_sat = request_sat & ~in_hypothesis;
  assign grant_ter = request_ter & ~in_hypothesis;

  for (genvar copy = 0; copy < 2; copy++) begin : g_request_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_sat[copy] <= 1'b0;
        pending_ter[copy] <= 1'b0;
        in_hypothesis[copy] <= 1'b0;
      end else begin
        if (grant_sat[copy]) begin
          pending_sat[copy] <= 1'b0;
        end else if (raise_sat[copy]) begin
          pending_sat[copy] <= 1'b1;
        end
        if (grant_ter[copy]) begin
          pending_ter[copy] <= 1'b0;
        end else if (raise_ter[copy]) begin
          pending_ter[copy] <= 1'b1;
        end
        in_hypothesis[copy] <= hypothesis_next;
      end
    end
  end

  assign trk_ack_sat = grant_sat[1];
  assign trk_ack_ter = grant_ter[1];

  // Issue decision
  assign track_go = grant_sat[0] | grant_ter[0];
  assign offset_go = search_busy & ~in_offset & offsets_left & win_ready & ~park_stop;
  assign search_go = ~track_go & (in_offset | offset_go);
  assign issue_load = in_offset | offset_go;

  // Phase of segment s is s times the hypothesis step, modulo one turn
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] step;
      step = steps[8*(3*lane+int'(slot)) +: 8];
      case (segment)
        2'd0:    phase_next[8*lane +: 8] = 8'd0;
        2'd1:    phase_next[8*lane +: 8] = step;
        2'd2:    phase_next[8*lane +: 8] = {step[6:0], 1'b0};
        default: phase_next[8*lane +: 8] = step + {step[6:0], 1'b0};
      endcase
    end
  end

  // Issue register
  // The decision is registered before it reaches the lanes, because the
  // segment select and the tracking request fan out across all four lanes.
  // The tracking grant is registered in each lane, in copies beside the
  // operand muxes. The window registers its turned segment at the same
  // edge, and the tracking operands stay stable for that extra cycle.
  // The fields and the turned segment load on issue_load, which leaves the
  // tracking request out of their enables. A tracking cycle then loads them
  // one cycle early with the values of the search issue that follows,
  // because the position does not move in that cycle, and the lanes read
  // them only behind issue_search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_search <= 1'b0;
      issue_segment <= '0;
      issue_slot <= '0;
      issue_chips <= '0;
      issue_phase <= '0;
    end else begin
      issue_search <= search_go;
      if (issue_load) begin
        issue_segment <= segment;
        issue_slot <= slot;
        issue_chips <= segment_chips;
        issue_phase <= phase_next;
      end
    end
  end

  // Window control
  // The window shifts at the edge that issues an offset's last segment. The
  // last segment is always issued in the cycle its flag is set, because the
  // flag implies in_offset and a hypothesis in progress, which holds off
  // tracking, so win_advance is the flag itself. The enable is a register
  // loaded with its next value, since it gates the window's ring requests.
  assign win_advance = last_segment;
  assign win_issue = issue_load;
  assign win_chips = segment_chips;

  always_comb begin
    if (cmd_search_start) begin
      enable_next = (cfg_search_count != 14'd0);
    end else if (cmd_search_stop) begin
      enable_next = 1'b0;
    end else if (search_go) begin
      enable_next = search_busy & ((offset_go ? (remaining != 14'd1) : offsets_left) | ~last_segment);
    end else begin
      enable_next = search_busy & (offsets_left | in_offset);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_enable <= 1'b0;
    end else begin
      win_enable <= enable_next;
    end
  end

  // Segment copies for the window
  // The window's segment select drives a mux on every operand bit, so it
  // gets eight copies of the segment, one per two samples. The keep
  // attribute stops synthesis from merging them back into one flop.
  for (genvar copy = 0; copy < 8; copy++) begin : g_segment_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_segment[2*copy +: 2] <= '0;
      end else begin
        win_segment[2*copy +: 2] <= segment_next;
      end
    end
  end

  // Search position
  // The chips of the current segment, a flag for a hypothesis in progress, the
  // last-segment flag and the test for offsets left are kept in registers
  // of their own, loaded with the position's next value, so the issue
  // decision and the window's quarter turn start from flops. A tracking
  // cycle waits while a hypothesis is in progress, that is inside an
  // offset and after its segment 0. The chips of the following segment
  // are held beside the current ones, so an issue only moves them across.
  // A stop leaves the chips alone, because nothing issues again before a
  // start reloads them.
  always_comb begin
    segment_next = segment;
    hypothesis_next = in_hypothesis[0];
    if (cmd_search_start || cmd_search_stop) begin
      segment_next = '0;
      hypothesis_next = 1'b0;
    end else if (search_go) begin
      segment_next = segment + 2'd1;
      hypothesis_next = (segment != 2'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unique_word <= '0;
      steps <= '0;
      remaining <= '0;
      in_offset <= 1'b0;
      slot <= '0;
      segment <= '0;
      segment_chips <= '0;
      following_chips <= '0;
      last_segment <= 1'b0;
      offsets_left <= 1'b0;
    end else if (cmd_search_start) begin
      unique_word <= cfg_uw;
      steps <= cfg_hyp_step;
      remaining <= cfg_search_count;
      in_offset <= 1'b0;
      slot <= '0;
      segment <= '0;
      segment_chips <= cfg_uw[31:0];
      following_chips <= cfg_uw[63:32];
      last_segment <= 1'b0;
      offsets_left <= (cfg_search_count != 14'd0);
    end else if (cmd_search_stop) begin
      remaining <= '0;
      in_offset <= 1'b0;
      slot <= '0;
      segment <= '0;
      last_segment <= 1'b0;
      offsets_left <= 1'b0;
    end else if (search_go) begin
      if (offset_go) begin
        remaining <= remaining - 14'd1;
        offsets_left <= (remaining != 14'd1);
      end
      last_segment <= (slot == 2'd2) & (segment == 2'd2);
      in_offset <= ~last_segment;
      segment <= segment + 2'd1;
      segment_chips <= following_chips;
      following_chips <= unique_word[32*int'(2'(segment + 2'd2)) +: 32];
      if (segment == 2'd3) begin
        slot <= last_segment ? 2'd0 : slot + 2'd1;
      end
    end
  end

  // Status
  // The search ends once its last result has left the lanes and the peak
  // detector. A start with no offsets ends at its own edge instead, because
  // in park a command gives the search clock that one edge only.
  assign finished = search_busy & ~in_offset & ~offsets_left & ~(|stage_result) & ~peak_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy <= 1'b0;
      irq_search_done <= 1'b0;
      search_done_count <= '0;
    end else begin
      irq_search_done <= 1'b0;
      if (cmd_search_start) begin
        search_busy <= (cfg_search_count != 14'd0);
        irq_search_done <= (cfg_search_count == 14'd0);
        search_done_count <= '0;
      end else if (cmd_search_stop) begin
        search_busy <= 1'b0;
      end else begin
        if (last_segment) begin
          search_done_count <= search_done_count + 14'd1;
        end
        if (finished) begin
          search_busy <= 1'b0;
          irq_search_done <= 1'b1;
        end
      end
    end
  end

  // Cycle counter, from the first issued segment to the last, both included
  assign last_issue = last_segment & ~offsets_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_cycles <= '0;
      counting <= 1'b0;
      started <= 1'b0;
    end else if (cmd_search_start) begin
      search_cycles <= '0;
      counting <= 1'b0;
      started <= 1'b0;
    end else if (cmd_search_stop) begin
      counting <= 1'b0;
    end else if (search_go & ~started) begin
      search_cycles <= 24'd1;
      counting <= 1'b1;
      started <= 1'b1;
    end else if (counting) begin
      search_cycles <= search_cycles + 24'd1;
      counting <= ~last_issue;
    end
  end

  // Lane pipeline shadow
  // Results in flight are dropped at a start or stop, so none reaches the
  // new candidate list. The lanes still finish their writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_busy <= '0;
      stage_result <= '0;
      stage_track <= '0;
      for (int s = 0; s < 4; s++) begin
        stage_offset[s] <= '0;
        stage_slot[s] <= '0;
      end
    end else begin
      stage_busy <= {stage_busy[2:0], search_go | track_go};
      stage_track <= {stage_track[3:0], track_go};
      if (cmd_search_start | cmd_search_stop) begin
        stage_result <= '0;
      end else begin
        stage_result <= {stage_result[2:0], search_go & (segment == 2'd3)};
      end
      if (search_go & (segment == 2'd3)) begin
        stage_offset[0] <= win_offset;
        stage_slot[0] <= slot;
      end
      if (stage_result[0]) begin
        stage_offset[1] <= stage_offset[0];
        stage_slot[1] <= stage_slot[0];
      end
      if (stage_result[1]) begin
        stage_offset[2] <= stage_offset[1];
        stage_slot[2] <= stage_slot[1];
      end
      if (stage_result[2]) begin
        stage_offset[3] <= stage_offset[2];
        stage_slot[3] <= stage_slot[2];
      end
    end
  end

  assign result_valid = stage_result[3];
  assign result_offset = stage_offset[3];
  assign result_slot = stage_slot[3];

  // Park
  // The status pulse must have fallen before the clock may stop.
  assign seq_idle = ~in_offset & ~(search_busy & ~offsets_left) & ~irq_search_done & win_idle;
  assign lanes_idle = ~(|stage_busy) & ~stage_track[4];

endmodule
