// Capture counts valid samples from each symbol-start strobe and opens a window of N samples at every point of the
// window grid, in the buffer half that follows the last one filled. A window latches its descriptor when it opens and
// is handed to the FFT when full; a half stays busy until the chain releases it, and a window whose half is still
// busy at its point is skipped whole. A timing move measured on window w shifts the opening of window w+2 by whole
// samples; a window whose point has passed when the move it takes becomes known, or is dropped, is skipped.
module fep_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_sym_start,

  input  logic        enable,
  input  logic [1:0]  size,
  input  logic [2:0]  gi,
  input  logic [2:0]  pp,
  input  logic [10:0] lf,
  input  logic        closing,

  input  logic        sym_done,
  input  logic        done_half,
  input  logic        move_valid,
  input  logic [2:0]  move_d,
  input  logic [10:0] move_l,

  output logic        cap_valid,
  output logic        cap_half,
  output logic [12:0] cap_addr,
  output logic [31:0] cap_data,

  output logic        sym_valid,
  output logic        sym_half,
  output logic [34:0] sym_desc,
  input  logic        sym_ready,

  output logic        skip_pulse,
  output logic [12:0] last_t,
  output logic [10:0] last_l,
  output logic        capture_busy
);

  // Input registers
  logic        in_valid;
  logic        in_start;
  logic [11:0] in_i;
  logic [11:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_start <= smp_sym_start;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // Grid lengths of the current mode
  logic [13:0] guard_base;
  logic [13:0] guard_len;
  logic [13:0] symbol_len;
  logic [13:0] first_open;
  logic [10:0] p2_count;

  always_comb begin
    case (gi)
      3'd0:    guard_base = 14'd16;
      3'd1:    guard_base = 14'd64;
      3'd2:    guard_base = 14'd128;
      3'd3:    guard_base = 14'd152;
      3'd4:    guard_base = 14'd256;
      3'd5:    guard_base = 14'd304;
      default: guard_base = 14'd512;
    endcase
  end

  assign guard_len  = guard_base << size;
  assign symbol_len = guard_len + (14'd2048 << size);
  assign first_open = {1'b0, guard_len[13:1]};
  assign p2_count   = 11'd8 >> size;

  // State
  logic        grid_on;
  logic [14:0] remain;
  logic        first_window;
  logic [10:0] sym_l;
  logic        restart_pending;
  logic        enable_d;

  logic        win_active;
  logic        win_half;
  logic [1:0]  win_size;
  logic [12:0] win_n;
  logic        next_half;

  logic [1:0]  half_busy;
  logic [1:0]  half_full;
  logic        hand_half;
  logic [34:0] desc_mem [2];
  logic        hand_pend1;
  logic        hand_pend2;
  logic        hand_pend_half1;
  logic        hand_pend_half2;

  logic [1:0]  prev_size;
  logic [2:0]  prev_gi;
  logic [2:0]  prev_pp;
  logic        prev_closing;
  logic        last_restart;

  logic [1:0]  stale;
  logic        due_next;
  logic [2:0]  due_next_d;
  logic        due_after;
  logic [2:0]  due_after_d;

  // Sample events
  logic        strobe;
  logic        abandon;
  logic        writing;
  logic [12:0] win_last;
  logic        win_done;

  // Clearing ENABLE lets an open window fill, and a strobe while disabled is an ordinary sample
  assign strobe  = in_valid & in_start & enable;
  assign abandon = win_active & strobe;
  assign writing = win_active & in_valid & ~strobe;

  always_comb begin
    case (win_size)
      2'd0:    win_last = 13'd2047;
      2'd1:    win_last = 13'd4095;
      default: win_last = 13'd8191;
    endcase
  end

  assign win_done = writing & (win_n == win_last);

  // Restart of the symbol chain
  logic restart_now;

  assign restart_now = restart_pending
                     | first_window
                     | (size != prev_size)
                     | (gi != prev_gi)
                     | (pp != prev_pp)
                     | (closing != prev_closing);

  // Half for the next window
  logic half_free;

  assign half_free = ~half_busy[next_half];

  // Move due for the next window. A move measured on window w is kept while window w+1 or w+2 is the next one, and
  // moves up a place when a window opens or is skipped.
  logic [10:0] move_from_next;
  logic [10:0] move_from_last;
  logic        move_accept;
  logic        move_apply;
  logic [2:0]  move_due;

  assign move_from_next = sym_l - move_l;
  assign move_from_last = last_l - move_l;
  assign move_accept    = move_valid & ~|stale
                        & ((move_from_next == 11'd1)
                        | ((move_from_next == 11'd2) & (move_from_last == 11'd1) & ~last_restart));
  assign move_apply     = due_next & ~restart_now & half_free;
  assign move_due       = move_apply ? due_next_d : 3'd0;

  // Window grid point: the count of samples left to the nominal point has fallen to minus the move. The move that
  // applies is known only when the window's half is released, so while the half is held the window is judged at
  // the latest point that a move can give, two samples after its unmoved point, and skipped there if the half is
  // still held. The move can also change after its point has passed: the half is released after the point of the
  // move that comes with it, or a register write makes the window a restart, which drops its move. The count is
  // then already below minus the move, and the window is skipped instead of opening late. The grid goes on from
  // the unmoved point of every skipped window.
  logic        remain_small;
  logic [3:0]  remain_low;
  logic [3:0]  move_neg;
  logic        at_point;
  logic        point_passed;
  logic        opening;
  logic        skipping;
  logic [14:0] remain_next;
  logic        frame_end;
  logic        frame_over;

  assign remain_small = (remain[14:3] == 12'h000) | (remain[14:3] == 12'hfff);
  assign remain_low   = remain[3:0];
  assign move_neg     = half_free ? -{move_due[2], move_due} : -4'd2;
  // FRAME.LF can be lowered below the next window's l in mid-frame, and then the frame is over at once
  assign frame_end    = (lf != 11'd0) & (sym_l == lf - 11'd1);
  assign frame_over   = (lf != 11'd0) & (sym_l >= lf);
  assign at_point     = grid_on & ~frame_over & enable & in_valid & ~in_start & remain_small
                      & ($signed(remain_low) <= $signed(move_neg));
  assign point_passed = $signed(remain_low) < $signed(move_neg);
  assign opening      = at_point & half_free & ~point_passed;
  assign skipping     = at_point & (~half_free | point_passed);
  assign remain_next  = {1'b0, symbol_len} - 15'd1 + (skipping ? {{11{remain_low[3]}}, remain_low} : 15'd0);

  // Descriptor of an opening window
  logic [1:0]  sym_type;
  logic [12:0] t_new;
  logic [34:0] desc_new;

  always_comb begin
    if (sym_l < p2_count) begin
      sym_type = 2'd1;
    end else if (closing & frame_end) begin
      sym_type = 2'd2;
    end else begin
      sym_type = 2'd0;
    end
  end

  assign t_new    = restart_now ? 13'd0 : last_t + {{10{move_due[2]}}, move_due};
  assign desc_new = {restart_now, t_new, sym_l, sym_type, pp, gi, size};

  // Clock gate of the sample-paced registers. Apart from taking in a move, every register on gclk_sample can change
  // only on a valid sample. cap_half, cap_addr and cap_data lose their idle loads with it, which nothing sees because
  // every reader qualifies them with cap_valid, and cap_valid is only set after a valid sample.
  logic sample_gate_en;
  logic gclk_sample;

  assign sample_gate_en = in_valid | move_valid;

  fep_clock_gate u_cg_sample (
    .clk       (clk),
    .enable    (sample_gate_en),
    .scan_en   (scan_en),
    .gclk      (gclk_sample)
  );

  // Grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_on         <= 1'b0;
      restart_pending <= 1'b1;
      enable_d        <= 1'b0;
    end else begin
      enable_d <= enable;

      if (strobe) begin
        grid_on <= 1'b1;
      end else if (at_point) begin
        grid_on <= ~frame_end;
      end else if (~enable | frame_over) begin
        grid_on <= 1'b0;
      end

      if (enable & ~enable_d) begin
        restart_pending <= 1'b1;
      end else if (skipping) begin
        restart_pending <= 1'b1;
      end else if (opening) begin
        restart_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk_sample or negedge rst_n) begin
    if (!rst_n) begin
      remain       <= 15'd0;
      first_window <= 1'b1;
      sym_l        <= 11'd0;
    end else begin
      if (strobe) begin
        remain       <= {1'b0, first_open} - 15'd1;
        first_window <= 1'b1;
        sym_l        <= 11'd0;
      end else if (at_point) begin
        remain       <= remain_next;
        first_window <= 1'b0;
        sym_l        <= sym_l + 11'd1;
      end else if (enable & grid_on & in_valid) begin
        remain <= remain - 15'd1;
      end
    end
  end

  // Window fill
  always_ff @(posedge gclk_sample or negedge rst_n) begin
    if (!rst_n) begin
      win_active <= 1'b0;
      win_half   <= 1'b0;
      win_size   <= 2'd0;
      win_n      <= 13'd0;
      next_half  <= 1'b0;
    end else begin
      if (opening) begin
        win_active <= 1'b1;
        win_half   <= next_half;
        win_size   <= size;
        win_n      <= 13'd1;
        next_half  <= ~next_half;
      end else if (abandon) begin
        win_active <= 1'b0;
        next_half  <= win_half;
      end else if (win_done) begin
        win_active <= 1'b0;
      end else if (writing) begin
        win_n <= win_n + 13'd1;
      end
    end
  end

  // Buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= opening | writing;
    end
  end

  always_ff @(posedge gclk_sample) begin
    cap_half <= opening ? next_half : win_half;
    cap_addr <= opening ? 13'd0 : win_n;
    cap_data <= {in_q, 4'd0, in_i, 4'd0};
  end

  // Halves and hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy       <= 2'b00;
      half_full       <= 2'b00;
      hand_half       <= 1'b0;
      hand_pend1      <= 1'b0;
      hand_pend2      <= 1'b0;
      hand_pend_half1 <= 1'b0;
      hand_pend_half2 <= 1'b0;
    end else begin
      hand_pend1      <= win_done;
      hand_pend_half1 <= win_half;
      hand_pend2      <= hand_pend1;
      hand_pend_half2 <= hand_pend_half1;

      for (int h = 0; h < 2; h++) begin
        if (opening & (next_half == h[0])) begin
          half_busy[h] <= 1'b1;
        end else if (abandon & (win_half == h[0])) begin
          half_busy[h] <= 1'b0;
        end else if (sym_done & (done_half == h[0])) begin
          half_busy[h] <= 1'b0;
        end

        if (hand_pend2 & (hand_pend_half2 == h[0])) begin
          half_full[h] <= 1'b1;
        end else if (sym_ready & (hand_half == h[0])) begin
          half_full[h] <= 1'b0;
        end
      end

      if (sym_ready) begin
        hand_half <= ~hand_half;
      end
    end
  end

  always_ff @(posedge gclk_sample or negedge rst_n) begin
    if (!rst_n) begin
      desc_mem[0] <= 35'd0;
      desc_mem[1] <= 35'd0;
    end else if (opening) begin
      desc_mem[next_half] <= desc_new;
    end
  end

  assign sym_valid = half_full[hand_half];
  assign sym_half  = hand_half;
  assign sym_desc  = desc_mem[hand_half];

  // Last window opened
  always_ff @(posedge gclk_sample or negedge rst_n) begin
    if (!rst_n) begin
      prev_size    <= 2'd0;
      prev_gi      <= 3'd0;
      prev_pp      <= 3'd0;
      prev_closing <= 1'b0;
      last_restart <= 1'b0;
      last_t       <= 13'd0;
      last_l       <= 11'd0;
    end else if (opening) begin
      prev_size    <= size;
      prev_gi      <= gi;
      prev_pp      <= pp;
      prev_closing <= closing;
      last_restart <= restart_now;
      last_t       <= t_new;
      last_l       <= sym_l;
    end
  end

  // Halves that still hold windows of an earlier frame; their moves are dropped. A move comes no later than the
  // release of the half it was measured on, and the chain releases halves in order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (sym_done & (done_half == h[0])) begin
          stale[h] <= 1'b0;
        end else if (strobe) begin
          stale[h] <= half_busy[h] & ~(win_active & (win_half == h[0]));
        end
      end
    end
  end

  // Pending moves; a restart or a skip drops them
  always_ff @(posedge gclk_sample or negedge rst_n) begin
    if (!rst_n) begin
      due_next    <= 1'b0;
      due_next_d  <= 3'd0;
      due_after   <= 1'b0;
      due_after_d <= 3'd0;
    end else if (strobe | skipping | (opening & restart_now)) begin
      due_next  <= 1'b0;
      due_after <= 1'b0;
    end else if (at_point) begin
      due_next    <= due_after | (move_accept & (move_from_next == 11'd1));
      due_next_d  <= due_after ? due_after_d : move_d;
      due_after   <= 1'b0;
    end else if (move_accept & (move_from_next == 11'd2)) begin
      due_next   <= 1'b1;
      due_next_d <= move_d;
    end else if (move_accept) begin
      due_after   <= 1'b1;
      due_after_d <= move_d;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_pulse <= 1'b0;
    end else begin
      skip_pulse <= skipping;
    end
  end

  assign capture_busy = |half_busy;

  // Unit checks
  assert property (@(posedge clk) disable iff (!rst_n) !(opening && win_active));
  assert property (@(posedge clk) disable iff (!rst_n) !sym_ready || sym_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !sym_done || (half_busy[done_half] && !half_full[done_half]));
  assert property (@(posedge clk) disable iff (!rst_n) !cap_valid || half_busy[cap_half]);

endmodule
