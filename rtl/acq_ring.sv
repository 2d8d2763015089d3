// The snapshot ring packs four samples of the ring's stream into each word,
// writes it at W and counts the valid words V up to 2048. One bank access
// takes place per cycle, granted in the order capture write, guard read and
// replay read, and read data reaches its requester three cycles after the
// grant through the bank's capture register and the bank select register.
// While any bist_en stage is 1 the banks belong to the BIST bus instead.

module acq_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // configuration and park
  input  logic         cfg_capture,
  input  logic         cfg_ring_src,
  input  logic         unpark,

  // live samples
  input  logic         live_sat_valid,
  input  logic [15:0]  live_sat_sample,
  input  logic         live_ter_valid,
  input  logic [15:0]  live_ter_sample,

  // new ring sample for the guard correlator
  output logic         ring_sample_valid,
  output logic [15:0]  ring_sample,
  output logic [12:0]  ring_sample_addr,

  // guard correlator reads
  input  logic         gcor_req,
  input  logic [10:0]  gcor_addr,
  output logic         gcor_gnt,
  output logic         gcor_data_valid,
  output logic [63:0]  gcor_data,

  // replay reads
  input  logic         replay_req,
  input  logic [10:0]  replay_addr,
  output logic         replay_gnt,
  output logic         replay_data_valid,
  output logic [63:0]  replay_data,
  output logic [10:0]  ring_base,

  // status
  output logic [10:0]  ring_wptr,
  output logic [11:0]  ring_count,
  output logic         ring_idle,

  // BIST bus
  input  logic         bist_stage1,
  input  logic [7:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  input  logic [2:0]   bist_rsel,
  output logic [63:0]  bist_dout,
  output logic         bist_stage23,
  output logic         bist_hold
);

  // capture restart
  logic        capture_on_q;
  logic        src_q;
  logic        restart;
  logic        take;
  logic [15:0] take_sample;

  assign restart = cfg_capture & (~capture_on_q | (cfg_ring_src != src_q) | unpark);
  assign take = cfg_capture & (cfg_ring_src ? live_ter_valid : live_sat_valid);
  assign take_sample = cfg_ring_src ? live_ter_sample : live_sat_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_on_q <= 1'b0;
      src_q <= 1'b0;
    end else begin
      capture_on_q <= cfg_capture;
      src_q <= cfg_ring_src;
    end
  end

  // packer
  logic [1:0]  slot;
  logic [1:0]  slot_now;
  logic [63:0] word_q;
  logic        write_req;
  logic [7:0]  write_bank;

  assign slot_now = restart ? 2'd0 : slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      word_q <= '0;
      write_req <= 1'b0;
      write_bank <= '0;
    end else begin
      write_req <= take & (slot_now == 2'd3);
      write_bank <= 8'b1 << ring_wptr[10:8];
      if (take) begin
        for (int k = 0; k < 4; k++) begin
          if (slot_now == 2'(k)) begin
            word_q[16*k +: 16] <= take_sample;
          end
        end
        slot <= slot_now + 2'd1;
      end else if (restart) begin
        slot <= '0;
      end
    end
  end

  assign ring_sample_valid = take;
  assign ring_sample = take_sample;
  assign ring_sample_addr = {ring_wptr, slot_now};

  // pointers
  logic [10:0] wptr;
  logic [10:0] wptr_next;
  logic [10:0] base;
  logic [11:0] count;
  logic        full;

  assign full = count[11];
  assign wptr_next = write_req ? wptr + 11'd1 : wptr;

  // A capture write that meets BIST is lost, but the pointers still advance,
  // because the ring contents are undefined after BIST anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr <= '0;
      base <= '0;
      count <= '0;
    end else begin
      wptr <= wptr_next;
      if (restart) begin
        base <= wptr_next;
        count <= '0;
      end else if (write_req) begin
        if (full) begin
          base <= wptr_next;
        end else begin
          count <= count + 12'd1;
        end
      end
    end
  end

  assign ring_wptr = wptr;
  assign ring_base = base;
  assign ring_count = count;

  // BIST inputs and bist_en stages 2 and 3
  logic       stage2;
  logic       stage3;
  logic [7:0] bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic [63:0] bist_din_q;
  logic [63:0] bist_bm_q;
  logic [2:0] bist_rsel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      bist_men_q <= '0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_din_q <= '0;
      bist_bm_q <= '0;
      bist_rsel_q <= '0;
    end else begin
      stage2 <= bist_stage1;
      stage3 <= stage2;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_din_q <= bist_din;
      bist_bm_q <= bist_bm;
      bist_rsel_q <= bist_rsel;
    end
  end

  logic       bist_open;
  logic       func_open;
  logic [7:0] bank_bist_men;
  logic       bank_bist_enable;

  assign bist_open = bist_stage1 & stage2 & stage3 & ~scan_mode;
  assign func_open = ~(bist_stage1 | stage2 | stage3);
  assign bank_bist_men = bist_men_q & {8{bist_open}};
  assign bank_bist_enable = stage2 & ~scan_mode;
  assign bist_stage23 = stage2 | stage3;

  // The bank enables are decided in the cycle of the request, so the write's
  // bank is decoded a cycle ahead and the read side is one mux and one
  // decode deep.
  logic        read_req;
  logic [10:0] read_addr;
  logic [10:0] access_addr;
  logic [7:0]  bank_men;

  assign gcor_gnt = gcor_req & ~write_req & func_open;
  assign replay_gnt = replay_req & ~write_req & ~gcor_req & func_open;
  assign read_req = gcor_req | replay_req;
  assign read_addr = gcor_req ? gcor_addr : replay_addr;
  assign access_addr = write_req ? wptr : read_addr;

  logic [7:0]  read_bank;
  assign read_bank = {8{read_req}} & (8'b1 << read_addr[10:8]);
  assign bank_men = (write_req ? write_bank : read_bank) & {8{func_open & ~scan_mode}};

  // banks
  logic [511:0] capture_data;
  logic [7:0]   bank_read;
  logic [7:0]   capture_en;

  assign bank_read = (bank_men & {8{~write_req}}) | (bank_bist_men & {8{bist_ren_q}});

  acq_sram_bank u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_men     (bank_men),
    .bank_wen     (write_req),
    .bank_ren     (~write_req),
    .bank_addr    (access_addr[7:0]),
    .bank_din     (word_q),
    .bist_enable  (bank_bist_enable),
    .bist_men     (bank_bist_men),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_din     (bist_din_q),
    .bist_bm      (bist_bm_q),
    .capture_en   (capture_en),
    .capture_data (capture_data)
  );

  // read pipeline: bank read, capture register, bank select register
  logic [2:0] tag_p1;
  logic [2:0] tag_p2;
  logic [2:0] tag_p3;
  logic [2:0] sel_p1;
  logic [7:0] sel_hot;
  logic       bist_read;
  logic [63:0] read_data;

  logic [63:0] selected_data;
  assign bist_read = (|bank_bist_men) & bist_ren_q;

  // Bank select by channel. Each capture register is gated by its select
  // and ORed with the banks whose pins face the same channel, so that one
  // 64-bit bus leaves each channel instead of one per bank. In the middle
  // channel the east column's pair is combined first. The kept wires stop
  // synthesis from regrouping the OR across channels. The one-hot select
  // is registered from sel_p1 in place of the encoded select, so that it
  // starts at the banks instead of travelling out from the strip.
  logic [63:0] gated_data [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      gated_data[b] = capture_data[64*b +: 64] & {64{sel_hot[b]}};
    end
  end

  (* keep *) logic [63:0] south_data;
  (* keep *) logic [63:0] middle_east_data;
  (* keep *) logic [63:0] middle_data;
  (* keep *) logic [63:0] north_data;
  assign south_data = gated_data[0] | gated_data[1];
  assign middle_east_data = gated_data[3] | gated_data[5];
  assign middle_data = gated_data[2] | gated_data[4] | middle_east_data;
  assign north_data = gated_data[6] | gated_data[7];
  assign selected_data = south_data | middle_data | north_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en <= '0;
      tag_p1 <= '0;
      tag_p2 <= '0;
      tag_p3 <= '0;
      sel_p1 <= '0;
      sel_hot <= 8'b1;
      read_data <= '0;
      bist_dout <= '0;
    end else begin
      capture_en <= bank_read;
      tag_p1 <= {bist_read, replay_gnt, gcor_gnt};
      tag_p2 <= tag_p1;
      tag_p3 <= tag_p2;
      sel_p1 <= bist_read ? bist_rsel_q : access_addr[10:8];
      sel_hot <= 8'b1 << sel_p1;
      if (|tag_p2) begin
        read_data <= selected_data;
      end
      if (tag_p3[2]) begin
        bist_dout <= read_data;
      end
    end
  end

  assign gcor_data_valid = tag_p3[0];
  assign gcor_data = read_data;
  assign replay_data_valid = tag_p3[1];
  assign replay_data = read_data;

  assign bist_hold = stage2 | stage3 | tag_p1[2] | tag_p2[2] | tag_p3[2];
  assign ring_idle = ~write_req & ~(|tag_p1) & ~(|tag_p2) & ~(|tag_p3);

endmodule
