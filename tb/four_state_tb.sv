`timescale 1ns/1ps

// Four-state reset check of hopeite_acq: no control output may be X or Z once its reset has acted
module four_state_tb;

  localparam realtime ACQ_PERIOD = 7.2917;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int STREAM_CYCLES = 420;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 200;
  localparam int MIN_SAMPLES = 20;

  // Outputs are checked from this many edges of their own clock after the
  // reset falls, which covers the two-flop reset synchronizers.
  localparam int ARM_EDGES = 3;

  // clocks
  logic acq_clk = 1'b0;
  logic pclk = 1'b0;

  initial
    forever #(ACQ_PERIOD / 2.0) acq_clk = ~acq_clk;

  // The odd start keeps every pclk edge off the acq_clk edges.
  initial begin
    #1.001;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // inputs, every one at a known value from time 0
  logic        acq_rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        sat_valid = 1'b0;
  logic [7:0]  sat_i = 8'd0;
  logic [7:0]  sat_q = 8'd0;
  logic        ter_valid = 1'b0;
  logic [7:0]  ter_i = 8'd0;
  logic [7:0]  ter_q = 8'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic        bist_en = 1'b0;
  logic [7:0]  bist_men = 8'd0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = 8'd0;
  logic [63:0] bist_din = 64'd0;
  logic [63:0] bist_bm = 64'd0;
  logic [2:0]  bist_rsel = 3'd0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;

  // outputs
  logic        sat_ready;
  logic        ter_ready;
  logic        ho_valid;
  logic        ho_path;
  logic [7:0]  ho_seq;
  logic        trk_sat_sym;
  logic        trk_sat_upd;
  logic [5:0]  trk_sat_timing;
  logic [15:0] trk_sat_freq;
  logic [7:0]  trk_sat_phase;
  logic [15:0] trk_sat_metric;
  logic        trk_sat_lock;
  logic        trk_ter_sym;
  logic        trk_ter_upd;
  logic [5:0]  trk_ter_timing;
  logic [15:0] trk_ter_freq;
  logic [7:0]  trk_ter_phase;
  logic [15:0] trk_ter_metric;
  logic        trk_ter_lock;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [63:0] bist_dout;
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

  // arming after each reset
  int  acq_edges_in_reset = 0;
  int  pclk_edges_in_reset = 0;
  bit  acq_reset_seen = 1'b0;
  bit  apb_reset_seen = 1'b0;
  bit  acq_armed = 1'b0;
  bit  apb_armed = 1'b0;

  always @(negedge acq_rst_n)
    acq_reset_seen = 1'b1;

  always @(negedge presetn)
    apb_reset_seen = 1'b1;

  always @(posedge acq_clk)
    if (acq_reset_seen && !acq_armed) begin
      acq_edges_in_reset++;
      if (acq_edges_in_reset >= ARM_EDGES)
        acq_armed = 1'b1;
    end

  always @(posedge pclk)
    if (apb_reset_seen && !apb_armed) begin
      pclk_edges_in_reset++;
      if (pclk_edges_in_reset >= ARM_EDGES)
        apb_armed = 1'b1;
    end

  // Control outputs are every output except the value buses that are read
  // only with their own strobe (ho_seq, trk_*_timing, _freq, _phase and
  // _metric, apb_prdata, bist_dout). The buses are checked and counted too,
  // but an unknown on them does not fail the run.
  localparam int PORTS = 26;
  longint control_checks = 0;
  longint data_checks = 0;
  longint control_unknown = 0;
  longint data_unknown = 0;
  longint port_unknown [PORTS];
  string  port_name [PORTS];

  initial
    for (int k = 0; k < PORTS; k++)
      port_unknown[k] = 0;

  // Narrow outputs arrive zero-extended, so only their own bits can be unknown.
  task automatic check_port(input int index, input string name, input logic [63:0] value, input bit control);
    string kind = control ? "control" : "data";
    if (control)
      control_checks++;
    else
      data_checks++;
    if ($isunknown(value)) begin
      if (control)
        control_unknown++;
      else
        data_unknown++;
      if (port_unknown[index] == 0)
        $display("four_state unknown %s %s = 'h%0h first at %0.3f ns", kind, name, value, $realtime);
      port_name[index] = name;
      port_unknown[index]++;
    end
  endtask

  task automatic check_acq_outputs();
    check_port(0, "sat_ready", sat_ready, 1);
    check_port(1, "ter_ready", ter_ready, 1);
    check_port(2, "ho_valid", ho_valid, 1);
    check_port(3, "ho_path", ho_path, 1);
    check_port(4, "trk_sat_sym", trk_sat_sym, 1);
    check_port(5, "trk_sat_upd", trk_sat_upd, 1);
    check_port(6, "trk_sat_lock", trk_sat_lock, 1);
    check_port(7, "trk_ter_sym", trk_ter_sym, 1);
    check_port(8, "trk_ter_upd", trk_ter_upd, 1);
    check_port(9, "trk_ter_lock", trk_ter_lock, 1);
    check_port(10, "scan_out[7:0]", scan_out[7:0], 1);
    check_port(11, "ho_seq", ho_seq, 0);
    check_port(12, "trk_sat_timing", trk_sat_timing, 0);
    check_port(13, "trk_sat_freq", trk_sat_freq, 0);
    check_port(14, "trk_sat_phase", trk_sat_phase, 0);
    check_port(15, "trk_sat_metric", trk_sat_metric, 0);
    check_port(16, "trk_ter_timing", trk_ter_timing, 0);
    check_port(17, "trk_ter_freq", trk_ter_freq, 0);
    check_port(18, "trk_ter_phase", trk_ter_phase, 0);
    check_port(19, "trk_ter_metric", trk_ter_metric, 0);
    check_port(20, "bist_dout", bist_dout, 0);
  endtask

  task automatic check_apb_outputs();
    check_port(21, "apb_pready", apb_pready, 1);
    check_port(22, "apb_pslverr", apb_pslverr, 1);
    check_port(23, "apb_irq", apb_irq, 1);
    check_port(24, "scan_out[8]", scan_out[8], 1);
    check_port(25, "apb_prdata", apb_prdata, 0);
  endtask

  // Both clocks' edges are watched for every output, so a value that goes
  // unknown between two edges of its own clock is seen at the other's.
  always @(posedge acq_clk or negedge acq_clk or posedge pclk or negedge pclk) begin
    if (acq_armed)
      check_acq_outputs();
    if (apb_armed)
      check_apb_outputs();
  end

  // streams: a new sample after every accepted one
  bit  streams_on = 1'b0;
  int  sat_taken = 0;
  int  ter_taken = 0;
  int  sat_updates = 0;
  int  ter_updates = 0;
  bit  sat_next = 1'b0;
  bit  ter_next = 1'b0;
  logic [15:0] noise = 16'hACE1;

  always @(posedge acq_clk) begin
    if (sat_valid && sat_ready === 1'b1) begin
      sat_taken++;
      sat_next = 1'b1;
    end
    if (ter_valid && ter_ready === 1'b1) begin
      ter_taken++;
      ter_next = 1'b1;
    end
    if (trk_sat_upd === 1'b1)
      sat_updates++;
    if (trk_ter_upd === 1'b1)
      ter_updates++;
  end

  always @(negedge acq_clk) begin
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    sat_valid = streams_on;
    ter_valid = streams_on;
    if (sat_next) begin
      sat_i = noise[7:0];
      sat_q = noise[15:8];
      sat_next = 1'b0;
    end
    if (ter_next) begin
      ter_i = noise[15:8] ^ 8'h5A;
      ter_q = noise[7:0];
      ter_next = 1'b0;
    end
  end

  // APB master
  int errors = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits <= APB_WAIT_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      $display("four_state error: no apb_pready for address 0x%03h", addr);
      errors++;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, addr, data, rdata, slverr);
    if (slverr !== 1'b0) begin
      $display("four_state error: write of 0x%03h answered with pslverr %b", addr, slverr);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    apb_transfer(1'b0, addr, 32'd0, data, slverr);
    if (slverr !== 1'b0) begin
      $display("four_state error: read of 0x%03h answered with pslverr %b", addr, slverr);
      errors++;
    end
  endtask

  // Polls COMMIT_STATUS until the masked bits read as the value wanted.
  task automatic poll_commit_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    int polls = 0;
    apb_read(12'h054, data);
    while ((data & mask) !== value && polls < POLL_LIMIT) begin
      polls++;
      apb_read(12'h054, data);
    end
    if ((data & mask) !== value) begin
      $display("four_state error: %s not seen in COMMIT_STATUS (last 0x%08h)", what, data);
      errors++;
    end
  endtask

  // sequence
  localparam logic [31:0] CTRL_RUN = 32'h0000_00EE;
  localparam logic [31:0] COMMIT_LOAD = 32'h0000_00C1;

  initial begin : main
    logic [31:0] data;

    // reset: assert both, release presetn first
    repeat (3) @(negedge acq_clk);
    acq_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge acq_clk);
    presetn = 1'b1;
    repeat (3) @(negedge acq_clk);
    acq_rst_n = 1'b1;
    poll_commit_status(32'h0000_0002, 32'h0000_0000, "engine_reset low");

    // one commit that unparks the engine and loads tracking
    apb_write(12'h048, 32'h0000_003F);
    apb_write(12'h004, CTRL_RUN);
    apb_write(12'h050, COMMIT_LOAD);
    poll_commit_status(32'h0000_0001, 32'h0000_0000, "busy low after the commit");
    poll_commit_status(32'h0000_0004, 32'h0000_0000, "parked low after the commit");

    // stream samples on both paths
    streams_on = 1'b1;
    repeat (STREAM_CYCLES) @(negedge acq_clk);
    streams_on = 1'b0;
    repeat (30) @(negedge acq_clk);

    // read back through the engine read handshake
    apb_read(12'h100, data);
    if (data[0] !== 1'b0) begin
      $display("four_state error: STATUS reads 0x%08h, the engine is still parked", data);
      errors++;
    end
    apb_read(12'h130, data);
    if (data[15:0] !== sat_taken[15:0]) begin
      $display("four_state error: SAT_COUNT reads %0d, %0d samples were accepted", data[15:0], sat_taken);
      errors++;
    end
    apb_read(12'h134, data);
    if (data[15:0] !== ter_taken[15:0]) begin
      $display("four_state error: TER_COUNT reads %0d, %0d samples were accepted", data[15:0], ter_taken);
      errors++;
    end
    apb_read(12'h000, data);
    repeat (10) @(negedge acq_clk);

    // the stimulus must have reached the engine
    if (!acq_armed || !apb_armed) begin
      $display("four_state error: the checks were never armed");
      errors++;
    end
    if (sat_taken < MIN_SAMPLES || ter_taken < MIN_SAMPLES) begin
      $display("four_state error: only %0d and %0d samples accepted", sat_taken, ter_taken);
      errors++;
    end
    if (sat_updates == 0 || ter_updates == 0) begin
      $display("four_state error: no tracking update seen (sat %0d, ter %0d)", sat_updates, ter_updates);
      errors++;
    end

    $display("four_state samples sat %0d ter %0d updates sat %0d ter %0d", sat_taken, ter_taken,
             sat_updates, ter_updates);
    for (int k = 0; k < PORTS; k++)
      if (port_unknown[k] != 0)
        $display("four_state unknown %s at %0d checks", port_name[k], port_unknown[k]);
    $display("four_state control checks %0d unknown %0d", control_checks, control_unknown);
    $display("four_state data checks %0d unknown %0d", data_checks, data_unknown);
    $display("four_state errors %0d", errors);
    $display("four_state done at %0.1f ns", $realtime);
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $display("four_state error: watchdog at %0.1f ns", $realtime);
    $display("four_state errors %0d", errors + 1);
    $finish;
  end

endmodule
