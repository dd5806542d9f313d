// Crozon-FEP top level: capture into a ping-pong symbol buffer, FFT, common phase error, output pass and frequency
// deinterleaver on clk, configured over AHB-Lite on hclk. The FFT engine and the pilot unit run on gated clocks that
// are open only while they have work, including the output pass that borrows their multipliers. Both resets are
// released through synchronizers that scan mode bypasses. Every clock gate is open while scan_en is high.
module crozon_fep #(
  parameter int OPERAND_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_sym_start,

  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic [15:0] cell_i,
  output logic [15:0] cell_q,
  output logic [12:0] cell_index,
  output logic [10:0] cell_symbol,
  output logic        cell_valid,
  input  logic        cell_ready,

  output logic [15:0] pilot_i,
  output logic [15:0] pilot_q,
  output logic [12:0] pilot_index,
  output logic        pilot_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // Resets
  logic core_rst_n;
  logic fabric_rst_n;

  fep_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  fep_reset_sync u_rst_sync_hclk (
    .clk       (hclk),
    .arst_n    (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Scan chains are stitched after placement; the burst, protection and scan_in inputs have no function here
  assign scan_out = 8'd0;

  // Bus handshake
  logic        bus_req;
  logic [13:2] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_err;
  logic [31:0] bus_rdata;
  logic        core_ready;

  fep_ahb u_ahb (
    .hclk         (hclk),
    .bus_rst_n    (hresetn),
    .hrst_n       (fabric_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .req          (bus_req),
    .hold_addr    (bus_addr),
    .hold_write   (bus_write),
    .hold_wdata   (bus_wdata),
    .ack          (bus_ack),
    .resp_err     (bus_err),
    .resp_rdata   (bus_rdata),
    .core_ready   (core_ready)
  );

  // Registers
  logic        enable;
  logic [1:0]  fft_size;
  logic [2:0]  gi;
  logic [2:0]  pp;
  logic [10:0] lf;
  logic        closing;
  logic [4:0]  cpe_gain;
  logic [3:0]  timing_gain;
  logic [8:0]  cp_count;
  logic [8:0]  rc_count;
  logic        busy;
  logic        bist_accept;
  logic        bist_clear;
  logic        bist_running;
  logic [16:0] phase_reg;
  logic [12:0] last_t;
  logic [10:0] last_l;
  logic        skip_pulse;

  logic        tw_host_valid;
  logic        tw_host_write;
  logic [9:0]  tw_host_addr;
  logic [31:0] tw_host_wdata;
  logic [31:0] tw_host_rdata;
  logic        cp_host_valid;
  logic        cp_host_write;
  logic [7:0]  cp_host_addr;
  logic [12:0] cp_host_wdata;
  logic [12:0] cp_host_rdata;

  fep_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req           (bus_req),
    .hold_addr     (bus_addr),
    .hold_write    (bus_write),
    .hold_wdata    (bus_wdata),
    .ack           (bus_ack),
    .resp_err      (bus_err),
    .resp_rdata    (bus_rdata),
    .core_ready    (core_ready),
    .enable        (enable),
    .fft_size      (fft_size),
    .gi            (gi),
    .pp            (pp),
    .lf            (lf),
    .closing       (closing),
    .cpe_gain      (cpe_gain),
    .timing_gain   (timing_gain),
    .cp_count      (cp_count),
    .rc_count      (rc_count),
    .busy          (busy),
    .bist_accept   (bist_accept),
    .bist_clear    (bist_clear),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .phase         (phase_reg),
    .last_t        (last_t),
    .last_l        (last_l),
    .skip_pulse    (skip_pulse),
    .tw_host_valid (tw_host_valid),
    .tw_host_write (tw_host_write),
    .tw_host_addr  (tw_host_addr),
    .tw_host_wdata (tw_host_wdata),
    .tw_host_rdata (tw_host_rdata),
    .cp_host_valid (cp_host_valid),
    .cp_host_write (cp_host_write),
    .cp_host_addr  (cp_host_addr),
    .cp_host_wdata (cp_host_wdata),
    .cp_host_rdata (cp_host_rdata)
  );

  // Capture
  logic        cap_valid;
  logic        cap_half;
  logic [12:0] cap_addr;
  logic [31:0] cap_data;
  logic        sym_valid;
  logic        sym_half;
  logic [34:0] sym_desc;
  logic        sym_ready;
  logic        capture_busy;
  logic        sym_done;
  logic        done_half;
  logic        move_valid;
  logic [2:0]  move_d;
  logic [10:0] move_l;

  fep_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_sym_start (smp_sym_start),
    .enable        (enable),
    .size          (fft_size),
    .gi            (gi),
    .pp            (pp),
    .lf            (lf),
    .closing       (closing),
    .sym_done      (sym_done),
    .done_half     (done_half),
    .move_valid    (move_valid),
    .move_d        (move_d),
    .move_l        (move_l),
    .cap_valid     (cap_valid),
    .cap_half      (cap_half),
    .cap_addr      (cap_addr),
    .cap_data      (cap_data),
    .sym_valid     (sym_valid),
    .sym_half      (sym_half),
    .sym_desc      (sym_desc),
    .sym_ready     (sym_ready),
    .skip_pulse    (skip_pulse),
    .last_t        (last_t),
    .last_l        (last_l),
    .capture_busy  (capture_busy)
  );

  // Memory BIST buses
  logic        bist_en;
  logic        bist_wen;
  logic        bist_ren;
  logic [10:0] bist_addr;
  logic        bist_bg;
  logic [7:0]  bist_men;
  logic [63:0] bist_rdata_sbuf0_lo;
  logic [63:0] bist_rdata_sbuf0_hi;
  logic [63:0] bist_rdata_sbuf1_lo;
  logic [63:0] bist_rdata_sbuf1_hi;
  logic [63:0] bist_rdata_dint_lo;
  logic [63:0] bist_rdata_dint_hi;
  logic [31:0] bist_rdata_twiddle;
  logic [47:0] bist_rdata_cpilot;

  // Symbol buffer
  logic [1:0]  fft_men;
  logic [1:0]  fft_wen;
  logic [10:0] fft_addr_b0;
  logic [10:0] fft_addr_b1;
  logic [63:0] fft_wdata_b0;
  logic [63:0] fft_wdata_b1;
  logic [63:0] fft_bm_b0;
  logic [63:0] fft_bm_b1;
  logic [63:0] fft_rdata_b0;
  logic [63:0] fft_rdata_b1;
  logic        cpe_rd_valid;
  logic [12:0] cpe_rd_addr;
  logic        out_rd_valid;
  logic [12:0] out_rd_addr;
  logic [31:0] rd_data;
  logic        eng_half;

  fep_symbuf u_symbuf (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_half     (cap_half),
    .cap_addr     (cap_addr),
    .cap_data     (cap_data),
    .eng_half     (eng_half),
    .fft_men      (fft_men),
    .fft_wen      (fft_wen),
    .fft_addr_b0  (fft_addr_b0),
    .fft_addr_b1  (fft_addr_b1),
    .fft_wdata_b0 (fft_wdata_b0),
    .fft_wdata_b1 (fft_wdata_b1),
    .fft_bm_b0    (fft_bm_b0),
    .fft_bm_b1    (fft_bm_b1),
    .fft_rdata_b0 (fft_rdata_b0),
    .fft_rdata_b1 (fft_rdata_b1),
    .cpe_rd_valid (cpe_rd_valid),
    .cpe_rd_addr  (cpe_rd_addr),
    .out_rd_valid (out_rd_valid),
    .out_rd_addr  (out_rd_addr),
    .rd_data      (rd_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[3:0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     ({64{bist_bg}}),
    .bist_bm      ({64{1'b1}}),
    .bist_rdata0  (bist_rdata_sbuf0_lo),
    .bist_rdata1  (bist_rdata_sbuf0_hi),
    .bist_rdata2  (bist_rdata_sbuf1_lo),
    .bist_rdata3  (bist_rdata_sbuf1_hi)
  );

  // Twiddle table
  logic        fft_lk_valid;
  logic [12:0] fft_lk_angle;
  logic        cpe_lk_valid;
  logic [12:0] cpe_lk_angle;
  logic        out_lk_valid;
  logic [12:0] out_lk_angle;
  logic [15:0] tw_c;
  logic [15:0] tw_s;
  logic        tw_exact;
  logic [1:0]  tw_rot;

  fep_twiddle u_twiddle (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fft_lk_valid (fft_lk_valid),
    .fft_lk_angle (fft_lk_angle),
    .cpe_lk_valid (cpe_lk_valid),
    .cpe_lk_angle (cpe_lk_angle),
    .out_lk_valid (out_lk_valid),
    .out_lk_angle (out_lk_angle),
    .tw_c         (tw_c),
    .tw_s         (tw_s),
    .tw_exact     (tw_exact),
    .tw_rot       (tw_rot),
    .host_valid   (tw_host_valid),
    .host_write   (tw_host_write),
    .host_addr    (tw_host_addr),
    .host_wdata   (tw_host_wdata),
    .host_rdata   (tw_host_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men[6]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr[9:0]),
    .bist_din     ({32{bist_bg}}),
    .bist_bm      ({32{1'b1}}),
    .bist_rdata   (bist_rdata_twiddle)
  );

  // Chain status
  logic        fft_start;
  logic [34:0] fft_desc;
  logic        fft_half;
  logic        fft_busy;
  logic        fft_done;
  logic        fft_done_half;
  logic [34:0] fft_done_desc;
  logic        cpe_busy;
  logic        cpe_done;
  logic        cpe_half;
  logic [34:0] cpe_desc;
  logic [12:0] phase_ec;
  logic        out_busy;
  logic        out_half;
  logic        loop_busy;
  logic        deint_busy;
  logic        cellout_empty;
  logic        chain_idle;

  // The FFT shares the twiddle table with the CPE and output passes and its second multiplier with the slope sum
  assign chain_idle = ~(fft_done | cpe_busy | cpe_done | out_busy);

  assign busy = capture_busy | fft_busy | cpe_busy | out_busy | loop_busy | deint_busy | ~cellout_empty;

  // The CPE and output passes run after the FFT on the half it took, and the FFT holds that half until its next start
  assign eng_half = fft_half;

  // Clock gates
  logic        slope_valid;
  logic        derot_valid;
  logic        slope_sum_valid;
  logic        fft_work;
  logic        pilot_work;
  logic [1:0]  fft_hold;
  logic [1:0]  pilot_hold;
  logic        fft_gate_en;
  logic        pilot_gate_en;
  logic        gclk_fft;
  logic        gclk_pilot;

  assign fft_work   = (sym_valid & chain_idle) | fft_busy | fft_done | sym_ready | fft_start | slope_valid;
  assign pilot_work = fft_done | cpe_busy | cpe_done | derot_valid | slope_sum_valid | loop_busy | move_valid
                    | sym_done;

  // Each gate stays open three cycles after its last request, so pulses fall and the multiplier pipelines drain
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fft_hold   <= 2'd0;
      pilot_hold <= 2'd0;
    end else begin
      fft_hold   <= fft_work ? 2'd3 : fft_hold - {1'b0, fft_hold != 2'd0};
      pilot_hold <= pilot_work ? 2'd3 : pilot_hold - {1'b0, pilot_hold != 2'd0};
    end
  end

  assign fft_gate_en   = fft_work | (fft_hold != 2'd0);
  assign pilot_gate_en = pilot_work | (pilot_hold != 2'd0);

  fep_clock_gate u_cg_fft (
    .clk       (clk),
    .enable    (fft_gate_en),
    .scan_en   (scan_en),
    .gclk      (gclk_fft)
  );

  fep_clock_gate u_cg_pilot (
    .clk       (clk),
    .enable    (pilot_gate_en),
    .scan_en   (scan_en),
    .gclk      (gclk_pilot)
  );

  // FFT engine
  logic        slope_out_valid;
  logic [15:0] slope_z_re;
  logic [15:0] slope_z_im;
  logic [15:0] slope_w_re;
  logic [15:0] slope_w_im;
  logic [32:0] slope_full_re;
  logic [32:0] slope_full_im;

  fep_fft_seq #(
    .OPERAND_ENTRIES (OPERAND_ENTRIES)
  ) u_fft (
    .clk             (gclk_fft),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_half        (sym_half),
    .sym_desc        (sym_desc),
    .chain_idle      (chain_idle),
    .sym_ready       (sym_ready),
    .fft_start       (fft_start),
    .fft_desc        (fft_desc),
    .fft_half        (fft_half),
    .fft_busy        (fft_busy),
    .fft_done        (fft_done),
    .done_half       (fft_done_half),
    .done_desc       (fft_done_desc),
    .fft_men         (fft_men),
    .fft_wen         (fft_wen),
    .fft_addr_b0     (fft_addr_b0),
    .fft_addr_b1     (fft_addr_b1),
    .fft_wdata_b0    (fft_wdata_b0),
    .fft_wdata_b1    (fft_wdata_b1),
    .fft_bm_b0       (fft_bm_b0),
    .fft_bm_b1       (fft_bm_b1),
    .fft_rdata_b0    (fft_rdata_b0),
    .fft_rdata_b1    (fft_rdata_b1),
    .fft_lk_valid    (fft_lk_valid),
    .fft_lk_angle    (fft_lk_angle),
    .tw_c            (tw_c),
    .tw_s            (tw_s),
    .tw_exact        (tw_exact),
    .tw_rot          (tw_rot),
    .slope_valid     (slope_valid),
    .slope_z_re      (slope_z_re),
    .slope_z_im      (slope_z_im),
    .slope_w_re      (slope_w_re),
    .slope_w_im      (slope_w_im),
    .slope_out_valid (slope_out_valid),
    .slope_full_re   (slope_full_re),
    .slope_full_im   (slope_full_im)
  );

  // Pilot unit
  logic        cp_rd_valid;
  logic [7:0]  cp_rd_index;
  logic [12:0] cp_rd_carrier;
  logic [15:0] derot_z_re;
  logic [15:0] derot_z_im;
  logic [15:0] derot_w_re;
  logic [15:0] derot_w_im;
  logic        derot_exact;
  logic [1:0]  derot_rot;
  logic        derot_out_valid;
  logic [15:0] derot_out_re;
  logic [15:0] derot_out_im;
  logic        slope_measure;
  logic [41:0] slope_sum_re;
  logic [41:0] slope_sum_im;
  logic [34:0] slope_desc;

  fep_pilot u_pilot (
    .clk             (gclk_pilot),
    .mem_clk         (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cpe_start       (fft_done),
    .cpe_start_half  (fft_done_half),
    .cpe_start_desc  (fft_done_desc),
    .cpe_busy        (cpe_busy),
    .cpe_done        (cpe_done),
    .cpe_half        (cpe_half),
    .cpe_desc        (cpe_desc),
    .phase_ec        (phase_ec),
    .cpe_rd_valid    (cpe_rd_valid),
    .cpe_rd_addr     (cpe_rd_addr),
    .rd_data         (rd_data),
    .cpe_lk_valid    (cpe_lk_valid),
    .cpe_lk_angle    (cpe_lk_angle),
    .tw_c            (tw_c),
    .tw_s            (tw_s),
    .tw_exact        (tw_exact),
    .tw_rot          (tw_rot),
    .cp_count        (cp_count),
    .cpe_gain        (cpe_gain),
    .timing_gain     (timing_gain),
    .cp_rd_valid     (cp_rd_valid),
    .cp_rd_index     (cp_rd_index),
    .cp_rd_carrier   (cp_rd_carrier),
    .derot_valid     (derot_valid),
    .derot_z_re      (derot_z_re),
    .derot_z_im      (derot_z_im),
    .derot_w_re      (derot_w_re),
    .derot_w_im      (derot_w_im),
    .derot_exact     (derot_exact),
    .derot_rot       (derot_rot),
    .derot_out_valid (derot_out_valid),
    .derot_out_re    (derot_out_re),
    .derot_out_im    (derot_out_im),
    .slope_sum_valid (slope_sum_valid),
    .slope_measure   (slope_measure),
    .slope_sum_re    (slope_sum_re),
    .slope_sum_im    (slope_sum_im),
    .slope_desc      (slope_desc),
    .move_valid      (move_valid),
    .move_d          (move_d),
    .move_l          (move_l),
    .sym_done        (sym_done),
    .done_half       (done_half),
    .phase_reg       (phase_reg),
    .loop_busy       (loop_busy),
    .host_valid      (cp_host_valid),
    .host_write      (cp_host_write),
    .host_addr       (cp_host_addr),
    .host_wdata      (cp_host_wdata),
    .host_rdata      (cp_host_rdata),
    .bist_en         (bist_en),
    .bist_men        (bist_men[7]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[7:0]),
    .bist_din        ({48{bist_bg}}),
    .bist_bm         ({48{1'b1}}),
    .bist_rdata      (bist_rdata_cpilot)
  );

  // Output pass
  logic        dw_start;
  logic [34:0] dw_desc;
  logic [12:0] dw_count;
  logic        dw_valid;
  logic [31:0] dw_data;
  logic        dw_last;
  logic        dw_idle;
  logic        dw_ready;

  fep_outpass u_outpass (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fft_start       (fft_start),
    .fft_desc        (fft_desc),
    .cpe_done        (cpe_done),
    .cpe_half        (cpe_half),
    .cpe_desc        (cpe_desc),
    .phase_ec        (phase_ec),
    .cp_count        (cp_count),
    .rc_count        (rc_count),
    .out_busy        (out_busy),
    .out_half        (out_half),
    .out_rd_valid    (out_rd_valid),
    .out_rd_addr     (out_rd_addr),
    .rd_data         (rd_data),
    .out_lk_valid    (out_lk_valid),
    .out_lk_angle    (out_lk_angle),
    .tw_c            (tw_c),
    .tw_s            (tw_s),
    .tw_exact        (tw_exact),
    .tw_rot          (tw_rot),
    .derot_valid     (derot_valid),
    .derot_z_re      (derot_z_re),
    .derot_z_im      (derot_z_im),
    .derot_w_re      (derot_w_re),
    .derot_w_im      (derot_w_im),
    .derot_exact     (derot_exact),
    .derot_rot       (derot_rot),
    .derot_out_valid (derot_out_valid),
    .derot_out_re    (derot_out_re),
    .derot_out_im    (derot_out_im),
    .slope_valid     (slope_valid),
    .slope_z_re      (slope_z_re),
    .slope_z_im      (slope_z_im),
    .slope_w_re      (slope_w_re),
    .slope_w_im      (slope_w_im),
    .slope_out_valid (slope_out_valid),
    .slope_full_re   (slope_full_re),
    .slope_full_im   (slope_full_im),
    .slope_sum_valid (slope_sum_valid),
    .slope_measure   (slope_measure),
    .slope_sum_re    (slope_sum_re),
    .slope_sum_im    (slope_sum_im),
    .slope_desc      (slope_desc),
    .cp_rd_valid     (cp_rd_valid),
    .cp_rd_index     (cp_rd_index),
    .cp_rd_carrier   (cp_rd_carrier),
    .pilot_valid     (pilot_valid),
    .pilot_i         (pilot_i),
    .pilot_q         (pilot_q),
    .pilot_index     (pilot_index),
    .dw_start        (dw_start),
    .dw_desc         (dw_desc),
    .dw_count        (dw_count),
    .dw_valid        (dw_valid),
    .dw_data         (dw_data),
    .dw_last         (dw_last),
    .dw_idle         (dw_idle),
    .dw_ready        (dw_ready)
  );

  // Deinterleaver and cell output
  logic        rd_issue;
  logic        credit_ok;
  logic        cell_wvalid;
  logic [55:0] cell_wdata;

  fep_deint u_deint (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .dw_start    (dw_start),
    .dw_desc     (dw_desc),
    .dw_count    (dw_count),
    .dw_valid    (dw_valid),
    .dw_data     (dw_data),
    .dw_last     (dw_last),
    .dw_idle     (dw_idle),
    .dw_ready    (dw_ready),
    .rd_issue    (rd_issue),
    .credit_ok   (credit_ok),
    .cell_wvalid (cell_wvalid),
    .cell_wdata  (cell_wdata),
    .deint_busy  (deint_busy),
    .bist_en     (bist_en),
    .bist_men    (bist_men[5:4]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({64{bist_bg}}),
    .bist_bm     ({64{1'b1}}),
    .bist_rdata0 (bist_rdata_dint_lo),
    .bist_rdata1 (bist_rdata_dint_hi)
  );

  fep_cellout u_cellout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rd_issue      (rd_issue),
    .credit_ok     (credit_ok),
    .cell_wvalid   (cell_wvalid),
    .cell_wdata    (cell_wdata),
    .cell_i        (cell_i),
    .cell_q        (cell_q),
    .cell_index    (cell_index),
    .cell_symbol   (cell_symbol),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cellout_empty (cellout_empty)
  );

  // The output pass reads the half that the FFT holds
  assert property (@(posedge clk) disable iff (!core_rst_n) !out_rd_valid || (out_half == eng_half));

  // Memory BIST
  fep_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .engine_idle    (~enable & ~busy),
    .bist_accept    (bist_accept),
    .bist_clear     (bist_clear),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_en        (bist_en),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_men       (bist_men),
    .rdata_sbuf0_lo (bist_rdata_sbuf0_lo),
    .rdata_sbuf0_hi (bist_rdata_sbuf0_hi),
    .rdata_sbuf1_lo (bist_rdata_sbuf1_lo),
    .rdata_sbuf1_hi (bist_rdata_sbuf1_hi),
    .rdata_dint_lo  (bist_rdata_dint_lo),
    .rdata_dint_hi  (bist_rdata_dint_hi),
    .rdata_twiddle  (bist_rdata_twiddle),
    .rdata_cpilot   (bist_rdata_cpilot)
  );

endmodule
