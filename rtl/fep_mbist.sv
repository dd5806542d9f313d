// March C- test of all eight SRAM macros in parallel through their BIST ports, at speed on clk. One address counter
// runs over 2048 words, and the smaller tables take part only below their own size. A read is compared two cycles
// after it is issued. The BIST select changes only with both memory enables low in the cycle before and after.
module fep_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_start,
  input  logic        engine_idle,
  output logic        bist_accept,
  output logic        bist_clear,
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_fail,

  output logic        bist_en,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [10:0] bist_addr,
  output logic        bist_bg,
  output logic [7:0]  bist_men,

  input  logic [63:0] rdata_sbuf0_lo,
  input  logic [63:0] rdata_sbuf0_hi,
  input  logic [63:0] rdata_sbuf1_lo,
  input  logic [63:0] rdata_sbuf1_hi,
  input  logic [63:0] rdata_dint_lo,
  input  logic [63:0] rdata_dint_hi,
  input  logic [31:0] rdata_twiddle,
  input  logic [47:0] rdata_cpilot
);

  // Start request
  logic start_q;
  logic start_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_d <= 1'b0;
    end else begin
      start_q <= bist_start;
      start_d <= start_q;
    end
  end

  assign bist_accept = start_q & ~start_d & engine_idle & ~bist_running;

  // Sequence
  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_ENTER,
    S_MARCH,
    S_LEAVE,
    S_EXIT,
    S_DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  delay;
  logic [2:0]  element;
  logic        second_op;
  logic [10:0] addr;

  // Elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  logic single_op;
  logic down;
  logic element_end;
  logic march_end;

  assign single_op   = (element == 3'd0) | (element == 3'd5);
  assign down        = (element == 3'd3) | (element == 3'd4);
  assign element_end = (down ? (addr == 11'd0) : (addr == 11'd2047)) & (single_op | second_op);
  assign march_end   = element_end & (element == 3'd5);

  // Clock gate of the sequence, compare and status registers. They hold in S_IDLE until a start is accepted, and
  // the compare pipeline and status settle before S_DRAIN ends. We open on any rising start, without engine_idle
  // and bist_running, so the enable stays a short cone of this unit's own flops.
  logic test_gate_en;
  logic gclk_test;

  assign test_gate_en = (state != S_IDLE) | (start_q & ~start_d);

  fep_clock_gate u_cg_test (
    .clk       (clk),
    .enable    (test_gate_en),
    .scan_en   (scan_en),
    .gclk      (gclk_test)
  );

  // Next operation
  state_t      state_next;
  logic [2:0]  delay_next;
  logic [2:0]  element_next;
  logic        second_next;
  logic [10:0] addr_next;

  always_comb begin
    state_next   = state;
    delay_next   = delay;
    element_next = element;
    second_next  = second_op;
    addr_next    = addr;
    case (state)
      S_IDLE: begin
        if (bist_accept) begin
          state_next = S_SETUP;
          delay_next = 3'd0;
        end
      end
      // Lets a table access that reached the core before the start finish on the functional port
      S_SETUP: begin
        delay_next = delay + 3'd1;
        if (delay == 3'd7) begin
          state_next = S_ENTER;
        end
      end
      S_ENTER: begin
        state_next   = S_MARCH;
        element_next = 3'd0;
        second_next  = 1'b0;
        addr_next    = 11'd0;
      end
      S_MARCH: begin
        if (march_end) begin
          state_next = S_LEAVE;
        end else if (element_end) begin
          element_next = element + 3'd1;
          second_next  = 1'b0;
          addr_next    = ((element == 3'd2) | (element == 3'd3)) ? 11'd2047 : 11'd0;
        end else if (single_op | second_op) begin
          second_next = 1'b0;
          addr_next   = down ? addr - 11'd1 : addr + 11'd1;
        end else begin
          second_next = 1'b1;
        end
      end
      S_LEAVE: begin
        state_next = S_EXIT;
      end
      S_EXIT: begin
        state_next = S_DRAIN;
        delay_next = 3'd0;
      end
      default: begin
        delay_next = delay + 3'd1;
        if (delay == 3'd2) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  // Macro strobes come straight from registers loaded with the next operation
  logic march_next;
  logic write_next;
  logic value_next;

  assign march_next = (state_next == S_MARCH);
  assign write_next = (element_next == 3'd0) | second_next;
  assign value_next = ((element_next == 3'd2) | (element_next == 3'd4)) ^ second_next;

  always_ff @(posedge gclk_test or negedge rst_n) begin
    if (!rst_n) begin
      state     <= S_IDLE;
      delay     <= 3'd0;
      element   <= 3'd0;
      second_op <= 1'b0;
      addr      <= 11'd0;
      bist_men  <= 8'd0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= 11'd0;
      bist_bg   <= 1'b0;
    end else begin
      state     <= state_next;
      delay     <= delay_next;
      element   <= element_next;
      second_op <= second_next;
      addr      <= addr_next;
      bist_men  <= march_next ? {addr_next < 11'd256, addr_next < 11'd1024, 6'b111111} : 8'd0;
      bist_wen  <= march_next & write_next;
      bist_ren  <= march_next & ~write_next;
      bist_addr <= addr_next;
      bist_bg   <= value_next;
    end
  end

  // BIST select, without reset. A core reset clears the macro enables at once, and select_hold keeps the select
  // high through the next edge, so the select falls a whole cycle after the last access the macros may have seen.
  // These two stay on the free clock, because the gate closes with the reset and they must still see the next edge.
  logic select_hold;

  always_ff @(posedge clk) begin
    select_hold <= (state_next == S_ENTER) | march_next;
    bist_en     <= (state_next == S_ENTER) | march_next | (state_next == S_LEAVE) | select_hold;
  end

  // Read compare, two cycles after the read
  logic       check1;
  logic       check2;
  logic       expect1;
  logic       expect2;
  logic [7:0] enabled1;
  logic [7:0] enabled2;
  logic [7:0] mismatch;

  always_ff @(posedge gclk_test or negedge rst_n) begin
    if (!rst_n) begin
      check1   <= 1'b0;
      check2   <= 1'b0;
      expect1  <= 1'b0;
      expect2  <= 1'b0;
      enabled1 <= 8'd0;
      enabled2 <= 8'd0;
      mismatch <= 8'd0;
    end else begin
      check1   <= bist_ren;
      check2   <= check1;
      expect1  <= bist_bg;
      expect2  <= expect1;
      enabled1 <= bist_men;
      enabled2 <= enabled1;
      mismatch[0] <= check2 & enabled2[0] & (rdata_sbuf0_lo != {64{expect2}});
      mismatch[1] <= check2 & enabled2[1] & (rdata_sbuf0_hi != {64{expect2}});
      mismatch[2] <= check2 & enabled2[2] & (rdata_sbuf1_lo != {64{expect2}});
      mismatch[3] <= check2 & enabled2[3] & (rdata_sbuf1_hi != {64{expect2}});
      mismatch[4] <= check2 & enabled2[4] & (rdata_dint_lo != {64{expect2}});
      mismatch[5] <= check2 & enabled2[5] & (rdata_dint_hi != {64{expect2}});
      mismatch[6] <= check2 & enabled2[6] & (rdata_twiddle != {32{expect2}});
      mismatch[7] <= check2 & enabled2[7] & (rdata_cpilot != {48{expect2}});
    end
  end

  // Status
  always_ff @(posedge gclk_test or negedge rst_n) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_clear <= bist_accept;
      if (bist_accept) begin
        bist_running <= 1'b1;
        bist_done    <= 1'b0;
        bist_fail    <= 1'b0;
      end else begin
        bist_fail <= bist_fail | (|mismatch);
        if ((state == S_DRAIN) & (state_next == S_IDLE)) begin
          bist_running <= 1'b0;
          bist_done    <= 1'b1;
        end
      end
    end
  end

endmodule
