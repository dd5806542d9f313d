// Four-state reset test of the gate-level netlist from an unknown start
`timescale 1ns/10ps

module reset_tb;

  localparam real CLK_PERIOD = 11.111;
  localparam real HCLK_PERIOD = 22.222;
  localparam real HCLK_PHASE = 3.7;

  // The specification's minimum length, for both resets
  localparam real RESET_LENGTH = 100.0;

  localparam int RUN_IN_CYCLES = 10;
  localparam int SETTLE_HCLK_CYCLES = 4;
  localparam int CHECK_CLK_CYCLES = 400;
  localparam int CHECK_HCLK_CYCLES = 200;

  // Idle inputs
  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         hclk = 1'b0;
  reg         hresetn = 1'b1;
  reg         smp_valid = 1'b0;
  reg  [11:0] smp_i = 12'd0;
  reg  [11:0] smp_q = 12'd0;
  reg         smp_sym_start = 1'b0;
  reg         ahb_sel = 1'b0;
  reg  [13:0] ahb_addr = 14'd0;
  reg  [1:0]  ahb_trans = 2'd0;
  reg         ahb_write = 1'b0;
  reg  [2:0]  ahb_size = 3'd0;
  reg  [2:0]  ahb_burst = 3'd0;
  reg  [3:0]  ahb_prot = 4'd0;
  reg  [31:0] ahb_wdata = 32'd0;
  reg         ahb_ready = 1'b1;
  reg         cell_ready = 1'b1;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  reg         bist_start = 1'b0;

  wire        ahb_readyout;
  wire        ahb_resp;
  wire [31:0] ahb_rdata;
  wire [15:0] cell_i;
  wire [15:0] cell_q;
  wire [12:0] cell_index;
  wire [10:0] cell_symbol;
  wire        cell_valid;
  wire [15:0] pilot_i;
  wire [15:0] pilot_q;
  wire [12:0] pilot_index;
  wire        pilot_valid;
  wire [7:0]  scan_out;
  wire        bist_done;
  wire        bist_fail;

  crozon_fep dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_sym_start (smp_sym_start),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .cell_i        (cell_i),
    .cell_q        (cell_q),
    .cell_index    (cell_index),
    .cell_symbol   (cell_symbol),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .pilot_i       (pilot_i),
    .pilot_q       (pilot_q),
    .pilot_index   (pilot_index),
    .pilot_valid   (pilot_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Both resets together. Assertion is placed so that the release, exactly RESET_LENGTH later,
  // falls 1 ns after a rising hclk edge, because hresetn must be released in step with hclk.
  realtime released;
  reg checking = 1'b0;

  initial begin
    repeat (RUN_IN_CYCLES) @(posedge hclk);
    #(5 * HCLK_PERIOD + 1.0 - RESET_LENGTH);
    $display("START control outputs before reset: cell_valid %b pilot_valid %b bist_done %b bist_fail %b ahb_readyout %b ahb_resp %b",
             cell_valid, pilot_valid, bist_done, bist_fail, ahb_readyout, ahb_resp);
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("resets asserted at %0.3f ns", $realtime);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = $realtime;
    $display("resets released at %0.3f ns, %0.3f ns after assertion", released, RESET_LENGTH);
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    $display("checks start at %0.3f ns", $realtime);
    checking = 1'b1;
  end

  // Control outputs, sampled in the middle of each cycle of their own clock
  integer unknown_cell_valid = 0;
  integer unknown_pilot_valid = 0;
  integer unknown_bist_done = 0;
  integer unknown_bist_fail = 0;
  integer unknown_ahb_readyout = 0;
  integer unknown_ahb_resp = 0;
  realtime first_cell_valid = -1.0;
  realtime first_pilot_valid = -1.0;
  realtime first_bist_done = -1.0;
  realtime first_bist_fail = -1.0;
  realtime first_ahb_readyout = -1.0;
  realtime first_ahb_resp = -1.0;
  integer clk_checks = 0;
  integer hclk_checks = 0;

  always @(negedge clk) begin
    if (checking && clk_checks < CHECK_CLK_CYCLES) begin
      clk_checks = clk_checks + 1;
      if (^cell_valid === 1'bx) begin
        unknown_cell_valid = unknown_cell_valid + 1;
        if (first_cell_valid < 0) first_cell_valid = $realtime;
      end
      if (^pilot_valid === 1'bx) begin
        unknown_pilot_valid = unknown_pilot_valid + 1;
        if (first_pilot_valid < 0) first_pilot_valid = $realtime;
      end
      if (^bist_done === 1'bx) begin
        unknown_bist_done = unknown_bist_done + 1;
        if (first_bist_done < 0) first_bist_done = $realtime;
      end
      if (^bist_fail === 1'bx) begin
        unknown_bist_fail = unknown_bist_fail + 1;
        if (first_bist_fail < 0) first_bist_fail = $realtime;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking && hclk_checks < CHECK_HCLK_CYCLES) begin
      hclk_checks = hclk_checks + 1;
      if (^ahb_readyout === 1'bx) begin
        unknown_ahb_readyout = unknown_ahb_readyout + 1;
        if (first_ahb_readyout < 0) first_ahb_readyout = $realtime;
      end
      if (^ahb_resp === 1'bx) begin
        unknown_ahb_resp = unknown_ahb_resp + 1;
        if (first_ahb_resp < 0) first_ahb_resp = $realtime;
      end
    end
  end

  task report_control(input [8*16-1:0] name, input [8*4-1:0] clock, input integer unknown, input integer checks,
                      input realtime first);
    if (unknown == 0) begin
      $display("CONTROL %0s %0s: known in all %0d cycles checked: PASS", name, clock, checks);
    end else begin
      $display("CONTROL %0s %0s: unknown in %0d of %0d cycles checked, first at %0.3f ns: FAIL", name, clock,
               unknown, checks, first);
    end
  endtask

  // Unknown bits of a data bus, reported only
  function integer unknown_bits(input [31:0] value, input integer width);
    integer index;
    begin
      unknown_bits = 0;
      for (index = 0; index < width; index = index + 1) begin
        if (value[index] !== 1'b0 && value[index] !== 1'b1) unknown_bits = unknown_bits + 1;
      end
    end
  endfunction

  task report_data(input [8*16-1:0] name, input [31:0] value, input integer width);
    $display("DATA %0s: %0d of %0d bits unknown at the end", name, unknown_bits(value, width), width);
  endtask

  initial begin
    wait (clk_checks == CHECK_CLK_CYCLES && hclk_checks == CHECK_HCLK_CYCLES);
    report_control("cell_valid", "clk", unknown_cell_valid, clk_checks, first_cell_valid);
    report_control("pilot_valid", "clk", unknown_pilot_valid, clk_checks, first_pilot_valid);
    report_control("bist_done", "clk", unknown_bist_done, clk_checks, first_bist_done);
    report_control("bist_fail", "clk", unknown_bist_fail, clk_checks, first_bist_fail);
    report_control("ahb_readyout", "hclk", unknown_ahb_readyout, hclk_checks, first_ahb_readyout);
    report_control("ahb_resp", "hclk", unknown_ahb_resp, hclk_checks, first_ahb_resp);
    report_data("ahb_rdata", ahb_rdata, 32);
    report_data("cell_i", {16'd0, cell_i}, 16);
    report_data("cell_q", {16'd0, cell_q}, 16);
    report_data("cell_index", {19'd0, cell_index}, 13);
    report_data("cell_symbol", {21'd0, cell_symbol}, 11);
    report_data("pilot_i", {16'd0, pilot_i}, 16);
    report_data("pilot_q", {16'd0, pilot_q}, 16);
    report_data("pilot_index", {19'd0, pilot_index}, 13);
    report_data("scan_out", {24'd0, scan_out}, 8);
    $display("RESET SIM END at %0.3f ns", $realtime);
    $finish;
  end

endmodule
