// The guard correlator keeps the moving sum S of x(n) conj(x(n-N)) over the
// guard and publishes the largest metric of every block with its phase. For
// each ring sample we fetch the words that hold x(n-N), x(n-G) and x(n-G-N),
// keeping each tap's word so that a tap reads the ring once per four samples,
// and both products go through one complex multiplier. The energy of S and
// an iterative CORDIC follow while the next sample is being fetched.

module acq_gcor (
  input  logic        clk,
  input  logic        rst_n,

  // configuration and park
  input  logic        cfg_gcor_en,
  input  logic        cfg_capture,
  input  logic [1:0]  cfg_gcor_n,
  input  logic [1:0]  cfg_gcor_g,
  input  logic        cfg_gcor_change,
  input  logic        unpark,

  // new ring sample
  input  logic        ring_sample_valid,
  input  logic [15:0] ring_sample,
  input  logic [12:0] ring_sample_addr,

  // ring reads
  output logic        gcor_req,
  output logic [10:0] gcor_addr,
  input  logic        gcor_gnt,
  input  logic        gcor_data_valid,
  input  logic [63:0] gcor_data,

  // published block peak
  output logic [19:0] gcor_metric,
  output logic [7:0]  gcor_phase,
  output logic [12:0] gcor_position,
  output logic [7:0]  gcor_blocks,
  output logic        gcor_valid_now,
  output logic        gcor_published,
  output logic        irq_gcor_block,

  output logic        gcor_idle
);

  // The lengths are registered. A change of N or G clears the history in its
  // own cycle, and the lengths are next used a cycle later.
  logic [1:0]  n_sel;
  logic [12:0] length_n;
  logic [12:0] length_g;
  logic [12:0] length_ng;
  logic [12:0] block_last;

  assign n_sel = cfg_gcor_n[1] ? 2'd2 : {1'b0, cfg_gcor_n[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_n <= 13'd1024;
      length_g <= 13'd32;
      length_ng <= 13'd1056;
      block_last <= 13'd1055;
    end else begin
      length_n <= 13'd1024 << n_sel;
      length_g <= 13'd32 << (3'(n_sel) + 3'(cfg_gcor_g));
      length_ng <= (13'd1024 << n_sel) + (13'd32 << (3'(n_sel) + 3'(cfg_gcor_g)));
      block_last <= (13'd1024 << n_sel) + (13'd32 << (3'(n_sel) + 3'(cfg_gcor_g))) - 13'd1;
    end
  end

  // clear
  // The configuration engine registers the test for a change of N, G, the
  // ring's stream or a rising enable against what we saw at our last edge.
  logic       clear;
  logic       active;

  assign clear = cfg_gcor_change | unpark;
  assign active = cfg_gcor_en & cfg_capture;

  // sample control
  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LOAD_A,
    MUL_A,
    MUL_B,
    ROUND_B,
    ACC
  } gcor_state_t;

  gcor_state_t state;
  logic [12:0] history;
  logic [15:0] sample_q;
  logic [12:0] sample_addr_q;
  logic        need_new;
  logic        need_old;
  logic        accept;
  logic        sum_now;
  logic        cordic_busy;

  assign accept = ring_sample_valid & active & ((state == IDLE) | sum_now | clear);

  // tap addresses: 0 is x(n-N), 1 is x(n-G), 2 is x(n-G-N)
  logic [12:0] tap_addr [3];
  logic [2:0]  tap_need;

  assign tap_addr[0] = sample_addr_q - length_n;
  assign tap_addr[1] = sample_addr_q - length_g;
  assign tap_addr[2] = sample_addr_q - length_g - length_n;
  assign tap_need = {need_old, need_old, need_new};

  // tap words
  logic [63:0] tap_word [3];
  logic [10:0] tap_tag [3];
  logic [2:0]  tap_have;
  logic [2:0]  tap_pend;
  logic [2:0]  tap_ok;
  logic [2:0]  tap_missing;
  logic [1:0]  req_tap;
  logic [1:0]  inflight;
  logic [1:0]  inflight_next;
  logic        flushing;
  logic        fetch_done;
  logic [1:0]  return_tap;
  logic        returning;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      tap_ok[t] = tap_have[t] & (tap_tag[t] == tap_addr[t][12:2]);
      tap_missing[t] = tap_need[t] & ~tap_ok[t] & ~tap_pend[t] & ~(gcor_req & (req_tap == 2'(t)));
    end
  end

  assign fetch_done = ((tap_need & ~tap_ok) == 3'b000) & ~gcor_req;
  assign inflight_next = inflight + {1'b0, gcor_gnt} - {1'b0, gcor_data_valid};
  assign returning = gcor_data_valid & ~flushing;
  assign return_tap = tap_pend[0] ? 2'd0 : (tap_pend[1] ? 2'd1 : 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gcor_req <= 1'b0;
      gcor_addr <= '0;
      req_tap <= '0;
      tap_have <= '0;
      tap_pend <= '0;
      inflight <= '0;
      flushing <= 1'b0;
      for (int t = 0; t < 3; t++) begin
        tap_tag[t] <= '0;
        tap_word[t] <= '0;
      end
    end else begin
      inflight <= inflight_next;

      // return of a read, oldest pending tap first
      if (returning) begin
        tap_word[return_tap] <= gcor_data;
        tap_have[return_tap] <= 1'b1;
        tap_pend[return_tap] <= 1'b0;
      end

      if (gcor_gnt) begin
        tap_tag[req_tap] <= gcor_addr;
        tap_have[req_tap] <= 1'b0;
        tap_pend[req_tap] <= 1'b1;
      end

      // next request
      if (gcor_gnt | ~gcor_req) begin
        gcor_req <= 1'b0;
        if (state == FETCH && !flushing && !clear) begin
          if (tap_missing[0]) begin
            gcor_req <= 1'b1;
            gcor_addr <= tap_addr[0][12:2];
            req_tap <= 2'd0;
          end else if (tap_missing[1]) begin
            gcor_req <= 1'b1;
            gcor_addr <= tap_addr[1][12:2];
            req_tap <= 2'd1;
          end else if (tap_missing[2]) begin
            gcor_req <= 1'b1;
            gcor_addr <= tap_addr[2][12:2];
            req_tap <= 2'd2;
          end
        end
      end

      // Reads granted before a clear still return. They are dropped, and no
      // new read is issued until they are all back.
      if (clear) begin
        gcor_req <= 1'b0;
        tap_have <= '0;
        tap_pend <= '0;
        flushing <= (inflight_next != 2'd0);
      end else if (inflight_next == 2'd0) begin
        flushing <= 1'b0;
      end
    end
  end

  // tap samples
  logic [15:0] tap_sample [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      tap_sample[t] = tap_word[t][16*tap_addr[t][1:0] +: 16];
    end
  end

  // one complex multiplier for both products, u conj(v), operands registered
  logic signed [7:0]  mul_ui;
  logic signed [7:0]  mul_uq;
  logic signed [7:0]  mul_vi;
  logic signed [7:0]  mul_vq;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_qq;
  logic signed [15:0] prod_qi;
  logic signed [15:0] prod_iq;
  logic signed [16:0] prod_re;
  logic signed [16:0] prod_im;
  logic signed [10:0] product_i;
  logic signed [10:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {mul_ui, mul_uq} <= '0;
      {mul_vi, mul_vq} <= '0;
      prod_ii <= '0;
      prod_qq <= '0;
      prod_qi <= '0;
      prod_iq <= '0;
    end else begin
      if (state == LOAD_A) begin
        {mul_ui, mul_uq} <= sample_q;
        {mul_vi, mul_vq} <= tap_sample[0];
      end else if (state == MUL_A) begin
        {mul_ui, mul_uq} <= tap_sample[1];
        {mul_vi, mul_vq} <= tap_sample[2];
      end
      if (state == MUL_A || state == MUL_B) begin
        prod_ii <= mul_ui * mul_vi;
        prod_qq <= mul_uq * mul_vq;
        prod_qi <= mul_uq * mul_vi;
        prod_iq <= mul_ui * mul_vq;
      end
    end
  end

  assign prod_re = 17'(prod_ii) + 17'(prod_qq);
  assign prod_im = 17'(prod_qi) - 17'(prod_iq);
  assign product_i = 11'((prod_re + 17'sd32) >>> 6);
  assign product_q = 11'((prod_im + 17'sd32) >>> 6);

  // A sample whose taps were all held finishes sooner than one that read the
  // ring, so the sum waits until the CORDIC has taken the previous one.
  logic signed [10:0] new_i;
  logic signed [10:0] new_q;
  logic signed [10:0] old_i;
  logic signed [10:0] old_q;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic               start_q;
  logic               sample_valid_q;

  assign sum_now = (state == ACC) & ~cordic_busy & ~start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      history <= '0;
      sample_q <= '0;
      sample_addr_q <= '0;
      need_new <= 1'b0;
      need_old <= 1'b0;
    end else if (accept) begin
      // A sample in the cycle of a clear is the first of the new history,
      // which the lengths never reach. The clear only picks the result, so
      // the compares start from the history flops.
      sample_q <= ring_sample;
      sample_addr_q <= ring_sample_addr;
      need_new <= ~clear & (history >= length_n);
      need_old <= ~clear & (history >= length_ng);
      history <= clear ? 13'd1 : (history >= length_ng) ? length_ng : history + 13'd1;
      state <= FETCH;
    end else if (clear) begin
      history <= '0;
      state <= IDLE;
    end else begin
      case (state)
        FETCH: begin
          if (fetch_done) begin
            state <= LOAD_A;
          end
        end
        LOAD_A: begin
          state <= MUL_A;
        end
        MUL_A: begin
          state <= MUL_B;
        end
        MUL_B: begin
          state <= ROUND_B;
        end
        ROUND_B: begin
          state <= ACC;
        end
        ACC: begin
          if (sum_now) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_i <= '0;
      new_q <= '0;
      old_i <= '0;
      old_q <= '0;
    end else begin
      if (state == MUL_B) begin
        new_i <= need_new ? product_i : 11'sd0;
        new_q <= need_new ? product_q : 11'sd0;
      end
      if (state == ROUND_B) begin
        old_i <= need_old ? product_i : 11'sd0;
        old_q <= need_old ? product_q : 11'sd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      start_q <= 1'b0;
      sample_valid_q <= 1'b0;
    end else if (clear) begin
      sum_i <= '0;
      sum_q <= '0;
      start_q <= 1'b0;
      sample_valid_q <= 1'b0;
    end else begin
      start_q <= sum_now;
      if (sum_now) begin
        sum_i <= sum_i + 21'(new_i) - 21'(old_i);
        sum_q <= sum_q + 21'(new_q) - 21'(old_q);
        sample_valid_q <= need_old;
      end
    end
  end

  // metric and phase
  logic [19:0] abs_i;
  logic [19:0] abs_q;
  logic [19:0] energy;
  logic [19:0] metric_q;
  logic        cordic_done;
  logic [7:0]  cordic_phase;

  assign abs_i = sum_i[20] ? 20'(-sum_i) : sum_i[19:0];
  assign abs_q = sum_q[20] ? 20'(-sum_q) : sum_q[19:0];
  assign energy = (abs_i > abs_q) ? abs_i + (abs_q >> 1) : abs_q + (abs_i >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_q <= '0;
    end else if (start_q) begin
      metric_q <= energy;
    end
  end

  acq_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear),
    .start   (start_q),
    .value_i (sum_i),
    .value_q (sum_q),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .phase   (cordic_phase)
  );

  // block peak
  logic [12:0] block_pos;
  logic [19:0] best_metric;
  logic [7:0]  best_phase;
  logic [12:0] best_pos;
  logic        better;
  logic [19:0] peak_metric;
  logic [7:0]  peak_phase;
  logic [12:0] peak_pos;

  // The compare is registered, because the CORDIC runs for 13 cycles after
  // metric_q is loaded, and nothing it looks at changes in the cycle
  // before the result arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      better <= 1'b0;
    end else begin
      better <= (block_pos == 13'd0) | (metric_q > best_metric);
    end
  end

  assign peak_metric = better ? metric_q : best_metric;
  assign peak_phase = better ? cordic_phase : best_phase;
  assign peak_pos = better ? block_pos : best_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pos <= '0;
      best_metric <= '0;
      best_phase <= '0;
      best_pos <= '0;
      gcor_metric <= '0;
      gcor_phase <= '0;
      gcor_position <= '0;
      gcor_blocks <= '0;
      gcor_valid_now <= 1'b0;
      gcor_published <= 1'b0;
      irq_gcor_block <= 1'b0;
    end else begin
      irq_gcor_block <= 1'b0;
      if (clear) begin
        block_pos <= '0;
        best_metric <= '0;
        best_phase <= '0;
        best_pos <= '0;
        gcor_metric <= '0;
        gcor_phase <= '0;
        gcor_position <= '0;
        gcor_blocks <= '0;
        gcor_valid_now <= 1'b0;
        gcor_published <= 1'b0;
      end else if (cordic_done && sample_valid_q) begin
        gcor_valid_now <= 1'b1;
        best_metric <= peak_metric;
        best_phase <= peak_phase;
        best_pos <= peak_pos;
        if (block_pos == block_last) begin
          block_pos <= '0;
          gcor_metric <= peak_metric;
          gcor_phase <= peak_phase;
          gcor_position <= peak_pos;
          gcor_blocks <= gcor_blocks + 8'd1;
          gcor_published <= 1'b1;
          irq_gcor_block <= 1'b1;
        end else begin
          block_pos <= block_pos + 13'd1;
        end
      end
    end
  end

  assign gcor_idle = (state == IDLE) & ~gcor_req & (inflight == 2'd0) & ~start_q & ~cordic_busy;

endmodule
