// Eight ring banks with a 64-bit capture register at each bank's read data

module acq_sram_bank (
  input  logic         clk,
  input  logic         rst_n,

  // functional port, common to all banks
  input  logic [7:0]   bank_men,
  input  logic         bank_wen,
  input  logic         bank_ren,
  input  logic [7:0]   bank_addr,
  input  logic [63:0]  bank_din,

  // BIST port, common to all banks
  input  logic         bist_enable,
  input  logic [7:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,

  // capture registers, bank b at bits 64b+63:64b
  input  logic [7:0]   capture_en,
  output logic [511:0] capture_data
);

  logic [63:0] bank_dout [8];
  logic [63:0] capture_q [8];

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank0 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[0]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[0]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[0]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank1 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[1]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[1]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[1]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank2 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[2]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[2]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[2]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank3 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[3]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[3]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[3]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank4 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[4]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[4]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[4]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank5 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[5]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[5]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[5]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank6 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[6]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[6]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[6]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank7 (
    .A_CLK       (clk),
    .A_MEN       (bank_men[7]),
    .A_WEN       (bank_wen),
    .A_REN       (bank_ren),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[7]),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men[7]),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // The macro's clock to output is 5.2 ns at the slow corner, so each bank's
  // data is registered at its own pins and the bank select is a later stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        capture_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (capture_en[b]) begin
          capture_q[b] <= bank_dout[b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      capture_data[64*b +: 64] = capture_q[b];
    end
  end

endmodule
