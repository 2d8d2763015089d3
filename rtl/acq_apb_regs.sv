// APB slave with the configuration registers and the pclk side of the commit
// and read handshakes. Registers of this domain answer in the first access
// cycle. A COMMIT write copies the configuration and the command bits into
// holding flops and raises the commit request, and a read of an engine
// register holds its address and raises the read request. Until the engine
// and this side have each seen the other leave reset, both requests are
// dropped and engine accesses are refused.

module acq_apb_regs (
  input  logic         pclk,
  input  logic         rst_n,

  // APB3 slave
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // holding flops, stable while the commit request is up
  output logic [10:0]  hold_ctrl,
  output logic [3:0]   hold_gcor_cfg,
  output logic [12:0]  hold_search_first,
  output logic [13:0]  hold_search_count,
  output logic [15:0]  hold_peak_thr,
  output logic [127:0] hold_uw,
  output logic [95:0]  hold_hyp_step,
  output logic [21:0]  hold_trk_sat,
  output logic [21:0]  hold_trk_ter,
  output logic [15:0]  hold_trk_gain,
  output logic [15:0]  hold_lock_thr,
  output logic [15:0]  hold_ho_hyst,
  output logic [13:0]  hold_command,

  // commit handshake
  output logic         commit_req,
  input  logic         commit_ack,

  // read handshake
  output logic         read_req,
  output logic [9:0]   read_word,
  input  logic         read_ack,
  input  logic [31:0]  read_data,
  input  logic         read_error,

  // domain state
  output logic         apb_alive,
  output logic         engine_alive_seen,
  input  logic         engine_alive,
  input  logic         apb_alive_seen,
  input  logic         engine_parked,
  input  logic [5:0]   engine_irq
);

  // receivers
  logic       commit_ack_s;
  logic       read_ack_s;
  logic       alive_s;
  logic       apb_seen_s;
  logic       parked_s;
  logic [5:0] irq_s;

  acq_sync2 u_sync_commit_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_ack_s)
  );

  acq_sync2 u_sync_read_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (read_ack),
    .q     (read_ack_s)
  );

  // Each receiver below resets to the value on which this side waits, so
  // nothing acts on a synchronizer before it holds a real sample.
  acq_sync2 u_sync_alive (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (engine_alive),
    .q     (alive_s)
  );

  acq_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_apb_seen (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (apb_alive_seen),
    .q     (apb_seen_s)
  );

  acq_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_parked (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (engine_parked),
    .q     (parked_s)
  );

  for (genvar b = 0; b < 6; b++) begin : g_irq
    acq_sync2 u_sync_irq (
      .clk   (pclk),
      .rst_n (rst_n),
      .d     (engine_irq[b]),
      .q     (irq_s[b])
    );
  end

  // configuration registers
  logic [10:0]  ctrl;
  logic [3:0]   gcor_cfg;
  logic [12:0]  search_first;
  logic [13:0]  search_count;
  logic [15:0]  peak_thr;
  logic [31:0]  uw [4];
  logic [31:0]  hyp_step [3];
  logic [21:0]  trk_sat;
  logic [21:0]  trk_ter;
  logic [15:0]  trk_gain;
  logic [15:0]  lock_thr;
  logic [15:0]  ho_hyst;
  logic [5:0]   irq_mask;

  // address decode
  logic [9:0]  word;
  logic        aligned;
  logic        is_config;
  logic        is_local_ro;
  logic        is_commit;
  logic        is_engine;
  logic        is_search_port;
  logic        busy;
  logic        engine_reset;
  logic        refuse;
  logic [31:0] local_data;

  assign word = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);
  assign busy = commit_req | commit_ack_s;
  assign engine_reset = ~(alive_s & apb_alive);

  assign is_config = (word >= 10'h001) && (word <= 10'h012);
  assign is_commit = (word == 10'h014);
  assign is_local_ro = (word == 10'h000) || (word == 10'h015);
  assign is_search_port = ((word >= 10'h080) && (word <= 10'h08F)) || ((word >= 10'h0C0) && (word <= 10'h0E0));
  assign is_engine = ((word >= 10'h040) && (word <= 10'h04D)) || is_search_port;

  always_comb begin
    refuse = 1'b0;
    if (!aligned || !(is_config || is_commit || is_local_ro || is_engine)) begin
      refuse = 1'b1;
    end else if (pwrite) begin
      if (is_local_ro || is_engine) begin
        refuse = 1'b1;
      end else if (busy) begin
        refuse = 1'b1;
      end else if (is_commit && engine_reset) begin
        refuse = 1'b1;
      end
    end else if (is_engine) begin
      if (engine_reset) begin
        refuse = 1'b1;
      end else if (is_search_port && parked_s) begin
        refuse = 1'b1;
      end
    end
  end

  always_comb begin
    case (word)
      10'h000: local_data = 32'h4841_4351;
      10'h001: local_data = {21'd0, ctrl};
      10'h002: local_data = {28'd0, gcor_cfg};
      10'h003: local_data = {19'd0, search_first};
      10'h004: local_data = {18'd0, search_count};
      10'h005: local_data = {16'd0, peak_thr};
      10'h006: local_data = uw[0];
      10'h007: local_data = uw[1];
      10'h008: local_data = uw[2];
      10'h009: local_data = uw[3];
      10'h00A: local_data = hyp_step[0];
      10'h00B: local_data = hyp_step[1];
      10'h00C: local_data = hyp_step[2];
      10'h00D: local_data = {trk_sat[21:6], 10'd0, trk_sat[5:0]};
      10'h00E: local_data = {trk_ter[21:6], 10'd0, trk_ter[5:0]};
      10'h00F: local_data = {16'd0, trk_gain};
      10'h010: local_data = {16'd0, lock_thr};
      10'h011: local_data = {16'd0, ho_hyst};
      10'h012: local_data = {26'd0, irq_mask};
      10'h015: local_data = {29'd0, parked_s, engine_reset, busy};
      default: local_data = '0;
    endcase
  end

  // transfer control
  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    ENGINE
  } apb_state_t;

  apb_state_t state;
  logic       write_ok;
  logic       finish;
  logic       read_start;

  assign finish = (state == RESPOND) & psel & penable;
  assign read_start = (state == ENGINE) & ~engine_reset & ~read_req & ~read_ack_s;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      write_ok <= 1'b0;
      read_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            write_ok <= pwrite & ~refuse;
            if (refuse) begin
              prdata <= '0;
              pslverr <= 1'b1;
              pready <= 1'b1;
              state <= RESPOND;
            end else if (!pwrite && is_engine) begin
              state <= ENGINE;
            end else begin
              prdata <= pwrite ? 32'd0 : local_data;
              pslverr <= 1'b0;
              pready <= 1'b1;
              state <= RESPOND;
            end
          end
        end
        RESPOND: begin
          if (finish || !psel) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
            write_ok <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          // read cut by an engine reset
          if (engine_reset) begin
            read_req <= 1'b0;
            prdata <= '0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            state <= RESPOND;
          end else if (read_req && read_ack_s) begin
            read_req <= 1'b0;
            prdata <= read_data;
            pslverr <= read_error;
            pready <= 1'b1;
            state <= RESPOND;
          end else if (read_start) begin
            read_req <= 1'b1;
          end
        end
      endcase
      if (engine_reset) begin
        read_req <= 1'b0;
      end
    end
  end

  // register writes at the end of the transfer
  logic write_now;

  assign write_now = finish & write_ok;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 11'h001;
      gcor_cfg <= '0;
      search_first <= '0;
      search_count <= '0;
      peak_thr <= '0;
      for (int k = 0; k < 4; k++) begin
        uw[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        hyp_step[k] <= '0;
      end
      trk_sat <= '0;
      trk_ter <= '0;
      trk_gain <= '0;
      lock_thr <= '0;
      ho_hyst <= '0;
      irq_mask <= '0;
    end else if (write_now) begin
      case (word)
        10'h001: ctrl <= pwdata[10:0];
        10'h002: gcor_cfg <= pwdata[3:0];
        10'h003: search_first <= pwdata[12:0];
        10'h004: search_count <= pwdata[13:0];
        10'h005: peak_thr <= pwdata[15:0];
        10'h006: uw[0] <= pwdata;
        10'h007: uw[1] <= pwdata;
        10'h008: uw[2] <= pwdata;
        10'h009: uw[3] <= pwdata;
        10'h00A: hyp_step[0] <= pwdata;
        10'h00B: hyp_step[1] <= pwdata;
        10'h00C: hyp_step[2] <= pwdata;
        10'h00D: trk_sat <= {pwdata[31:16], pwdata[5:0]};
        10'h00E: trk_ter <= {pwdata[31:16], pwdata[5:0]};
        10'h00F: trk_gain <= pwdata[15:0];
        10'h010: lock_thr <= pwdata[15:0];
        10'h011: ho_hyst <= pwdata[15:0];
        10'h012: irq_mask <= pwdata[5:0];
        default: begin
        end
      endcase
    end
  end

  // commit request
  logic commit_now;

  assign commit_now = write_now & is_commit;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
    end else if (engine_reset) begin
      commit_req <= 1'b0;
    end else if (commit_now) begin
      commit_req <= 1'b1;
    end else if (commit_ack_s) begin
      commit_req <= 1'b0;
    end
  end

  // The holding flops and read_word have no reset, so that presetn in the
  // middle of a transfer cannot change what the engine is taking.
  always_ff @(posedge pclk) begin
    if (commit_now) begin
      hold_ctrl <= ctrl;
      hold_gcor_cfg <= gcor_cfg;
      hold_search_first <= search_first;
      hold_search_count <= search_count;
      hold_peak_thr <= peak_thr;
      hold_uw <= {uw[3], uw[2], uw[1], uw[0]};
      hold_hyp_step <= {hyp_step[2], hyp_step[1], hyp_step[0]};
      hold_trk_sat <= trk_sat;
      hold_trk_ter <= trk_ter;
      hold_trk_gain <= trk_gain;
      hold_lock_thr <= lock_thr;
      hold_ho_hyst <= ho_hyst;
      hold_command <= pwdata[13:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (read_start) begin
      read_word <= word;
    end
  end

  // interrupt
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_s & irq_mask);
    end
  end

  // Reset handshake
  // apb_alive rises only once the engine has answered that it saw it low and
  // has dropped both acknowledges, so a presetn pulse of any width reaches
  // the engine. engine_alive_seen falls at the edge that drops both requests
  // and tells the engine that this side has seen it in reset.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_alive <= 1'b0;
      engine_alive_seen <= 1'b0;
    end else begin
      engine_alive_seen <= alive_s;
      if (!apb_seen_s && !commit_ack_s && !read_ack_s) begin
        apb_alive <= 1'b1;
      end
    end
  end

endmodule
