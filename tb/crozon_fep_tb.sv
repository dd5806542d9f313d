// Crozon-FEP top-level testbench: checks the ports against the model's cases in tests/cases/<test>/
`timescale 1ns/1ps

module crozon_fep_tb;

  // Register map
  localparam logic [13:0] ID_ADDRESS = 14'h000;
  localparam logic [13:0] CTRL_ADDRESS = 14'h004;
  localparam logic [13:0] MODE_ADDRESS = 14'h008;
  localparam logic [13:0] FRAME_ADDRESS = 14'h00C;
  localparam logic [13:0] GAINS_ADDRESS = 14'h010;
  localparam logic [13:0] CP_COUNT_ADDRESS = 14'h014;
  localparam logic [13:0] STATUS_ADDRESS = 14'h018;
  localparam logic [13:0] SKIPS_ADDRESS = 14'h01C;
  localparam logic [13:0] PHASE_ADDRESS = 14'h020;
  localparam logic [13:0] TIMING_ADDRESS = 14'h024;
  localparam logic [13:0] SYMBOL_ADDRESS = 14'h028;
  localparam logic [13:0] RC_COUNT_ADDRESS = 14'h02C;
  localparam logic [13:0] TWIDDLE_BASE = 14'h1000;
  localparam logic [13:0] TWIDDLE_LAST = 14'h1FFC;
  localparam logic [13:0] CPILOT_BASE = 14'h2000;
  localparam logic [13:0] CPILOT_LAST = 14'h23FC;
  localparam logic [31:0] ID_VALUE = 32'h4645_5001;
  localparam int REGISTERS = 12;

  localparam logic [31:0] STATUS_ENABLE = 32'h01;
  localparam logic [31:0] STATUS_TWIDDLE_LOADED = 32'h04;
  localparam logic [31:0] STATUS_CPILOT_LOADED = 32'h08;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h20;

  // Case file depths
  localparam int SAMPLE_DEPTH = 1 << 17;
  localparam int CELL_DEPTH = 1 << 17;
  localparam int PILOT_DEPTH = 1 << 16;
  localparam int OP_DEPTH = 1 << 13;
  localparam int SYMBOL_DEPTH = 512;

  // Output checking modes
  localparam int OUTPUT_IGNORE = 0;
  localparam int OUTPUT_NONE = 1;
  localparam int OUTPUT_STRICT = 2;
  localparam int OUTPUT_SKIPS = 3;

  // Sample and ready driver modes
  localparam int SAMPLES_OFF = 0;
  localparam int SAMPLES_CASE = 1;
  localparam int SAMPLES_RANDOM = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_DROPS = 3;

  // AHB transfer results
  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_ABORTED = 2;

  localparam real DRIVE_DELAY = 1.0;

  // Cycles from an accepted BIST start to bist_done: eight of wait, entry, March C- over 2048 words, exit and drain
  localparam int BIST_TEST_CYCLES = 20494;
  localparam real RESET_LENGTH = 100.0;

  // Ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic smp_sym_start;
  logic ahb_sel;
  logic [13:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic [15:0] cell_i;
  logic [15:0] cell_q;
  logic [12:0] cell_index;
  logic [10:0] cell_symbol;
  logic cell_valid;
  logic cell_ready;
  logic [15:0] pilot_i;
  logic [15:0] pilot_q;
  logic [12:0] pilot_index;
  logic pilot_valid;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  // Another slave's wait states on the shared HREADY
  logic bus_hold;

  assign ahb_ready = ahb_readyout & ~bus_hold;

  crozon_fep dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_sym_start(smp_sym_start),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .cell_i(cell_i),
    .cell_q(cell_q),
    .cell_index(cell_index),
    .cell_symbol(cell_symbol),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .pilot_index(pilot_index),
    .pilot_valid(pilot_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Run options
  string test_name;
  string case_name;
  int seed;
  int error_limit;
  real clk_period;
  real hclk_period;
  real hclk_phase;
  int pace_period;
  int pace_step;
  int operand_entries;

  // Failures
  int error_count;
  int clk_cycle;
  string phase;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [%s, clk cycle %0d] %s", phase, clk_cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d error(s) in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Test sequence randoms
  logic [31:0] test_random_state;

  function automatic logic [31:0] test_random();
    test_random_state = xorshift(test_random_state);
    return test_random_state;
  endfunction

  function automatic int test_random_range(input int low, input int high);
    return low + int'(test_random() % (high - low + 1));
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    test_name = "workload";
    seed = 1;
    error_limit = 1;
    clk_period = 11.111;
    pace_period = 315;
    pace_step = 32;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pace_period=%d", pace_period));
    void'($value$plusargs("pace_step=%d", pace_step));
    // The operand file size of the build under test; the design is built with 16 entries
    operand_entries = 16;
    void'($value$plusargs("operand_entries=%d", operand_entries));
    case_name = test_name == "bist_reset" ? "workload" : test_name;
    void'($value$plusargs("case=%s", case_name));
    test_random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (test_random_state == 0) test_random_state = 32'h1;
    hclk_period = clk_period * 2.0;
    hclk_phase = hclk_period * real'(test_random() % 1000) / 1000.0;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          #(hclk_period / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  end

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic clk_steps(input int count);
    repeat (count) clk_step();
  endtask

  // Reset events, counted at assertion
  int core_reset_count;
  int fabric_reset_count;
  bit checks_armed;

  always @(negedge rst_n) core_reset_count++;
  always @(negedge hresetn) fabric_reset_count++;

  // ---------------------------------------------------------------------------------------------------------------
  // Case files

  logic [27:0] sample_memory [SAMPLE_DEPTH];
  logic [63:0] op_memory [OP_DEPTH];
  logic [55:0] cell_memory [CELL_DEPTH];
  logic [55:0] pilot_memory [PILOT_DEPTH];
  logic [63:0] symbol_memory [SYMBOL_DEPTH];
  int sample_count;
  int op_count;
  int cell_count;
  int pilot_count;
  int symbol_count;

  int symbol_first_sample [SYMBOL_DEPTH];
  int symbol_l [SYMBOL_DEPTH];
  int symbol_cells [SYMBOL_DEPTH];
  int symbol_type [SYMBOL_DEPTH];
  int symbol_size [SYMBOL_DEPTH];
  int symbol_cell_base [SYMBOL_DEPTH];
  int symbol_pilot_base [SYMBOL_DEPTH];
  int symbol_pilots [SYMBOL_DEPTH];

  // Tables and register values that the program writes
  logic [31:0] twiddle_table [1024];
  logic [31:0] cpilot_table [256];
  bit twiddle_complete;
  bit cpilot_complete;

  function automatic int carriers_of(input int size);
    case (size)
      2048: return 1705;
      4096: return 3409;
      default: return 6817;
    endcase
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic malformed(input string message);
    fail($sformatf("case %s is malformed: %s", case_name, message));
    $finish;
  endtask

  task automatic load_case();
    string directory;
    int position;
    int carriers;
    int previous_index;
    bit written [1280];

    directory = {"tests/cases/", case_name, "/"};
    if (!file_exists({directory, "samples.hex"}) || !file_exists({directory, "ops.hex"})
        || !file_exists({directory, "cells.hex"}) || !file_exists({directory, "pilots.hex"})
        || !file_exists({directory, "symbols.hex"})) begin
      malformed($sformatf("a file of %s is missing", directory));
      return;
    end

    // Cleared first: an array holds no sentinel beyond what the file wrote
    for (int n = 0; n < SAMPLE_DEPTH; n++) sample_memory[n] = '0;
    for (int n = 0; n < OP_DEPTH; n++) op_memory[n] = '0;
    for (int n = 0; n < CELL_DEPTH; n++) cell_memory[n] = '0;
    for (int n = 0; n < PILOT_DEPTH; n++) pilot_memory[n] = '0;
    for (int n = 0; n < SYMBOL_DEPTH; n++) symbol_memory[n] = '0;
    $readmemh({directory, "samples.hex"}, sample_memory);
    $readmemh({directory, "ops.hex"}, op_memory);
    $readmemh({directory, "cells.hex"}, cell_memory);
    $readmemh({directory, "pilots.hex"}, pilot_memory);
    $readmemh({directory, "symbols.hex"}, symbol_memory);

    // Sentinels
    sample_count = -1;
    for (int n = 0; n < SAMPLE_DEPTH && sample_count < 0; n++)
      if (sample_memory[n] == {28{1'b1}}) sample_count = n;
    op_count = -1;
    for (int n = 0; n < OP_DEPTH && op_count < 0; n++)
      if (op_memory[n] == {64{1'b1}}) op_count = n;
    cell_count = -1;
    for (int n = 0; n < CELL_DEPTH && cell_count < 0; n++)
      if (cell_memory[n] == {56{1'b1}}) cell_count = n;
    pilot_count = -1;
    for (int n = 0; n < PILOT_DEPTH && pilot_count < 0; n++)
      if (pilot_memory[n] == {56{1'b1}}) pilot_count = n;
    symbol_count = -1;
    for (int n = 0; n < SYMBOL_DEPTH && symbol_count < 0; n++)
      if (symbol_memory[n] == {64{1'b1}}) symbol_count = n;
    if (sample_count < 0 || op_count < 0 || cell_count < 0 || pilot_count < 0 || symbol_count < 0) begin
      malformed("a file has no sentinel line");
      return;
    end

    // Symbols
    for (int s = 0; s < symbol_count; s++) begin
      symbol_first_sample[s] = int'(symbol_memory[s][63:40]);
      symbol_l[s] = int'(symbol_memory[s][39:29]);
      symbol_cells[s] = int'(symbol_memory[s][28:16]);
      symbol_type[s] = int'(symbol_memory[s][15:13]);
      symbol_size[s] = int'(symbol_memory[s][12:0]) + 1;
      if (symbol_size[s] != 2048 && symbol_size[s] != 4096 && symbol_size[s] != 8192)
        malformed($sformatf("symbol %0d has size %0d", s, symbol_size[s]));
      if (symbol_type[s] > 2) malformed($sformatf("symbol %0d has type %0d", s, symbol_type[s]));
      if (symbol_cells[s] == 0 || symbol_cells[s] > carriers_of(symbol_size[s]))
        malformed($sformatf("symbol %0d has %0d cells", s, symbol_cells[s]));
      if (symbol_first_sample[s] + symbol_size[s] > sample_count)
        malformed($sformatf("symbol %0d ends beyond the samples", s));
    end

    // Cells, one whole run per symbol
    position = 0;
    for (int s = 0; s < symbol_count; s++) begin
      symbol_cell_base[s] = position;
      for (int c = 0; c < symbol_cells[s]; c++) begin
        if (position >= cell_count)
          malformed($sformatf("cells.hex ends inside symbol %0d", s));
        if (int'(cell_memory[position][55:45]) != symbol_l[s] || int'(cell_memory[position][44:32]) != c)
          malformed($sformatf("cells.hex line %0d is not cell %0d of symbol l=%0d", position, c, symbol_l[s]));
        position++;
      end
    end
    if (position != cell_count)
      malformed($sformatf("cells.hex has %0d cells, symbols.hex counts %0d", cell_count, position));

    // Pilots, one run per symbol from carrier 0 to K - 1
    position = 0;
    for (int s = 0; s < symbol_count; s++) begin
      carriers = carriers_of(symbol_size[s]);
      symbol_pilot_base[s] = position;
      previous_index = -1;
      while (position < pilot_count && int'(pilot_memory[position][55:45]) == symbol_l[s]
             && int'(pilot_memory[position][44:32]) > previous_index) begin
        previous_index = int'(pilot_memory[position][44:32]);
        position++;
      end
      symbol_pilots[s] = position - symbol_pilot_base[s];
      if (symbol_pilots[s] < 2 || int'(pilot_memory[symbol_pilot_base[s]][44:32]) != 0
          || previous_index != carriers - 1)
        malformed($sformatf("pilots.hex has no whole pilot run for symbol %0d (l=%0d)", s, symbol_l[s]));
    end
    if (position != pilot_count)
      malformed($sformatf("pilots.hex has %0d pilots, the symbols take %0d", pilot_count, position));

    // Program
    for (int n = 0; n < 1280; n++) written[n] = 1'b0;
    for (int n = 0; n < op_count; n++) begin
      logic [3:0] opcode;
      logic [13:0] address;
      int word;
      opcode = op_memory[n][63:60];
      address = op_memory[n][45:32];
      if (opcode < 1 || opcode > 5) malformed($sformatf("ops.hex line %0d has opcode %0d", n, opcode));
      word = int'(address[11:2]);
      if (opcode == 1 && address >= TWIDDLE_BASE && address <= TWIDDLE_LAST) begin
        twiddle_table[word] = op_memory[n][31:0];
        written[word] = 1'b1;
      end
      if (opcode == 1 && address >= CPILOT_BASE && address <= CPILOT_LAST) begin
        cpilot_table[word % 256] = op_memory[n][31:0];
        written[1024 + word % 256] = 1'b1;
      end
    end
    twiddle_complete = 1'b1;
    for (int n = 0; n < 1024; n++) if (!written[n]) twiddle_complete = 1'b0;
    cpilot_complete = 1'b1;
    for (int n = 1024; n < 1280; n++) if (!written[n]) cpilot_complete = 1'b0;

    $display("case %s: %0d samples, %0d symbols, %0d cells, %0d pilots, %0d program lines",
             case_name, sample_count, symbol_count, cell_count, pilot_count, op_count);
  endtask

  task automatic require_tables();
    if (!twiddle_complete || !cpilot_complete)
      malformed("its program does not write both whole tables");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Sample driver

  int sample_mode;
  bit samples_go;
  int sample_next;
  int sample_driven_index;
  int samples_taken;
  int samples_end_cycle;
  int pace_accumulator;
  int sample_taken_cycle [SAMPLE_DEPTH];
  logic [31:0] sample_random_state;
  int random_sample_gap;
  int random_strobe_countdown;
  int random_strobe_spacing;
  int sample_hold_at;

  always @(posedge clk) begin
    logic [31:0] draw;

    // Taken at this edge
    if (smp_valid && sample_driven_index >= 0) begin
      sample_taken_cycle[sample_driven_index] = clk_cycle;
      samples_taken = samples_taken + 1;
      if (sample_driven_index == sample_count - 1) samples_end_cycle = clk_cycle;
    end

    sample_random_state = xorshift(sample_random_state);
    draw = sample_random_state;
    smp_valid <= 1'b0;
    smp_i <= draw[11:0];
    smp_q <= draw[23:12];
    smp_sym_start <= draw[24];
    sample_driven_index <= -1;

    if (sample_mode == SAMPLES_CASE && samples_go && sample_next < sample_count) begin
      pace_accumulator = pace_accumulator + pace_step;
      // A held sample goes out at the first edge after its release
      if (sample_next == sample_hold_at) begin
        pace_accumulator = pace_period;
      end else if (pace_accumulator >= pace_period) begin
        pace_accumulator = pace_accumulator - pace_period;
        smp_valid <= 1'b1;
        smp_sym_start <= sample_memory[sample_next][24];
        smp_q <= sample_memory[sample_next][23:12];
        smp_i <= sample_memory[sample_next][11:0];
        sample_driven_index <= sample_next;
        sample_next = sample_next + 1;
      end
    end

    if (sample_mode == SAMPLES_RANDOM && int'(draw[31:25]) % random_sample_gap == 0) begin
      smp_valid <= 1'b1;
      smp_sym_start <= (random_strobe_countdown == 0);
      if (random_strobe_countdown == 0) random_strobe_countdown = random_strobe_spacing + int'(draw[27:16]);
      else random_strobe_countdown = random_strobe_countdown - 1;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Cell ready driver

  int ready_mode;
  int ready_percent;
  logic [31:0] ready_random_state;

  always @(posedge clk) begin
    ready_random_state = xorshift(ready_random_state);
    case (ready_mode)
      READY_HIGH: cell_ready <= 1'b1;
      READY_LOW: cell_ready <= 1'b0;
      READY_RANDOM: cell_ready <= (ready_random_state % 100) < ready_percent;
      default: cell_ready <= !cell_ready || (ready_random_state[7:0] >= 8'd32);
    endcase
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Core port monitor: cell handshake, order rules, comparison with the case

  localparam int SEGMENTS = 4;

  int output_mode;
  int core_reset_handled;

  // Handshake and order state
  bit cell_hold;
  logic [55:0] cell_held;
  bit cell_open;
  int cell_last_index;
  int cell_last_symbol;
  bit pilot_open;
  int pilot_last_index;
  int frame_restarts;
  bit frame_unmarked;
  int last_output_cycle;
  int cells_moved;
  int pilots_seen;

  // Pilot runs waiting for the first cell of their symbol
  logic [44:0] segment_pilot [SEGMENTS * 8192];
  int segment_length [SEGMENTS];
  int segment_end_cycle [SEGMENTS];
  int segment_first;
  int segment_used;

  // Case symbol matching
  int expect_next;
  int expect_current;
  int expect_offset;
  int symbols_matched;
  int symbols_missing;
  int busy_max [3];
  int busy_symbols [3];
  int busy_data_max [3];
  int busy_data_symbols [3];

  // BIST port history
  bit bist_done_previous;
  bit bist_fail_previous;
  bit bist_start_previous;
  int bist_start_edge_cycle;
  bit bist_march_open;
  int bist_march_start_cycle;
  int bist_done_fall_cycle;
  int bist_done_rise_cycle;

  task automatic reset_matcher();
    expect_next = 0;
    expect_current = -1;
    expect_offset = 0;
    symbols_matched = 0;
    symbols_missing = 0;
    segment_first = 0;
    segment_used = 0;
    for (int n = 0; n < 3; n++) begin
      busy_max[n] = 0;
      busy_symbols[n] = 0;
      busy_data_max[n] = 0;
      busy_data_symbols[n] = 0;
    end
  endtask

  function automatic string cell_text(input logic [55:0] item);
    return $sformatf("l=%0d index=%0d i=%04h q=%04h", item[55:45], item[44:32], item[15:0], item[31:16]);
  endfunction

  function automatic string pilot_text(input logic [44:0] pilot);
    return $sformatf("k=%0d i=%04h q=%04h", pilot[44:32], pilot[15:0], pilot[31:16]);
  endfunction

  function automatic int size_slot(input int size);
    return size == 2048 ? 0 : (size == 4096 ? 1 : 2);
  endfunction

  // First cell of a symbol: find its case symbol and check the pilots that went ahead of it
  function automatic void start_symbol(input int l);
    int found;
    int head;
    int last_sample;
    int busy;

    found = -1;
    if (output_mode == OUTPUT_STRICT) begin
      if (expect_next < symbol_count && symbol_l[expect_next] == l) found = expect_next;
    end else begin
      for (int s = expect_next; s < symbol_count && found < 0; s++)
        if (symbol_l[s] == l) found = s;
    end
    if (found < 0) begin
      if (expect_next < symbol_count)
        fail($sformatf("cells of symbol l=%0d arrived, the case expects symbol l=%0d (case symbol %0d) next",
                       l, symbol_l[expect_next], expect_next));
      else
        fail($sformatf("cells of symbol l=%0d arrived after every case symbol was sent", l));
      return;
    end
    if (found > expect_next)
      $display("note: case symbols %0d to %0d (l=%0d to %0d) missing at the cell port, clk cycle %0d",
               expect_next, found - 1, symbol_l[expect_next], symbol_l[found - 1], clk_cycle);
    symbols_missing = symbols_missing + (found - expect_next);
    expect_next = found + 1;
    expect_current = found;
    expect_offset = 0;

    // Its pilots came first and whole
    if (segment_used == 0) begin
      fail($sformatf("first cell of symbol l=%0d (case symbol %0d) came before any of its pilots", l, found));
      return;
    end
    head = segment_first;
    if (segment_length[head] != symbol_pilots[found]) begin
      for (int n = 0; n < segment_length[head] && n < symbol_pilots[found]; n++)
        if (segment_pilot[head * 8192 + n] != pilot_memory[symbol_pilot_base[found] + n][44:0]) begin
          fail($sformatf("pilot mismatch, symbol l=%0d (case symbol %0d), pilot %0d: expected %s, got %s",
                         l, found, n, pilot_text(pilot_memory[symbol_pilot_base[found] + n][44:0]),
                         pilot_text(segment_pilot[head * 8192 + n])));
          return;
        end
      fail($sformatf("symbol l=%0d (case symbol %0d) sent %0d pilots before its first cell, the case has %0d",
                     l, found, segment_length[head], symbol_pilots[found]));
      return;
    end
    for (int n = 0; n < segment_length[head]; n++)
      if (segment_pilot[head * 8192 + n] != pilot_memory[symbol_pilot_base[found] + n][44:0]) begin
        fail($sformatf("pilot mismatch, symbol l=%0d (case symbol %0d), pilot %0d: expected %s, got %s",
                       l, found, n, pilot_text(pilot_memory[symbol_pilot_base[found] + n][44:0]),
                       pilot_text(segment_pilot[head * 8192 + n])));
        return;
      end

    // Window's last sample to the pilot of carrier K - 1
    last_sample = symbol_first_sample[found] + symbol_size[found] - 1;
    busy = segment_end_cycle[head] - sample_taken_cycle[last_sample];
    if (busy > busy_max[size_slot(symbol_size[found])]) busy_max[size_slot(symbol_size[found])] = busy;
    busy_symbols[size_slot(symbol_size[found])]++;
    if (symbol_type[found] == 0) begin
      if (busy > busy_data_max[size_slot(symbol_size[found])]) busy_data_max[size_slot(symbol_size[found])] = busy;
      busy_data_symbols[size_slot(symbol_size[found])]++;
    end

    // The run is used; later pilots open a new one
    if (segment_used == 1) pilot_open = 1'b0;
    segment_first = (segment_first + 1) % SEGMENTS;
    segment_used = segment_used - 1;
  endfunction

  always @(posedge clk) begin
    logic [55:0] cell_now;
    logic [44:0] pilot_now;
    bit cell_moves;
    bit new_symbol;
    int tail;

    clk_cycle = clk_cycle + 1;
    cell_now = {cell_symbol, cell_index, cell_q, cell_i};
    pilot_now = {pilot_index, pilot_q, pilot_i};
    cell_moves = cell_valid && cell_ready;

    if (!rst_n || core_reset_handled != core_reset_count) begin
      // Reset has acted: the symbol in flight is abandoned
      core_reset_handled = core_reset_count;
      bist_march_open = 1'b0;
      cell_hold = 1'b0;
      cell_open = 1'b0;
      pilot_open = 1'b0;
      segment_used = 0;
      expect_current = -1;
      if (checks_armed && !rst_n && (cell_valid || pilot_valid))
        fail("cell_valid or pilot_valid high while rst_n is low");
    end else if (checks_armed) begin
      if ($isunknown({cell_valid, pilot_valid, bist_done, bist_fail}))
        fail("a control output of the core is unknown");
      if (cell_valid && $isunknown(cell_now)) fail("cell port is unknown with cell_valid");
      if (pilot_valid && $isunknown(pilot_now)) fail("pilot port is unknown with pilot_valid");

      // Offered cell held until taken
      if (cell_hold && (!cell_valid || cell_now != cell_held))
        fail($sformatf("offered cell changed before it was taken: held %s, now valid=%0d %s",
                       cell_text(cell_held), cell_valid, cell_text(cell_now)));
      cell_hold = cell_valid && !cell_ready;
      cell_held = cell_now;

      // Pilots in carrier order, each run from carrier 0
      if (pilot_valid) begin
        pilots_seen++;
        last_output_cycle = clk_cycle;
        if (output_mode == OUTPUT_NONE)
          fail($sformatf("unexpected pilot %s", pilot_text(pilot_now)));
        if (pilot_open && int'(pilot_index) > pilot_last_index) begin
          if (output_mode >= OUTPUT_STRICT && segment_used > 0) begin
            tail = (segment_first + segment_used - 1) % SEGMENTS;
            segment_pilot[tail * 8192 + segment_length[tail]] = pilot_now;
            segment_length[tail]++;
            segment_end_cycle[tail] = clk_cycle;
          end
        end else if (pilot_index == 0) begin
          if (output_mode >= OUTPUT_STRICT) begin
            if (segment_used == SEGMENTS)
              fail("pilots of more symbols than the bench can hold arrived without their cells");
            tail = (segment_first + segment_used) % SEGMENTS;
            segment_used++;
            segment_pilot[tail * 8192] = pilot_now;
            segment_length[tail] = 1;
            segment_end_cycle[tail] = clk_cycle;
          end
        end else begin
          fail($sformatf("pilot_index %0d does not follow %0d in carrier order (or follows its symbol's first cell)",
                         pilot_index, pilot_last_index));
        end
        pilot_open = 1'b1;
        pilot_last_index = int'(pilot_index);
      end

      // Cells in order of cell_index, symbols in order of l
      if (cell_moves) begin
        cells_moved++;
        last_output_cycle = clk_cycle;
        new_symbol = 1'b0;
        if (output_mode == OUTPUT_NONE)
          fail($sformatf("unexpected cell %s", cell_text(cell_now)));
        if (cell_open && int'(cell_index) == cell_last_index + 1 && int'(cell_symbol) == cell_last_symbol) begin
        end else if (cell_index == 0) begin
          // A new frame whose first windows were skipped may start at the old frame's last l
          if (cell_open && !(int'(cell_symbol) > cell_last_symbol || cell_symbol == 0
                             || (frame_unmarked && int'(cell_symbol) == cell_last_symbol)))
            fail($sformatf("cell_symbol %0d follows %0d", cell_symbol, cell_last_symbol));
          if (cell_open && cell_symbol == 0 && cell_last_symbol > 0) frame_restarts++;
          new_symbol = 1'b1;
        end else begin
          fail($sformatf("cell %s does not follow index %0d of symbol %0d", cell_text(cell_now),
                         cell_last_index, cell_last_symbol));
        end
        cell_open = 1'b1;
        cell_last_index = int'(cell_index);
        cell_last_symbol = int'(cell_symbol);

        if (output_mode >= OUTPUT_STRICT) begin
          if (expect_current < 0) begin
            if (!new_symbol)
              fail($sformatf("cell %s arrived between symbols", cell_text(cell_now)));
            else
              start_symbol(int'(cell_symbol));
          end else if (new_symbol) begin
            fail($sformatf("symbol l=%0d (case symbol %0d) ended after %0d of its %0d cells",
                           symbol_l[expect_current], expect_current, expect_offset,
                           symbol_cells[expect_current]));
          end
          if (expect_current >= 0) begin
            if (cell_now != cell_memory[symbol_cell_base[expect_current] + expect_offset])
              fail($sformatf("cell mismatch, case symbol %0d cell %0d: expected %s, got %s", expect_current,
                             expect_offset, cell_text(cell_memory[symbol_cell_base[expect_current] + expect_offset]),
                             cell_text(cell_now)));
            expect_offset++;
            if (expect_offset == symbol_cells[expect_current]) begin
              symbols_matched++;
              expect_current = -1;
            end
          end
        end
      end
    end

    // BIST ports: done falls only at a start and rises only a whole march after one, fail moves only while done is low
    if (checks_armed && rst_n && core_reset_handled == core_reset_count) begin
      if (bist_start && !bist_start_previous) begin
        bist_start_edge_cycle = clk_cycle;
        if (!bist_march_open) bist_march_start_cycle = clk_cycle;
        bist_march_open = 1'b1;
      end
      if (bist_done_previous && !bist_done && clk_cycle - bist_start_edge_cycle > 8)
        fail("bist_done fell with no rising bist_start just before");
      if (bist_done_previous && !bist_done) bist_done_fall_cycle = clk_cycle;
      if (!bist_done_previous && bist_done) begin
        bist_done_rise_cycle = clk_cycle;
        if (!bist_march_open)
          fail("bist_done rose with no rising bist_start since the last core reset or the last BIST");
        else if (clk_cycle - bist_march_start_cycle < 10 * 2048)
          fail($sformatf("bist_done rose %0d cycles after the first rising bist_start, less than a march",
                         clk_cycle - bist_march_start_cycle));
        bist_march_open = 1'b0;
      end
      if (bist_done_previous && bist_done && bist_fail != bist_fail_previous)
        fail("bist_fail changed while bist_done stayed high");
    end
    bist_done_previous = bist_done;
    bist_fail_previous = bist_fail;
    // A start held high through a core reset counts as a rising edge when the reset ends
    bist_start_previous = bist_start && rst_n;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // AHB port monitor: response shape, and what each hclk edge saw for the master

  logic bus_ready_seen;
  logic response_seen;
  logic [31:0] rdata_seen;
  bit in_data_phase;
  bit error_second_due;
  int fabric_reset_handled;

  always @(posedge hclk) begin
    bus_ready_seen <= ahb_ready;
    response_seen <= ahb_resp;
    rdata_seen <= ahb_rdata;

    if (!hresetn || fabric_reset_handled != fabric_reset_count) begin
      fabric_reset_handled = fabric_reset_count;
      in_data_phase = 1'b0;
      error_second_due = 1'b0;
    end else if (checks_armed) begin
      if ($isunknown({ahb_readyout, ahb_resp})) fail("ahb_readyout or ahb_resp is unknown");
      if (error_second_due) begin
        if (!(ahb_resp && ahb_readyout))
          fail($sformatf("ERROR response's second cycle missing: resp=%0d readyout=%0d", ahb_resp, ahb_readyout));
      end else if (ahb_resp && ahb_readyout) begin
        fail("ERROR response's second cycle without its first");
      end
      if (!in_data_phase && !(ahb_readyout && !ahb_resp))
        fail($sformatf("response outside a data phase: resp=%0d readyout=%0d", ahb_resp, ahb_readyout));
      error_second_due = ahb_resp && !ahb_readyout;
      if (ahb_ready) in_data_phase = ahb_sel && ahb_trans[1];
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // AHB master

  localparam int LIST = 8;

  bit list_select [LIST];
  logic [1:0] list_trans [LIST];
  bit list_write [LIST];
  logic [13:0] list_address [LIST];
  logic [2:0] list_size [LIST];
  logic [31:0] list_wdata [LIST];
  int list_result [LIST];
  logic [31:0] list_rdata [LIST];
  int list_waits [LIST];
  int last_waits;

  task automatic list_set(input int n, input bit write, input logic [13:0] address, input logic [31:0] data,
                          input logic [2:0] size = 3'd2);
    list_select[n] = 1'b1;
    list_trans[n] = 2'b10;
    list_write[n] = write;
    list_address[n] = address;
    list_size[n] = size;
    list_wdata[n] = data;
  endtask

  task automatic drive_idle();
    logic [31:0] draw;
    draw = test_random();
    if (draw[0]) begin
      ahb_sel = 1'b0;
      ahb_trans = draw[2:1];
    end else begin
      ahb_sel = 1'b1;
      ahb_trans = 2'b00;
    end
    ahb_write = draw[3];
    ahb_addr = draw[17:4];
    ahb_size = draw[20:18];
    ahb_burst = draw[23:21];
    ahb_prot = draw[27:24];
  endtask

  task automatic present(input int n);
    logic [31:0] draw;
    draw = test_random();
    ahb_sel = list_select[n];
    ahb_trans = list_trans[n];
    ahb_write = list_write[n];
    ahb_addr = list_address[n];
    ahb_size = list_size[n];
    ahb_burst = draw[2:0];
    ahb_prot = draw[6:3];
  endtask

  // Runs list entries 0 to count - 1 back to back, each address phase under the previous data phase
  task automatic ahb_run(input int count);
    int presented;
    int data_phase;
    int waits;
    int epoch;

    presented = 0;
    data_phase = -1;
    waits = 0;
    epoch = fabric_reset_count;
    for (int n = 0; n < count; n++) list_result[n] = RESULT_ABORTED;
    present(0);
    forever begin
      hclk_step();
      if (!hresetn || fabric_reset_count != epoch) begin
        // The bus is reset with the slave; unfinished transfers are dropped
        drive_idle();
        ahb_wdata = test_random();
        return;
      end
      if (bus_ready_seen) begin
        if (data_phase >= 0) begin
          list_result[data_phase] = response_seen ? RESULT_ERROR : RESULT_OKAY;
          list_rdata[data_phase] = rdata_seen;
          list_waits[data_phase] = waits;
          last_waits = waits;
        end
        waits = 0;
        if (presented < count) begin
          data_phase = presented;
          presented++;
          ahb_wdata = list_wdata[data_phase];
        end else begin
          data_phase = -1;
          ahb_wdata = test_random();
        end
        if (presented < count) present(presented);
        else drive_idle();
        if (data_phase < 0) return;
      end else begin
        waits++;
      end
    end
  endtask

  function automatic string result_text(input int result);
    return result == RESULT_OKAY ? "OKAY" : (result == RESULT_ERROR ? "ERROR" : "no response");
  endfunction

  task automatic ahb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            input logic [2:0] size, output int result, output logic [31:0] rdata);
    list_set(0, write, address, data, size);
    ahb_run(1);
    result = list_result[0];
    rdata = list_rdata[0];
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input int expected,
                              input string what = "", input logic [2:0] size = 3'd2);
    int result;
    logic [31:0] rdata;
    ahb_access(1'b1, address, data, size, result, rdata);
    if (result != expected)
      fail($sformatf("write %08h to 0x%03h (size %0d) %s: %s, expected %s", data, address, size, what,
                     result_text(result), result_text(expected)));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what = "");
    int result;
    logic [31:0] rdata;
    ahb_access(1'b0, address, '0, 3'd2, result, rdata);
    if (result != RESULT_OKAY)
      fail($sformatf("read of 0x%03h %s: %s, expected OKAY", address, what, result_text(result)));
    else if ((rdata & mask) != (expected & mask))
      fail($sformatf("read of 0x%03h %s: %08h, expected %08h (mask %08h)", address, what, rdata, expected, mask));
  endtask

  task automatic read_refused(input logic [13:0] address, input string what = "", input logic [2:0] size = 3'd2);
    int result;
    logic [31:0] rdata;
    ahb_access(1'b0, address, '0, size, result, rdata);
    if (result != RESULT_ERROR)
      fail($sformatf("read of 0x%03h (size %0d) %s: %s, expected ERROR", address, size, what, result_text(result)));
  endtask

  task automatic read_value(input logic [13:0] address, output logic [31:0] value);
    int result;
    ahb_access(1'b0, address, '0, 3'd2, result, value);
    if (result != RESULT_OKAY) fail($sformatf("read of 0x%03h: %s, expected OKAY", address, result_text(result)));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Registers

  logic [31:0] register_shadow [REGISTERS];

  function automatic logic [31:0] register_mask(input int slot);
    case (slot)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_0001;
      2: return 32'h0000_0773;
      3: return 32'h0001_07FF;
      4: return 32'h0000_0F1F;
      5: return 32'h0000_01FF;
      6: return 32'h0000_007F;
      7: return 32'h0000_FFFF;
      8: return 32'h0001_FFFF;
      9: return 32'h0000_1FFF;
      10: return 32'h0000_07FF;
      default: return 32'h0000_01FF;
    endcase
  endfunction

  function automatic bit configuration_slot(input int slot);
    return (slot >= 1 && slot <= 5) || slot == 11;
  endfunction

  task automatic shadow_reset();
    for (int n = 0; n < REGISTERS; n++) register_shadow[n] = '0;
    register_shadow[0] = ID_VALUE;
  endtask

  task automatic shadow_write(input logic [13:0] address, input logic [31:0] data);
    int slot;
    slot = int'(address[13:2]);
    if (address < 14'h030 && configuration_slot(slot)) register_shadow[slot] = data & register_mask(slot);
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data, input string what = "");
    write_expect(address, data, RESULT_OKAY, what);
    shadow_write(address, data);
  endtask

  // Configuration registers against what was written; CP_COUNT and RC_COUNT are refused while enabled
  task automatic check_configuration(input string what);
    for (int slot = 1; slot <= 5; slot++)
      if (slot != 5 || !register_shadow[1][0])
        read_expect(14'(slot * 4), register_shadow[slot], register_mask(slot), what);
    if (!register_shadow[1][0]) read_expect(RC_COUNT_ADDRESS, register_shadow[11], register_mask(11), what);
  endtask

  // Every register at its reset value, except the ones in skip_mask
  task automatic check_reset_values(input string what, input int skip_mask = 0);
    for (int slot = 0; slot < REGISTERS; slot++)
      if (!skip_mask[slot]) read_expect(14'(slot * 4), slot == 0 ? ID_VALUE : 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_value(STATUS_ADDRESS, status);
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    logic [31:0] status;
    int start;
    start = clk_cycle;
    read_status(status);
    while (status[1]) begin
      if (clk_cycle - start > limit) begin
        fail($sformatf("STATUS.BUSY still set %0d cycles after %s", limit, what));
        return;
      end
      clk_steps(200);
      read_status(status);
    end
  endtask

  // Last words of both tables from the case: marks them loaded when the macros already hold them
  task automatic mark_tables_loaded();
    write_expect(TWIDDLE_LAST, twiddle_table[1023], RESULT_OKAY, "twiddle last word");
    write_expect(CPILOT_LAST, cpilot_table[255], RESULT_OKAY, "continual-pilot last word");
  endtask

  task automatic load_twiddle_table();
    for (int n = 0; n < 1024; n++) write_expect(TWIDDLE_BASE + 14'(n * 4), twiddle_table[n], RESULT_OKAY, "twiddle load");
  endtask

  task automatic load_cpilot_table();
    for (int n = 0; n < 256; n++) write_expect(CPILOT_BASE + 14'(n * 4), cpilot_table[n], RESULT_OKAY, "continual load");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets

  task automatic reset_both_at_start();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(200.0);
    hclk_step();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) hclk_step();
    checks_armed = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit fabric, input real length);
    if (core) rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    #(length);
    if (core) rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Case program and stream

  bit program_done;

  task automatic run_program(input bit skip_table_loads);
    bit has_wait;
    has_wait = 1'b0;
    for (int n = 0; n < op_count; n++) if (op_memory[n][63:60] == 4'd4) has_wait = 1'b1;
    if (!has_wait) samples_go = 1'b1;
    for (int n = 0; n < op_count; n++) begin
      logic [3:0] opcode;
      logic [13:0] address;
      logic [31:0] data;
      opcode = op_memory[n][63:60];
      address = op_memory[n][45:32];
      data = op_memory[n][31:0];
      case (opcode)
        4'd1: begin
          if (!(skip_table_loads && address >= TWIDDLE_BASE && address != TWIDDLE_LAST
                && address != CPILOT_LAST && address <= CPILOT_LAST)) begin
            write_expect(address, data, RESULT_OKAY, $sformatf("(ops.hex line %0d)", n));
            shadow_write(address, data);
          end
        end
        4'd2: write_expect(address, data, RESULT_ERROR, $sformatf("(ops.hex line %0d)", n));
        4'd3: read_expect(address, data, 32'hFFFF_FFFF, $sformatf("(ops.hex line %0d)", n));
        4'd4: begin
          samples_go = 1'b1;
          while (samples_taken < int'(op_memory[n][59:32])) hclk_step();
        end
        default: read_refused(address, $sformatf("(ops.hex line %0d)", n));
      endcase
    end
    program_done = 1'b1;
  endtask

  task automatic start_case_stream(input int mode);
    output_mode = mode;
    reset_matcher();
    cells_moved = 0;
    pilots_seen = 0;
    frame_restarts = 0;
    frame_unmarked = 1'b0;
    program_done = 1'b0;
    samples_go = 1'b0;
    sample_next = 0;
    samples_taken = 0;
    samples_end_cycle = -1;
    pace_accumulator = 0;
    sample_mode = SAMPLES_CASE;
  endtask

  // Clock cycles of one symbol at the run's sample pace
  function automatic int symbol_period_cycles();
    int spacing;
    if (symbol_count == 0) return 20000;
    spacing = symbol_size[0] + symbol_size[0] / 128;
    if (symbol_count > 1 && symbol_first_sample[1] > symbol_first_sample[0])
      spacing = symbol_first_sample[1] - symbol_first_sample[0];
    return spacing * pace_period / pace_step;
  endfunction

  // Every case symbol sent, or for skipping runs the port quiet for a symbol period after the last sample
  task automatic wait_stream_end(input string what);
    int quiet;
    quiet = symbol_period_cycles() + 2000;
    forever begin
      if (program_done && sample_next >= sample_count && expect_next == symbol_count && expect_current < 0) break;
      if (output_mode == OUTPUT_SKIPS && program_done && sample_next >= sample_count
          && clk_cycle - samples_end_cycle > quiet && clk_cycle - last_output_cycle > quiet) break;
      clk_step();
    end
    sample_mode = SAMPLES_OFF;

    // Nothing more may follow
    clk_steps(3000);
    if (segment_used > 0 && output_mode >= OUTPUT_STRICT)
      fail($sformatf("%s: pilots of %0d more symbol(s) left without cells", what, segment_used));
    if (expect_current >= 0)
      fail($sformatf("%s: case symbol %0d stopped after %0d of %0d cells", what, expect_current, expect_offset,
                     symbol_cells[expect_current]));
    if (output_mode == OUTPUT_SKIPS) symbols_missing = symbols_missing + (symbol_count - expect_next);
    $display("%s: %0d of %0d case symbols sent whole, %0d missing, %0d cells, %0d pilots",
             what, symbols_matched, symbol_count, symbols_missing, cells_moved, pilots_seen);
    if (output_mode == OUTPUT_STRICT && symbols_matched != symbol_count)
      fail($sformatf("%s: only %0d of %0d case symbols were sent", what, symbols_matched, symbol_count));
  endtask

  task automatic report_busy();
    string names [3];
    names[0] = "2k";
    names[1] = "4k";
    names[2] = "8k";
    for (int n = 0; n < 3; n++)
      if (busy_symbols[n] > 0)
        $display("busy cycles %s: largest %0d over %0d symbols (window's last sample to pilot K - 1)", names[n],
                 busy_max[n], busy_symbols[n]);
    for (int n = 0; n < 3; n++)
      if (busy_data_symbols[n] > 0)
        $display("busy cycles %s: largest %0d over %0d data symbols, %0d operand entries", names[n], busy_data_max[n],
                 busy_data_symbols[n], operand_entries);
  endtask

  // Busy cycles of the slowest data symbol of workload (2K), size4k and size8k, measured on the RTL at 8, 16 and 32
  // operand entries and held exactly. A scheduling change that costs even one cycle, such as a first-stage operand
  // that waits for its load instead of taking the write of the same cycle, shows here although every cell stays
  // bit-exact.
  function automatic int held_busy(input int slot, input int entries);
    int figures [3][3];
    figures = '{'{13152, 8507, 7751},
                '{28416, 18409, 16888},
                '{60746, 40758, 37701}};
    case (entries)
      8: return figures[slot][0];
      16: return figures[slot][1];
      32: return figures[slot][2];
      default: return -1;
    endcase
  endfunction

  task automatic check_held_busy(input int slot);
    string names [3];
    names = '{"2K", "4K", "8K"};
    if (busy_data_symbols[slot] == 0) begin
      fail($sformatf("no %s data symbol was measured", names[slot]));
    end else if (held_busy(slot, operand_entries) < 0) begin
      fail($sformatf("no held busy figure for %0d operand entries", operand_entries));
    end else if (busy_data_max[slot] != held_busy(slot, operand_entries)) begin
      fail($sformatf("%s data symbol busy for %0d cycles at %0d operand entries, the held figure is %0d", names[slot],
                     busy_data_max[slot], operand_entries, held_busy(slot, operand_entries)));
    end
  endtask

  // Whole case at the run's pace, every symbol compared
  task automatic run_case(input int mode, input bit skip_table_loads, input string what);
    start_case_stream(mode);
    run_program(skip_table_loads);
    wait_stream_end(what);
  endtask

  task automatic check_no_skips();
    read_expect(SKIPS_ADDRESS, 32'h0, 32'hFFFF, "after a run with no skipped window");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  int watchdog_limit;

  task automatic set_watchdog(input int cycles);
    watchdog_limit = clk_cycle + cycles;
  endtask

  function automatic int case_cycles();
    return sample_count * pace_period / pace_step + op_count * 24 + 4 * symbol_period_cycles() + 40000;
  endfunction

  task automatic test_stream(input int ready_kind, input int percent);
    load_case();
    set_watchdog(case_cycles());
    ready_mode = ready_kind;
    ready_percent = percent;
    run_case(OUTPUT_STRICT, 1'b0, test_name);
    check_no_skips();
    report_busy();
  endtask

  task automatic test_workload();
    test_stream(READY_HIGH, 100);
    check_held_busy(0);
    if (busy_symbols[0] == 0) fail("no 2K symbol was measured");
    else $display("FIGURE busy_cycles_2k %0d", busy_max[0]);

    // One 2K symbol period at GI 1/128, the requirement at the smallest operand file
    if (busy_max[0] > 20318)
      fail($sformatf("busy_cycles_2k %0d exceeds one symbol period of 20318 cycles", busy_max[0]));
  endtask

  task automatic test_frames();
    test_stream(READY_RANDOM, 85);
    if (frame_restarts == 0) fail("cell_symbol never restarted at 0 for a second frame");
  endtask

  // 2K and 8K frames with P2, data and closing symbols, both domains reset between them
  task automatic test_p2frames();
    string names [2];
    int kinds [3];
    names = '{"p2frames", "p2frames8k"};
    for (int n = 0; n < 2; n++) begin
      if (n > 0) begin
        pulse_resets(1'b1, 1'b1, RESET_LENGTH);
        shadow_reset();
      end
      case_name = names[n];
      phase = case_name;
      test_frames();
      kinds = '{0, 0, 0};
      for (int s = 0; s < symbol_count; s++) kinds[symbol_type[s]]++;
      $display("case %s: %0d data, %0d P2 and %0d closing symbols", case_name, kinds[0], kinds[1], kinds[2]);
      if (kinds[0] < 4 || kinds[1] == 0 || kinds[2] < 2) malformed("it lacks data, P2 or closing symbols");
    end
  endtask

  // Long stall, then random ready; every symbol sent is whole, the missing ones are the skipped ones
  task automatic test_stalls();
    logic [31:0] skips;
    int period;
    int stall_after;
    load_case();
    period = symbol_period_cycles();
    stall_after = seed == 1 ? 100 : test_random_range(1, 1000);
    set_watchdog(case_cycles() + 4 * period);
    ready_mode = READY_HIGH;
    start_case_stream(OUTPUT_SKIPS);
    fork
      run_program(1'b0);
      begin
        wait (cells_moved >= stall_after);
        phase = "stall";
        // Two periods from a cell of symbol n outlast the opening of window n + 3, whose half n + 1 holds
        ready_mode = READY_LOW;
        clk_steps(2 * period);
        phase = "random ready";
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        clk_steps(period);
        phase = "single-cycle drops";
        ready_mode = READY_DROPS;
      end
    join
    wait_stream_end(test_name);
    read_value(SKIPS_ADDRESS, skips);
    $display("SKIPS reads %0d, %0d case symbols missing", skips[15:0], symbols_missing);
    if (int'(skips[15:0]) != symbols_missing)
      fail($sformatf("SKIPS reads %0d, but %0d case symbols are missing", skips[15:0], symbols_missing));
    if (symbols_missing == 0) fail("a stall of more than one symbol period skipped no window");
    write_expect(SKIPS_ADDRESS, 32'hFFFF, RESULT_OKAY, "clearing SKIPS");
    read_expect(SKIPS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "after a write");

    // Then moves across a frame boundary, from reset
    pulse_resets(1'b1, 1'b1, RESET_LENGTH);
    shadow_reset();
    case_name = "staleframes";
    phase = case_name;
    test_stale_frames();
  endtask

  // Cycles from seeing the last pilot of a P2 symbol to releasing a held sample, so that the sample reaches capture
  // in the cycle of the move that ends the symbol's output pass. The figure is the RTL's own latency.
  localparam int P2_MOVE_AFTER_PILOT = 1;

  // A move measured in one frame never moves a window of the next. Both halves still hold the 4K frame's windows
  // 3 and 4 at the 2K frame's strobe, so the 2K frame skips windows 0 to 3 and restarts at window 4. The 4K
  // window 4 sends its move (D = 2) only after that, while the 2K frame's window 5 is the next. The 2K window 4,
  // a P2 symbol, then sends its own move of zero. We hold window 5's first sample back so that this move arrives
  // in the very cycle in which window 5 opens: a move pending for window 6 would win in that cycle, so only a
  // capture that dropped the 4K move leaves window 6 where the case has it.
  task automatic test_stale_frames();
    int second;
    int hold;
    load_case();
    second = -1;
    for (int s = 1; s < symbol_count && second < 0; s++) if (symbol_l[s] == 0) second = s;
    if (second != 5 || symbol_count != 12 || symbol_size[4] != 4096 || symbol_type[4] != 0 || symbol_size[5] != 2048)
      malformed("it is not a 4K frame of 5 symbols with a data symbol last, then a 2K frame of 7");
    set_watchdog(case_cycles() + 20000);
    hold = symbol_first_sample[second + 5];
    sample_hold_at = hold;
    ready_mode = READY_HIGH;
    start_case_stream(OUTPUT_SKIPS);
    frame_unmarked = 1'b1;
    fork
      run_program(1'b0);
      begin
        // Window 2's cells stay in the deinterleaver, so the output passes of windows 3 and 4 wait
        wait (samples_taken > symbol_first_sample[3]);
        phase = "both halves held";
        ready_mode = READY_LOW;

        // After the 2K frame's grid point 3, window 3's output pass frees its half
        wait (samples_taken > symbol_first_sample[second + 3]);
        phase = "window 3 released";
        ready_mode = READY_HIGH;
        do clk_step(); while (!(cell_valid && cell_ready && cell_symbol == 11'd3));
        ready_mode = READY_LOW;

        // The 2K window 4 has opened as a restart in that half; the 4K window 4 may now end its output pass
        wait (samples_taken > symbol_first_sample[second + 4] + 64);
        phase = "old move";
        ready_mode = READY_HIGH;
        do clk_step(); while (!(pilot_valid && int'(pilot_index) == carriers_of(4096) - 1));
        do clk_step(); while (!(pilot_valid && int'(pilot_index) == carriers_of(2048) - 1));
        if (sample_next != hold)
          fail($sformatf("the 2K window 4 ended its output pass before sample %0d was due", hold));
        clk_steps(P2_MOVE_AFTER_PILOT);
        sample_hold_at = -1;
        phase = case_name;
      end
    join
    wait_stream_end(case_name);
    if (symbols_missing != 4 || symbols_matched != symbol_count - 4)
      fail($sformatf("%0d case symbols sent and %0d missing, expected all but the 2K windows 0 to 3",
                     symbols_matched, symbols_missing));
    read_expect(SKIPS_ADDRESS, 32'd4, 32'hFFFF, "after the 2K windows 0 to 3 were skipped");
  endtask


  // Register and table access rules
  task automatic test_ahb();
    load_case();
    set_watchdog(case_cycles() + 200000);
    shadow_reset();

    phase = "reset values";
    check_reset_values("after reset");

    phase = "read and write";
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFE);
    read_expect(CTRL_ADDRESS, 32'h0, 32'hFFFF_FFFF, "CTRL with unused bits written");
    write_register(MODE_ADDRESS, 32'hFFFF_F7E6);
    read_expect(MODE_ADDRESS, 32'h0000_0762, 32'hFFFF_FFFF, "MODE with unused bits written");
    write_register(MODE_ADDRESS, 32'h0000_0151);
    read_expect(MODE_ADDRESS, 32'h0000_0151, 32'hFFFF_FFFF, "MODE");
    write_register(FRAME_ADDRESS, 32'hFFFF_FFFF);
    read_expect(FRAME_ADDRESS, 32'h0001_07FF, 32'hFFFF_FFFF, "FRAME with unused bits written");
    write_register(FRAME_ADDRESS, 32'h0000_0123);
    read_expect(FRAME_ADDRESS, 32'h0000_0123, 32'hFFFF_FFFF, "FRAME");
    write_register(GAINS_ADDRESS, 32'hFFFF_FFFF);
    read_expect(GAINS_ADDRESS, 32'h0000_0F1F, 32'hFFFF_FFFF, "GAINS with unused bits written");
    write_register(GAINS_ADDRESS, 32'h0000_0A15);
    read_expect(GAINS_ADDRESS, 32'h0000_0A15, 32'hFFFF_FFFF, "GAINS");
    write_register(CP_COUNT_ADDRESS, 32'hFFFF_FE00 | 32'd256);
    read_expect(CP_COUNT_ADDRESS, 32'd256, 32'hFFFF_FFFF, "CP_COUNT 256 with unused bits written");
    write_register(CP_COUNT_ADDRESS, 32'd45);
    read_expect(CP_COUNT_ADDRESS, 32'd45, 32'hFFFF_FFFF, "CP_COUNT");
    write_register(RC_COUNT_ADDRESS, 32'hFFFF_FE00 | 32'd256);
    read_expect(RC_COUNT_ADDRESS, 32'd256, 32'hFFFF_FFFF, "RC_COUNT 256 with unused bits written");
    write_expect(RC_COUNT_ADDRESS, 32'd257, RESULT_ERROR, "RC_COUNT above 256");
    write_expect(RC_COUNT_ADDRESS, 32'hFFFF_FFFF, RESULT_ERROR, "RC_COUNT 511 with unused bits written");
    read_expect(RC_COUNT_ADDRESS, 32'd256, 32'hFFFF_FFFF, "RC_COUNT after refused writes");
    write_register(RC_COUNT_ADDRESS, 32'd18);
    write_expect(SKIPS_ADDRESS, 32'hFFFF_FFFF, RESULT_OKAY, "SKIPS");
    read_expect(SKIPS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "SKIPS after a write");

    // Read-only registers take a write and keep their value
    write_expect(ID_ADDRESS, 32'h0, RESULT_OKAY, "to read-only ID");
    write_expect(STATUS_ADDRESS, 32'hFFFF_FFFF, RESULT_OKAY, "to read-only STATUS");
    write_expect(PHASE_ADDRESS, 32'hFFFF_FFFF, RESULT_OKAY, "to read-only PHASE");
    write_expect(TIMING_ADDRESS, 32'hFFFF_FFFF, RESULT_OKAY, "to read-only TIMING");
    write_expect(SYMBOL_ADDRESS, 32'hFFFF_FFFF, RESULT_OKAY, "to read-only SYMBOL");
    check_reset_values("after writes to read-only registers", 32'h83E);
    check_configuration("after writes to read-only registers");

    // Tables
    write_expect(TWIDDLE_BASE + 14'h010, 32'hA5C3_5A3C, RESULT_OKAY, "twiddle word 4");
    write_expect(CPILOT_BASE + 14'h014, 32'hFFFF_FFFF, RESULT_OKAY, "continual word 5");
    read_expect(TWIDDLE_BASE + 14'h010, 32'hA5C3_5A3C, 32'hFFFF_FFFF, "twiddle word 4");
    read_expect(CPILOT_BASE + 14'h014, 32'h0000_1FFF, 32'hFFFF_FFFF, "continual word 5, other bits read 0");

    phase = "refusals";
    // Size other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      write_expect(GAINS_ADDRESS, 32'h0, RESULT_ERROR, "of a size other than 32 bits", 3'(size));
      read_refused(GAINS_ADDRESS, "of a size other than 32 bits", 3'(size));
      write_expect(TWIDDLE_BASE + 14'h010, 32'h0, RESULT_ERROR, "of a size other than 32 bits", 3'(size));
    end
    // Address not mapped, or not a word address
    foreach_unmapped();
    write_expect(GAINS_ADDRESS + 14'h2, 32'h0, RESULT_ERROR, "to a halfword address");
    read_refused(GAINS_ADDRESS + 14'h1, "of a byte address");
    read_refused(TWIDDLE_BASE + 14'h012, "of a halfword address in the twiddle table");
    check_configuration("after refused accesses");
    read_expect(TWIDDLE_BASE + 14'h010, 32'hA5C3_5A3C, 32'hFFFF_FFFF, "twiddle word 4 after refused writes");

    // MODE out of range
    write_expect(MODE_ADDRESS, 32'h0000_0003, RESULT_ERROR, "with FFT_SIZE 3");
    write_expect(MODE_ADDRESS, 32'h0000_0070, RESULT_ERROR, "with GI 7");
    write_expect(MODE_ADDRESS, 32'h0000_0773, RESULT_ERROR, "with FFT_SIZE 3 and GI 7");
    check_configuration("after refused MODE writes");

    // ENABLE before both tables are loaded
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE with no table loaded");
    write_expect(TWIDDLE_LAST, 32'h0000_0000, RESULT_OKAY, "twiddle last word");
    read_expect(STATUS_ADDRESS, STATUS_TWIDDLE_LOADED, 32'h7F, "after the twiddle table's last word");
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE with the continual-pilot table not loaded");
    write_expect(CPILOT_LAST, 32'h0000_0000, RESULT_OKAY, "continual last word");
    read_expect(STATUS_ADDRESS, STATUS_TWIDDLE_LOADED | STATUS_CPILOT_LOADED, 32'h7F, "after both last words");
    write_register(RC_COUNT_ADDRESS, 32'd212, "CP_COUNT 45 and RC_COUNT 212");
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE with CP_COUNT + RC_COUNT 257");
    write_register(RC_COUNT_ADDRESS, 32'd211, "CP_COUNT 45 and RC_COUNT 211");
    write_register(CTRL_ADDRESS, 32'h1, "ENABLE with both tables loaded and CP_COUNT + RC_COUNT 256");
    read_expect(STATUS_ADDRESS, STATUS_ENABLE | STATUS_TWIDDLE_LOADED | STATUS_CPILOT_LOADED, 32'h7D,
                "while enabled");

    // Tables and CP_COUNT while enabled
    write_expect(TWIDDLE_BASE + 14'h010, 32'h0, RESULT_ERROR, "to the twiddle table while enabled");
    read_refused(TWIDDLE_BASE + 14'h010, "of the twiddle table while enabled");
    write_expect(CPILOT_BASE + 14'h014, 32'h0, RESULT_ERROR, "to the continual table while enabled");
    read_refused(CPILOT_BASE, "of the continual table while enabled");
    write_expect(CP_COUNT_ADDRESS, 32'd7, RESULT_ERROR, "to CP_COUNT while enabled");
    read_refused(CP_COUNT_ADDRESS, "of CP_COUNT while enabled");
    write_expect(RC_COUNT_ADDRESS, 32'd7, RESULT_ERROR, "to RC_COUNT while enabled");
    read_refused(RC_COUNT_ADDRESS, "of RC_COUNT while enabled");
    write_register(MODE_ADDRESS, 32'h0000_0000, "while enabled");
    write_register(GAINS_ADDRESS, 32'h0000_0000, "while enabled");
    write_register(FRAME_ADDRESS, 32'h0000_0000, "while enabled");
    write_register(CTRL_ADDRESS, 32'h0, "clearing ENABLE");
    check_configuration("after refusals while enabled");
    read_expect(TWIDDLE_BASE + 14'h010, 32'hA5C3_5A3C, 32'hFFFF_FFFF, "twiddle word 4 after refusals");
    read_expect(CPILOT_BASE + 14'h014, 32'h0000_1FFF, 32'hFFFF_FFFF, "continual word 5 after refusals");

    // Tables and CP_COUNT while busy with ENABLE clear
    phase = "busy";
    busy_refusals();

    phase = "bus cases";
    bus_cases();

    // Core reset seen from the bus
    phase = "core in reset";
    rst_n = 1'b0;
    repeat (4) hclk_step();
    write_expect(GAINS_ADDRESS, 32'h0000_0F1F, RESULT_ERROR, "while the core is in reset");
    read_refused(ID_ADDRESS, "while the core is in reset");
    write_expect(CPILOT_BASE + 14'h014, 32'h0000_0123, RESULT_ERROR, "to a table while the core is in reset");
    rst_n = 1'b1;
    shadow_reset();
    read_expect(GAINS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "in the first cycle after a core reset");
    check_reset_values("after a core reset");
    read_expect(CPILOT_BASE + 14'h014, 32'h0000_1FFF, 32'hFFFF_FFFF, "continual word 5 kept over a core reset");

    // The case's own program, from reset
    phase = "case program";
    pulse_resets(1'b1, 1'b1, RESET_LENGTH);
    shadow_reset();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_case(OUTPUT_STRICT, 1'b0, "ahb case program");
  endtask

  task automatic foreach_unmapped();
    logic [13:0] addresses [10];
    addresses[0] = 14'h034;
    addresses[1] = 14'h030;
    addresses[2] = 14'h3FC;
    addresses[3] = 14'h400;
    addresses[4] = 14'h800;
    addresses[5] = 14'hFFC;
    addresses[6] = 14'h2400;
    addresses[7] = 14'h2FFC;
    addresses[8] = 14'h3000;
    addresses[9] = 14'h3FFC;
    for (int n = 0; n < 10; n++) begin
      write_expect(addresses[n], 32'hFFFF_FFFF, RESULT_ERROR, "to an unmapped address");
      read_refused(addresses[n], "of an unmapped address");
    end
  endtask

  // One 2K window at GI 1/128 captured at full rate, then ENABLE cleared while it is processed
  task automatic capture_busy_window(input bit bist_while_enabled);
    logic [31:0] status;
    int start;
    write_register(CTRL_ADDRESS, 32'h1, "ENABLE for a busy window");
    output_mode = OUTPUT_IGNORE;
    ready_mode = READY_HIGH;
    sample_mode = SAMPLES_OFF;
    random_strobe_countdown = 0;
    random_strobe_spacing = 1000000;
    random_sample_gap = 1;
    sample_driven_index = -1;
    clk_step();
    sample_mode = SAMPLES_RANDOM;
    // Window 0 opens at sample 8 and takes 2048; window 1 would open at sample 2072
    start = clk_cycle;
    if (bist_while_enabled) ignored_bist_start("while enabled and capturing");
    clk_steps(8 + 2048 + 4 - (clk_cycle - start));
    sample_mode = SAMPLES_OFF;
    write_register(CTRL_ADDRESS, 32'h0, "clearing ENABLE with a window captured");
    read_status(status);
    if (!status[1]) fail($sformatf("STATUS.BUSY clear while a captured window is processed: STATUS=%08h", status));
  endtask

  task automatic busy_refusals();
    write_register(CP_COUNT_ADDRESS, 32'h0, "no continual pilots in a table of test words");
    write_register(RC_COUNT_ADDRESS, 32'h0, "no reserved carriers in a table of test words");
    mark_tables_loaded();
    write_register(MODE_ADDRESS, 32'h0000_0000, "2K, GI 1/128");
    capture_busy_window(1'b0);
    write_expect(TWIDDLE_BASE + 14'h010, 32'h0, RESULT_ERROR, "to the twiddle table while busy");
    read_refused(CPILOT_BASE + 14'h014, "of the continual table while busy");
    write_expect(CP_COUNT_ADDRESS, 32'd3, RESULT_ERROR, "to CP_COUNT while busy");
    write_expect(RC_COUNT_ADDRESS, 32'd3, RESULT_ERROR, "to RC_COUNT while busy");
    read_refused(RC_COUNT_ADDRESS, "of RC_COUNT while busy");
    wait_not_busy(60000, "a busy window");
    read_expect(TWIDDLE_BASE + 14'h010, 32'hA5C3_5A3C, 32'hFFFF_FFFF, "twiddle word 4 after busy refusals");
    output_mode = OUTPUT_NONE;
  endtask

  // Pipelined transfers, an ERROR followed by a transfer, wait states of another slave, ignored transfers
  task automatic bus_cases();
    write_register(GAINS_ADDRESS, 32'h0000_0101);

    list_set(0, 1'b1, GAINS_ADDRESS, 32'h0000_0203);
    list_set(1, 1'b0, GAINS_ADDRESS, 32'h0);
    list_set(2, 1'b1, FRAME_ADDRESS, 32'h0000_0045);
    list_set(3, 1'b0, FRAME_ADDRESS, 32'h0);
    list_set(4, 1'b0, ID_ADDRESS, 32'h0);
    ahb_run(5);
    for (int n = 0; n < 5; n++)
      if (list_result[n] != RESULT_OKAY) fail($sformatf("pipelined transfer %0d: %s", n, result_text(list_result[n])));
    if (list_rdata[1] != 32'h0000_0203) fail($sformatf("pipelined read of GAINS: %08h, expected 00000203", list_rdata[1]));
    if (list_rdata[3] != 32'h0000_0045) fail($sformatf("pipelined read of FRAME: %08h, expected 00000045", list_rdata[3]));
    if (list_rdata[4] != ID_VALUE) fail($sformatf("pipelined read of ID: %08h", list_rdata[4]));
    shadow_write(GAINS_ADDRESS, 32'h0000_0203);
    shadow_write(FRAME_ADDRESS, 32'h0000_0045);

    list_set(0, 1'b1, 14'h030, 32'hFFFF_FFFF);
    list_set(1, 1'b1, GAINS_ADDRESS, 32'h0000_0304);
    list_set(2, 1'b0, GAINS_ADDRESS, 32'h0, 3'd0);
    list_set(3, 1'b0, GAINS_ADDRESS, 32'h0);
    ahb_run(4);
    if (list_result[0] != RESULT_ERROR) fail("unmapped write in a pipelined sequence was not refused");
    if (list_result[1] != RESULT_OKAY) fail("write after an ERROR response was not served");
    if (list_result[2] != RESULT_ERROR) fail("byte read in a pipelined sequence was not refused");
    if (list_result[3] != RESULT_OKAY || list_rdata[3] != 32'h0000_0304)
      fail($sformatf("read after an ERROR response: %s %08h, expected OKAY 00000304", result_text(list_result[3]),
                     list_rdata[3]));
    shadow_write(GAINS_ADDRESS, 32'h0000_0304);

    // Another slave holds HREADY low during the address phase
    list_set(0, 1'b1, GAINS_ADDRESS, 32'h0000_0405);
    bus_hold = 1'b1;
    fork
      ahb_run(1);
      begin
        repeat (3) hclk_step();
        bus_hold = 1'b0;
      end
    join
    if (list_result[0] != RESULT_OKAY) fail("write held by another slave's wait states was not served");
    shadow_write(GAINS_ADDRESS, 32'h0000_0405);

    // Not selected, IDLE and BUSY are no transfers
    list_set(0, 1'b1, GAINS_ADDRESS, 32'h0000_0F0F);
    list_select[0] = 1'b0;
    list_set(1, 1'b1, GAINS_ADDRESS, 32'h0000_0E0E);
    list_trans[1] = 2'b00;
    list_set(2, 1'b1, GAINS_ADDRESS, 32'h0000_0D0D);
    list_trans[2] = 2'b01;
    list_set(3, 1'b0, GAINS_ADDRESS, 32'h0);
    list_trans[3] = 2'b00;
    ahb_run(4);
    for (int n = 0; n < 4; n++)
      if (list_result[n] != RESULT_OKAY || list_waits[n] != 0)
        fail($sformatf("no-transfer %0d got %s after %0d wait cycles", n, result_text(list_result[n]), list_waits[n]));
    check_configuration("after cycles that are no transfers");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Resets

  // Fabric reset asserted in hclk cycle 'cycle' after the address edge of a write (-1: before it)
  task automatic fabric_reset_in_write(input logic [13:0] address, input logic [31:0] data, input int cycle,
                                       output int result);
    real asserted;
    list_set(0, 1'b1, address, data);
    fork
      ahb_run(1);
      begin
        if (cycle >= 0) begin
          @(posedge hclk);
          repeat (cycle) @(posedge hclk);
        end
        #(DRIVE_DELAY / 2.0);
        hresetn = 1'b0;
        asserted = $realtime;
      end
    join
    result = list_result[0];
    #(asserted + RESET_LENGTH - $realtime);
    hresetn = 1'b1;
  endtask

  // Core reset asserted in clk cycle 'cycle' after the address edge of a write; the transfer runs to its response
  task automatic core_reset_in_write(input logic [13:0] address, input logic [31:0] data, input int cycle,
                                     output int result);
    list_set(0, 1'b1, address, data);
    fork
      ahb_run(1);
      begin
        @(posedge hclk);
        repeat (cycle) @(posedge clk);
        #(DRIVE_DELAY / 2.0);
        pulse_resets(1'b1, 1'b0, RESET_LENGTH);
      end
    join
    result = list_result[0];
  endtask

  task automatic sweep_fabric_reset(input int data_phase_cycles);
    int result;
    int done_count;
    int kept_count;
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;

    // Register write
    done_count = 0;
    kept_count = 0;
    for (int cycle = -1; cycle <= data_phase_cycles + 1; cycle++) begin
      write_register(GAINS_ADDRESS, 32'h0000_0305);
      fabric_reset_in_write(GAINS_ADDRESS, 32'h0000_0A1A, cycle, result);
      read_expect(MODE_ADDRESS, register_shadow[2], 32'hFFFF_FFFF, "in the first cycle after a fabric reset");
      read_value(GAINS_ADDRESS, value);
      if (value == 32'h0000_0A1A) done_count++;
      else if (value == 32'h0000_0305) kept_count++;
      else fail($sformatf("GAINS reads %08h after a fabric reset in cycle %0d of its write", value, cycle));
      if (result == RESULT_OKAY && value != 32'h0000_0A1A)
        fail($sformatf("write answered OKAY before a fabric reset in cycle %0d was not done", cycle));
      if (result == RESULT_ERROR) fail($sformatf("write answered ERROR with a fabric reset in cycle %0d", cycle));
      shadow_write(GAINS_ADDRESS, value);
      check_configuration($sformatf("after a fabric reset in cycle %0d of a register write", cycle));
    end
    $display("fabric reset in a register write: %0d done, %0d not done", done_count, kept_count);

    // Table write
    done_count = 0;
    kept_count = 0;
    old_word = cpilot_table[200];
    new_word = ~old_word & 32'h0000_1FFF;
    for (int cycle = -1; cycle <= data_phase_cycles + 1; cycle++) begin
      write_expect(CPILOT_BASE + 14'(200 * 4), old_word, RESULT_OKAY, "continual word 200");
      fabric_reset_in_write(CPILOT_BASE + 14'(200 * 4), new_word, cycle, result);
      read_value(CPILOT_BASE + 14'(200 * 4), value);
      if (value == new_word) done_count++;
      else if (value == (old_word & 32'h1FFF)) kept_count++;
      else fail($sformatf("continual word 200 reads %08h after a fabric reset in cycle %0d of its write", value, cycle));
      if (result == RESULT_OKAY && value != new_word)
        fail($sformatf("table write answered OKAY before a fabric reset in cycle %0d was not done", cycle));
      check_configuration($sformatf("after a fabric reset in cycle %0d of a table write", cycle));
    end
    write_expect(CPILOT_BASE + 14'(200 * 4), old_word, RESULT_OKAY, "continual word 200 restored");
    $display("fabric reset in a table write: %0d done, %0d not done", done_count, kept_count);
  endtask

  task automatic sweep_core_reset(input int data_phase_cycles);
    int result;
    int error_count_seen;
    int error_done_count;
    int done_count;
    int kept_count;
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;

    // Register write: the core's registers all return to reset values
    error_count_seen = 0;
    for (int cycle = 0; cycle <= 2 * data_phase_cycles + 4; cycle++) begin
      write_register(GAINS_ADDRESS, 32'h0000_0305);
      core_reset_in_write(GAINS_ADDRESS, 32'h0000_0A1A, cycle, result);
      if (result == RESULT_ERROR) error_count_seen++;
      shadow_reset();
      check_reset_values($sformatf("after a core reset in clk cycle %0d of a register write", cycle));
    end
    $display("core reset in a register write: %0d of %0d answered ERROR", error_count_seen,
             2 * data_phase_cycles + 5);

    // Table write: the word is done intact or not done, and an OKAY write is done
    old_word = cpilot_table[200] & 32'h1FFF;
    new_word = ~old_word & 32'h0000_1FFF;
    done_count = 0;
    kept_count = 0;
    error_count_seen = 0;
    error_done_count = 0;
    for (int cycle = 0; cycle <= 2 * data_phase_cycles + 4; cycle++) begin
      write_expect(CPILOT_BASE + 14'(200 * 4), old_word, RESULT_OKAY, "continual word 200");
      core_reset_in_write(CPILOT_BASE + 14'(200 * 4), new_word, cycle, result);
      if (result == RESULT_ERROR) error_count_seen++;
      read_value(CPILOT_BASE + 14'(200 * 4), value);
      if (result == RESULT_ERROR && value == new_word) error_done_count++;
      if (value == new_word) done_count++;
      else if (value == old_word) kept_count++;
      else fail($sformatf("continual word 200 reads %08h after a core reset in clk cycle %0d of its write", value,
                          cycle));
      if (result == RESULT_OKAY && value != new_word)
        fail($sformatf("table write answered OKAY around a core reset in clk cycle %0d was not done", cycle));
      shadow_reset();
      check_reset_values($sformatf("after a core reset in clk cycle %0d of a table write", cycle));
    end
    write_expect(CPILOT_BASE + 14'(200 * 4), cpilot_table[200], RESULT_OKAY, "continual word 200 restored");
    $display("core reset in a table write: %0d answered ERROR (%0d of them done), %0d done, %0d not done",
             error_count_seen, error_done_count, done_count, kept_count);
  endtask

  // Random configuration and traffic, then a reset of the given kind at its minimum length
  task automatic random_start_reset(input bit core, input bit fabric);
    logic [31:0] gains;
    logic [31:0] mode;
    real offset;

    mark_tables_loaded();
    mode = {21'h0, 3'(test_random_range(0, 7)), 1'b0, 3'(test_random_range(0, 6)), 2'b00,
            2'(test_random_range(0, 2))};
    write_register(MODE_ADDRESS, mode, "random mode");
    write_register(GAINS_ADDRESS, test_random() & 32'h0F1F, "random gains");
    write_register(FRAME_ADDRESS, test_random() & 32'h0001_001F, "random frame");
    write_register(CTRL_ADDRESS, 32'h1, "ENABLE for random traffic");
    output_mode = OUTPUT_IGNORE;
    ready_mode = READY_RANDOM;
    ready_percent = test_random_range(20, 95);
    random_sample_gap = test_random_range(1, 4);
    random_strobe_countdown = 0;
    random_strobe_spacing = test_random_range(1500, 9000);
    sample_driven_index = -1;
    sample_mode = SAMPLES_RANDOM;
    clk_steps(test_random_range(3000, 14000));

    // Asserted at any point of a cycle
    offset = real'(test_random() % 1000) * hclk_period / 1000.0;
    #(offset);
    if (core) output_mode = OUTPUT_NONE;
    pulse_resets(core, fabric, RESET_LENGTH);
    if (core) begin
      gains = test_random() & 32'h0F1F;
      write_expect(GAINS_ADDRESS, gains, RESULT_OKAY, "in the first cycle after the reset");
      shadow_reset();
      shadow_write(GAINS_ADDRESS, gains);
      read_expect(GAINS_ADDRESS, gains, 32'hFFFF_FFFF, "written in the first cycle after the reset");
      check_reset_values("after a core reset from random traffic", 32'h10);
      write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE after a core reset, tables not reloaded");
      write_register(GAINS_ADDRESS, 32'h0);
    end else begin
      read_expect(CTRL_ADDRESS, 32'h1, 32'hFFFF_FFFF, "in the first cycle after a fabric reset");
      check_configuration("after a fabric reset from random traffic");
      read_expect(STATUS_ADDRESS, STATUS_ENABLE | STATUS_TWIDDLE_LOADED | STATUS_CPILOT_LOADED, 32'h7D,
                  "after a fabric reset from random traffic");
      // Samples keep coming, so a window open at the write is filled and sent
      write_register(CTRL_ADDRESS, 32'h0, "clearing ENABLE");
      wait_not_busy(120000, "random traffic");
    end
    sample_mode = SAMPLES_OFF;
    ready_mode = READY_HIGH;
    clk_steps(200);
  endtask

  task automatic test_resets();
    int register_cycles;
    int table_cycles;
    logic [31:0] word;
    int in_flight;

    load_case();
    require_tables();
    if (symbol_count < 2) malformed("the resets run needs at least two symbols");
    set_watchdog(2 * case_cycles() + 600000);
    shadow_reset();

    // Each reset alone in mid-traffic
    phase = "mid-traffic";
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_case_stream(OUTPUT_STRICT);
    fork
      run_program(1'b0);
    join_none
    wait (program_done);
    wait ((expect_current >= 0 && expect_current < symbol_count - 1 && expect_offset >= 100)
          || expect_next >= symbol_count);
    if (expect_current < 0) malformed("its program ends after the second-last symbol, too late for mid-traffic resets");
    in_flight = expect_current;
    hclk_step();
    list_set(0, 1'b0, CTRL_ADDRESS, 32'h0);
    fork
      ahb_run(1);
      begin
        repeat (3) @(posedge hclk);
        #(DRIVE_DELAY / 2.0);
        pulse_resets(1'b0, 1'b1, RESET_LENGTH);
      end
    join
    read_expect(MODE_ADDRESS, register_shadow[2], 32'hFFFF_FFFF, "in the first cycle after a fabric reset");
    check_configuration("after a fabric reset in mid-traffic");
    read_expect(STATUS_ADDRESS, STATUS_ENABLE | STATUS_TWIDDLE_LOADED | STATUS_CPILOT_LOADED, 32'h7D,
                "after a fabric reset in mid-traffic");

    // The core keeps going through the fabric reset; its symbols stay exact
    wait ((expect_current > in_flight && expect_offset >= 50) || expect_next >= symbol_count);
    if (expect_current <= in_flight) fail("no symbol in flight for the core reset");
    clk_step();
    output_mode = OUTPUT_NONE;
    pulse_resets(1'b1, 1'b0, RESET_LENGTH);
    write_expect(GAINS_ADDRESS, 32'h0000_0A15, RESULT_OKAY, "in the first cycle after a core reset");
    shadow_reset();
    shadow_write(GAINS_ADDRESS, 32'h0000_0A15);
    read_expect(GAINS_ADDRESS, 32'h0000_0A15, 32'hFFFF_FFFF, "written in the first cycle after a core reset");
    check_reset_values("after a core reset in mid-traffic", 32'h10);
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE after a core reset, tables not reloaded");
    write_register(GAINS_ADDRESS, 32'h0);
    sample_mode = SAMPLES_OFF;
    $display("mid-traffic: %0d symbols compared before the core reset", symbols_matched);

    // Writes in flight: length of an undisturbed data phase
    phase = "sweeps";
    ready_mode = READY_HIGH;
    write_register(MODE_ADDRESS, 32'h0000_0215);
    write_register(FRAME_ADDRESS, 32'h0000_0009);
    write_register(GAINS_ADDRESS, 32'h0000_0307);
    register_cycles = last_waits + 1;
    write_expect(CPILOT_BASE + 14'(200 * 4), cpilot_table[200], RESULT_OKAY, "continual word 200");
    table_cycles = last_waits + 1;
    $display("data phase: register write %0d hclk cycles, table write %0d", register_cycles, table_cycles);
    sweep_fabric_reset(register_cycles > table_cycles ? register_cycles : table_cycles);
    sweep_core_reset(register_cycles > table_cycles ? register_cycles : table_cycles);

    // Access while the core is in reset, and a transfer offered while the slave is in reset
    phase = "access in reset";
    word = cpilot_table[200] & 32'h1FFF;
    rst_n = 1'b0;
    repeat (4) hclk_step();
    write_expect(CPILOT_BASE + 14'(200 * 4), ~word & 32'h1FFF, RESULT_ERROR, "to a table while the core is in reset");
    write_expect(GAINS_ADDRESS, 32'h0000_0111, RESULT_ERROR, "while the core is in reset");
    rst_n = 1'b1;
    shadow_reset();
    read_expect(CPILOT_BASE + 14'(200 * 4), word, 32'hFFFF_FFFF, "after a write refused in a core reset");
    check_reset_values("after a core reset with refused writes");
    write_register(GAINS_ADDRESS, 32'h0000_0222);
    hresetn = 1'b0;
    list_set(0, 1'b1, GAINS_ADDRESS, 32'h0000_0333);
    present(0);
    ahb_wdata = 32'h0000_0333;
    repeat (6) hclk_step();
    drive_idle();
    hresetn = 1'b1;
    hclk_step();
    check_configuration("after a write offered while the slave was in reset");

    // Each reset alone and both together at minimum length from random traffic
    phase = "random start";
    random_start_reset(1'b0, 1'b1);
    random_start_reset(1'b1, 1'b0);
    random_start_reset(1'b1, 1'b1);
    random_start_reset(1'b0, 1'b1);
    random_start_reset(1'b1, 1'b1);

    // The whole case after the last reset: the tables kept their words, so only their last words are written
    phase = "after resets";
    output_mode = OUTPUT_NONE;
    pulse_resets(1'b1, 1'b1, RESET_LENGTH);
    shadow_reset();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    run_case(OUTPUT_STRICT, 1'b1, "case after the resets");
    check_no_skips();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Memory BIST

  task automatic pulse_bist_start();
    clk_step();
    bist_start = 1'b1;
    clk_steps(3);
    bist_start = 1'b0;
  endtask

  // Accepted start: done falls at the edge after the one that takes bist_start and rises exactly the test's length
  // later, fail stays low
  task automatic run_bist(input string what);
    int start;
    int taken;
    int length;
    bit done_before;
    logic [31:0] status;

    start = clk_cycle;
    done_before = bist_done;
    pulse_bist_start();
    taken = bist_start_edge_cycle;
    clk_steps(2);
    if (bist_done) fail($sformatf("bist_done still high 5 cycles after an accepted start (%s)", what));
    read_status(status);
    if (!status[4]) fail($sformatf("STATUS.BIST_RUNNING clear during BIST (%s): %08h", what, status));
    write_expect(TWIDDLE_BASE + 14'h100, 32'h1234_5678, RESULT_ERROR, "to the twiddle table during BIST");
    read_refused(CPILOT_BASE + 14'h010, "of the continual table during BIST");
    write_expect(CP_COUNT_ADDRESS, 32'd5, RESULT_ERROR, "to CP_COUNT during BIST");
    read_refused(CP_COUNT_ADDRESS, "of CP_COUNT during BIST");
    write_expect(RC_COUNT_ADDRESS, 32'd5, RESULT_ERROR, "to RC_COUNT during BIST");
    read_refused(RC_COUNT_ADDRESS, "of RC_COUNT during BIST");
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE during BIST");
    write_register(GAINS_ADDRESS, 32'h0000_0102, "during BIST");
    read_expect(GAINS_ADDRESS, 32'h0000_0102, 32'hFFFF_FFFF, "during BIST");
    write_register(GAINS_ADDRESS, 32'h0);

    // A second start during BIST is ignored
    pulse_bist_start();
    while (!bist_done && clk_cycle - start < 13 * 2048) clk_step();
    // The port monitor sees each edge's outputs at the next edge
    clk_step();
    length = bist_done_rise_cycle - taken - 2;
    $display("BIST (%s): bist_done low for %0d cycles, bist_fail=%0d", what, length, bist_fail);
    if (!bist_done) fail($sformatf("bist_done not high %0d cycles after start (%s)", clk_cycle - start, what));
    if (done_before && bist_done_fall_cycle != taken + 2)
      fail($sformatf("bist_done fell %0d cycles after the edge that took bist_start, expected 1 (%s)",
                     bist_done_fall_cycle - taken - 1, what));
    if (length != BIST_TEST_CYCLES)
      fail($sformatf("BIST took %0d cycles, the test takes %0d (%s)", length, BIST_TEST_CYCLES, what));
    if (bist_fail) fail($sformatf("bist_fail set (%s)", what));
    read_status(status);
    if ((status & 32'h7C) != STATUS_BIST_DONE)
      fail($sformatf("STATUS after BIST (%s): %08h, expected BIST_DONE only with tables not loaded", what, status));
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE after BIST, tables not written again");
  endtask

  // A start that must be ignored: done stays high, nothing runs
  task automatic ignored_bist_start(input string what);
    logic [31:0] status;
    bit done_before;
    done_before = bist_done;
    pulse_bist_start();
    repeat (20) begin
      clk_step();
      if (bist_done != done_before) fail($sformatf("bist_done changed after a start %s", what));
    end
    read_status(status);
    if (status[4]) fail($sformatf("BIST runs after a start %s: STATUS=%08h", what, status));
    if ((status & 32'h0C) != 32'h0C) fail($sformatf("tables marked not loaded after a start %s: STATUS=%08h", what,
                                                   status));
  endtask

  // March C- ends with an up (r0) over words it left at zero, so every word of both tables reads 0
  task automatic check_tables_cleared(input string what);
    int result;
    logic [31:0] rdata;
    int nonzero;
    nonzero = 0;
    for (int n = 0; n < 1280; n++) begin
      ahb_access(1'b0, n < 1024 ? TWIDDLE_BASE + 14'(n * 4) : CPILOT_BASE + 14'((n - 1024) * 4), '0, 3'd2, result,
                 rdata);
      if (result != RESULT_OKAY || rdata != 32'h0) begin
        nonzero++;
        if (nonzero <= 4)
          fail($sformatf("%s word %0d %s: %s %08h, expected OKAY 00000000", n < 1024 ? "twiddle" : "continual",
                         n < 1024 ? n : n - 1024, what, result_text(result), rdata));
      end
    end
  endtask

  // Core reset after an accepted start, in the eight cycles the controller waits before the march: BIST stops and
  // stays idle, the tables serve AHB, a new start runs whole. Resets during the march are the bist_reset run.
  task automatic core_reset_during_bist();
    int wait_cycles;
    logic [31:0] word;

    wait_cycles = seed == 1 ? 2 : test_random_range(0, 5);
    pulse_bist_start();
    clk_steps(wait_cycles);
    if (bist_done) fail("bist_done high after an accepted start");
    pulse_resets(1'b1, 1'b0, RESET_LENGTH);
    shadow_reset();
    $display("core reset %0d cycles after bist_start", wait_cycles + 3);
    if (bist_done || bist_fail) fail($sformatf("bist_done=%0d bist_fail=%0d after a core reset", bist_done, bist_fail));
    read_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, "after a core reset during BIST");

    // Functional ports of both tables
    word = test_random();
    write_expect(TWIDDLE_BASE + 14'h100, word, RESULT_OKAY, "to the twiddle table after a core reset during BIST");
    write_expect(CPILOT_BASE + 14'h010, word, RESULT_OKAY, "to the continual table after a core reset during BIST");
    read_expect(TWIDDLE_BASE + 14'h100, word, 32'hFFFF_FFFF, "after a core reset during BIST");
    read_expect(CPILOT_BASE + 14'h010, word & 32'h1FFF, 32'hFFFF_FFFF, "after a core reset during BIST");

    // Longer than a whole march; the port monitor fails a rise of bist_done
    clk_steps(13 * 2048);
    if (bist_done) fail("bist_done high after a core reset with no new bist_start");
    read_expect(STATUS_ADDRESS, 32'h0, 32'h7F, "a march length after a core reset during BIST");
    run_bist("after a core reset during BIST");
  endtask

  task automatic test_bist();
    load_case();
    require_tables();
    set_watchdog(op_count * 24 + 4 * 13 * 2048 + 2 * 1280 * 24 + 100000);
    shadow_reset();
    output_mode = OUTPUT_NONE;

    // The case's program loads the tables and sets the mode
    phase = "case program";
    run_program(1'b0);

    // Tables loaded, engine idle
    phase = "first BIST";
    run_bist("after the program");
    read_expect(STATUS_ADDRESS, STATUS_BIST_DONE, 32'hFFFF_FFFF, "after BIST");
    check_tables_cleared("after BIST");

    // ENABLE only once both tables are written again
    phase = "reload";
    load_twiddle_table();
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE after BIST with only the twiddle table written");
    load_cpilot_table();
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_OKAY, "ENABLE after BIST with both tables written");
    read_expect(STATUS_ADDRESS, STATUS_ENABLE | STATUS_TWIDDLE_LOADED | STATUS_CPILOT_LOADED | STATUS_BIST_DONE,
                32'hFFFF_FFFF, "after reload and ENABLE");
    write_expect(CTRL_ADDRESS, 32'h0, RESULT_OKAY, "clearing ENABLE");

    // Starts while enabled and while busy are ignored
    phase = "starts ignored";
    write_register(MODE_ADDRESS, 32'h0000_0200, "2K, GI 1/128, PP3");
    write_register(FRAME_ADDRESS, 32'h0, "no frame limit");
    capture_busy_window(1'b1);
    ignored_bist_start("while busy");
    wait_not_busy(60000, "a busy window");
    output_mode = OUTPUT_NONE;

    // Second BIST: done falls at the start, tables must be written again
    phase = "second BIST";
    run_bist("after a busy window");
    write_expect(TWIDDLE_LAST, twiddle_table[1023], RESULT_OKAY, "twiddle last word");
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, "ENABLE with only the twiddle table written after BIST");
    write_expect(CPILOT_LAST, cpilot_table[255], RESULT_OKAY, "continual last word");
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_OKAY, "ENABLE with both tables written after BIST");
    ignored_bist_start("while enabled and idle");
    write_expect(CTRL_ADDRESS, 32'h0, RESULT_OKAY, "clearing ENABLE");

    phase = "core reset during BIST";
    core_reset_during_bist();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Core reset during the BIST march

  // Value that March C- has left in a word after its first 'accesses' accesses, or -1 while element 0 has not
  // written it. Every macro sees the same address order, the smaller ones only below their own size.
  function automatic int march_value(input int word, input int accesses);
    int value;
    value = -1;
    if (accesses > word) value = 0;
    if (accesses > 2048 + 2 * word + 1) value = 1;
    if (accesses > 6144 + 2 * word + 1) value = 0;
    if (accesses > 10240 + 2 * (2047 - word) + 1) value = 1;
    if (accesses > 14336 + 2 * (2047 - word) + 1) value = 0;
    return value;
  endfunction

  // A word holds the pattern of the accesses made until the reset; the one under way may or may not have been made
  task automatic check_march_word(input bit cpilot, input int word, input int accesses, input string what,
                                  inout int mismatches);
    int result;
    logic [31:0] rdata;
    logic [31:0] ones;
    int made;
    int maybe;
    ones = cpilot ? 32'h0000_1FFF : 32'hFFFF_FFFF;
    made = march_value(word, accesses);
    maybe = march_value(word, accesses + 1);
    ahb_access(1'b0, cpilot ? CPILOT_BASE + 14'(word * 4) : TWIDDLE_BASE + 14'(word * 4), '0, 3'd2, result, rdata);
    if (result != RESULT_OKAY || !((made >= 0 && rdata == (made == 1 ? ones : 32'h0))
                                   || (maybe >= 0 && rdata == (maybe == 1 ? ones : 32'h0)))) begin
      mismatches++;
      if (mismatches <= 4)
        fail($sformatf("%s word %0d %s: %s %08h, the march pattern of %0d accesses is %0d (or %0d)",
                       cpilot ? "continual" : "twiddle", word, what, result_text(result), rdata, accesses, made,
                       maybe));
    end
  endtask

  // Starts BIST and asserts rst_n 'offset' ns into the cycle in which the macros are given march access 'access'
  // (counted from 0). The reset stops the test for good: status clear, no bist_done without a new start, the
  // tables refused for ENABLE, and the macros left with the march pattern up to that access.
  task automatic reset_in_march(input int access, input real offset, input bit whole_tables, input string what);
    int taken;
    int mismatches;
    int low;
    int high;
    logic [31:0] status;

    pulse_bist_start();
    taken = bist_start_edge_cycle;
    if (bist_done) fail($sformatf("bist_done high after an accepted start (%s)", what));

    // Access n is given in the cycle that starts 10 + n edges after the edge that took bist_start
    clk_steps(taken + 10 + access - clk_cycle);
    #(offset - DRIVE_DELAY);
    output_mode = OUTPUT_NONE;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    if (bist_done || bist_fail)
      fail($sformatf("bist_done=%0d bist_fail=%0d at the end of a core reset (%s)", bist_done, bist_fail, what));
    rst_n = 1'b1;
    shadow_reset();

    // The first access after the reset is served; the test is over and not resumed
    read_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, $sformatf("after a core reset %s", what));
    write_expect(CTRL_ADDRESS, 32'h1, RESULT_ERROR, $sformatf("ENABLE after a core reset %s", what));

    // Both tables hold the march pattern up to the reset, in the same address order
    mismatches = 0;
    low = whole_tables ? 0 : (access - 2048) / 2 - 2;
    high = whole_tables ? 1023 : (access - 2048) / 2 + 2;
    for (int word = low; word <= high; word++)
      if (word >= 0 && word < 1024) check_march_word(1'b0, word, access, what, mismatches);
    for (int word = low; word <= high; word++)
      if (word >= 0 && word < 256) check_march_word(1'b1, word, access, what, mismatches);
    if (!whole_tables) begin
      check_march_word(1'b0, 1023, access, what, mismatches);
      check_march_word(1'b1, 255, access, what, mismatches);
    end
    if (bist_done) fail($sformatf("bist_done high after a core reset with no new start (%s)", what));
    read_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, $sformatf("a while after a core reset %s", what));
  endtask

  task automatic test_bist_reset();
    int addresses [3];
    string kinds [3];
    int access;
    real offsets [2];
    logic [31:0] status;

    load_case();
    require_tables();
    set_watchdog(case_cycles() + 14 * 5000 + 4 * 1300 * 24 + 12 * 16 * 24 + 3 * 13 * 2048 + 200000);
    shadow_reset();
    output_mode = OUTPUT_NONE;

    // One step of element 1 (up: read 0, write 1) at an address that only the named macros and the larger ones take
    addresses = '{100, 600, 1500};
    kinds = '{"256x48", "1024x32", "2048x64"};
    offsets = '{DRIVE_DELAY, clk_period - 0.5};
    for (int kind = 0; kind < 3; kind++) begin
      phase = $sformatf("reset in a march step of the %s macros", kinds[kind]);
      for (int operation = 0; operation < 2; operation++)
        for (int edge_offset = 0; edge_offset < 2; edge_offset++) begin
          access = 2048 + 2 * addresses[kind] + operation;
          reset_in_march(access, offsets[edge_offset], operation == 0 && edge_offset == 0,
                         $sformatf("in march access %0d (address %0d, %s), %0.1f ns into the cycle", access,
                                   addresses[kind], operation == 0 ? "read 0" : "write 1", offsets[edge_offset]));
        end
    end

    // A start still high when a reset ends counts as a new start, and that test runs whole
    phase = "start held through a reset";
    pulse_bist_start();
    clk_steps(3000);
    rst_n = 1'b0;
    bist_start = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    clk_steps(4);
    bist_start = 1'b0;
    read_status(status);
    if (!status[4]) fail($sformatf("no BIST after a reset that ended with bist_start high: STATUS=%08h", status));
    while (!bist_done && clk_cycle - bist_march_start_cycle < BIST_TEST_CYCLES + 100) clk_step();
    if (!bist_done || bist_fail)
      fail($sformatf("BIST started at the end of a reset: bist_done=%0d bist_fail=%0d after %0d cycles", bist_done,
                     bist_fail, clk_cycle - bist_march_start_cycle));
    check_tables_cleared("after a BIST started at the end of a reset");

    // An ordinary test, then both tables loaded again and the case run bit-exact
    phase = "BIST after the resets";
    run_bist("after resets in the march");
    phase = "case after reload";
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    run_case(OUTPUT_STRICT, 1'b0, "case after BIST resets and reload");
    check_no_skips();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Main sequence and watchdog

  initial begin
    // Inputs quiet, both resets asserted from the first instant
    rst_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_sym_start = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = '0;
    ahb_prot = '0;
    ahb_wdata = '0;
    bus_hold = 1'b0;
    cell_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    checks_armed = 1'b0;
    error_count = 0;
    clk_cycle = 0;
    core_reset_count = 0;
    fabric_reset_count = 0;
    core_reset_handled = 0;
    fabric_reset_handled = 0;
    sample_mode = SAMPLES_OFF;
    samples_go = 1'b0;
    sample_next = 0;
    sample_driven_index = -1;
    samples_taken = 0;
    samples_end_cycle = -1;
    pace_accumulator = 0;
    sample_count = 0;
    random_sample_gap = 1;
    random_strobe_countdown = 0;
    random_strobe_spacing = 4000;
    sample_hold_at = -1;
    ready_mode = READY_LOW;
    ready_percent = 100;
    output_mode = OUTPUT_NONE;
    cell_hold = 1'b0;
    cell_open = 1'b0;
    pilot_open = 1'b0;
    frame_restarts = 0;
    frame_unmarked = 1'b0;
    last_output_cycle = 0;
    cells_moved = 0;
    pilots_seen = 0;
    bist_done_previous = 1'b0;
    bist_fail_previous = 1'b0;
    bist_start_previous = 1'b0;
    bist_start_edge_cycle = -100;
    bist_march_open = 1'b0;
    bist_march_start_cycle = 0;
    bist_done_fall_cycle = -1;
    bist_done_rise_cycle = -1;
    in_data_phase = 1'b0;
    error_second_due = 1'b0;
    last_waits = 0;
    watchdog_limit = 2000000;
    phase = "reset";
    reset_matcher();
    sample_random_state = 32'h1357_9BDF ^ (seed * 32'h85EB_CA6B);
    ready_random_state = 32'h2468_ACE1 ^ (seed * 32'hC2B2_AE35);
    if (sample_random_state == 0) sample_random_state = 32'h1;
    if (ready_random_state == 0) ready_random_state = 32'h1;

    #(0.1);
    $display("test %s, case %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, one sample per %0d/%0d cycles", test_name,
             case_name, seed, clk_period, hclk_period, pace_period, pace_step);
    reset_both_at_start();
    phase = test_name;
    case (test_name)
      "workload": test_workload();
      "size4k": begin
        test_stream(READY_RANDOM, 90);
        check_held_busy(1);
      end
      "size8k": begin
        test_stream(READY_RANDOM, 90);
        check_held_busy(2);
      end
      "modechange": test_stream(READY_RANDOM, 90);
      "frames": test_frames();
      "p2frames": test_p2frames();
      "timing": test_stream(READY_RANDOM, 85);
      "stalls": test_stalls();
      "resets": test_resets();
      "ahb": test_ahb();
      "bist": test_bist();
      "bist_reset": test_bist_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clk_steps(20);
    if (error_count == 0) begin
      $display("%s: %0d clk cycles", test_name, clk_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in %s", error_count, test_name);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (clk_cycle > watchdog_limit) begin
      $display("BENCH FAIL [%s, clk cycle %0d] watchdog: the run did not finish in time", phase, clk_cycle);
      $finish;
    end
  end

endmodule
