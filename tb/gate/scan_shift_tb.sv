// Scan shift through every chain of the gate-level netlist, each chain on its own clock
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // The two clocks differ in period so that a flop on the wrong clock breaks its chain
  localparam real CLK_HALF = 20.0;
  localparam real HCLK_HALF = 23.0;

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
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  crozon_fep dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // Run settings
  int cycles;
  logic [CHAINS-1:0] on_hclk;
  string log_name;
  int log_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("hclk_chains=%b", on_hclk)) begin
      $fatal(1, "no +hclk_chains");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_name);
    end
  end

  // Each chain takes a new bit and gives one out on the falling edge of its clock. A bit
  // driven in cycle t leaves a chain of n flops in cycle t + n.
  logic [CHAINS-1:0] done;

  // Unrelated starting states, so that no chain's pattern is another's shifted in time
  localparam logic [30:0] SEEDS [CHAINS] = '{
    31'h0A5F3C71, 31'h1B2E4D96, 31'h2C7A9E03, 31'h3D4B1F58, 31'h4E8C2A6D, 31'h5F193B82, 31'h602D4C17, 31'h713E5DAC
  };

  for (genvar chain = 0; chain < CHAINS; chain++) begin : chains
    wire chain_clock = on_hclk[chain] ? hclk : clk;
    logic [30:0] pattern = SEEDS[chain];
    logic bit_in = 1'b0;
    int cycle = 0;

    assign scan_in[chain] = bit_in;

    initial begin
      done[chain] = 1'b0;
    end

    always @(negedge chain_clock) begin
      if (cycle < cycles) begin
        pattern <= {pattern[29:0], pattern[30] ^ pattern[27]};
        bit_in <= pattern[30];
        $fwrite(log_file, "%0d %0d %b %b\n", chain, cycle, pattern[30], scan_out[chain]);
        cycle <= cycle + 1;
      end else begin
        done[chain] = 1'b1;
      end
    end
  end

  // Time limit
  initial begin
    #1;
    #(4.0 * HCLK_HALF * (cycles + 8));
    $fatal(1, "shift not finished in time");
  end

  always @(done) begin
    if (&done) begin
      $fclose(log_file);
      $finish;
    end
  end

endmodule
