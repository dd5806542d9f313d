// AHB-Lite slave on hclk. Each accepted transfer is handed to the core through a four-phase handshake: address,
// direction and write data go into holding registers, the request rises a cycle after the last of them loads and
// once the acknowledge is low, and the data phase ends when the synchronized acknowledge rises. While the core is in reset a transfer is answered with ERROR
// and a pending request is withdrawn.
module fep_ahb (
  input  logic        hclk,
  input  logic        bus_rst_n,
  input  logic        hrst_n,

  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        req,
  output logic [13:2] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic        resp_err,
  input  logic [31:0] resp_rdata,
  input  logic        core_ready
);

  // Core handshake synchronizers
  logic ack_sync;
  logic ready_sync;

  fep_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  fep_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_WAIT_CORE,
    S_WAIT_ACK,
    S_ERROR1,
    S_ERROR2
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       accept;
  logic       legal;
  logic       hold_load;
  logic       data_load;
  logic       raise;
  logic       withdraw;
  logic       ready_prev;
  logic       ready_fell;

  assign accept   = ((state == S_IDLE) | (state == S_ERROR2)) & ahb_sel & ahb_trans[1] & ahb_ready;
  assign legal    = (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'd0);
  assign hold_load = accept & legal;
  assign data_load = (state == S_DATA) & hold_write;

  // A fabric reset clears the state at once but the request only through the synchronizer, so a request raised
  // at the edge that loads write data could reach the core with the old data. It is raised a cycle later.
  assign raise    = (state == S_WAIT_CORE) & ready_sync & ~ack_sync;
  assign withdraw = (state == S_WAIT_ACK) & (ack_sync | ~ready_sync);
  assign ready_fell = ready_prev & ~ready_sync;

  // The bus side follows HRESETn itself, which AMBA releases in step with HCLK, so that HREADYOUT is high through
  // the reset and a transfer in the first cycle after it is taken. The request and both synchronizers are released
  // through the reset synchronizer, and the bus side waits for the core ready flag behind them.
  //
  // A transfer that sees the core ready flag fall meets a core reset and is refused. A core that is not ready within
  // four cycles of the address phase is taken as held in reset; the wait lets a transfer in the first cycle after
  // either reset pass, since the ready flag crosses two synchronizers.
  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      state        <= S_IDLE;
      ready_prev   <= 1'b0;
      wait_count   <= 3'd0;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
      ahb_rdata    <= 32'd0;
    end else begin
      ready_prev <= ready_sync;
      case (state)
        S_IDLE, S_ERROR2: begin
          ahb_resp <= 1'b0;
          if (accept & legal) begin
            state        <= S_DATA;
            wait_count   <= 3'd1;
            ahb_readyout <= 1'b0;
          end else if (accept) begin
            state        <= S_ERROR1;
            ahb_readyout <= 1'b0;
            ahb_resp     <= 1'b1;
          end else begin
            state <= S_IDLE;
          end
        end
        S_DATA, S_WAIT_CORE: begin
          wait_count <= wait_count + 3'd1;
          if (raise) begin
            state <= S_WAIT_ACK;
          end else if (ready_fell | (~ready_sync & (wait_count == 3'd4))) begin
            state    <= S_ERROR1;
            ahb_resp <= 1'b1;
          end else begin
            state <= S_WAIT_CORE;
          end
        end
        // An acknowledge seen before the core reset means the access was done, so it is answered as done
        S_WAIT_ACK: begin
          if (ack_sync & ~resp_err) begin
            state        <= S_IDLE;
            ahb_readyout <= 1'b1;
            ahb_rdata    <= resp_rdata;
          end else if (withdraw) begin
            state    <= S_ERROR1;
            ahb_resp <= 1'b1;
          end
        end
        default: begin
          state        <= S_ERROR2;
          ahb_readyout <= 1'b1;
        end
      endcase
    end
  end

  // Request of the handshake
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      req <= 1'b0;
    end else if (raise) begin
      req <= 1'b1;
    end else if (withdraw) begin
      req <= 1'b0;
    end
  end

  // Holding registers keep their value through a fabric reset, so an interrupted write is done intact or not at all
  always_ff @(posedge hclk) begin
    if (hold_load) begin
      hold_addr  <= ahb_addr[13:2];
      hold_write <= ahb_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (data_load) begin
      hold_wdata <= ahb_wdata;
    end
  end

  // Handshake checks
  assert property (@(posedge hclk) disable iff (!hrst_n) !(req && ahb_readyout));
  assert property (@(posedge hclk) disable iff (!hrst_n) !(req && (state != S_WAIT_ACK)));
  assert property (@(posedge hclk) disable iff (!hrst_n) !(raise && (hold_load || data_load)));

endmodule
