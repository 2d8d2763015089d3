// Engine side of the APB crossings, on the free-running clock. A synchronized
// commit request loads the configuration copy from the holding flops and
// pulses the commands in the cycle the new copy is visible. A register read
// takes its data three cycles after the address is held, and a read of a
// hypothesis entry or the candidate list fails unless the search clock ran
// all that time. After acq_rst_n, engine_alive stays low until the pclk side
// has answered that it saw it low, which drops a transfer that the reset cut.

module acq_apb_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_alive,
  input  logic         engine_alive_seen,
  input  logic         gcor_enable,

  // holding flops
  input  logic [10:0]  hold_ctrl,
  input  logic [3:0]   hold_gcor_cfg,
  input  logic [12:0]  hold_search_first,
  input  logic [13:0]  hold_search_count,
  input  logic [15:0]  hold_peak_thr,
  input  logic [127:0] hold_uw,
  input  logic [95:0]  hold_hyp_step,
  input  logic [21:0]  hold_trk_sat,
  input  logic [21:0]  hold_trk_ter,
  input  logic [15:0]  hold_trk_gain,
  input  logic [15:0]  hold_lock_thr,
  input  logic [15:0]  hold_ho_hyst,
  input  logic [13:0]  hold_command,

  // handshakes
  input  logic         commit_req,
  output logic         commit_ack,
  input  logic         read_req,
  input  logic [9:0]   read_word,
  output logic         read_ack,
  output logic [31:0]  read_data,
  output logic         read_error,
  output logic         engine_alive,
  output logic         apb_alive_seen,

  // configuration copy
  output logic         cfg_park,
  output logic         cfg_sat_en,
  output logic         cfg_ter_en,
  output logic         cfg_capture,
  output logic         cfg_ring_src,
  output logic         cfg_gcor_en,
  output logic         cfg_trk_sat_en,
  output logic         cfg_trk_ter_en,
  output logic         cfg_ho_auto,
  output logic         cfg_search_live,
  output logic         cfg_search_src,
  output logic [1:0]   cfg_gcor_n,
  output logic [1:0]   cfg_gcor_g,
  output logic [12:0]  cfg_search_first,
  output logic [13:0]  cfg_search_count,
  output logic [15:0]  cfg_peak_thr,
  output logic [127:0] cfg_uw,
  output logic [95:0]  cfg_hyp_step,
  output logic [5:0]   cfg_sat_tau,
  output logic [15:0]  cfg_sat_freq,
  output logic [5:0]   cfg_ter_tau,
  output logic [15:0]  cfg_ter_freq,
  output logic [3:0]   cfg_kp,
  output logic [3:0]   cfg_ki,
  output logic [7:0]   cfg_dll_thr,
  output logic [15:0]  cfg_lock_thr,
  output logic [15:0]  cfg_ho_hyst,
  output logic         cfg_gcor_change,

  // commands
  output logic         cmd_search_start,
  output logic         cmd_search_stop,
  output logic         cmd_freeze,
  output logic         cmd_ho_request,
  output logic         cmd_ho_target,
  output logic         cmd_trk_sat_load,
  output logic         cmd_trk_ter_load,
  output logic         wake_search,
  output logic         wake_trk,

  // interrupts
  input  logic         tick_search,
  input  logic         tick_gcor,
  input  logic         tick_trk,
  input  logic         irq_search_done,
  input  logic         irq_gcor_block,
  input  logic         irq_handover,
  input  logic         irq_sat_lock_change,
  input  logic         irq_ter_lock_change,
  input  logic         irq_freeze_done,
  output logic [5:0]   irq_status,

  // status
  input  logic         parked,
  input  logic         search_busy,
  input  logic         bist_active,
  input  logic         sat_lock,
  input  logic         ter_lock,
  input  logic         active_path,
  input  logic [7:0]   ho_seq,
  input  logic [10:0]  ring_wptr,
  input  logic [10:0]  ring_base,
  input  logic [11:0]  ring_count,
  input  logic [19:0]  gcor_metric,
  input  logic [7:0]   gcor_phase,
  input  logic [12:0]  gcor_position,
  input  logic [7:0]   gcor_blocks,
  input  logic         gcor_valid_now,
  input  logic         gcor_published,
  input  logic [23:0]  search_cycles,
  input  logic [13:0]  search_done_count,
  input  logic [5:0]   sat_tau,
  input  logic [7:0]   sat_phase,
  input  logic [15:0]  sat_freq,
  input  logic [15:0]  sat_metric,
  input  logic [7:0]   sat_dll,
  input  logic [1:0]   sat_lock_count,
  input  logic [5:0]   ter_tau,
  input  logic [7:0]   ter_phase,
  input  logic [15:0]  ter_freq,
  input  logic [15:0]  ter_metric,
  input  logic [7:0]   ter_dll,
  input  logic [1:0]   ter_lock_count,
  input  logic [15:0]  sat_count,
  input  logic [15:0]  ter_count,

  // clocked read ports of the search group
  output logic [3:0]   sw_rd_addr,
  input  logic [31:0]  sw_rd_data,
  output logic [4:0]   cand_rd_addr,
  output logic         cand_rd_word,
  input  logic [31:0]  cand_rd_data,
  input  logic [4:0]   cand_count
);

  // receivers
  logic commit_req_s;
  logic read_req_s;
  logic apb_alive_s;
  logic alive_seen_s;

  acq_sync2 u_sync_commit_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_req_s)
  );

  acq_sync2 u_sync_read_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_req),
    .q     (read_req_s)
  );

  acq_sync2 u_sync_apb_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_alive),
    .q     (apb_alive_s)
  );

  // Reset value 1 holds engine_alive low until a real sample of the answer
  acq_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_alive_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (engine_alive_seen),
    .q     (alive_seen_s)
  );

  // Reset handshake
  // The pclk side drops both requests at the edge at which it lowers
  // engine_alive_seen, so once that is seen here, a request still shown by
  // a synchronizer is stale and the rise waits for both to be low.
  // apb_alive_seen falls at the edge that drops both acknowledges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_alive <= 1'b0;
    end else if (!alive_seen_s && !commit_req_s && !read_req_s) begin
      engine_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_alive_seen <= 1'b0;
    end else begin
      apb_alive_seen <= apb_alive_s;
    end
  end

  // commit
  logic load_now;

  assign load_now = engine_alive & apb_alive_s & commit_req_s & ~commit_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (!apb_alive_s) begin
      commit_ack <= 1'b0;
    end else if (load_now) begin
      commit_ack <= 1'b1;
    end else if (!commit_req_s) begin
      commit_ack <= 1'b0;
    end
  end

  // configuration copy, parked after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_park <= 1'b1;
      cfg_sat_en <= 1'b0;
      cfg_ter_en <= 1'b0;
      cfg_capture <= 1'b0;
      cfg_ring_src <= 1'b0;
      cfg_gcor_en <= 1'b0;
      cfg_trk_sat_en <= 1'b0;
      cfg_trk_ter_en <= 1'b0;
      cfg_ho_auto <= 1'b0;
      cfg_search_live <= 1'b0;
      cfg_search_src <= 1'b0;
      cfg_gcor_n <= '0;
      cfg_gcor_g <= '0;
      cfg_search_first <= '0;
      cfg_search_count <= '0;
      cfg_peak_thr <= '0;
      cfg_uw <= '0;
      cfg_hyp_step <= '0;
      cfg_sat_tau <= '0;
      cfg_sat_freq <= '0;
      cfg_ter_tau <= '0;
      cfg_ter_freq <= '0;
      cfg_kp <= '0;
      cfg_ki <= '0;
      cfg_dll_thr <= '0;
      cfg_lock_thr <= '0;
      cfg_ho_hyst <= '0;
    end else if (load_now && hold_command[0]) begin
      cfg_park <= hold_ctrl[0];
      cfg_sat_en <= hold_ctrl[1];
      cfg_ter_en <= hold_ctrl[2];
      cfg_capture <= hold_ctrl[3];
      cfg_ring_src <= hold_ctrl[4];
      cfg_gcor_en <= hold_ctrl[5];
      cfg_trk_sat_en <= hold_ctrl[6];
      cfg_trk_ter_en <= hold_ctrl[7];
      cfg_ho_auto <= hold_ctrl[8];
      cfg_search_live <= hold_ctrl[9];
      cfg_search_src <= hold_ctrl[10];
      cfg_gcor_n <= hold_gcor_cfg[1:0];
      cfg_gcor_g <= hold_gcor_cfg[3:2];
      cfg_search_first <= hold_search_first;
      cfg_search_count <= hold_search_count;
      cfg_peak_thr <= hold_peak_thr;
      cfg_uw <= hold_uw;
      cfg_hyp_step <= hold_hyp_step;
      cfg_sat_tau <= hold_trk_sat[5:0];
      cfg_sat_freq <= hold_trk_sat[21:6];
      cfg_ter_tau <= hold_trk_ter[5:0];
      cfg_ter_freq <= hold_trk_ter[21:6];
      cfg_kp <= hold_trk_gain[3:0];
      cfg_ki <= hold_trk_gain[7:4];
      cfg_dll_thr <= hold_trk_gain[15:8];
      cfg_lock_thr <= hold_lock_thr;
      cfg_ho_hyst <= hold_ho_hyst;
    end
  end

  // Guard correlator restart
  // The guard correlator restarts when N, G or the ring's stream differs
  // from what it saw at its last edge, or when its enable or the capture
  // enable has risen since. We make that test here a cycle early, on the
  // next configuration against a copy of what the correlator has seen,
  // so the restart leaves a flop. The copy loads only at the edges that
  // the correlator's clock gate passes.
  logic       config_load;
  logic [1:0] n_select_next;
  logic [1:0] g_next;
  logic       src_next;
  logic       enable_next;
  logic       capture_next;
  logic [1:0] n_seen;
  logic [1:0] g_seen;
  logic       src_seen;
  logic       enable_seen;
  logic       capture_seen;
  logic [1:0] n_seen_next;
  logic [1:0] g_seen_next;
  logic       src_seen_next;
  logic       enable_seen_next;
  logic       capture_seen_next;

  function automatic logic [1:0] n_select(logic [1:0] n);
    return n[1] ? 2'd2 : {1'b0, n[0]};
  endfunction

  assign config_load = load_now & hold_command[0];
  assign n_select_next = n_select(config_load ? hold_gcor_cfg[1:0] : cfg_gcor_n);
  assign g_next = config_load ? hold_gcor_cfg[3:2] : cfg_gcor_g;
  assign src_next = config_load ? hold_ctrl[4] : cfg_ring_src;
  assign enable_next = config_load ? hold_ctrl[5] : cfg_gcor_en;
  assign capture_next = config_load ? hold_ctrl[3] : cfg_capture;

  assign n_seen_next = gcor_enable ? n_select(cfg_gcor_n) : n_seen;
  assign g_seen_next = gcor_enable ? cfg_gcor_g : g_seen;
  assign src_seen_next = gcor_enable ? cfg_ring_src : src_seen;
  assign enable_seen_next = gcor_enable ? cfg_gcor_en : enable_seen;
  assign capture_seen_next = gcor_enable ? cfg_capture : capture_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_seen <= '0;
      g_seen <= '0;
      src_seen <= 1'b0;
      enable_seen <= 1'b0;
      capture_seen <= 1'b0;
      cfg_gcor_change <= 1'b0;
    end else begin
      n_seen <= n_seen_next;
      g_seen <= g_seen_next;
      src_seen <= src_seen_next;
      enable_seen <= enable_seen_next;
      capture_seen <= capture_seen_next;
      cfg_gcor_change <= (n_select_next != n_seen_next) | (g_next != g_seen_next)
                       | (src_next != src_seen_next) | (enable_next & ~enable_seen_next)
                       | (capture_next & ~capture_seen_next);
    end
  end

  // commands, in the cycle the new configuration is visible
  logic [5:0] irq_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_search_start <= 1'b0;
      cmd_search_stop <= 1'b0;
      cmd_freeze <= 1'b0;
      cmd_ho_request <= 1'b0;
      cmd_ho_target <= 1'b0;
      cmd_trk_sat_load <= 1'b0;
      cmd_trk_ter_load <= 1'b0;
      irq_clear <= '0;
      wake_search <= 1'b0;
      wake_trk <= 1'b0;
    end else begin
      cmd_search_start <= load_now & hold_command[1];
      cmd_search_stop <= load_now & hold_command[2];
      cmd_freeze <= load_now & hold_command[3];
      cmd_ho_request <= load_now & hold_command[4];
      cmd_ho_target <= load_now & hold_command[5];
      cmd_trk_sat_load <= load_now & hold_command[6];
      cmd_trk_ter_load <= load_now & hold_command[7];
      irq_clear <= {6{load_now}} & hold_command[13:8];
      wake_search <= load_now & (|hold_command[3:1]);
      wake_trk <= load_now & (hold_command[4] | hold_command[6] | hold_command[7]);
    end
  end

  // Interrupt pulses of a gated group count only in a cycle that follows an
  // edge of that group, because a flop left high by a closed gate would set
  // its bit again after every clear.
  logic [5:0] irq_set;

  assign irq_set[0] = irq_search_done & tick_search;
  assign irq_set[1] = irq_gcor_block & tick_gcor;
  assign irq_set[2] = irq_handover & tick_trk;
  assign irq_set[3] = irq_sat_lock_change & tick_trk;
  assign irq_set[4] = irq_ter_lock_change & tick_trk;
  assign irq_set[5] = irq_freeze_done & tick_search;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // register reads
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_DONE
  } read_state_t;

  read_state_t read_state;
  logic [9:0]  word;
  logic [1:0]  wait_count;
  logic        search_ran;
  logic        search_port;
  logic [31:0] status_data;
  logic [31:0] status_q;
  logic [13:0] status_select;
  logic        count_word;
  logic        read_answer;

  assign search_port = word[7];
  assign read_answer = (read_state == READ_WAIT) & (wait_count == 2'd2) & apb_alive_s;
  assign sw_rd_addr = word[3:0];
  assign cand_rd_addr = {1'b0, word[4:1]};
  assign cand_rd_word = word[0];

  // Status select
  // The word is held for the whole read, so its decode is registered with
  // it, one-hot over the status words, and the select starts from flops.
  logic [31:0] status_word [14];

  assign status_word[0] = {16'd0, ho_seq, 2'd0, active_path, ter_lock, sat_lock, bist_active, search_busy, parked};
  assign status_word[1] = {26'd0, irq_status};
  assign status_word[2] = {ring_count[11], 8'd0, ring_base, 1'b0, ring_wptr};
  assign status_word[3] = {20'd0, ring_count};
  assign status_word[4] = {4'd0, gcor_phase, gcor_metric};
  assign status_word[5] = {gcor_published, gcor_valid_now, 6'd0, gcor_blocks, 3'd0, gcor_position};
  assign status_word[6] = {8'd0, search_cycles};
  assign status_word[7] = {18'd0, search_done_count};
  assign status_word[8] = {sat_freq, sat_phase, 2'd0, sat_tau};
  assign status_word[9] = {ter_freq, ter_phase, 2'd0, ter_tau};
  assign status_word[10] = {6'd0, sat_lock_count, sat_dll, sat_metric};
  assign status_word[11] = {6'd0, ter_lock_count, ter_dll, ter_metric};
  assign status_word[12] = {16'd0, sat_count};
  assign status_word[13] = {16'd0, ter_count};

  always_comb begin
    status_data = '0;
    for (int k = 0; k < 14; k++) begin
      status_data = status_data | (status_word[k] & {32{status_select[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      word <= '0;
      status_select <= '0;
      count_word <= 1'b0;
      wait_count <= '0;
      search_ran <= 1'b0;
      read_ack <= 1'b0;
      status_q <= '0;
    end else if (!apb_alive_s) begin
      read_state <= READ_IDLE;
      read_ack <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (engine_alive && read_req_s) begin
            word <= read_word;
            for (int k = 0; k < 14; k++) begin
              status_select[k] <= (read_word == 10'h040 + 10'(k));
            end
            count_word <= (read_word == 10'h0E0);
            wait_count <= '0;
            search_ran <= 1'b1;
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          wait_count <= wait_count + 2'd1;
          search_ran <= search_ran & tick_search;
          status_q <= status_data;
          if (read_answer) begin
            read_ack <= 1'b1;
            read_state <= READ_DONE;
          end
        end
        default: begin
          if (!read_req_s) begin
            read_ack <= 1'b0;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // The answer has no reset, because the pclk side may still take it on a
  // synchronized acknowledge that was raised before acq_rst_n.
  always_ff @(posedge clk) begin
    if (read_answer) begin
      read_error <= search_port & ~(search_ran & tick_search);
      if (!search_port) begin
        read_data <= status_q;
      end else if (search_ran && tick_search) begin
        if (count_word) begin
          read_data <= {27'd0, cand_count};
        end else if (word[6]) begin
          read_data <= cand_rd_data;
        end else begin
          read_data <= sw_rd_data;
        end
      end else begin
        read_data <= '0;
      end
    end
  end

endmodule
