// Tracking of the satellite (path 0) and terrestrial (path 1) paths, and the
// handover. Every accepted sample of a tracked path raises a request whose
// operands are the live window and the chip slice and phasor index held
// from the edge before the request. Once the lanes have written the path's
// early and late entries we read them back, step phase, frequency and the
// early-late integrator, and at chip phase 63 close the symbol. Updates are
// processed in the order their samples were accepted, satellite first within
// a cycle. A load of a path that acts from the edge that takes an update's
// operands to the edge after its step drops that update, entries aside.

module acq_trk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         unpark,

  // configuration
  input  logic         cfg_trk_sat_en,
  input  logic         cfg_trk_ter_en,
  input  logic         cfg_ho_auto,
  input  logic [127:0] cfg_uw,
  input  logic [5:0]   cfg_sat_tau,
  input  logic [15:0]  cfg_sat_freq,
  input  logic [5:0]   cfg_ter_tau,
  input  logic [15:0]  cfg_ter_freq,
  input  logic [3:0]   cfg_kp,
  input  logic [3:0]   cfg_ki,
  input  logic [7:0]   cfg_dll_thr,
  input  logic [15:0]  cfg_lock_thr,
  input  logic [15:0]  cfg_ho_hyst,

  // commands
  input  logic         cmd_trk_sat_load,
  input  logic         cmd_trk_ter_load,
  input  logic         cmd_ho_request,
  input  logic         cmd_ho_target,

  // live samples
  input  logic         live_sat_valid,
  input  logic [15:0]  live_sat_index,
  input  logic [5:0]   sat_next_index,
  input  logic [287:0] sat_window,
  input  logic         live_ter_valid,
  input  logic [15:0]  live_ter_index,
  input  logic [5:0]   ter_next_index,
  input  logic [287:0] ter_window,

  // requests to the lanes
  input  logic         trk_ack_sat,
  output logic [287:0] sat_early,
  output logic [287:0] sat_late,
  output logic [31:0]  sat_chips,
  output logic [7:0]   sat_phasor,
  input  logic         trk_ack_ter,
  output logic [287:0] ter_early,
  output logic [287:0] ter_late,
  output logic [31:0]  ter_chips,
  output logic [7:0]   ter_phasor,

  // tracking entries
  output logic [3:0]   trk_rd_addr,
  input  logic [31:0]  trk_rd_data,
  input  logic [1:0]   trk_written,

  // handover command
  output logic         ho_valid,
  output logic         ho_path,
  output logic [7:0]   ho_seq,

  // path outputs
  output logic         trk_sat_sym,
  output logic         trk_sat_upd,
  output logic [5:0]   trk_sat_timing,
  output logic [15:0]  trk_sat_freq,
  output logic [7:0]   trk_sat_phase,
  output logic [15:0]  trk_sat_metric,
  output logic         trk_sat_lock,
  output logic         trk_ter_sym,
  output logic         trk_ter_upd,
  output logic [5:0]   trk_ter_timing,
  output logic [15:0]  trk_ter_freq,
  output logic [7:0]   trk_ter_phase,
  output logic [15:0]  trk_ter_metric,
  output logic         trk_ter_lock,

  // status
  output logic [5:0]   sat_tau,
  output logic [7:0]   sat_phase,
  output logic [15:0]  sat_freq,
  output logic [15:0]  sat_metric,
  output logic [7:0]   sat_dll,
  output logic [1:0]   sat_lock_count,
  output logic         sat_lock,
  output logic [5:0]   ter_tau,
  output logic [7:0]   ter_phase,
  output logic [15:0]  ter_freq,
  output logic [15:0]  ter_metric,
  output logic [7:0]   ter_dll,
  output logic [1:0]   ter_lock_count,
  output logic         ter_lock,
  output logic         active_path,
  output logic         irq_handover,
  output logic         irq_sat_lock_change,
  output logic         irq_ter_lock_change,
  output logic         trk_idle
);

  // path state
  logic [5:0]  tau [2];
  logic [15:0] phase [2];
  logic [15:0] freq [2];
  logic [7:0]  dll [2];
  logic [1:0]  lock_count [2];
  logic [1:0]  lock;
  logic [15:0] metric [2];
  logic [1:0]  ended;

  logic [1:0]   live_valid;
  logic [15:0]  live_index [2];
  logic [5:0]   next_index [2];
  logic [287:0] window [2];
  logic [1:0]   track_en;
  logic [1:0]   load;
  logic [5:0]   load_tau [2];
  logic [15:0]  load_freq [2];

  assign live_valid = {live_ter_valid, live_sat_valid};
  assign live_index[0] = live_sat_index;
  assign live_index[1] = live_ter_index;
  assign next_index[0] = sat_next_index;
  assign next_index[1] = ter_next_index;
  assign window[0] = sat_window;
  assign window[1] = ter_window;
  assign track_en = {cfg_trk_ter_en, cfg_trk_sat_en};
  assign load = {cmd_trk_ter_load, cmd_trk_sat_load};
  assign load_tau[0] = cfg_sat_tau;
  assign load_tau[1] = cfg_ter_tau;
  assign load_freq[0] = cfg_sat_freq;
  assign load_freq[1] = cfg_ter_freq;

  // request operands
  logic [287:0] early [2];
  logic [287:0] late [2];
  logic [31:0]  chips [2];
  logic [7:0]   phasor [2];
  logic [255:0] uw_twice;
  logic [1:0]   raise;
  logic [1:0]   req_pend;
  logic [1:0]   in_flight;
  logic [1:0]   dropped;

  assign uw_twice = {cfg_uw, cfg_uw};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [8:0]  pair_i [17];
      logic [8:0]  pair_q [17];

      // sums of adjacent samples, pair j is x(n-j) + x(n-j-1)
      for (int j = 0; j < 17; j++) begin
        pair_i[j] = {window[p][16*j+15], window[p][16*j+8 +: 8]} + {window[p][16*j+31], window[p][16*j+24 +: 8]};
        pair_q[j] = {window[p][16*j+7], window[p][16*j +: 8]} + {window[p][16*j+23], window[p][16*j+16 +: 8]};
      end
      for (int k = 0; k < 16; k++) begin
        early[p][18*k +: 18] = {pair_i[16-k], pair_q[16-k]};
        late[p][18*k +: 18] = {pair_i[15-k], pair_q[15-k]};
      end
    end
  end

  assign sat_early = early[0];
  assign sat_late = late[0];
  assign sat_chips = chips[0];
  assign sat_phasor = phasor[0];
  assign ter_early = early[1];
  assign ter_late = late[1];
  assign ter_chips = chips[1];
  assign ter_phasor = phasor[1];

  // requests, held until the scheduler takes them, which keeps its own
  // copy of the pending flags
  logic [1:0] ack;
  logic [1:0] symbol_end;

  assign raise = live_valid & track_en;
  assign ack = {trk_ack_ter, trk_ack_sat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pend <= '0;
      symbol_end <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (ack[p]) begin
          req_pend[p] <= 1'b0;
        end else if (raise[p]) begin
          req_pend[p] <= 1'b1;
        end
        if (raise[p]) begin
          symbol_end[p] <= (live_index[p][5:0] == tau[p]);
        end
      end
    end
  end

  // acceptance order of the updates in flight
  logic [1:0] order_count;
  logic       order_head;
  logic       order_tail;
  logic [1:0] written_pend;
  logic [1:0] written_now;
  logic       start;
  logic       start_path;
  logic       late_read;

  assign written_now = written_pend | trk_written;
  assign start_path = order_head;
  assign start = (order_count != 2'd0) & written_now[order_head] & ~late_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
      order_head <= 1'b0;
      order_tail <= 1'b0;
      written_pend <= '0;
    end else begin
      logic [1:0] count;
      logic       head;
      logic       tail;
      count = order_count;
      head = order_head;
      tail = order_tail;
      if (start) begin
        head = tail;
        count = count - 2'd1;
      end
      for (int p = 0; p < 2; p++) begin
        if (raise[p]) begin
          if (count == 2'd0) begin
            head = 1'(p);
          end
          tail = 1'(p);
          count = count + 2'd1;
        end
      end
      order_count <= count;
      order_head <= head;
      order_tail <= tail;
      written_pend <= written_now;
      if (start) begin
        written_pend[start_path] <= 1'b0;
      end
    end
  end

  // entry reads: early in the start cycle, late in the next
  logic read_path;

  assign trk_rd_addr = late_read ? {2'b11, read_path, 1'b1} : {2'b11, start_path, 1'b0};

  // discriminator pipeline
  logic               r1_valid;
  logic               u_valid;
  logic               s_valid;
  logic               u_path;
  logic               s_path;
  logic               r1_symbol;
  logic               u_symbol;
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic [16:0]        early_energy;
  logic [16:0]        late_energy;
  logic signed [16:0] sum_p_i;
  logic signed [16:0] sum_p_q;
  logic signed [1:0]  phase_error;
  logic [15:0]        symbol_metric;
  logic [15:0]        phase_now;
  logic [15:0]        freq_now;
  logic [7:0]         dll_now;
  logic [7:0]         dll_plus;
  logic [7:0]         dll_minus;
  logic               load_seen;

  function automatic logic [16:0] energy17(logic signed [16:0] vi, logic signed [16:0] vq);
    logic [16:0] ai;
    logic [16:0] aq;
    ai = vi[16] ? 17'(-vi) : 17'(vi);
    aq = vq[16] ? 17'(-vq) : 17'(vq);
    return (ai > aq) ? ai + (aq >> 1) : aq + (ai >> 1);
  endfunction

  // R1 takes early, R2 takes late and forms P and its phase error, U steps
  // the path, S closes the symbol and H applies the handover rule.
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;
  logic signed [16:0] prompt_i;
  logic signed [16:0] prompt_q;

  assign late_i = trk_rd_data[31:16];
  assign late_q = trk_rd_data[15:0];
  assign prompt_i = 17'(early_i) + 17'(late_i);
  assign prompt_q = 17'(early_q) + 17'(late_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_read <= 1'b0;
      read_path <= 1'b0;
      r1_valid <= 1'b0;
      r1_symbol <= 1'b0;
      u_valid <= 1'b0;
      u_path <= 1'b0;
      u_symbol <= 1'b0;
      s_valid <= 1'b0;
      s_path <= 1'b0;
      early_i <= '0;
      early_q <= '0;
      early_energy <= '0;
      late_energy <= '0;
      sum_p_i <= '0;
      sum_p_q <= '0;
      phase_error <= '0;
      symbol_metric <= '0;
      phase_now <= '0;
      freq_now <= '0;
      dll_now <= '0;
      dll_plus <= 8'd1;
      dll_minus <= 8'hFF;
      load_seen <= 1'b0;
    end else begin
      late_read <= start;
      if (start) begin
        read_path <= start_path;
        r1_symbol <= symbol_end[start_path];
      end

      r1_valid <= late_read;
      if (late_read) begin
        early_i <= trk_rd_data[31:16];
        early_q <= trk_rd_data[15:0];
        early_energy <= energy17(17'(signed'(trk_rd_data[31:16])), 17'(signed'(trk_rd_data[15:0])));
      end

      u_valid <= r1_valid;
      if (r1_valid) begin
        sum_p_i <= prompt_i;
        sum_p_q <= prompt_q;
        late_energy <= energy17(17'(late_i), 17'(late_q));
        if (prompt_q == 17'sd0) begin
          phase_error <= 2'sd0;
        end else if (prompt_q[16] ^ prompt_i[16]) begin
          phase_error <= -2'sd1;
        end else begin
          phase_error <= 2'sd1;
        end
        u_symbol <= r1_symbol;
        u_path <= read_path;
        phase_now <= phase[read_path];
        freq_now <= freq[read_path];
        dll_now <= dll[read_path];
        dll_plus <= (dll[read_path] == 8'h7F) ? 8'h7F : dll[read_path] + 8'd1;
        dll_minus <= (dll[read_path] == 8'h80) ? 8'h80 : dll[read_path] - 8'd1;
        load_seen <= load[read_path] | dropped[read_path];
      end

      s_valid <= u_valid & u_symbol & ~ended[u_path] & ~load_seen & ~load[u_path];
      if (u_valid) begin
        s_path <= u_path;
        symbol_metric <= 16'(energy17(sum_p_i, sum_p_q));
      end
    end
  end

  // Updates in flight
  // An update is in flight from its request until R1 hands it to U. The
  // phasor index is held over that time, like the chip slice, and is what
  // trk_<path>_phase reports. A load of the path in that time, or at the
  // edge before the request, when the slice was last taken, marks the
  // update dropped, because its operands are no longer the path's state.
  logic [1:0] r1_leaving;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      r1_leaving[p] = r1_valid & (read_path == 1'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      dropped <= '0;
      phasor[0] <= '0;
      phasor[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (raise[p]) begin
          in_flight[p] <= 1'b1;
        end else if (r1_leaving[p]) begin
          in_flight[p] <= 1'b0;
        end
        dropped[p] <= load[p] | (dropped[p] & (raise[p] | in_flight[p]));
        if (!raise[p] && !in_flight[p]) begin
          phasor[p] <= phase[p][15:8];
        end
      end
    end
  end

  // phase, frequency and integrator step
  logic [15:0]        phase_base;
  logic [15:0]        phase_stepped;
  logic signed [17:0] freq_sum;
  logic [15:0]        freq_next;
  logic [7:0]         dll_next;
  logic               late_more;
  logic               late_less;
  logic [1:0]         step_plus;
  logic [1:0]         step_minus;
  logic [1:0]         step_same;
  logic               tau_up;
  logic               tau_down;

  // Timing step of an integrator value, {up, down}, at full width
  function automatic logic [1:0] timing_step(logic [7:0] value, logic [7:0] limit);
    logic signed [9:0] wide;
    logic signed [9:0] threshold;
    wide = 10'(signed'(value));
    threshold = 10'(limit);
    return {(wide > 10'sd0) && (wide >= threshold), (wide < 10'sd0) && (wide <= -threshold)};
  endfunction

  always_comb begin
    // The three outcomes of the phase step are added beside the phase
    // error, which then only picks one.
    phase_base = phase_now + freq_now;
    phase_stepped = phase_base;
    if (phase_error == 2'sd1) begin
      phase_stepped = phase_base + (16'd1 << cfg_kp);
    end else if (phase_error == -2'sd1) begin
      phase_stepped = phase_base - (16'd1 << cfg_kp);
    end

    freq_sum = 18'(signed'(freq_now));
    if (phase_error == 2'sd1) begin
      freq_sum = freq_sum + 18'(18'd1 << cfg_ki);
    end else if (phase_error == -2'sd1) begin
      freq_sum = freq_sum - 18'(18'd1 << cfg_ki);
    end
    if (freq_sum > 18'sd32767) begin
      freq_next = 16'h7FFF;
    end else if (freq_sum < -18'sd32768) begin
      freq_next = 16'h8000;
    end else begin
      freq_next = freq_sum[15:0];
    end

  end

  // Integrator and timing step
  // The integrator moves by at most one, so the threshold test is made on
  // all three outcomes beside the energy compare, which then picks one.
  // Its saturating neighbours dll_plus and dll_minus are registered beside
  // dll_now, so the threshold tests start from flops.
  assign step_plus = timing_step(dll_plus, cfg_dll_thr);
  assign step_minus = timing_step(dll_minus, cfg_dll_thr);
  assign step_same = timing_step(dll_now, cfg_dll_thr);
  assign late_more = late_energy > early_energy;
  assign late_less = late_energy < early_energy;
  assign dll_next = late_more ? dll_plus : late_less ? dll_minus : dll_now;
  assign {tau_up, tau_down} = late_more ? step_plus : late_less ? step_minus : step_same;

  // symbol end: timing in U, lock in S, the handover rule in H
  logic [1:0]        count_next;
  logic              lock_next;
  logic [5:0]        tau_next;
  logic              h_valid;
  logic              h_path;
  logic              other;
  logic              hand_request;
  logic              hand_auto;
  logic              hand_over;
  logic              ho_pending;
  logic              ho_target;

  assign other = ~h_path;

  always_comb begin
    count_next = lock_count[s_path];
    if (symbol_metric >= cfg_lock_thr) begin
      if (count_next != 2'd3) begin
        count_next = count_next + 2'd1;
      end
    end else if (count_next != 2'd0) begin
      count_next = count_next - 2'd1;
    end

    lock_next = lock[s_path];
    if (count_next == 2'd3) begin
      lock_next = 1'b1;
    end else if (count_next == 2'd0) begin
      lock_next = 1'b0;
    end

    tau_next = tau[u_path];
    if (tau_up) begin
      tau_next = tau[u_path] + 6'd1;
    end else if (tau_down) begin
      tau_next = tau[u_path] - 6'd1;
    end

    hand_request = ho_pending & (ho_target == h_path);
    hand_auto = cfg_ho_auto & (active_path != h_path) & lock[h_path]
              & (~lock[other] | (17'(metric[h_path]) > 17'(metric[other]) + 17'(cfg_ho_hyst)));
    hand_over = h_valid & (hand_request | hand_auto);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      h_path <= 1'b0;
    end else begin
      h_valid <= s_valid & ~load[s_path];
      if (s_valid) begin
        h_path <= s_path;
      end
    end
  end

  // Chip slice
  // The slice is taken from the index of the next sample while no request
  // is up, so that it leaves a flop in the request cycle. Chip k of the
  // window is unique-word chip (n - 16 - tau + k) mod 64. The rotate amount
  // is kept in registers of its own, which follow every change of tau at
  // the edge that makes it, so the rotate starts from flops. The index is
  // taken a cycle late, which only matters in the cycle after a sample
  // arrives, when the slice is held for the request. Each quarter of the
  // slice has its own kept copy of the amount, because one copy would drive
  // several hundred mux selects.
  logic [5:0] phase_next [2];
  logic [5:0] chip_phase [2][4];
  logic       tau_step;

  assign tau_step = u_valid & ~load_seen & u_symbol & ~ended[u_path];

  // The slice after each of the three energy outcomes is formed beside the
  // energy compare, which then only picks one.
  function automatic logic [5:0] slice_phase(logic [5:0] base, logic stepping, logic [1:0] step);
    if (stepping && step[1]) begin
      return base - 6'd1;
    end else if (stepping && step[0]) begin
      return base + 6'd1;
    end
    return base;
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [5:0] base;
      logic       stepping;
      base = next_index[p] - 6'd16 - tau[p];
      stepping = tau_step && (u_path == 1'(p));
      if (load[p]) begin
        phase_next[p] = next_index[p] - 6'd16 - load_tau[p];
      end else if (late_more) begin
        phase_next[p] = slice_phase(base, stepping, step_plus);
      end else if (late_less) begin
        phase_next[p] = slice_phase(base, stepping, step_minus);
      end else begin
        phase_next[p] = slice_phase(base, stepping, step_same);
      end
    end
  end

  for (genvar path = 0; path < 2; path++) begin : g_slice
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          chip_phase[path][quarter] <= 6'd48;
        end else begin
          chip_phase[path][quarter] <= phase_next[path];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          chips[path][8*quarter +: 8] <= '0;
        end else if (!raise[path] && !req_pend[path]) begin
          chips[path][8*quarter +: 8] <= uw_twice[2*chip_phase[path][quarter] + 8*quarter +: 8];
        end
      end
    end
  end

  // path registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        tau[p] <= '0;
        phase[p] <= '0;
        freq[p] <= '0;
        dll[p] <= '0;
        lock_count[p] <= '0;
        metric[p] <= '0;
      end
      lock <= '0;
      ended <= '0;
      irq_sat_lock_change <= 1'b0;
      irq_ter_lock_change <= 1'b0;
    end else begin
      logic [1:0] lock_new;
      lock_new = lock;

      // A dropped update leaves the loaded state alone. A load at this edge
      // or the next replaces what the step writes, and the symbol end is
      // dropped with it. Timing steps here rather than with the symbol's
      // lock, so the next sample of the path takes its chips from the new tau.
      if (u_valid && !load_seen) begin
        phase[u_path] <= phase_stepped;
        freq[u_path] <= freq_next;
        if (u_symbol && !ended[u_path]) begin
          tau[u_path] <= tau_next;
          dll[u_path] <= '0;
        end else begin
          dll[u_path] <= dll_next;
        end
      end

      // After tau steps up, the next update sees chip phase 63 again. It
      // belongs to the new symbol, so an update right after a symbol end
      // never ends one.
      if (u_valid && !load_seen) begin
        ended[u_path] <= u_symbol & ~ended[u_path];
      end

      if (s_valid) begin
        metric[s_path] <= symbol_metric;
        lock_count[s_path] <= count_next;
        lock_new[s_path] = lock_next;
      end

      if (unpark) begin
        lock_new = '0;
      end

      for (int p = 0; p < 2; p++) begin
        if (load[p]) begin
          tau[p] <= load_tau[p];
          freq[p] <= load_freq[p];
          phase[p] <= '0;
          dll[p] <= '0;
          lock_count[p] <= '0;
          metric[p] <= '0;
          ended[p] <= 1'b0;
          lock_new[p] = 1'b0;
        end
      end

      lock <= lock_new;
      irq_sat_lock_change <= lock_new[0] ^ lock[0];
      irq_ter_lock_change <= lock_new[1] ^ lock[1];
    end
  end

  // handover
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_pending <= 1'b0;
      ho_target <= 1'b0;
      active_path <= 1'b0;
      ho_valid <= 1'b0;
      ho_path <= 1'b0;
      ho_seq <= '0;
      irq_handover <= 1'b0;
    end else begin
      ho_valid <= hand_over;
      irq_handover <= hand_over;
      if (hand_over) begin
        active_path <= h_path;
        ho_path <= h_path;
        ho_seq <= ho_seq + 8'd1;
      end
      if (cmd_ho_request) begin
        ho_pending <= 1'b1;
        ho_target <= cmd_ho_target;
      end else if (h_valid && hand_request) begin
        ho_pending <= 1'b0;
      end
    end
  end

  // port outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_sat_sym <= 1'b0;
      trk_sat_upd <= 1'b0;
      trk_sat_timing <= '0;
      trk_sat_freq <= '0;
      trk_sat_phase <= '0;
      trk_sat_metric <= '0;
      trk_sat_lock <= 1'b0;
      trk_ter_sym <= 1'b0;
      trk_ter_upd <= 1'b0;
      trk_ter_timing <= '0;
      trk_ter_freq <= '0;
      trk_ter_phase <= '0;
      trk_ter_metric <= '0;
      trk_ter_lock <= 1'b0;
    end else begin
      trk_sat_upd <= trk_written[0];
      trk_ter_upd <= trk_written[1];
      if (trk_written[0]) begin
        trk_sat_phase <= phasor[0];
      end
      if (trk_written[1]) begin
        trk_ter_phase <= phasor[1];
      end

      // symbol outputs, in the cycle of the handover decision
      trk_sat_sym <= h_valid & ~h_path;
      trk_ter_sym <= h_valid & h_path;
      if (h_valid && !h_path) begin
        trk_sat_timing <= tau[0];
        trk_sat_freq <= freq[0];
        trk_sat_metric <= metric[0];
        trk_sat_lock <= lock[0];
      end
      if (h_valid && h_path) begin
        trk_ter_timing <= tau[1];
        trk_ter_freq <= freq[1];
        trk_ter_metric <= metric[1];
        trk_ter_lock <= lock[1];
      end
      if (unpark) begin
        trk_sat_lock <= 1'b0;
        trk_ter_lock <= 1'b0;
      end
    end
  end

  // status
  assign sat_tau = tau[0];
  assign sat_phase = phase[0][15:8];
  assign sat_freq = freq[0];
  assign sat_metric = metric[0];
  assign sat_dll = dll[0];
  assign sat_lock_count = lock_count[0];
  assign sat_lock = lock[0];
  assign ter_tau = tau[1];
  assign ter_phase = phase[1][15:8];
  assign ter_freq = freq[1];
  assign ter_metric = metric[1];
  assign ter_dll = dll[1];
  assign ter_lock_count = lock_count[1];
  assign ter_lock = lock[1];

  assign trk_idle = ~(|raise) & ~(|req_pend) & (order_count == 2'd0) & ~(|written_pend)
                  & ~late_read & ~r1_valid & ~u_valid & ~s_valid & ~h_valid;

endmodule
