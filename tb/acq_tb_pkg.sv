// Testbench constants, register map and error count for hopeite_acq_tb
package acq_tb_pkg;

  // pclk registers
  localparam logic [11:0] R_CTRL          = 12'h004;
  localparam logic [11:0] R_COMMIT        = 12'h050;
  localparam logic [11:0] R_COMMIT_STATUS = 12'h054;

  // engine registers
  localparam logic [11:0] R_STATUS        = 12'h100;
  localparam logic [11:0] R_SEARCH_CYCLES = 12'h118;
  localparam logic [11:0] R_SEARCH_DONE   = 12'h11C;
  localparam logic [11:0] R_SAT_COUNT     = 12'h130;
  localparam logic [11:0] R_HYP0          = 12'h200;
  localparam logic [11:0] R_CAND0         = 12'h300;
  localparam logic [11:0] R_CAND_COUNT    = 12'h380;

  // COMMIT_STATUS fields
  localparam int CS_BUSY         = 0;
  localparam int CS_ENGINE_RESET = 1;

  // operations of a case script
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WR         = 8'h01;
  localparam logic [7:0] OP_RD         = 8'h02;
  localparam logic [7:0] OP_COMMIT     = 8'h03;
  localparam logic [7:0] OP_WAIT       = 8'h04;
  localparam logic [7:0] OP_POLL       = 8'h05;
  localparam logic [7:0] OP_STREAM     = 8'h06;
  localparam logic [7:0] OP_STREAM_END = 8'h07;
  localparam logic [7:0] OP_TRK_END    = 8'h08;
  localparam logic [7:0] OP_CANDS      = 8'h09;
  localparam logic [7:0] OP_CANDS_ANY  = 8'h0A;
  localparam logic [7:0] OP_FIG_SEARCH = 8'h0B;
  localparam logic [7:0] OP_MARK       = 8'h0C;
  localparam logic [7:0] OP_WAIT_IRQ   = 8'h0D;
  localparam logic [7:0] OP_SPECIAL    = 8'h0E;
  localparam logic [7:0] OP_LAT_FIG    = 8'h0F;
  localparam logic [7:0] OP_LAT_SPREAD = 8'h10;
  localparam logic [7:0] OP_LAT_CLEAR  = 8'h11;
  localparam logic [7:0] OP_HOLD_IRQ   = 8'h12;
  localparam logic [7:0] OP_DONE       = 8'h13;
  localparam logic [7:0] OP_COUNT_READS = 8'h14;
  localparam logic [7:0] OP_HEADER     = 8'hAA;

  // special sequences
  localparam int SP_RESET_ACQ_READ   = 1;
  localparam int SP_RESET_ACQ_COMMIT = 2;
  localparam int SP_RESET_APB_COMMIT = 3;
  localparam int SP_RESET_APB_READ   = 4;
  localparam int SP_PARK_WAIT        = 5;
  localparam int SP_UNPARK_BEGIN     = 6;
  localparam int SP_UNPARK_END       = 7;
  localparam int SP_BIST             = 8;
  localparam int SP_BUSY_REFUSAL     = 9;
  localparam int SP_CLIP_ENTRIES     = 10;
  localparam int SP_COMMIT_AT        = 11;
  localparam int SP_READ_RACE        = 12;

  // expected tracking records
  localparam logic [3:0] TK_UPD    = 4'h1;
  localparam logic [3:0] TK_SYM    = 4'h2;
  localparam logic [3:0] TK_MARKER = 4'hF;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 40)
      $display("ERROR further errors are counted but not shown");
  endfunction

endpackage
