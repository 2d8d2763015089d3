`timescale 1ns/1ps

// Self-checking top-level testbench of hopeite_acq
module hopeite_acq_tb;
  import acq_tb_pkg::*;

  localparam int OPS_MAX     = 4096;
  localparam int SAMPLES_MAX = 32768;
  localparam int TRK_MAX     = 16384;
  localparam int HO_MAX      = 512;
  localparam int CAND_MAX    = 16384;
  localparam int EDGE_SLOTS  = 4096;
  localparam int APB_WAIT_MAX = 64;
  localparam realtime WATCHDOG_NS = 4.0e6;

  // clocks and resets
  real acq_period = 7.2917;
  logic acq_clk = 1'b0;
  logic pclk = 1'b0;
  logic acq_rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cyc = 0;
  realtime acq_rise = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", acq_period))
      acq_period = 7.2917;
    forever #(acq_period / 2.0) acq_clk = ~acq_clk;
  end

  // The odd start keeps every pclk edge off the acq_clk edges.
  localparam realtime PCLK_START = 1.001;
  localparam realtime PCLK_FIRST_FALL = PCLK_START + 20.0;

  initial begin
    #(PCLK_START);
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge acq_clk) begin
    cyc = cyc + 1;
    acq_rise = $realtime;
  end

  realtime pclk_rise = 0.0;

  always @(posedge pclk)
    pclk_rise = $realtime;

  // design ports
  logic        sat_valid = 1'b0;
  logic        sat_ready;
  logic [7:0]  sat_i = 8'd0;
  logic [7:0]  sat_q = 8'd0;
  logic        ter_valid = 1'b0;
  logic        ter_ready;
  logic [7:0]  ter_i = 8'd0;
  logic [7:0]  ter_q = 8'd0;
  logic        ho_valid;
  logic        ho_path;
  logic [7:0]  ho_seq;
  logic        trk_sat_sym, trk_sat_upd, trk_sat_lock;
  logic [5:0]  trk_sat_timing;
  logic [15:0] trk_sat_freq, trk_sat_metric;
  logic [7:0]  trk_sat_phase;
  logic        trk_ter_sym, trk_ter_upd, trk_ter_lock;
  logic [5:0]  trk_ter_timing;
  logic [15:0] trk_ter_freq, trk_ter_metric;
  logic [7:0]  trk_ter_phase;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        bist_en = 1'b0;
  logic [7:0]  bist_men = 8'd0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = 8'd0;
  logic [63:0] bist_din = 64'd0;
  logic [63:0] bist_bm = 64'd0;
  logic [2:0]  bist_rsel = 3'd0;
  logic [63:0] bist_dout;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;

  hopeite_acq dut (
    .acq_clk        (acq_clk),
    .acq_rst_n      (acq_rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .sat_valid      (sat_valid),
    .sat_ready      (sat_ready),
    .sat_i          (sat_i),
    .sat_q          (sat_q),
    .ter_valid      (ter_valid),
    .ter_ready      (ter_ready),
    .ter_i          (ter_i),
    .ter_q          (ter_q),
    .ho_valid       (ho_valid),
    .ho_path        (ho_path),
    .ho_seq         (ho_seq),
    .trk_sat_sym    (trk_sat_sym),
    .trk_sat_upd    (trk_sat_upd),
    .trk_sat_timing (trk_sat_timing),
    .trk_sat_freq   (trk_sat_freq),
    .trk_sat_phase  (trk_sat_phase),
    .trk_sat_metric (trk_sat_metric),
    .trk_sat_lock   (trk_sat_lock),
    .trk_ter_sym    (trk_ter_sym),
    .trk_ter_upd    (trk_ter_upd),
    .trk_ter_timing (trk_ter_timing),
    .trk_ter_freq   (trk_ter_freq),
    .trk_ter_phase  (trk_ter_phase),
    .trk_ter_metric (trk_ter_metric),
    .trk_ter_lock   (trk_ter_lock),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_rsel      (bist_rsel),
    .bist_dout      (bist_dout),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case files
  string test = "";
  logic [127:0] ops [0:OPS_MAX-1];
  logic [31:0]  samples [0:1][0:SAMPLES_MAX-1];
  logic [63:0]  trk_expect [0:1][0:TRK_MAX-1];
  logic [31:0]  file_samples_sat [0:SAMPLES_MAX-1];
  logic [31:0]  file_samples_ter [0:SAMPLES_MAX-1];
  logic [63:0]  file_trk_sat [0:TRK_MAX-1];
  logic [63:0]  file_trk_ter [0:TRK_MAX-1];
  logic [31:0]  ho_expect [0:HO_MAX-1];
  logic [31:0]  cand_expect [0:CAND_MAX-1];
  string path_name [0:1] = '{"sat", "ter"};

  // per-path views of the ports
  logic        ready_port [0:1];
  logic        upd_port [0:1];
  logic        sym_port [0:1];
  logic [5:0]  timing_port [0:1];
  logic [15:0] freq_port [0:1];
  logic [7:0]  phase_port [0:1];
  logic [15:0] metric_port [0:1];
  logic        lock_port [0:1];

  always_comb begin
    ready_port[0]  = sat_ready;
    ready_port[1]  = ter_ready;
    upd_port[0]    = trk_sat_upd;
    upd_port[1]    = trk_ter_upd;
    sym_port[0]    = trk_sat_sym;
    sym_port[1]    = trk_ter_sym;
    timing_port[0] = trk_sat_timing;
    timing_port[1] = trk_ter_timing;
    freq_port[0]   = trk_sat_freq;
    freq_port[1]   = trk_ter_freq;
    phase_port[0]  = trk_sat_phase;
    phase_port[1]  = trk_ter_phase;
    metric_port[0] = trk_sat_metric;
    metric_port[1] = trk_ter_metric;
    lock_port[0]   = trk_sat_lock;
    lock_port[1]   = trk_ter_lock;
  end

  // what the run compared
  int checked_updates = 0;
  int checked_symbols = 0;
  int checked_handovers = 0;
  int checked_lists = 0;
  int checked_reads = 0;
  int checked_bist = 0;

  // bench state shared by the monitors
  bit acq_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  int acq_reset_low = 0;
  int apb_reset_low = 0;
  bit parked_known = 1'b0;
  bit unpark_window = 1'b0;
  bit sym_since_mark [0:1] = '{1'b0, 1'b0};

  // stream drivers
  bit     stream_active [0:1] = '{1'b0, 1'b0};
  bit     stream_lenient [0:1] = '{1'b0, 1'b0};
  bit     stream_offer_only [0:1] = '{1'b0, 1'b0};
  bit     stream_free [0:1] = '{1'b0, 1'b0};
  int     stream_next [0:1] = '{0, 0};
  int     stream_end [0:1] = '{0, 0};
  longint stream_planned [0:1] = '{0, 0};
  bit     stream_late [0:1] = '{1'b0, 1'b0};
  bit     drive_valid [0:1] = '{1'b0, 1'b0};
  logic [15:0] drive_data [0:1] = '{16'd0, 16'd0};
  bit     xfer_pending [0:1] = '{1'b0, 1'b0};
  int     holdoff [0:1] = '{0, 0};
  int     accepted [0:1] = '{0, 0};
  longint accept_edge [0:1][0:EDGE_SLOTS-1];

  always_comb begin
    sat_valid = drive_valid[0];
    {sat_i, sat_q} = drive_data[0];
    ter_valid = drive_valid[1];
    {ter_i, ter_q} = drive_data[1];
  end

  always @(negedge acq_clk) begin
    for (int p = 0; p < 2; p++) begin
      // transfer at the edge just passed
      if (xfer_pending[p]) begin
        xfer_pending[p] = 1'b0;
        if (parked_known)
          fail($sformatf("%s transfer at edge %0d while the engine is parked", path_name[p], cyc));
        if (stream_offer_only[p] || (!stream_free[p] && (!stream_active[p] || stream_next[p] >= stream_end[p]))) begin
          fail($sformatf("%s transfer at edge %0d where none may take place", path_name[p], cyc));
        end else if (!stream_free[p]) begin
          stream_next[p]++;
          if (stream_next[p] < stream_end[p])
            stream_planned[p] = cyc + longint'(samples[p][stream_next[p] + 1][31:16]);
          stream_late[p] = 1'b0;
        end
        accept_edge[p][accepted[p] % EDGE_SLOTS] = cyc;
        accepted[p]++;
        holdoff[p] = 14;
      end

      // ready stays low for 14 cycles after a transfer
      if (holdoff[p] > 0) begin
        if (ready_port[p] === 1'b1 && acq_rst_n)
          fail($sformatf("%s_ready high %0d cycles after a transfer", path_name[p], 15 - holdoff[p]));
        holdoff[p]--;
      end
      if (parked_known && ready_port[p] !== 1'b0)
        fail($sformatf("%s_ready high while the engine is parked", path_name[p]));

      // offer for the next edge
      drive_valid[p] = 1'b0;
      if (stream_offer_only[p] || stream_free[p]) begin
        drive_valid[p] = 1'b1;
        drive_data[p] = 16'h7F80;
      end else if (stream_active[p] && stream_next[p] < stream_end[p] && cyc + 1 >= stream_planned[p]) begin
        drive_valid[p] = 1'b1;
        drive_data[p] = samples[p][stream_next[p] + 1][15:0];
        if (!stream_lenient[p] && ready_port[p] !== 1'b1 && !stream_late[p]) begin
          fail($sformatf("%s sample %0d not accepted at its planned edge %0d", path_name[p], stream_next[p], cyc + 1));
          stream_late[p] = 1'b1;
        end
      end
      xfer_pending[p] = drive_valid[p] && ready_port[p] === 1'b1 && acq_rst_n;
    end
  end

  // sample count restarts with the engine
  always @(negedge acq_clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      accepted[0] = 0;
      accepted[1] = 0;
    end
  end

  // tracking checkers
  int     upd_ptr [0:1] = '{1, 1};
  int     sym_ptr [0:1] = '{1, 1};
  int     trk_count [0:1] = '{0, 0};
  int     last_upd_n [0:1] = '{-1, -1};
  int     sym_check_n [0:1] = '{-1, -1};
  int     lat_min [0:1] = '{1000, 1000};
  int     lat_max [0:1] = '{-1, -1};
  int     lat_worst = -1;
  logic        prev_upd [0:1] = '{1'b0, 1'b0};
  logic        prev_sym [0:1] = '{1'b0, 1'b0};
  logic [5:0]  prev_timing [0:1] = '{6'd0, 6'd0};
  logic [15:0] prev_freq [0:1] = '{16'd0, 16'd0};
  logic [7:0]  prev_phase [0:1] = '{8'd0, 8'd0};
  logic [15:0] prev_metric [0:1] = '{16'd0, 16'd0};
  logic        prev_lock [0:1] = '{1'b0, 1'b0};

  function automatic int next_of_kind(int p, int from, logic [3:0] kind);
    int index = from;
    while (index < trk_count[p] + 1 && trk_expect[p][index][63:60] != kind
           && trk_expect[p][index][63:60] != TK_MARKER)
      index++;
    return index;
  endfunction

  function automatic bit at_marker(int p, int index);
    return index >= trk_count[p] + 1 || trk_expect[p][index][63:60] == TK_MARKER;
  endfunction

  always @(negedge acq_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (acq_rst_n && acq_reset_seen) begin
        // symbol strobe comes no earlier than the update of its sample
        if (sym_check_n[p] >= 0) begin
          if (last_upd_n[p] < sym_check_n[p])
            fail($sformatf("trk_%s_sym for sample %0d came before its update", path_name[p], sym_check_n[p]));
          sym_check_n[p] = -1;
        end

        if (upd_port[p] === 1'b1) begin
          int index;
          int n;
          int latency;
          if (prev_upd[p])
            fail($sformatf("trk_%s_upd high for more than one cycle", path_name[p]));
          index = next_of_kind(p, upd_ptr[p], TK_UPD);
          if (at_marker(p, index)) begin
            fail($sformatf("trk_%s_upd at edge %0d with no update expected", path_name[p], cyc));
          end else begin
            n = int'(trk_expect[p][index][59:44]);
            if (phase_port[p] !== trk_expect[p][index][7:0])
              fail($sformatf("trk_%s_phase for sample %0d is 0x%02h, expected 0x%02h",
                             path_name[p], n, phase_port[p], trk_expect[p][index][7:0]));
            if (n >= accepted[p] || n < accepted[p] - EDGE_SLOTS) begin
              fail($sformatf("trk_%s_upd for sample %0d, which has not been accepted", path_name[p], n));
            end else begin
              latency = int'(cyc - 1 - accept_edge[p][n % EDGE_SLOTS]);
              if (latency > 10)
                fail($sformatf("trk_%s latency of sample %0d is %0d cycles, over the limit of 10",
                               path_name[p], n, latency));
              if (latency < 1)
                fail($sformatf("trk_%s_upd of sample %0d only %0d cycles after its transfer",
                               path_name[p], n, latency));
              if (latency < lat_min[p])
                lat_min[p] = latency;
              if (latency > lat_max[p])
                lat_max[p] = latency;
              if (latency > lat_worst)
                lat_worst = latency;
            end
            last_upd_n[p] = n;
            upd_ptr[p] = index + 1;
            checked_updates++;
          end
        end else if (phase_port[p] !== prev_phase[p]) begin
          fail($sformatf("trk_%s_phase changed without trk_%s_upd", path_name[p], path_name[p]));
        end

        if (sym_port[p] === 1'b1) begin
          int index;
          logic [63:0] entry;
          if (prev_sym[p])
            fail($sformatf("trk_%s_sym high for more than one cycle", path_name[p]));
          sym_since_mark[p] = 1'b1;
          index = next_of_kind(p, sym_ptr[p], TK_SYM);
          if (at_marker(p, index)) begin
            fail($sformatf("trk_%s_sym at edge %0d with no symbol end expected", path_name[p], cyc));
          end else begin
            entry = trk_expect[p][index];
            if (timing_port[p] !== entry[11:6] || freq_port[p] !== entry[43:28]
                || metric_port[p] !== entry[27:12] || lock_port[p] !== entry[5])
              fail($sformatf("trk_%s symbol of sample %0d: timing %0d freq 0x%04h metric %0d lock %0d, expected %0d 0x%04h %0d %0d",
                             path_name[p], int'(entry[59:44]), timing_port[p], freq_port[p], metric_port[p], lock_port[p],
                             entry[11:6], entry[43:28], entry[27:12], entry[5]));
            sym_check_n[p] = int'(entry[59:44]);
            sym_ptr[p] = index + 1;
            checked_symbols++;
          end
        end else begin
          if (timing_port[p] !== prev_timing[p] || freq_port[p] !== prev_freq[p] || metric_port[p] !== prev_metric[p])
            fail($sformatf("trk_%s timing, freq or metric changed without trk_%s_sym", path_name[p], path_name[p]));
          if (lock_port[p] !== prev_lock[p] && !(unpark_window && prev_lock[p] && !lock_port[p]))
            fail($sformatf("trk_%s_lock changed without trk_%s_sym", path_name[p], path_name[p]));
        end

        if (parked_known && (upd_port[p] || sym_port[p]))
          fail($sformatf("trk_%s strobe while the engine is parked", path_name[p]));
      end
      prev_upd[p]    = upd_port[p];
      prev_sym[p]    = sym_port[p];
      prev_timing[p] = timing_port[p];
      prev_freq[p]   = freq_port[p];
      prev_phase[p]  = phase_port[p];
      prev_metric[p] = metric_port[p];
      prev_lock[p]   = lock_port[p];
    end
  end

  // handover checker
  int         ho_ptr = 1;
  int         ho_count = 0;
  logic       prev_ho_valid = 1'b0;
  logic       prev_ho_path = 1'b0;
  logic [7:0] prev_ho_seq = 8'd0;

  always @(negedge acq_clk) begin
    if (acq_rst_n && acq_reset_seen) begin
      if (ho_valid === 1'b1) begin
        if (prev_ho_valid)
          fail("ho_valid high for more than one cycle");
        if (ho_seq !== prev_ho_seq + 8'd1)
          fail($sformatf("ho_seq is %0d after %0d", ho_seq, prev_ho_seq));
        if ((ho_path ? trk_ter_sym : trk_sat_sym) !== 1'b1)
          fail("ho_valid without the symbol strobe of its target path");
        if (ho_ptr >= ho_count + 1 || ho_expect[ho_ptr][31:28] != 4'h1) begin
          fail($sformatf("handover to path %0d seq %0d at edge %0d with none expected", ho_path, ho_seq, cyc));
        end else begin
          if (ho_path !== ho_expect[ho_ptr][8] || ho_seq !== ho_expect[ho_ptr][7:0])
            fail($sformatf("handover to path %0d seq %0d, expected path %0d seq %0d",
                           ho_path, ho_seq, ho_expect[ho_ptr][8], ho_expect[ho_ptr][7:0]));
          ho_ptr++;
          checked_handovers++;
        end
      end else if (ho_path !== prev_ho_path || ho_seq !== prev_ho_seq) begin
        fail("ho_path or ho_seq changed without ho_valid");
      end
      if (parked_known && ho_valid)
        fail("ho_valid while the engine is parked");
    end
    prev_ho_valid = ho_valid;
    prev_ho_path  = ho_path;
    prev_ho_seq   = ho_seq;
  end

  // BIST read data
  longint     bist_due [$];
  logic [63:0] bist_value [$];
  logic [63:0] bist_expect = 64'd0;

  always @(negedge acq_clk) begin
    if (!acq_rst_n) begin
      bist_due.delete();
      bist_value.delete();
      bist_expect = 64'd0;
    end else begin
      while (bist_due.size() > 0 && bist_due[0] <= cyc) begin
        if (bist_due[0] == cyc) begin
          bist_expect = bist_value[0];
          checked_bist++;
        end
        void'(bist_due.pop_front());
        void'(bist_value.pop_front());
      end
      if (acq_reset_seen && bist_dout !== bist_expect)
        fail($sformatf("bist_dout 0x%016h at edge %0d, expected 0x%016h", bist_dout, cyc, bist_expect));
    end
  end

  // acq_clk outputs: known after reset, 0 during reset. Assertion is
  // asynchronous, so the first falling edge after it already counts.
  always @(negedge acq_clk) begin
    if (!acq_rst_n) begin
      acq_reset_seen = 1'b1;
      acq_reset_low++;
      if (acq_reset_low >= 1) begin
        if ({sat_ready, ter_ready, ho_valid, ho_path, ho_seq, trk_sat_sym, trk_sat_upd, trk_sat_timing, trk_sat_freq,
             trk_sat_phase, trk_sat_metric, trk_sat_lock, trk_ter_sym, trk_ter_upd, trk_ter_timing, trk_ter_freq,
             trk_ter_phase, trk_ter_metric, trk_ter_lock} !== '0)
          fail("an acq_clk output is not 0 while acq_rst_n is asserted");
        if (bist_dout !== 64'd0)
          fail("bist_dout is not 0 while acq_rst_n is asserted");
      end
    end else begin
      acq_reset_low = 0;
    end
    if (acq_reset_seen && acq_reset_low != 1) begin
      if ($isunknown({sat_ready, ter_ready, ho_valid, ho_path, ho_seq, trk_sat_sym, trk_sat_upd, trk_sat_timing,
                      trk_sat_freq, trk_sat_phase, trk_sat_metric, trk_sat_lock, trk_ter_sym, trk_ter_upd,
                      trk_ter_timing, trk_ter_freq, trk_ter_phase, trk_ter_metric, trk_ter_lock, bist_dout, scan_out}))
        fail("an acq_clk output is unknown after reset");
    end
  end

  // pclk outputs: known after reset, 0 during reset
  always @(negedge pclk) begin
    if (!presetn) begin
      apb_reset_seen = 1'b1;
      apb_reset_low++;
      if (apb_reset_low >= 2 && {apb_prdata, apb_pready, apb_pslverr, apb_irq} !== '0)
        fail("an APB output is not 0 while presetn is asserted");
    end else begin
      apb_reset_low = 0;
    end
    if (apb_reset_seen && apb_reset_low != 1 && $isunknown({apb_prdata, apb_pready, apb_pslverr, apb_irq}))
      fail("an APB output is unknown after reset");
  end

  // APB master
  logic [31:0] rd_data = 32'd0;
  bit          rd_err = 1'b0;
  int          rd_waits = 0;
  realtime     rd_ready_rise = 0.0;

  task automatic apb_setup(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
  endtask

  // Waits in the access phase until pready, then ends the transfer.
  task automatic apb_finish(input int limit);
    rd_waits = 0;
    while (apb_pready !== 1'b1 && rd_waits <= limit) begin
      @(negedge pclk);
      #1;
      rd_waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to 0x%03h got no pready within %0d cycles", apb_paddr, limit));
      rd_data = 32'd0;
      rd_err = 1'b1;
    end else begin
      rd_data = apb_prdata;
      rd_err = apb_pslverr;
      rd_ready_rise = pclk_rise;
      if (rd_err === 1'b1 && !apb_pwrite && rd_data !== 32'd0)
        fail($sformatf("refused read of 0x%03h returned 0x%08h, not 0", apb_paddr, rd_data));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr);
    apb_setup(1'b0, addr, 32'd0);
    apb_finish(APB_WAIT_MAX);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_setup(1'b1, addr, data);
    apb_finish(APB_WAIT_MAX);
  endtask

  // Transfers to pclk registers and refusals complete in the first access cycle.
  task automatic check_no_wait(input logic [11:0] addr, input bit refused);
    if ((addr < 12'h100 || refused) && rd_waits != 0)
      fail($sformatf("APB access to 0x%03h took %0d wait states, expected none", addr, rd_waits));
  endtask

  task automatic op_write(input logic [11:0] addr, input logic [31:0] data, input bit refuse);
    apb_write(addr, data);
    if (rd_err !== refuse)
      fail($sformatf("write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, addr, rd_err, refuse));
    check_no_wait(addr, refuse);
  endtask

  // A read that races a park (either_ok) may return the expected data or be refused. The
  // refusal then comes back through the engine, so it may take wait states.
  task automatic op_read(input logic [11:0] addr, input logic [31:0] expect_data, input logic [31:0] mask,
                         input bit refuse, input bit either_ok);
    bit refused;
    apb_read(addr);
    refused = refuse || (either_ok && rd_err === 1'b1);
    if (rd_err !== refused)
      fail($sformatf("read of 0x%03h: pslverr %0d, expected %0d", addr, rd_err, refused));
    else if (!refused && (rd_data & mask) !== (expect_data & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, rd_data, expect_data, mask));
    if (mask != 0 || refused)
      checked_reads++;
    check_no_wait(addr, refuse);
  endtask

  task automatic wait_commit_done();
    int reads = 0;
    do begin
      apb_read(R_COMMIT_STATUS);
      reads++;
    end while (rd_data[CS_BUSY] === 1'b1 && reads < 50);
    if (rd_data[CS_BUSY] !== 1'b0)
      fail("COMMIT_STATUS.busy did not fall within 50 reads");
  endtask

  task automatic op_commit(input logic [31:0] data);
    op_write(R_COMMIT, data, 1'b0);
    wait_commit_done();
  endtask

  task automatic op_poll(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input int limit);
    int reads = 0;
    do begin
      apb_read(addr);
      reads++;
    end while ((rd_err === 1'b1 || (rd_data & mask) !== (value & mask)) && reads < limit);
    if (rd_err === 1'b1 || (rd_data & mask) !== (value & mask))
      fail($sformatf("0x%03h read 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h",
                     addr, rd_data, reads, value, mask));
  endtask

  task automatic wait_acq(input int cycles);
    repeat (cycles) @(negedge acq_clk);
  endtask

  // candidate list reads
  logic [31:0] cand_read [0:32];

  task automatic read_cands();
    apb_read(R_CAND_COUNT);
    if (rd_err) fail("CAND_COUNT read refused");
    cand_read[0] = rd_data & 32'h1F;
    for (int j = 0; j < 16; j++) begin
      apb_read(R_CAND0 + 12'(8 * j));
      if (rd_err) fail($sformatf("CAND[%0d].E read refused", j));
      cand_read[1 + 2 * j] = rd_data;
      apb_read(R_CAND0 + 12'(8 * j + 4));
      if (rd_err) fail($sformatf("CAND[%0d].O read refused", j));
      cand_read[2 + 2 * j] = rd_data;
    end
  endtask

  // Entries past the count are compared on their valid bit only.
  function automatic bit cands_match(int list, bit report);
    int base = 1 + 33 * list;
    int count = int'(cand_expect[base]);
    bit same = 1'b1;
    if (report)
      checked_lists++;
    if (cand_read[0] != cand_expect[base]) begin
      same = 1'b0;
      if (report)
        fail($sformatf("CAND_COUNT is %0d, expected %0d (list %0d)", cand_read[0], count, list));
    end
    for (int j = 0; j < 16; j++) begin
      logic [31:0] e_read = cand_read[1 + 2 * j];
      logic [31:0] o_read = cand_read[2 + 2 * j] & 32'h1FFF;
      logic [31:0] e_want = cand_expect[base + 1 + 2 * j];
      logic [31:0] o_want = cand_expect[base + 2 + 2 * j];
      bit ok = (j < count) ? ((e_read & 32'h800F_FFFF) == e_want && o_read == o_want) : (e_read[31] == 1'b0);
      if (!ok) begin
        same = 1'b0;
        if (report)
          fail($sformatf("CAND[%0d] reads E 0x%08h O 0x%04h, expected E 0x%08h O 0x%04h (list %0d)",
                         j, e_read, o_read, e_want, o_want, list));
      end
    end
    return same;
  endfunction

  int cand_match_last = 0;
  int done_parked = 0;

  // figures
  function automatic string figure_name(int id);
    case (id)
      0: return "search_offset_cycles";
      1: return "offset_cycles";
      2: return "load_start_ns";
      3: return "load_end_ns";
      4: return "idle_start_ns";
      5: return "idle_end_ns";
      default: return "unknown";
    endcase
  endfunction

  // BIST bus
  logic [63:0] bist_mem [0:7][0:255];
  bit          bist_known [0:7][0:255];

  function automatic logic [63:0] bist_pattern(int bank, int row, int pass);
    logic [63:0] word;
    word = {8'(bank), 8'(row), 16'(pass * 40503 + row * 97 + bank * 7919), ~8'(row), ~8'(bank), 16'(row * 31 + pass)};
    return word ^ {32'h5A3C_96E1, 32'(row * 65537)};
  endfunction

  // One BIST bus cycle, driven for the next edge.
  task automatic bist_cycle(input logic [7:0] men, input bit wen, input bit ren, input logic [7:0] addr,
                            input logic [63:0] din, input logic [63:0] bm, input logic [2:0] rsel);
    @(negedge acq_clk);
    bist_men  = men;
    bist_wen  = wen;
    bist_ren  = ren;
    bist_addr = addr;
    bist_din  = din;
    bist_bm   = bm;
    bist_rsel = rsel;
  endtask

  task automatic bist_idle(input int cycles);
    repeat (cycles) bist_cycle(8'd0, 1'b0, 1'b0, 8'd0, 64'd0, 64'd0, 3'd0);
  endtask

  task automatic bist_write(input int bank, input int row, input logic [63:0] data, input logic [63:0] mask,
                            input bit performed);
    bist_cycle(8'd1 << bank, 1'b1, 1'b0, 8'(row), data, mask, 3'(bank));
    if (performed) begin
      bist_mem[bank][row] = (bist_mem[bank][row] & ~mask) | (data & mask);
    end
  endtask

  // Every bank reads the row, and rsel picks one for bist_dout. The edges of the interface's
  // BIST timing are those at which the banks take the access, one after the south-edge
  // registers take the bus, because only that reading agrees with the s1 to s3 gating. So
  // the data is due four edges after the edge that samples the port.
  task automatic bist_read(input int bank, input int row);
    bist_cycle(8'hFF, 1'b0, 1'b1, 8'(row), 64'd0, 64'd0, 3'(bank));
    if (!bist_known[bank][row])
      fail($sformatf("bench reads BIST bank %0d row %0d before writing it", bank, row));
    bist_due.push_back(cyc + 1 + 4);
    bist_value.push_back(bist_mem[bank][row]);
  endtask

  // bist_en rises for the edge after the next negedge (e1). The port is next sampled at e2,
  // and the access sampled at e3 is the first that a bank takes, at e4.
  task automatic bist_enter(input bit probe);
    @(negedge acq_clk);
    bist_en = 1'b1;
    bist_men = 8'd0;
    if (probe) begin
      // accesses sampled at e1 and e2 must not reach a bank
      bist_men = 8'hFF;
      bist_wen = 1'b1;
      bist_addr = 8'd17;
      bist_din = 64'hDEAD_0001_DEAD_0001;
      bist_bm = '1;
      bist_cycle(8'hFF, 1'b1, 1'b0, 8'd18, 64'hDEAD_0002_DEAD_0002, '1, 3'd0);
    end else begin
      bist_idle(1);
    end
  endtask

  task automatic bist_exit(input bit probe);
    // the last access offered with bist_en high still takes place
    if (probe)
      bist_write(3, 40, 64'h0123_4567_89AB_CDEF, '1, 1'b1);
    @(negedge acq_clk);
    bist_en = 1'b0;
    if (probe) begin
      bist_men = 8'h08;
      bist_wen = 1'b1;
      bist_addr = 8'd41;
      bist_din = 64'hBAD0_BAD0_BAD0_BAD0;
      bist_bm = '1;
    end else begin
      bist_men = 8'd0;
      bist_wen = 1'b0;
    end
    bist_idle(4);
  endtask

  task automatic bist_session(input int session);
    case (session)
      // full write and read of every bank, parked
      1: begin
        bist_enter(1'b0);
        apb_read(R_STATUS);
        if (rd_err || rd_data[2] !== 1'b1)
          fail($sformatf("STATUS.bist_active not set during BIST (0x%08h)", rd_data));
        for (int bank = 0; bank < 8; bank++)
          for (int row = 0; row < 256; row++) begin
            bist_write(bank, row, bist_pattern(bank, row, 1), '1, 1'b1);
            bist_known[bank][row] = 1'b1;
          end
        for (int bank = 0; bank < 8; bank++)
          for (int row = 0; row < 256; row++)
            bist_read(bank, row);
        bist_exit(1'b1);
        bist_idle(4);
        apb_read(R_STATUS);
        if (rd_err || rd_data[2] !== 1'b0)
          fail($sformatf("STATUS.bist_active still set after BIST (0x%08h)", rd_data));
      end

      // scan_mode holds every bank enable low, then entry and exit probes, bit mask,
      // and a read of every row
      2: begin
        @(negedge acq_clk);
        scan_mode = 1'b1;
        bist_enter(1'b0);
        for (int bank = 0; bank < 8; bank++)
          bist_write(bank, 99, ~bist_pattern(bank, 99, 1), '1, 1'b0);
        bist_cycle(8'hFF, 1'b0, 1'b1, 8'd98, 64'd0, 64'd0, 3'd5);
        bist_idle(2);
        @(negedge acq_clk);
        bist_en = 1'b0;
        bist_idle(6);
        scan_mode = 1'b0;
        bist_idle(2);
        bist_enter(1'b1);
        for (int row = 0; row < 256; row += 37)
          for (int bank = 0; bank < 8; bank++)
            bist_write(bank, row, bist_pattern(bank, row, 2), 64'hFF00_F0F0_0000_FFFF << bank, 1'b1);
        for (int bank = 0; bank < 8; bank++)
          for (int row = 0; row < 256; row++)
            bist_read(bank, row);
        bist_exit(1'b0);
        bist_idle(4);
      end

      // short session with the engine running
      3: begin
        bist_enter(1'b0);
        for (int bank = 0; bank < 8; bank++) begin
          bist_write(bank, 255 - bank, bist_pattern(bank, 255 - bank, 3), '1, 1'b1);
          bist_write(bank, bank, ~bist_pattern(bank, bank, 3), '1, 1'b1);
          bist_known[bank][255 - bank] = 1'b1;
          bist_known[bank][bank] = 1'b1;
        end
        for (int bank = 0; bank < 8; bank++) begin
          bist_read(bank, 255 - bank);
          bist_read(bank, bank);
          bist_read(7 - bank, 40);
          bist_read(bank, 41);
        end
        bist_exit(1'b0);
        bist_idle(4);
      end

      // session held open for a while, for capture writes and guard reads that meet it
      4: begin
        bist_enter(1'b0);
        for (int bank = 0; bank < 8; bank++)
          for (int row = 60; row < 256; row += 131) begin
            bist_write(bank, row, bist_pattern(bank, row, 4), '1, 1'b1);
            bist_known[bank][row] = 1'b1;
          end
        bist_idle(90);
        for (int bank = 0; bank < 8; bank++)
          for (int row = 60; row < 256; row += 131)
            bist_read(bank, row);
        bist_exit(1'b0);
        bist_idle(4);
      end

      default: fail($sformatf("unknown BIST session %0d", session));
    endcase
  endtask

  // resets in mid-traffic
  task automatic streams_offer_only(input bit on);
    for (int p = 0; p < 2; p++) begin
      stream_active[p] = 1'b0;
      stream_offer_only[p] = on;
    end
  endtask

  // Streams keep offering through the reset and must see no transfer. A transfer at the
  // edge just before the reset belongs to the old sample count, so it is dropped here.
  task automatic acq_reset_assert();
    @(posedge acq_clk);
    #1;
    acq_rst_n = 1'b0;
    xfer_pending[0] = 1'b0;
    xfer_pending[1] = 1'b0;
    streams_offer_only(1'b1);
  endtask

  task automatic acq_reset_release();
    @(posedge acq_clk);
    #1;
    acq_rst_n = 1'b1;
  endtask

  // Checks while acq_rst_n is held, then the release and a first-cycle access.
  task automatic acq_reset_body(input bit first_is_commit);
    apb_write(R_COMMIT, 32'h1);
    if (rd_err !== 1'b1 || rd_waits != 0)
      fail("COMMIT write during acq_rst_n not refused at once");
    apb_read(R_STATUS);
    if (rd_err !== 1'b1 || rd_waits != 0)
      fail("engine register read during acq_rst_n not refused at once");
    apb_read(R_COMMIT_STATUS);
    if (rd_err || rd_data[CS_ENGINE_RESET] !== 1'b1 || rd_data[CS_BUSY] !== 1'b0)
      fail($sformatf("COMMIT_STATUS 0x%08h during acq_rst_n, expected engine_reset 1 and busy 0", rd_data));
    wait_acq(8);
    acq_reset_release();

    // first pclk cycle after the release
    if (first_is_commit) begin
      apb_setup(1'b1, R_COMMIT, 32'h1);
      apb_finish(APB_WAIT_MAX);
      if (rd_err !== 1'b1)
        fail("COMMIT write in the first cycle after acq_rst_n was not refused");
    end else begin
      apb_setup(1'b0, R_STATUS, 32'd0);
      apb_finish(APB_WAIT_MAX);
      if (rd_err !== 1'b1)
        fail("engine register read in the first cycle after acq_rst_n was not refused");
    end
    wait_acq(4);
    streams_offer_only(1'b0);
    op_poll(R_COMMIT_STATUS, 32'h4, 32'h7, 40);
  endtask

  task automatic special_reset_acq_read(input logic [11:0] addr);
    apb_setup(1'b0, addr, 32'd0);
    @(negedge pclk);
    #1;
    if (apb_pready === 1'b1)
      fail("engine register read completed before the handshake could run");
    acq_reset_assert();
    apb_finish(APB_WAIT_MAX);
    if (rd_err !== 1'b1)
      fail("engine register read in flight at acq_rst_n did not end with pslverr");
    acq_reset_body(1'b0);
  endtask

  task automatic special_reset_acq_commit(input logic [31:0] data);
    apb_write(R_COMMIT, data);
    if (rd_err)
      fail("COMMIT write before acq_rst_n refused");
    acq_reset_assert();
    acq_reset_body(1'b1);
  endtask

  // Asserts presetn between the pclk edge that writes COMMIT and the next acq_clk edge, so
  // the request cannot have reached the engine.
  task automatic special_reset_apb_commit(input logic [31:0] data);
    realtime edge_time;
    realtime next_acq;
    forever begin
      @(negedge pclk);
      edge_time = $realtime + 30.0;
      next_acq = acq_rise;
      while (next_acq <= edge_time)
        next_acq += acq_period;
      if (next_acq - edge_time > 2.0)
        break;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = R_COMMIT;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    if (apb_pready !== 1'b1)
      fail("COMMIT write took a wait state");
    @(posedge pclk);
    #((next_acq - $realtime) / 2.0);
    presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_reset_hold();
  endtask

  task automatic special_reset_apb_read(input logic [11:0] addr);
    apb_setup(1'b0, addr, 32'd0);
    @(negedge pclk);
    #1;
    if (apb_pready === 1'b1)
      fail("engine register read completed before the handshake could run");
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_reset_hold();
    // a read of an engine register right after the release must not be left waiting
    apb_read(R_STATUS);
    if (rd_err)
      fail("engine register read after presetn refused");
  endtask

  // Holds presetn, then starts a read of CTRL in the first cycle after the release.
  task automatic apb_reset_hold();
    repeat (10) @(negedge pclk);
    @(posedge pclk);
    #3;
    presetn = 1'b1;
    apb_setup(1'b0, R_CTRL, 32'd0);
    apb_finish(8);
    if (rd_err || rd_data !== 32'h1)
      fail($sformatf("first CTRL read after presetn gave 0x%08h (pslverr %0d), expected the reset value 0x1",
                     rd_data, rd_err));
  endtask

  // acq_rst_n pulses at set times, down to less than a clock period. A transfer
  // flagged for the edge after the fall is dropped, and the count reached at
  // the fall is kept for the count reads below.
  realtime pulse_fall = 0.0;
  realtime pulse_width = 0.0;
  int      pulse_accepted = 0;
  event    pulse_start;

  always begin
    @(pulse_start);
    #(pulse_fall - $realtime);
    pulse_accepted = accepted[0] + int'(xfer_pending[0]);
    acq_rst_n = 1'b0;
    xfer_pending[0] = 1'b0;
    xfer_pending[1] = 1'b0;
    #(pulse_width);
    acq_rst_n = 1'b1;
  end

  task automatic acq_pulse(input realtime fall, input realtime width);
    pulse_fall = fall;
    pulse_width = width;
    ->pulse_start;
  endtask

  // Reads COMMIT_STATUS back to back until engine_reset has been 1 and then 0 with busy 0.
  // engine_reset stays 1 for at least three pclk edges after a reset of any width, so it
  // cannot fall between two reads.
  task automatic wait_reset_seen(input bit seen_before, input string what);
    bit seen = seen_before;
    int reads = 0;
    do begin
      apb_read(R_COMMIT_STATUS);
      reads++;
      if (rd_data[CS_ENGINE_RESET] === 1'b1)
        seen = 1'b1;
    end while (!(seen && rd_data[CS_ENGINE_RESET] === 1'b0 && rd_data[CS_BUSY] === 1'b0) && reads < 40);
    if (!seen)
      fail($sformatf("%s: COMMIT_STATUS.engine_reset never read 1", what));
    else if (rd_data[CS_ENGINE_RESET] !== 1'b0 || rd_data[CS_BUSY] !== 1'b0)
      fail($sformatf("%s: COMMIT_STATUS 0x%08h after 40 reads", what, rd_data));
  endtask

  // Short and four-cycle acq_rst_n pulses that fall 0.5 to 12 ns after the pclk edge that
  // ends a COMMIT write, before the engine can load it (three acq_clk edges at the
  // earliest). The commit must be dropped on both sides, so the engine stays parked.
  task automatic special_pulse_commit(input logic [31:0] data);
    realtime widths [4];
    realtime offsets [3] = '{0.5, 6.0, 12.0};
    string   what;
    widths = '{0.5, 4.0, 15.0, 4.0 * acq_period};
    acq_reset_assert();
    wait_acq(4);
    acq_reset_release();
    streams_offer_only(1'b0);
    wait_reset_seen(1'b1, "acq_rst_n before the pulses");
    foreach (widths[w])
      foreach (offsets[k]) begin
        what = $sformatf("acq_rst_n pulse of %0.1f ns, %0.1f ns after a COMMIT", widths[w], offsets[k]);
        apb_setup(1'b1, R_COMMIT, data);
        acq_pulse(pclk_rise + 20.0 + offsets[k], widths[w]);
        apb_finish(APB_WAIT_MAX);
        if (rd_err !== 1'b0)
          fail($sformatf("%s: COMMIT refused", what));
        wait_reset_seen(1'b0, what);
        wait_acq(20);
        apb_read(R_STATUS);
        if (rd_err !== 1'b0 || rd_data !== 32'h1 || sat_ready !== 1'b0)
          fail($sformatf("%s: STATUS 0x%08h (pslverr %0d) and sat_ready %0d, expected the engine parked",
                         what, rd_data, rd_err, sat_ready));
      end
  endtask

  // acq_rst_n pulses of 0.5 ns to four cycles that fall from 10 ns before to 50 ns after
  // the setup edge of a STATUS read, before the engine can sample STATUS (49 ns at the
  // earliest). The engine runs before each pulse, so STATUS reads 0, and 1 after it. The
  // read must end with pslverr.
  task automatic special_pulse_read(input logic [31:0] commit);
    realtime widths [4];
    realtime setup_edge;
    string   what;
    widths = '{0.5, 4.0, 15.0, 4.0 * acq_period};
    foreach (widths[w])
      for (int k = 0; k < 7; k++) begin
        what = $sformatf("acq_rst_n pulse of %0.1f ns, %0d ns after the setup edge of a STATUS read",
                         widths[w], 10 * k - 10);
        op_commit(commit);
        op_read(R_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0, 1'b0);
        @(posedge pclk);
        #1;
        setup_edge = pclk_rise + 20.0;
        acq_pulse(setup_edge + 10.0 * k - 10.0, widths[w]);
        apb_read(R_STATUS);
        if (rd_err !== 1'b1)
          fail($sformatf("%s: read gave 0x%08h without pslverr", what, rd_data));
        wait_reset_seen(rd_err === 1'b1, what);
        op_read(R_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, 1'b0);
      end
  endtask

  // Four-cycle acq_rst_n pulses swept over the last cycles of a SAT_COUNT read while the
  // satellite stream runs at full rate. The read must end with pslverr or with a count
  // that stood between its setup edge and the reset.
  task automatic special_pulse_count(input logic [31:0] commit);
    realtime setup_edge;
    int      low;
    stream_free[0] = 1'b1;
    for (int k = 0; k < 21; k++) begin
      op_commit(commit);
      wait_acq(60);
      @(posedge pclk);
      #1;
      setup_edge = pclk_rise + 20.0;
      acq_pulse(setup_edge + 60.0 + 4.0 * k, 4.0 * acq_period);
      apb_setup(1'b0, R_SAT_COUNT, 32'd0);
      low = accepted_by(0, acq_edge_at(setup_edge));
      apb_finish(APB_WAIT_MAX);
      if (rd_err === 1'b0 && (rd_data[31:16] !== 16'd0 || int'(rd_data[15:0]) < low || int'(rd_data[15:0]) > pulse_accepted))
        fail($sformatf("SAT_COUNT read with acq_rst_n %0d ns after its setup edge gave 0x%08h, expected pslverr or %0d to %0d",
                       60 + 4 * k, rd_data, low, pulse_accepted));
      wait_reset_seen(rd_err === 1'b1, "acq_rst_n late in a SAT_COUNT read");
    end
    stream_free[0] = 1'b0;
  endtask

  // presetn pulses while acq_rst_n is held, each followed by an access whose setup edge is
  // 1 to 4 pclk edges after presetn rises. COMMIT_STATUS must read engine_reset and parked
  // from the first access, and COMMIT must be refused.
  task automatic special_apb_release_held(input logic [31:0] data);
    acq_reset_assert();
    for (int k = 0; k < 8; k++) begin
      @(posedge pclk);
      #3;
      presetn = 1'b0;
      repeat (6) @(negedge pclk);
      @(posedge pclk);
      #3;
      presetn = 1'b1;
      repeat (k / 2) @(negedge pclk);
      if (k % 2 == 1) begin
        apb_write(R_COMMIT, data);
        if (rd_err !== 1'b1)
          fail($sformatf("COMMIT with its setup edge %0d pclk edges after presetn, acq_rst_n held, not refused", k / 2 + 1));
      end
      apb_read(R_COMMIT_STATUS);
      if (rd_err !== 1'b0 || rd_data !== 32'h6)
        fail($sformatf("COMMIT_STATUS 0x%08h (pslverr %0d) %0d pclk edges after presetn with acq_rst_n held, expected 0x6",
                       rd_data, rd_err, k / 2 + 1));
    end
    wait_acq(4);
    acq_reset_release();
    streams_offer_only(1'b0);
    op_poll(R_COMMIT_STATUS, 32'h4, 32'h7, 40);
  endtask

  // A write to a configuration register and one to COMMIT, back to back behind a COMMIT,
  // are both refused because busy cannot fall within four pclk edges of the commit.
  task automatic special_busy_refusal(input logic [31:0] ctrl, input logic [31:0] commit);
    apb_write(R_COMMIT, commit);
    if (rd_err)
      fail("COMMIT write refused");
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = R_CTRL;
    apb_pwdata  = ctrl;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1)
      fail("CTRL write while the commit is busy was not refused at once");
    @(negedge pclk);
    apb_penable = 1'b0;
    apb_paddr   = R_COMMIT;
    apb_pwdata  = commit;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1)
      fail("COMMIT write while the commit is busy was not refused at once");
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    wait_commit_done();
  endtask

  task automatic special_park_wait(input int limit);
    op_poll(R_COMMIT_STATUS, 32'h4, 32'h4, limit);
    parked_known = 1'b1;
    for (int p = 0; p < 2; p++)
      if (ready_port[p] !== 1'b0)
        fail($sformatf("%s_ready high with the engine parked", path_name[p]));
  endtask

  task automatic special_unpark_begin();
    parked_known = 1'b0;
    unpark_window = 1'b1;
    sym_since_mark[0] = 1'b0;
    sym_since_mark[1] = 1'b0;
  endtask

  task automatic special_unpark_end();
    for (int p = 0; p < 2; p++)
      if (lock_port[p] !== 1'b0 && !sym_since_mark[p])
        fail($sformatf("trk_%s_lock did not fall when the engine left park", path_name[p]));
    unpark_window = 1'b0;
  endtask

  // Full-scale samples against the chip -1-j give +256 per term and +4096 per segment.
  // Entry HYP[special_b] (step 0) must then hold four rotated segments, and the tracking
  // entries 512 per term, with no wrap.
  task automatic special_clip_entries(input int hyp, input bit tracking);
    int segment = 16 * 256;
    int rotated = (segment * 127 + 64) >>> 7;
    int track = (16 * 512 * 127 + 64) >>> 7;
    apb_read(R_HYP0 + 12'(4 * hyp));
    if (rd_err || rd_data !== {16'(4 * rotated), 16'd0})
      fail($sformatf("HYP[%0d] 0x%08h, expected the unclipped 0x%04h_0000", hyp, rd_data, 16'(4 * rotated)));
    if (tracking)
      for (int e = 12; e < 14; e++) begin
        apb_read(R_HYP0 + 12'(4 * e));
        if (rd_err || rd_data !== {16'(track), 16'd0})
          fail($sformatf("HYP[%0d] 0x%08h, expected the unclipped 0x%04h_0000", e, rd_data, 16'(track)));
      end
  endtask

  // timed transfers

  // first pclk fall at least 20 ns ahead, on which a transfer's setup phase can start
  function automatic realtime pclk_fall_ahead();
    return PCLK_FIRST_FALL + 20.0 * $ceil(($realtime + 20.0 - PCLK_FIRST_FALL) / 20.0);
  endfunction

  function automatic longint acq_edge_after(realtime t);
    return cyc + longint'($floor((t - acq_rise) / acq_period)) + 1;
  endfunction

  // The APB tasks start at the next pclk fall, so this lines them up on the fall at t.
  task automatic wait_before_fall(input realtime t);
    #(t - 19.0 - $realtime);
  endtask

  // Writes COMMIT so that the engine loads it at a known edge L, and plans the next sample
  // of the path for edge L + offset. The write ends at the pclk edge tp, and L is the second
  // acq_clk edge after the first one that follows tp, through the request's synchronizer.
  task automatic special_commit_at(input int path, input int offset, input logic [31:0] data);
    int      seen = accepted[path];
    realtime setup_edge;
    longint  first_edge;

    // after a transfer the next one is at least 15 edges away
    while (accepted[path] == seen)
      @(negedge acq_clk);
    setup_edge = pclk_fall_ahead();
    forever begin
      first_edge = acq_edge_after(setup_edge + 30.0);
      if (first_edge + 2 + offset >= longint'(accept_edge[path][(accepted[path] - 1) % EDGE_SLOTS]) + 15)
        break;
      setup_edge += 20.0;
    end
    stream_planned[path] = first_edge + 2 + offset;

    wait_before_fall(setup_edge);
    apb_write(R_COMMIT, data);
    if (rd_err)
      fail("timed COMMIT write refused");
    wait_commit_done();
  endtask

  // A hypothesis read that meets the single cycle in which the gates close when an unpark
  // was committed during the drain. BIST reads keep the ring busy, so the park waits for
  // them, and the gates close about six edges after the last BIST read is sampled (three
  // read stages, the registered idle flag and the park check), which the case sets as
  // close_edges. The read is timed so that the search clock misses the edge that would
  // take its address into the software read port. It must then be refused or return the
  // entry, never the entry read before.
  longint race_last = 0;

  task automatic special_read_race(input logic [31:0] ctrl, input int entry_before, input int entry,
                                   input int close_edges, input logic [31:0] expect_data);
    realtime setup_edge;
    longint  first_edge;

    bist_enter(1'b0);
    bist_write(0, 7, bist_pattern(0, 7, 5), '1, 1'b1);
    bist_known[0][7] = 1'b1;
    apb_read(R_HYP0 + 12'(4 * entry_before));
    race_last = cyc + 1000000;
    fork
      begin
        @(negedge acq_clk);
        while (cyc + 1 <= race_last) begin
          bist_men  = 8'hFF;
          bist_wen  = 1'b0;
          bist_ren  = 1'b1;
          bist_addr = 8'd7;
          bist_rsel = 3'd0;
          bist_due.push_back(cyc + 1 + 4);
          bist_value.push_back(bist_mem[0][7]);
          @(negedge acq_clk);
        end
        bist_men = 8'd0;
        bist_ren = 1'b0;
      end
      begin
        apb_write(R_CTRL, ctrl | 32'h1);
        apb_write(R_COMMIT, 32'h1);
        wait_commit_done();
        apb_write(R_CTRL, ctrl);
        apb_write(R_COMMIT, 32'h1);
        wait_commit_done();
        apb_read(R_STATUS);
        if (rd_err || rd_data[0] !== 1'b0)
          fail($sformatf("STATUS 0x%08h: the engine parked while BIST reads were in flight", rd_data));

        // the read request rises at the pclk edge that ends the setup phase plus 20 ns, and
        // the engine takes it two acq_clk edges after the first edge that follows
        setup_edge = pclk_fall_ahead();
        first_edge = acq_edge_after(setup_edge + 30.0);
        race_last = first_edge + 2 - close_edges;
        wait_before_fall(setup_edge);
        apb_read(R_HYP0 + 12'(4 * entry));
        if (rd_err !== 1'b1 && rd_data !== expect_data)
          fail($sformatf("HYP[%0d] read across the gate closure gave 0x%08h, expected 0x%08h or a refusal",
                         entry, rd_data, expect_data));
        checked_reads++;
      end
    join
    bist_idle(8);
    bist_exit(1'b0);
    bist_idle(4);
    op_poll(R_COMMIT_STATUS, 32'h0, 32'h5, 40);
  endtask

  // last acq_clk edge at or before time t
  function automatic longint acq_edge_at(realtime t);
    return cyc - longint'($ceil((acq_rise - t) / acq_period));
  endfunction

  function automatic int accepted_by(int p, longint last_edge);
    int count = accepted[p];
    while (count > 0 && accept_edge[p][(count - 1) % EDGE_SLOTS] > last_edge)
      count--;
    return count;
  endfunction

  // Reads of SAT_COUNT and TER_COUNT while the streams run. The engine holds a read's data
  // from the rise of its acknowledge, which passes two pclk flops before pready rises, so
  // the count must be one that stood between the setup edge and two pclk edges before pready.
  task automatic count_reads(input int reads, input logic [1:0] paths);
    for (int k = 0; k < reads; k++) begin
      int      p = (paths == 2'b11) ? k % 2 : int'(paths == 2'b10);
      realtime setup_edge;
      int      low;
      int      high;
      apb_setup(1'b0, R_SAT_COUNT + 12'(4 * p), 32'd0);
      setup_edge = pclk_rise;
      apb_finish(APB_WAIT_MAX);
      low = accepted_by(p, acq_edge_at(setup_edge));
      high = accepted_by(p, acq_edge_at(rd_ready_rise - 40.0));
      if (rd_err !== 1'b0 || rd_data[31:16] !== 16'd0 || (rd_data[15:0] - 16'(low)) > 16'(high - low))
        fail($sformatf("%s_COUNT read 0x%08h (pslverr %0d), expected %0d to %0d", path_name[p].toupper(), rd_data,
                       rd_err, low, high));
      checked_reads++;
    end
  endtask

  // case script
  logic [127:0] op;
  logic [7:0]   code;
  logic [23:0]  arg_a;
  logic [31:0]  arg_b, arg_c, arg_d;
  int           op_count = 0;

  function automatic bit header_ok(logic [31:0] word);
    return word[31:16] == 16'hA5A5;
  endfunction

  task automatic load_cases();
    string base = {"tests/cases/", test};
    $readmemh({base, ".ops"}, ops);
    $readmemh({base, ".sat"}, file_samples_sat);
    $readmemh({base, ".ter"}, file_samples_ter);
    $readmemh({base, ".trk_sat"}, file_trk_sat);
    $readmemh({base, ".trk_ter"}, file_trk_ter);
    for (int k = 0; k < SAMPLES_MAX; k++) begin
      samples[0][k] = file_samples_sat[k];
      samples[1][k] = file_samples_ter[k];
    end
    for (int k = 0; k < TRK_MAX; k++) begin
      trk_expect[0][k] = file_trk_sat[k];
      trk_expect[1][k] = file_trk_ter[k];
    end
    $readmemh({base, ".ho"}, ho_expect);
    $readmemh({base, ".cand"}, cand_expect);
    if (ops[0][127:120] != OP_HEADER)
      fail({"no case script for test ", test});
    else
      op_count = int'(ops[0][119:96]);
    for (int p = 0; p < 2; p++) begin
      if (!header_ok(samples[p][0]))
        fail({"no stimulus file for ", path_name[p]});
      if (trk_expect[p][0][63:48] != 16'hA5A5)
        fail({"no tracking file for ", path_name[p]});
      else
        trk_count[p] = int'(trk_expect[p][0][31:0]);
    end
    if (!header_ok(ho_expect[0]))
      fail("no handover file");
    else
      ho_count = int'(ho_expect[0][15:0]);
    if (!header_ok(cand_expect[0]))
      fail("no candidate file");
  endtask

  task automatic finish_bench();
    $display("checked %0d updates, %0d symbol ends, %0d handovers, %0d candidate lists, %0d register reads, %0d BIST reads",
             checked_updates, checked_symbols, checked_handovers, checked_lists, checked_reads, checked_bist);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test, $realtime));
    finish_bench();
  end

  task automatic trk_end(input bit flush);
    for (int p = 0; p < 2; p++) begin
      int u = next_of_kind(p, upd_ptr[p], TK_UPD);
      int s = next_of_kind(p, sym_ptr[p], TK_SYM);
      if (!flush && !at_marker(p, u))
        fail($sformatf("trk_%s: update of sample %0d expected but not seen", path_name[p], int'(trk_expect[p][u][59:44])));
      if (!flush && !at_marker(p, s))
        fail($sformatf("trk_%s: symbol end of sample %0d expected but not seen", path_name[p], int'(trk_expect[p][s][59:44])));
      while (!at_marker(p, u))
        u++;
      upd_ptr[p] = u + 1;
      sym_ptr[p] = u + 1;
      last_upd_n[p] = -1;
      sym_check_n[p] = -1;
    end
    if (!flush && ho_ptr < ho_count + 1 && ho_expect[ho_ptr][31:28] == 4'h1)
      fail($sformatf("handover to path %0d seq %0d expected but not seen", ho_expect[ho_ptr][8], ho_expect[ho_ptr][7:0]));
    while (ho_ptr < ho_count + 1 && ho_expect[ho_ptr][31:28] != 4'hF)
      ho_ptr++;
    ho_ptr++;
  endtask

  task automatic run_op();
    code  = op[127:120];
    arg_a = op[119:96];
    arg_b = op[95:64];
    arg_c = op[63:32];
    arg_d = op[31:0];
    case (code)
      OP_WR: op_write(12'(arg_a), arg_b, arg_c[0]);
      OP_RD: op_read(12'(arg_a), arg_b, arg_c, arg_d[0], arg_d[1]);
      OP_COMMIT: op_commit(arg_b);
      OP_WAIT: wait_acq(int'(arg_a));
      OP_POLL: op_poll(12'(arg_a), arg_b, arg_c, int'(arg_d));

      OP_STREAM: begin
        @(negedge acq_clk);
        for (int p = 0; p < 2; p++)
          if (arg_a[p]) begin
            int first = int'(p == 0 ? arg_b : arg_c);
            int count = int'(p == 0 ? arg_d[31:16] : arg_d[15:0]);
            stream_next[p] = first;
            stream_end[p] = first + count;
            stream_lenient[p] = arg_a[2];
            stream_late[p] = 1'b0;
            stream_planned[p] = cyc + longint'(samples[p][first + 1][31:16]);
            stream_active[p] = 1'b1;
          end
      end

      OP_STREAM_END: begin
        int waited = 0;
        while ((stream_active[0] && stream_next[0] < stream_end[0]) || (stream_active[1] && stream_next[1] < stream_end[1])) begin
          @(negedge acq_clk);
          waited++;
          if (waited > 2000000) begin
            fail("streams did not finish");
            break;
          end
        end
        stream_active[0] = 1'b0;
        stream_active[1] = 1'b0;
        wait_acq(int'(arg_a));
      end

      OP_TRK_END: trk_end(arg_a[0]);

      OP_CANDS: begin
        read_cands();
        void'(cands_match(int'(arg_a), 1'b1));
      end

      // The frozen copy must equal the list after some number of results, never fewer than
      // at the previous read, and must not change between two reads without a freeze.
      OP_CANDS_ANY: begin
        int found = -1;
        read_cands();
        if (arg_c[1]) begin
          if (!cands_match(cand_match_last, 1'b1))
            fail("frozen candidate copy changed between two reads");
        end else begin
          if (arg_c[0])
            cand_match_last = int'(arg_a);
          for (int list = cand_match_last; list <= int'(arg_b); list++)
            if (found < 0 && cands_match(list, 1'b0))
              found = list;
          if (found < 0) begin
            fail($sformatf("frozen candidate copy matches no list state %0d to %0d", cand_match_last, arg_b));
            void'(cands_match(int'(arg_b), 1'b1));
          end else begin
            cand_match_last = found;
          end
        end
      end

      OP_FIG_SEARCH: begin
        apb_read(R_SEARCH_CYCLES);
        if (rd_err)
          fail("SEARCH_CYCLES read refused");
        $display("FIGURE %s %0.3f", figure_name(int'(arg_b)), real'(rd_data[23:0]) / real'(arg_a));
        if (arg_c[0] && rd_data[23:0] != 24'(12 * arg_a))
          fail($sformatf("SEARCH_CYCLES %0d for %0d offsets in replay, expected exactly 12 per offset", rd_data[23:0], arg_a));
        if (arg_c[1] && rd_data[23:0] > 24'(15 * arg_a))
          fail($sformatf("SEARCH_CYCLES %0d for %0d offsets with tracking, over 15 per offset", rd_data[23:0], arg_a));
      end

      OP_MARK: $display("FIGURE %s %0.1f", figure_name(int'(arg_b)), $realtime);

      OP_WAIT_IRQ: begin
        int waited = 0;
        while (apb_irq !== arg_a[0] && waited < int'(arg_b)) begin
          @(negedge pclk);
          waited++;
        end
        if (apb_irq !== arg_a[0])
          fail($sformatf("apb_irq not %0d within %0d pclk cycles", arg_a[0], arg_b));
      end

      // SEARCH_DONE while parked: kept, then compared after commands in park, and the copy
      // frozen in park compared with the list after exactly that many offsets.
      OP_DONE:
        case (int'(arg_c))
          0: begin
            apb_read(R_SEARCH_DONE);
            done_parked = int'(rd_data[13:0]);
            if (rd_err || done_parked > int'(arg_b))
              fail($sformatf("SEARCH_DONE in park reads %0d (pslverr %0d), at most %0d expected", done_parked, rd_err, arg_b));
          end
          1: begin
            apb_read(R_SEARCH_DONE);
            if (rd_err || int'(rd_data[13:0]) != done_parked)
              fail($sformatf("SEARCH_DONE moved from %0d to %0d while parked (pslverr %0d)",
                             done_parked, rd_data[13:0], rd_err));
          end
          default: begin
            read_cands();
            if (!cands_match(int'(arg_a) + done_parked, 1'b1))
              fail($sformatf("candidate copy frozen in park differs from the list after %0d offsets", done_parked));
          end
        endcase

      OP_HOLD_IRQ:
        repeat (int'(arg_b)) begin
          @(negedge pclk);
          if (apb_irq !== arg_a[0])
            fail($sformatf("apb_irq is %0d, expected it to stay %0d", apb_irq, arg_a[0]));
        end

      OP_SPECIAL:
        case (int'(arg_a))
          SP_RESET_ACQ_READ:
            case (int'(arg_c))
              0: special_reset_acq_read(12'(arg_b));
              1: special_pulse_read(arg_d);
              default: special_pulse_count(arg_d);
            endcase
          SP_RESET_ACQ_COMMIT:
            if (arg_c[0])
              special_pulse_commit(arg_b);
            else
              special_reset_acq_commit(arg_b);
          SP_RESET_APB_COMMIT:
            if (arg_c[0])
              special_apb_release_held(arg_b);
            else
              special_reset_apb_commit(arg_b);
          SP_RESET_APB_READ:   special_reset_apb_read(12'(arg_b));
          SP_PARK_WAIT:        special_park_wait(int'(arg_b));
          SP_UNPARK_BEGIN:     special_unpark_begin();
          SP_UNPARK_END:       special_unpark_end();
          SP_BIST:             bist_session(int'(arg_b));
          SP_BUSY_REFUSAL:     special_busy_refusal(arg_b, arg_c);
          SP_CLIP_ENTRIES:     special_clip_entries(int'(arg_b), arg_c[0]);
          SP_COMMIT_AT:        special_commit_at(int'(arg_b), int'(arg_c), arg_d);
          SP_READ_RACE:        special_read_race(arg_b, int'(arg_c[3:0]), int'(arg_c[7:4]), int'(arg_c[15:8]), arg_d);
          default: fail($sformatf("unknown special sequence %0d", arg_a));
        endcase

      OP_LAT_FIG: begin
        if (lat_worst < 0)
          fail("no tracking update was seen, so the latency figure is missing");
        else
          $display("FIGURE track_latency_cycles %0d", lat_worst);
      end

      // A phase sweep must have shown the full wait for the hypothesis boundary.
      OP_LAT_SPREAD:
        for (int p = 0; p < 2; p++) begin
          $display("trk_%s latency %0d to %0d cycles", path_name[p], lat_min[p], lat_max[p]);
          if (lat_max[p] - lat_min[p] < int'(arg_a))
            fail($sformatf("trk_%s latencies %0d to %0d: the sweep did not reach a spread of %0d",
                           path_name[p], lat_min[p], lat_max[p], arg_a));
        end

      OP_COUNT_READS: count_reads(int'(arg_a), arg_b[1:0]);

      OP_LAT_CLEAR:
        for (int p = 0; p < 2; p++) begin
          lat_min[p] = 1000;
          lat_max[p] = -1;
        end

      default: fail($sformatf("unknown operation 0x%02h", code));
    endcase
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "";
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < 256; row++) begin
        bist_mem[bank][row] = 64'd0;
        bist_known[bank][row] = 1'b0;
      end
    load_cases();

    // both resets from the start
    repeat (12) @(negedge acq_clk);
    presetn = 1'b1;
    acq_reset_release();
    repeat (4) @(negedge pclk);

    for (int pc = 1; pc <= op_count && errors < 200; pc++) begin
      op = ops[pc];
      if (op[127:120] == OP_END)
        break;
      run_op();
    end
    if (op_count == 0)
      fail("the case script is empty");
    finish_bench();
  end

endmodule
