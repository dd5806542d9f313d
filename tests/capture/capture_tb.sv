// Scan load and one capture edge of clk, with the clock gates and the scan flops read directly
`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 8;
  localparam real HALF = 20.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_sym_start = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [2:0]  ahb_burst = '0;
  logic [3:0]  ahb_prot = '0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready = 1'b1;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic [15:0] cell_i;
  logic [15:0] cell_q;
  logic [12:0] cell_index;
  logic [10:0] cell_symbol;
  logic        cell_valid;
  logic        cell_ready = 1'b1;
  logic [15:0] pilot_i;
  logic [15:0] pilot_q;
  logic [12:0] pilot_index;
  logic        pilot_valid;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  crozon_fep dut (.*);

  `include "capture_probes.svh"

  // Run settings
  int patterns;
  int shift_cycles;
  string log_name;
  int log_file;

  // Pattern 0 loads zeros and pattern 1 ones. Later patterns are random, with the share of ones cycling
  // through 1/2, 1/4, 3/4, 1/8, 7/8, 1/16 and 15/16, because an enable made from many registers is
  // seldom 0 under an even share.
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic weighted(logic [31:0] value, int pattern);
    int kind = (pattern - 2) % 7;
    int draws = (kind + 1) / 2 + 1;
    logic [3:0] mask = 4'((1 << draws) - 1);
    if (kind % 2 == 0) begin
      return |(value[31:28] & mask);
    end
    return &(value[31:28] | ~mask);
  endfunction

  function automatic logic [CHAINS-1:0] next_bits(int pattern);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = xorshift(state[chain]);
      bits[chain] = pattern == 0 ? 1'b0 : pattern == 1 ? 1'b1 : weighted(state[chain], pattern);
    end
    return bits;
  endfunction

  // Both clocks pulse together in shift, so the hclk chain loads in the same cycles
  task automatic shift_cycle(logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(HALF);
    clk = 1'b1;
    hclk = 1'b1;
    #(HALF);
    clk = 1'b0;
    hclk = 1'b0;
  endtask

  // scan_en falls while clk is low, so the gates' latches take their enables before the edge
  task automatic capture(int pattern);
    scan_en = 1'b0;
    #(HALF - 1.0);
    if (flop_clock != '0) begin
      $fatal(1, "pattern %0d: a flop clock pin is high before the capture edge", pattern);
    end
    $fwrite(log_file, "pattern %0d\n", pattern);
    $fwrite(log_file, "gate %b\n", gate_enable);
    $fwrite(log_file, "d %b\n", flop_d);
    $fwrite(log_file, "q %b\n", flop_q);
    #1.0;
    clk = 1'b1;
    #1.0;
    $fwrite(log_file, "after %b\n", flop_q);
    $fwrite(log_file, "clocked %b\n", flop_clock);
    $fwrite(log_file, "gclk %b\n", gate_clock);
    #(HALF - 1.0);
    clk = 1'b0;
    #(HALF);
    scan_en = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("patterns=%d", patterns)) begin
      $fatal(1, "no +patterns");
    end
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $fatal(1, "no +shift_cycles");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_name);
    end

    #(HALF);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = 32'h9E3779B9 * (pattern * CHAINS + chain + 1);
      end
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        shift_cycle(next_bits(pattern));
      end
      capture(pattern);
    end

    $fwrite(log_file, "end\n");
    $fclose(log_file);
    $finish;
  end

endmodule
