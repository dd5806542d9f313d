// Configuration and status registers and the core side of the bus handshake. A rising synchronized request is
// served once from the holding registers of the AHB side: a register access in one cycle, a table access through
// the table's host port. The response is held in registers and the acknowledge stays high until the request falls.
module fep_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic [13:2] hold_addr,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic        resp_err,
  output logic [31:0] resp_rdata,
  output logic        core_ready,

  output logic        enable,
  output logic [1:0]  fft_size,
  output logic [2:0]  gi,
  output logic [2:0]  pp,
  output logic [10:0] lf,
  output logic        closing,
  output logic [4:0]  cpe_gain,
  output logic [3:0]  timing_gain,
  output logic [8:0]  cp_count,
  output logic [8:0]  rc_count,

  input  logic        busy,
  input  logic        bist_accept,
  input  logic        bist_clear,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [16:0] phase,
  input  logic [12:0] last_t,
  input  logic [10:0] last_l,
  input  logic        skip_pulse,

  output logic        tw_host_valid,
  output logic        tw_host_write,
  output logic [9:0]  tw_host_addr,
  output logic [31:0] tw_host_wdata,
  input  logic [31:0] tw_host_rdata,

  output logic        cp_host_valid,
  output logic        cp_host_write,
  output logic [7:0]  cp_host_addr,
  output logic [12:0] cp_host_wdata,
  input  logic [12:0] cp_host_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4645_5001;

  // Request synchronizer
  logic req_sync;

  fep_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Address decode
  logic       is_reg;
  logic       is_twiddle;
  logic       is_cpilot;
  logic [3:0] reg_index;
  logic       reg_mapped;

  assign is_reg     = (hold_addr[13:6] == 8'd0);
  assign is_twiddle = (hold_addr[13:12] == 2'b01);
  assign is_cpilot  = (hold_addr[13:10] == 4'b1000);
  assign reg_index  = hold_addr[5:2];
  assign reg_mapped = is_reg & (reg_index <= 4'd11);

  localparam logic [3:0] R_ID       = 4'd0;
  localparam logic [3:0] R_CTRL     = 4'd1;
  localparam logic [3:0] R_MODE     = 4'd2;
  localparam logic [3:0] R_FRAME    = 4'd3;
  localparam logic [3:0] R_GAINS    = 4'd4;
  localparam logic [3:0] R_CP_COUNT = 4'd5;
  localparam logic [3:0] R_STATUS   = 4'd6;
  localparam logic [3:0] R_SKIPS    = 4'd7;
  localparam logic [3:0] R_PHASE    = 4'd8;
  localparam logic [3:0] R_TIMING   = 4'd9;
  localparam logic [3:0] R_SYMBOL   = 4'd10;
  localparam logic [3:0] R_RC_COUNT = 4'd11;

  // Refusals
  logic tables_loaded;
  logic twiddle_loaded;
  logic cpilot_loaded;
  logic engine_locked;
  logic refuse_enable;
  logic refuse_mode;
  logic refuse_locked;
  logic refuse_count;
  logic is_count;
  logic table_overrun;
  logic refused;

  assign tables_loaded = twiddle_loaded & cpilot_loaded;
  assign engine_locked = enable | busy | bist_running;
  assign is_count      = reg_mapped & ((reg_index == R_CP_COUNT) | (reg_index == R_RC_COUNT));
  assign refuse_enable = hold_write & reg_mapped & (reg_index == R_CTRL) & hold_wdata[0]
                       & (~tables_loaded | bist_running | bist_accept | table_overrun);
  assign refuse_mode   = hold_write & reg_mapped & (reg_index == R_MODE)
                       & ((hold_wdata[1:0] == 2'd3) | (hold_wdata[6:4] == 3'd7));
  assign refuse_count  = hold_write & is_count & hold_wdata[8] & (|hold_wdata[7:0]);
  assign refuse_locked = engine_locked & (is_twiddle | is_cpilot | is_count);
  assign refused       = ~(reg_mapped | is_twiddle | is_cpilot) | refuse_enable | refuse_mode | refuse_locked
                       | refuse_count;

  // The list sum is registered to keep the adder off the request decode. The counts change only by a register
  // write, and the next request comes many cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_overrun <= 1'b0;
    end else begin
      table_overrun <= (10'(cp_count) + 10'(rc_count)) > 10'd256;
    end
  end

  // Register read data
  logic [15:0] skips;
  logic [31:0] reg_rdata;

  always_comb begin
    case (reg_index)
      R_ID:       reg_rdata = ID_VALUE;
      R_CTRL:     reg_rdata = {31'd0, enable};
      R_MODE:     reg_rdata = {21'd0, pp, 1'b0, gi, 2'd0, fft_size};
      R_FRAME:    reg_rdata = {15'd0, closing, 5'd0, lf};
      R_GAINS:    reg_rdata = {20'd0, timing_gain, 3'd0, cpe_gain};
      R_CP_COUNT: reg_rdata = {23'd0, cp_count};
      R_STATUS:   reg_rdata = {25'd0, bist_fail, bist_done, bist_running, cpilot_loaded, twiddle_loaded, busy, enable};
      R_SKIPS:    reg_rdata = {16'd0, skips};
      R_PHASE:    reg_rdata = {15'd0, phase};
      R_TIMING:   reg_rdata = {19'd0, last_t};
      R_SYMBOL:   reg_rdata = {21'd0, last_l};
      default:    reg_rdata = {23'd0, rc_count};  // RC_COUNT
    endcase
  end

  // Access sequence
  typedef enum logic [1:0] {
    S_IDLE,
    S_TABLE,
    S_DONE
  } state_t;

  state_t     state;
  logic [3:0] table_wait;
  logic       reg_access;
  logic       reg_write;
  logic       table_access;

  // The request is high in S_IDLE only after it has fallen at the end of the previous access, so this is its rising
  // edge. A table write is acknowledged only after the host port's full latency, so that an OKAY write has reached the
  // macro even if a core reset follows.
  assign reg_access   = (state == S_IDLE) & req_sync & ~refused & reg_mapped;
  assign reg_write    = reg_access & hold_write;
  assign table_access = (state == S_IDLE) & req_sync & ~refused & ~reg_mapped;

  // Clock gate of the response, host port, configuration and skip registers. They load only at the start of an
  // access, at the end of a table wait and on a skip. The start leaves out the decode and refusals, so the enable
  // stays two gates from flops.
  logic access_start;
  logic load_gate_en;
  logic gclk_load;

  assign access_start = (state == S_IDLE) & req_sync;
  assign load_gate_en = access_start | table_wait[3] | skip_pulse;

  fep_clock_gate u_cg_load (
    .clk       (clk),
    .enable    (load_gate_en),
    .scan_en   (scan_en),
    .gclk      (gclk_load)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      ack        <= 1'b0;
      table_wait <= 4'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (table_access) begin
            state <= S_TABLE;
          end else if (req_sync) begin
            state <= S_DONE;
            ack   <= 1'b1;
          end
        end
        S_TABLE: begin
          if (table_wait[3]) begin
            state <= S_DONE;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= S_IDLE;
            ack   <= 1'b0;
          end
        end
      endcase

      table_wait <= {table_wait[2:0], table_access};
    end
  end

  // Response holding registers, stable while the acknowledge is high
  logic table_read_twiddle;

  always_ff @(posedge gclk_load) begin
    if ((state == S_IDLE) & req_sync) begin
      resp_err           <= refused;
      resp_rdata         <= (reg_access & ~hold_write) ? reg_rdata : 32'd0;
      table_read_twiddle <= is_twiddle;
    end else if (table_wait[3] & ~hold_write) begin
      resp_rdata <= table_read_twiddle ? tw_host_rdata : {19'd0, cp_host_rdata};
    end
  end

  // Host ports of the tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_host_valid <= 1'b0;
      cp_host_valid <= 1'b0;
    end else begin
      tw_host_valid <= table_access & is_twiddle;
      cp_host_valid <= table_access & is_cpilot;
    end
  end

  always_ff @(posedge gclk_load) begin
    if (table_access) begin
      tw_host_write <= hold_write;
      tw_host_addr  <= hold_addr[11:2];
      tw_host_wdata <= hold_wdata;
    end
  end

  assign cp_host_write = tw_host_write;
  assign cp_host_addr  = tw_host_addr[7:0];
  assign cp_host_wdata = tw_host_wdata[12:0];

  // Loaded flags; BIST overwrites the tables, so its start clears them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_loaded <= 1'b0;
      cpilot_loaded  <= 1'b0;
    end else if (bist_clear) begin
      twiddle_loaded <= 1'b0;
      cpilot_loaded  <= 1'b0;
    end else if (table_access & hold_write) begin
      if (is_twiddle & (hold_addr[11:2] == 10'd1023)) begin
        twiddle_loaded <= 1'b1;
      end
      if (is_cpilot & (hold_addr[9:2] == 8'd255)) begin
        cpilot_loaded <= 1'b1;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge gclk_load or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      fft_size    <= 2'd0;
      gi          <= 3'd0;
      pp          <= 3'd0;
      lf          <= 11'd0;
      closing     <= 1'b0;
      cpe_gain    <= 5'd0;
      timing_gain <= 4'd0;
      cp_count    <= 9'd0;
      rc_count    <= 9'd0;
    end else if (reg_write) begin
      case (reg_index)
        R_CTRL: begin
          enable <= hold_wdata[0];
        end
        R_MODE: begin
          fft_size <= hold_wdata[1:0];
          gi       <= hold_wdata[6:4];
          pp       <= hold_wdata[10:8];
        end
        R_FRAME: begin
          lf      <= hold_wdata[10:0];
          closing <= hold_wdata[16];
        end
        R_GAINS: begin
          cpe_gain    <= hold_wdata[4:0];
          timing_gain <= hold_wdata[11:8];
        end
        R_CP_COUNT: begin
          cp_count <= hold_wdata[8:0];
        end
        R_RC_COUNT: begin
          rc_count <= hold_wdata[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Skipped windows, saturating; a write clears the count and keeps a skip of the same cycle
  always_ff @(posedge gclk_load or negedge rst_n) begin
    if (!rst_n) begin
      skips <= 16'd0;
    end else if (reg_write & (reg_index == R_SKIPS)) begin
      skips <= {15'd0, skip_pulse};
    end else if (skip_pulse & (skips != 16'hffff)) begin
      skips <= skips + 16'd1;
    end
  end

endmodule
