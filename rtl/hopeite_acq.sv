module hopeite_acq (
  // clocks and resets
  input  logic        acq_clk,
  input  logic        acq_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // satellite stream, west
  input  logic        sat_valid,
  output logic        sat_ready,
  input  logic [7:0]  sat_i,
  input  logic [7:0]  sat_q,

  // terrestrial stream, west
  input  logic        ter_valid,
  output logic        ter_ready,
  input  logic [7:0]  ter_i,
  input  logic [7:0]  ter_q,

  // handover command, east
  output logic        ho_valid,
  output logic        ho_path,
  output logic [7:0]  ho_seq,

  // satellite path tracking, east
  output logic        trk_sat_sym,
  output logic        trk_sat_upd,
  output logic [5:0]  trk_sat_timing,
  output logic [15:0] trk_sat_freq,
  output logic [7:0]  trk_sat_phase,
  output logic [15:0] trk_sat_metric,
  output logic        trk_sat_lock,

  // terrestrial path tracking, east
  output logic        trk_ter_sym,
  output logic        trk_ter_upd,
  output logic [5:0]  trk_ter_timing,
  output logic [15:0] trk_ter_freq,
  output logic [7:0]  trk_ter_phase,
  output logic [15:0] trk_ter_metric,
  output logic        trk_ter_lock,

  // APB3 slave, north
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // SRAM BIST bus, south
  input  logic        bist_en,
  input  logic [7:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic [2:0]  bist_rsel,
  output logic [63:0] bist_dout,

  // scan, south
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LANES = 4;

  // resets
  logic rst_n;
  logic apb_rst_n;

  acq_reset_sync u_rst_acq (
    .clk       (acq_clk),
    .rst_n_in  (acq_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  acq_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // configuration copy and commands
  logic         cfg_park;
  logic         cfg_sat_en;
  logic         cfg_ter_en;
  logic         cfg_capture;
  logic         cfg_ring_src;
  logic         cfg_gcor_en;
  logic         cfg_trk_sat_en;
  logic         cfg_trk_ter_en;
  logic         cfg_ho_auto;
  logic         cfg_search_live;
  logic         cfg_search_src;
  logic [1:0]   cfg_gcor_n;
  logic [1:0]   cfg_gcor_g;
  logic [12:0]  cfg_search_first;
  logic [13:0]  cfg_search_count;
  logic [15:0]  cfg_peak_thr;
  logic [127:0] cfg_uw;
  logic [95:0]  cfg_hyp_step;
  logic [5:0]   cfg_sat_tau;
  logic [15:0]  cfg_sat_freq;
  logic [5:0]   cfg_ter_tau;
  logic [15:0]  cfg_ter_freq;
  logic [3:0]   cfg_kp;
  logic [3:0]   cfg_ki;
  logic [7:0]   cfg_dll_thr;
  logic [15:0]  cfg_lock_thr;
  logic [15:0]  cfg_ho_hyst;
  logic         cfg_gcor_change;
  logic         cmd_search_start;
  logic         cmd_search_stop;
  logic         cmd_freeze;
  logic         cmd_ho_request;
  logic         cmd_ho_target;
  logic         cmd_trk_sat_load;
  logic         cmd_trk_ter_load;
  logic         wake_search;
  logic         wake_trk;

  // clocks and park
  logic clk_search;
  logic clk_ring;
  logic clk_gcor;
  logic clk_trk;
  logic clk_sin;
  logic park_stop;
  logic parked;
  logic unpark;
  logic gcor_enable;
  logic bist_stage1;
  logic tick_search;
  logic tick_gcor;
  logic tick_trk;
  logic search_idle;
  logic ring_idle;
  logic gcor_idle;
  logic trk_idle;
  logic sin_idle;
  logic ring_bist_hold;
  logic ring_bist_stage23;

  acq_clk u_clk (
    .clk            (acq_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .cfg_park       (cfg_park),
    .search_idle    (search_idle),
    .ring_idle      (ring_idle),
    .gcor_idle      (gcor_idle),
    .trk_idle       (trk_idle),
    .sin_idle       (sin_idle),
    .strobes        ({ho_valid, trk_sat_sym, trk_ter_sym, trk_sat_upd, trk_ter_upd}),
    .wake_search    (wake_search),
    .wake_trk       (wake_trk),
    .bist_en        (bist_en),
    .ring_bist_hold (ring_bist_hold),
    .bist_stage1    (bist_stage1),
    .clk_search     (clk_search),
    .clk_ring       (clk_ring),
    .clk_gcor       (clk_gcor),
    .clk_trk        (clk_trk),
    .clk_sin        (clk_sin),
    .park_stop      (park_stop),
    .parked         (parked),
    .unpark         (unpark),
    .gcor_enable    (gcor_enable),
    .tick_search    (tick_search),
    .tick_gcor      (tick_gcor),
    .tick_trk       (tick_trk)
  );

  // stream inputs
  logic         live_sat_valid;
  logic [1:0]   live_sat_copies;
  logic [15:0]  live_sat_sample;
  logic [15:0]  live_sat_index;
  logic [287:0] sat_window;
  logic [15:0]  sat_count;
  logic         live_ter_valid;
  logic [1:0]   live_ter_copies;
  logic [15:0]  live_ter_sample;
  logic [15:0]  live_ter_index;
  logic [287:0] ter_window;
  logic [15:0]  ter_count;

  acq_sin u_sin (
    .clk             (clk_sin),
    .rst_n           (rst_n),
    .sat_valid       (sat_valid),
    .sat_i           (sat_i),
    .sat_q           (sat_q),
    .sat_ready       (sat_ready),
    .ter_valid       (ter_valid),
    .ter_i           (ter_i),
    .ter_q           (ter_q),
    .ter_ready       (ter_ready),
    .cfg_sat_en      (cfg_sat_en),
    .cfg_ter_en      (cfg_ter_en),
    .park_stop       (park_stop),
    .live_sat_valid  (live_sat_valid),
    .live_sat_copies (live_sat_copies),
    .live_sat_sample (live_sat_sample),
    .live_sat_index  (live_sat_index),
    .sat_window      (sat_window),
    .sat_count       (sat_count),
    .live_ter_valid  (live_ter_valid),
    .live_ter_copies (live_ter_copies),
    .live_ter_sample (live_ter_sample),
    .live_ter_index  (live_ter_index),
    .ter_window      (ter_window),
    .ter_count       (ter_count),
    .sin_idle        (sin_idle)
  );

  // snapshot ring
  logic         ring_sample_valid;
  logic [15:0]  ring_sample;
  logic [12:0]  ring_sample_addr;
  logic         gcor_req;
  logic [10:0]  gcor_addr;
  logic         gcor_gnt;
  logic         gcor_data_valid;
  logic [63:0]  gcor_data;
  logic         replay_req;
  logic [10:0]  replay_addr;
  logic         replay_gnt;
  logic         replay_data_valid;
  logic [63:0]  replay_data;
  logic [10:0]  ring_base;
  logic [10:0]  ring_wptr;
  logic [11:0]  ring_count;

  acq_ring u_ring (
    .clk               (clk_ring),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .cfg_capture       (cfg_capture),
    .cfg_ring_src      (cfg_ring_src),
    .unpark            (unpark),
    .live_sat_valid    (live_sat_valid),
    .live_sat_sample   (live_sat_sample),
    .live_ter_valid    (live_ter_valid),
    .live_ter_sample   (live_ter_sample),
    .ring_sample_valid (ring_sample_valid),
    .ring_sample       (ring_sample),
    .ring_sample_addr  (ring_sample_addr),
    .gcor_req          (gcor_req),
    .gcor_addr         (gcor_addr),
    .gcor_gnt          (gcor_gnt),
    .gcor_data_valid   (gcor_data_valid),
    .gcor_data         (gcor_data),
    .replay_req        (replay_req),
    .replay_addr       (replay_addr),
    .replay_gnt        (replay_gnt),
    .replay_data_valid (replay_data_valid),
    .replay_data       (replay_data),
    .ring_base         (ring_base),
    .ring_wptr         (ring_wptr),
    .ring_count        (ring_count),
    .ring_idle         (ring_idle),
    .bist_stage1       (bist_stage1),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_bm           (bist_bm),
    .bist_rsel         (bist_rsel),
    .bist_dout         (bist_dout),
    .bist_stage23      (ring_bist_stage23),
    .bist_hold         (ring_bist_hold)
  );

  // guard correlator
  logic [19:0] gcor_metric;
  logic [7:0]  gcor_phase;
  logic [12:0] gcor_position;
  logic [7:0]  gcor_blocks;
  logic        gcor_valid_now;
  logic        gcor_published;
  logic        irq_gcor_block;

  acq_gcor u_gcor (
    .clk               (clk_gcor),
    .rst_n             (rst_n),
    .cfg_gcor_en       (cfg_gcor_en),
    .cfg_capture       (cfg_capture),
    .cfg_gcor_n        (cfg_gcor_n),
    .cfg_gcor_g        (cfg_gcor_g),
    .cfg_gcor_change   (cfg_gcor_change),
    .unpark            (unpark),
    .ring_sample_valid (ring_sample_valid),
    .ring_sample       (ring_sample),
    .ring_sample_addr  (ring_sample_addr),
    .gcor_req          (gcor_req),
    .gcor_addr         (gcor_addr),
    .gcor_gnt          (gcor_gnt),
    .gcor_data_valid   (gcor_data_valid),
    .gcor_data         (gcor_data),
    .gcor_metric       (gcor_metric),
    .gcor_phase        (gcor_phase),
    .gcor_position     (gcor_position),
    .gcor_blocks       (gcor_blocks),
    .gcor_valid_now    (gcor_valid_now),
    .gcor_published    (gcor_published),
    .irq_gcor_block    (irq_gcor_block),
    .gcor_idle         (gcor_idle)
  );

  // scheduler and window signals
  logic         trk_ack_sat;
  logic         trk_ack_ter;
  logic         issue_search;
  logic [1:0]   issue_segment;
  logic [1:0]   issue_slot;
  logic [31:0]  issue_chips;
  logic [31:0]  issue_phase;
  logic         result_valid;
  logic [12:0]  result_offset;
  logic [1:0]   result_slot;
  logic         peak_pending;
  logic         search_busy;
  logic [23:0]  search_cycles;
  logic [13:0]  search_done_count;
  logic         irq_search_done;
  logic         seq_idle;
  logic         lanes_idle;

  logic         win_enable;
  logic         win_advance;
  logic         win_issue;
  logic [15:0]  win_segment;
  logic [31:0]  win_chips;
  logic         win_ready;
  logic [12:0]  win_offset;
  logic [287:0] win_turned;
  logic         win_idle;

  // search window
  acq_win u_win (
    .clk               (clk_search),
    .rst_n             (rst_n),
    .cmd_search_start  (cmd_search_start),
    .cfg_search_live   (cfg_search_live),
    .cfg_search_src    (cfg_search_src),
    .cfg_search_first  (cfg_search_first),
    .park_stop         (park_stop),
    .live_sat_valid    (live_sat_valid),
    .live_sat_sample   (live_sat_sample),
    .live_sat_index    (live_sat_index),
    .live_ter_valid    (live_ter_valid),
    .live_ter_sample   (live_ter_sample),
    .live_ter_index    (live_ter_index),
    .ring_base         (ring_base),
    .replay_req        (replay_req),
    .replay_addr       (replay_addr),
    .replay_gnt        (replay_gnt),
    .replay_data       (replay_data),
    .replay_data_valid (replay_data_valid),
    .win_enable        (win_enable),
    .win_advance       (win_advance),
    .win_issue         (win_issue),
    .win_segment       (win_segment),
    .win_chips         (win_chips),
    .win_ready         (win_ready),
    .win_offset        (win_offset),
    .win_turned        (win_turned),
    .win_idle          (win_idle)
  );

  // scheduler
  acq_seq u_seq (
    .clk               (clk_search),
    .rst_n             (rst_n),
    .cmd_search_start  (cmd_search_start),
    .cmd_search_stop   (cmd_search_stop),
    .cfg_search_count  (cfg_search_count),
    .cfg_uw            (cfg_uw),
    .cfg_hyp_step      (cfg_hyp_step),
    .park_stop         (park_stop),
    .win_ready         (win_ready),
    .win_offset        (win_offset),
    .win_idle          (win_idle),
    .win_enable        (win_enable),
    .win_advance       (win_advance),
    .win_issue         (win_issue),
    .win_segment       (win_segment),
    .win_chips         (win_chips),
    .live_sat_copies   (live_sat_copies),
    .live_ter_copies   (live_ter_copies),
    .cfg_trk_sat_en    (cfg_trk_sat_en),
    .cfg_trk_ter_en    (cfg_trk_ter_en),
    .trk_ack_sat       (trk_ack_sat),
    .trk_ack_ter       (trk_ack_ter),
    .issue_search      (issue_search),
    .issue_segment     (issue_segment),
    .issue_slot        (issue_slot),
    .issue_chips       (issue_chips),
    .issue_phase       (issue_phase),
    .result_valid      (result_valid),
    .result_offset     (result_offset),
    .result_slot       (result_slot),
    .peak_pending      (peak_pending),
    .search_busy       (search_busy),
    .search_cycles     (search_cycles),
    .search_done_count (search_done_count),
    .irq_search_done   (irq_search_done),
    .seq_idle          (seq_idle),
    .lanes_idle        (lanes_idle)
  );

  // tracking operands
  logic [287:0] sat_early;
  logic [287:0] sat_late;
  logic [31:0]  sat_chips;
  logic [7:0]   sat_phasor;
  logic [287:0] ter_early;
  logic [287:0] ter_late;
  logic [31:0]  ter_chips;
  logic [7:0]   ter_phasor;

  // Lanes 0 and 1 take the satellite early and late operands, lanes 2 and 3
  // the terrestrial ones.
  logic [287:0] track_samples [LANES];
  logic [31:0]  track_chips [LANES];
  logic [7:0]   track_phase [LANES];

  assign track_samples[0] = sat_early;
  assign track_samples[1] = sat_late;
  assign track_samples[2] = ter_early;
  assign track_samples[3] = ter_late;
  assign track_chips[0] = sat_chips;
  assign track_chips[1] = sat_chips;
  assign track_chips[2] = ter_chips;
  assign track_chips[3] = ter_chips;
  assign track_phase[0] = sat_phasor;
  assign track_phase[1] = sat_phasor;
  assign track_phase[2] = ter_phasor;
  assign track_phase[3] = ter_phasor;

  // lanes
  logic [15:0]  lane_rd_addr;
  logic [127:0] lane_rd_data;
  logic [3:0]   lane_wr_en;
  logic [15:0]  lane_wr_addr;
  logic [127:0] lane_wr_data;

  acq_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk            (clk_search),
    .rst_n          (rst_n),
    .issue_search   (issue_search),
    .issue_segment  (issue_segment),
    .issue_slot     (issue_slot),
    .issue_chips    (issue_chips),
    .issue_phase    (issue_phase[7:0]),
    .search_turned  (win_turned),
    .track_grant    (trk_ack_sat),
    .track_samples  (track_samples[0]),
    .track_chips    (track_chips[0]),
    .track_phase    (track_phase[0]),
    .rd_addr        (lane_rd_addr[3:0]),
    .rd_data        (lane_rd_data[31:0]),
    .wr_en          (lane_wr_en[0]),
    .wr_addr        (lane_wr_addr[3:0]),
    .wr_data        (lane_wr_data[31:0])
  );

  acq_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk            (clk_search),
    .rst_n          (rst_n),
    .issue_search   (issue_search),
    .issue_segment  (issue_segment),
    .issue_slot     (issue_slot),
    .issue_chips    (issue_chips),
    .issue_phase    (issue_phase[15:8]),
    .search_turned  (win_turned),
    .track_grant    (trk_ack_sat),
    .track_samples  (track_samples[1]),
    .track_chips    (track_chips[1]),
    .track_phase    (track_phase[1]),
    .rd_addr        (lane_rd_addr[7:4]),
    .rd_data        (lane_rd_data[63:32]),
    .wr_en          (lane_wr_en[1]),
    .wr_addr        (lane_wr_addr[7:4]),
    .wr_data        (lane_wr_data[63:32])
  );

  acq_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk            (clk_search),
    .rst_n          (rst_n),
    .issue_search   (issue_search),
    .issue_segment  (issue_segment),
    .issue_slot     (issue_slot),
    .issue_chips    (issue_chips),
    .issue_phase    (issue_phase[23:16]),
    .search_turned  (win_turned),
    .track_grant    (trk_ack_ter),
    .track_samples  (track_samples[2]),
    .track_chips    (track_chips[2]),
    .track_phase    (track_phase[2]),
    .rd_addr        (lane_rd_addr[11:8]),
    .rd_data        (lane_rd_data[95:64]),
    .wr_en          (lane_wr_en[2]),
    .wr_addr        (lane_wr_addr[11:8]),
    .wr_data        (lane_wr_data[95:64])
  );

  acq_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk            (clk_search),
    .rst_n          (rst_n),
    .issue_search   (issue_search),
    .issue_segment  (issue_segment),
    .issue_slot     (issue_slot),
    .issue_chips    (issue_chips),
    .issue_phase    (issue_phase[31:24]),
    .search_turned  (win_turned),
    .track_grant    (trk_ack_ter),
    .track_samples  (track_samples[3]),
    .track_chips    (track_chips[3]),
    .track_phase    (track_phase[3]),
    .rd_addr        (lane_rd_addr[15:12]),
    .rd_data        (lane_rd_data[127:96]),
    .wr_en          (lane_wr_en[3]),
    .wr_addr        (lane_wr_addr[15:12]),
    .wr_data        (lane_wr_data[127:96])
  );

  // hypothesis file
  logic [3:0]  trk_rd_addr;
  logic [31:0] trk_rd_data;
  logic [1:0]  trk_written;
  logic [3:0]  sw_rd_addr;
  logic [31:0] sw_rd_data;

  acq_hyp u_hyp (
    .clk          (clk_search),
    .rst_n        (rst_n),
    .wr_en        (lane_wr_en),
    .wr_addr      (lane_wr_addr),
    .wr_data      (lane_wr_data),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data),
    .trk_rd_addr  (trk_rd_addr),
    .trk_rd_data  (trk_rd_data),
    .trk_written  (trk_written),
    .sw_rd_addr   (sw_rd_addr),
    .sw_rd_data   (sw_rd_data)
  );

  // peak detector, fed from the lanes' add stage
  logic [4:0]  cand_rd_addr;
  logic        cand_rd_word;
  logic [31:0] cand_rd_data;
  logic [4:0]  cand_count;
  logic        irq_freeze_done;
  logic        peak_idle;

  acq_peak u_peak (
    .clk              (clk_search),
    .rst_n            (rst_n),
    .cmd_search_start (cmd_search_start),
    .cmd_search_stop  (cmd_search_stop),
    .cmd_freeze       (cmd_freeze),
    .cfg_peak_thr     (cfg_peak_thr),
    .result_valid     (result_valid),
    .result_offset    (result_offset),
    .result_slot      (result_slot),
    .result_sums      (lane_wr_data),
    .peak_pending     (peak_pending),
    .cand_rd_addr     (cand_rd_addr),
    .cand_rd_word     (cand_rd_word),
    .cand_rd_data     (cand_rd_data),
    .cand_count       (cand_count),
    .irq_freeze_done  (irq_freeze_done),
    .peak_idle        (peak_idle)
  );

  assign search_idle = seq_idle & lanes_idle & win_idle & peak_idle;

  // tracking and handover
  logic [5:0]  sat_tau;
  logic [7:0]  sat_phase;
  logic [15:0] sat_freq;
  logic [15:0] sat_metric;
  logic [7:0]  sat_dll;
  logic [1:0]  sat_lock_count;
  logic        sat_lock;
  logic [5:0]  ter_tau;
  logic [7:0]  ter_phase;
  logic [15:0] ter_freq;
  logic [15:0] ter_metric;
  logic [7:0]  ter_dll;
  logic [1:0]  ter_lock_count;
  logic        ter_lock;
  logic        active_path;
  logic        irq_handover;
  logic        irq_sat_lock_change;
  logic        irq_ter_lock_change;

  acq_trk u_trk (
    .clk                 (clk_trk),
    .rst_n               (rst_n),
    .unpark              (unpark),
    .cfg_trk_sat_en      (cfg_trk_sat_en),
    .cfg_trk_ter_en      (cfg_trk_ter_en),
    .cfg_ho_auto         (cfg_ho_auto),
    .cfg_uw              (cfg_uw),
    .cfg_sat_tau         (cfg_sat_tau),
    .cfg_sat_freq        (cfg_sat_freq),
    .cfg_ter_tau         (cfg_ter_tau),
    .cfg_ter_freq        (cfg_ter_freq),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_dll_thr         (cfg_dll_thr),
    .cfg_lock_thr        (cfg_lock_thr),
    .cfg_ho_hyst         (cfg_ho_hyst),
    .cmd_trk_sat_load    (cmd_trk_sat_load),
    .cmd_trk_ter_load    (cmd_trk_ter_load),
    .cmd_ho_request      (cmd_ho_request),
    .cmd_ho_target       (cmd_ho_target),
    .live_sat_valid      (live_sat_valid),
    .live_sat_index      (live_sat_index),
    .sat_next_index      (sat_count[5:0]),
    .sat_window          (sat_window),
    .live_ter_valid      (live_ter_valid),
    .live_ter_index      (live_ter_index),
    .ter_next_index      (ter_count[5:0]),
    .ter_window          (ter_window),
    .trk_ack_sat         (trk_ack_sat),
    .sat_early           (sat_early),
    .sat_late            (sat_late),
    .sat_chips           (sat_chips),
    .sat_phasor          (sat_phasor),
    .trk_ack_ter         (trk_ack_ter),
    .ter_early           (ter_early),
    .ter_late            (ter_late),
    .ter_chips           (ter_chips),
    .ter_phasor          (ter_phasor),
    .trk_rd_addr         (trk_rd_addr),
    .trk_rd_data         (trk_rd_data),
    .trk_written         (trk_written),
    .ho_valid            (ho_valid),
    .ho_path             (ho_path),
    .ho_seq              (ho_seq),
    .trk_sat_sym         (trk_sat_sym),
    .trk_sat_upd         (trk_sat_upd),
    .trk_sat_timing      (trk_sat_timing),
    .trk_sat_freq        (trk_sat_freq),
    .trk_sat_phase       (trk_sat_phase),
    .trk_sat_metric      (trk_sat_metric),
    .trk_sat_lock        (trk_sat_lock),
    .trk_ter_sym         (trk_ter_sym),
    .trk_ter_upd         (trk_ter_upd),
    .trk_ter_timing      (trk_ter_timing),
    .trk_ter_freq        (trk_ter_freq),
    .trk_ter_phase       (trk_ter_phase),
    .trk_ter_metric      (trk_ter_metric),
    .trk_ter_lock        (trk_ter_lock),
    .sat_tau             (sat_tau),
    .sat_phase           (sat_phase),
    .sat_freq            (sat_freq),
    .sat_metric          (sat_metric),
    .sat_dll             (sat_dll),
    .sat_lock_count      (sat_lock_count),
    .sat_lock            (sat_lock),
    .ter_tau             (ter_tau),
    .ter_phase           (ter_phase),
    .ter_freq            (ter_freq),
    .ter_metric          (ter_metric),
    .ter_dll             (ter_dll),
    .ter_lock_count      (ter_lock_count),
    .ter_lock            (ter_lock),
    .active_path         (active_path),
    .irq_handover        (irq_handover),
    .irq_sat_lock_change (irq_sat_lock_change),
    .irq_ter_lock_change (irq_ter_lock_change),
    .trk_idle            (trk_idle)
  );

  // APB registers, pclk side
  logic [10:0]  hold_ctrl;
  logic [3:0]   hold_gcor_cfg;
  logic [12:0]  hold_search_first;
  logic [13:0]  hold_search_count;
  logic [15:0]  hold_peak_thr;
  logic [127:0] hold_uw;
  logic [95:0]  hold_hyp_step;
  logic [21:0]  hold_trk_sat;
  logic [21:0]  hold_trk_ter;
  logic [15:0]  hold_trk_gain;
  logic [15:0]  hold_lock_thr;
  logic [15:0]  hold_ho_hyst;
  logic [13:0]  hold_command;
  logic         commit_req;
  logic         commit_ack;
  logic         read_req;
  logic [9:0]   read_word;
  logic         read_ack;
  logic [31:0]  read_data;
  logic         read_error;
  logic         apb_alive;
  logic         apb_alive_seen;
  logic         engine_alive;
  logic         engine_alive_seen;
  logic [5:0]   irq_status;

  acq_apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .irq               (apb_irq),
    .hold_ctrl         (hold_ctrl),
    .hold_gcor_cfg     (hold_gcor_cfg),
    .hold_search_first (hold_search_first),
    .hold_search_count (hold_search_count),
    .hold_peak_thr     (hold_peak_thr),
    .hold_uw           (hold_uw),
    .hold_hyp_step     (hold_hyp_step),
    .hold_trk_sat      (hold_trk_sat),
    .hold_trk_ter      (hold_trk_ter),
    .hold_trk_gain     (hold_trk_gain),
    .hold_lock_thr     (hold_lock_thr),
    .hold_ho_hyst      (hold_ho_hyst),
    .hold_command      (hold_command),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .read_req          (read_req),
    .read_word         (read_word),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .read_error        (read_error),
    .apb_alive         (apb_alive),
    .engine_alive_seen (engine_alive_seen),
    .engine_alive      (engine_alive),
    .apb_alive_seen    (apb_alive_seen),
    .engine_parked     (parked),
    .engine_irq        (irq_status)
  );

  // APB crossings, engine side
  acq_apb_engine u_apb_engine (
    .clk                 (acq_clk),
    .rst_n               (rst_n),
    .apb_alive           (apb_alive),
    .engine_alive_seen   (engine_alive_seen),
    .gcor_enable         (gcor_enable),
    .hold_ctrl           (hold_ctrl),
    .hold_gcor_cfg       (hold_gcor_cfg),
    .hold_search_first   (hold_search_first),
    .hold_search_count   (hold_search_count),
    .hold_peak_thr       (hold_peak_thr),
    .hold_uw             (hold_uw),
    .hold_hyp_step       (hold_hyp_step),
    .hold_trk_sat        (hold_trk_sat),
    .hold_trk_ter        (hold_trk_ter),
    .hold_trk_gain       (hold_trk_gain),
    .hold_lock_thr       (hold_lock_thr),
    .hold_ho_hyst        (hold_ho_hyst),
    .hold_command        (hold_command),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .read_req            (read_req),
    .read_word           (read_word),
    .read_ack            (read_ack),
    .read_data           (read_data),
    .read_error          (read_error),
    .engine_alive        (engine_alive),
    .apb_alive_seen      (apb_alive_seen),
    .cfg_park            (cfg_park),
    .cfg_sat_en          (cfg_sat_en),
    .cfg_ter_en          (cfg_ter_en),
    .cfg_capture         (cfg_capture),
    .cfg_ring_src        (cfg_ring_src),
    .cfg_gcor_en         (cfg_gcor_en),
    .cfg_trk_sat_en      (cfg_trk_sat_en),
    .cfg_trk_ter_en      (cfg_trk_ter_en),
    .cfg_ho_auto         (cfg_ho_auto),
    .cfg_search_live     (cfg_search_live),
    .cfg_search_src      (cfg_search_src),
    .cfg_gcor_n          (cfg_gcor_n),
    .cfg_gcor_g          (cfg_gcor_g),
    .cfg_search_first    (cfg_search_first),
    .cfg_search_count    (cfg_search_count),
    .cfg_peak_thr        (cfg_peak_thr),
    .cfg_uw              (cfg_uw),
    .cfg_hyp_step        (cfg_hyp_step),
    .cfg_sat_tau         (cfg_sat_tau),
    .cfg_sat_freq        (cfg_sat_freq),
    .cfg_ter_tau         (cfg_ter_tau),
    .cfg_ter_freq        (cfg_ter_freq),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_dll_thr         (cfg_dll_thr),
    .cfg_lock_thr        (cfg_lock_thr),
    .cfg_ho_hyst         (cfg_ho_hyst),
    .cfg_gcor_change     (cfg_gcor_change),
    .cmd_search_start    (cmd_search_start),
    .cmd_search_stop     (cmd_search_stop),
    .cmd_freeze          (cmd_freeze),
    .cmd_ho_request      (cmd_ho_request),
    .cmd_ho_target       (cmd_ho_target),
    .cmd_trk_sat_load    (cmd_trk_sat_load),
    .cmd_trk_ter_load    (cmd_trk_ter_load),
    .wake_search         (wake_search),
    .wake_trk            (wake_trk),
    .tick_search         (tick_search),
    .tick_gcor           (tick_gcor),
    .tick_trk            (tick_trk),
    .irq_search_done     (irq_search_done),
    .irq_gcor_block      (irq_gcor_block),
    .irq_handover        (irq_handover),
    .irq_sat_lock_change (irq_sat_lock_change),
    .irq_ter_lock_change (irq_ter_lock_change),
    .irq_freeze_done     (irq_freeze_done),
    .irq_status          (irq_status),
    .parked              (parked),
    .search_busy         (search_busy),
    .bist_active         (bist_stage1 | ring_bist_stage23),
    .sat_lock            (sat_lock),
    .ter_lock            (ter_lock),
    .active_path         (active_path),
    .ho_seq              (ho_seq),
    .ring_wptr           (ring_wptr),
    .ring_base           (ring_base),
    .ring_count          (ring_count),
    .gcor_metric         (gcor_metric),
    .gcor_phase          (gcor_phase),
    .gcor_position       (gcor_position),
    .gcor_blocks         (gcor_blocks),
    .gcor_valid_now      (gcor_valid_now),
    .gcor_published      (gcor_published),
    .search_cycles       (search_cycles),
    .search_done_count   (search_done_count),
    .sat_tau             (sat_tau),
    .sat_phase           (sat_phase),
    .sat_freq            (sat_freq),
    .sat_metric          (sat_metric),
    .sat_dll             (sat_dll),
    .sat_lock_count      (sat_lock_count),
    .ter_tau             (ter_tau),
    .ter_phase           (ter_phase),
    .ter_freq            (ter_freq),
    .ter_metric          (ter_metric),
    .ter_dll             (ter_dll),
    .ter_lock_count      (ter_lock_count),
    .sat_count           (sat_count),
    .ter_count           (ter_count),
    .sw_rd_addr          (sw_rd_addr),
    .sw_rd_data          (sw_rd_data),
    .cand_rd_addr        (cand_rd_addr),
    .cand_rd_word        (cand_rd_word),
    .cand_rd_data        (cand_rd_data),
    .cand_count          (cand_count)
  );

  // Chains are stitched after placement, so the outputs stay low until then.
  assign scan_out = '0;

endmodule
