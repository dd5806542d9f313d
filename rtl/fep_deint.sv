// Frequency deinterleaver over two cell macros, one symbol at a time in a write phase and then a read phase.
// Even symbols are written at address p and read at H0(q); odd symbols are written at H1(p) and read at q. The
// permutation generator runs forward, two candidates a cycle, and queues the values below C for whichever phase
// needs them. Reads are issued only against the output credit, and the next write phase waits until they have left.
module fep_deint (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        dw_start,
    input  logic [34:0] dw_desc,
    input  logic [12:0] dw_count,
    input  logic        dw_valid,
    input  logic [31:0] dw_data,
    input  logic        dw_last,
    output logic        dw_idle,
    output logic        dw_ready,

    output logic        rd_issue,
    input  logic        credit_ok,
    output logic        cell_wvalid,
    output logic [55:0] cell_wdata,
    output logic        deint_busy,

    input  logic        bist_en,
    input  logic [1:0]  bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic [63:0] bist_din,
    input  logic [63:0] bist_bm,
    output logic [63:0] bist_rdata0,
    output logic [63:0] bist_rdata1
);

    // One step of the R' register
    function automatic logic [11:0] prbs_step(input logic [1:0] size, input logic [11:0] r);
        case (size)
            2'd0:    prbs_step = {2'b00, r[0] ^ r[3], r[9:1]};
            2'd1:    prbs_step = {1'b0, r[0] ^ r[2], r[10:1]};
            default: prbs_step = {r[0] ^ r[1] ^ r[4] ^ r[6], r[11:1]};
        endcase
    endfunction

    // R from R', for H0 (odd = 0) or H1 (odd = 1)
    function automatic logic [11:0] wiring(input logic [1:0] size, input logic odd, input logic [11:0] r);
        case ({size, odd})
            3'b000:  wiring = {2'b00, r[2], r[5], r[8], r[3], r[7], r[0], r[1], r[4], r[6], r[9]};
            3'b001:  wiring = {2'b00, r[1], r[3], r[7], r[0], r[4], r[2], r[9], r[8], r[5], r[6]};
            3'b010:  wiring = {1'b0, r[9], r[3], r[7], r[10], r[0], r[8], r[4], r[1], r[5], r[6], r[2]};
            3'b011:  wiring = {1'b0, r[7], r[1], r[6], r[8], r[10], r[0], r[3], r[4], r[9], r[2], r[5]};
            3'b100:  wiring = {r[10], r[7], r[4], r[6], r[0], r[5], r[11], r[2], r[9], r[3], r[1], r[8]};
            default: wiring = {r[0], r[10], r[2], r[11], r[9], r[8], r[6], r[1], r[3], r[5], r[4], r[7]};
        endcase
    endfunction

    // H = (i mod 2) * 2**(Nr-1) + R
    function automatic logic [12:0] candidate(input logic [1:0] size, input logic upper, input logic [11:0] r);
        case (size)
            2'd0:    candidate = {2'b00, upper, r[9:0]};
            2'd1:    candidate = {1'b0, upper, r[10:0]};
            default: candidate = {upper, r[11:0]};
        endcase
    endfunction

    // Addresses needed by the odd write phase before it takes a cell: the cells in flight from the output pass
    // (ten at most) and one more
    localparam logic [4:0] READY_RESERVE = 5'd11;

    typedef enum logic [1:0] {
        DEINT_IDLE,
        DEINT_WRITE,
        DEINT_READ,
        DEINT_DRAIN
    } deint_state_t;

    deint_state_t state_q;
    deint_state_t state_next;
    logic [1:0]   size_q;
    logic         odd_q;
    logic [10:0]  symbol_q;
    logic [12:0]  cells_q;
    logic [12:0]  written_q;
    logic [12:0]  read_q;

    // Permutation generator
    logic         gen_run_q;
    logic [13:0]  gen_i_q;
    logic [11:0]  gen_r_q;
    logic [13:0]  gen_last;
    logic [11:0]  r_even;
    logic [11:0]  r_odd;
    logic [12:0]  h_even;
    logic [12:0]  h_odd;
    logic         take_even;
    logic         take_odd;
    logic         gen_go;

    // Address queue
    logic [12:0]  queue_q [16];
    logic [3:0]   queue_head_q;
    logic [3:0]   queue_tail_q;
    logic [4:0]   queue_fill_q;
    logic [4:0]   queue_fill_next;
    logic         queue_pop;
    logic [12:0]  queue_head;

    logic         accept;
    logic [12:0]  write_addr;
    logic [12:0]  read_addr;
    logic [12:0]  written_next;
    logic [12:0]  remaining_next;
    logic         read_pipe_busy;

    // Gated clocks
    logic         clk_symbol;
    logic         clk_queue;
    logic         clk_count;
    logic         clk_macro;
    logic         clk_read_pipe;

    always_comb begin
        case (size_q)
            2'd0:    gen_last = 14'd2046;
            2'd1:    gen_last = 14'd4094;
            default: gen_last = 14'd8190;
        endcase
        r_even = gen_r_q;
        r_odd = (gen_i_q == '0) ? 12'd0 : prbs_step(size_q, gen_r_q);
        h_even = candidate(size_q, 1'b0, wiring(size_q, odd_q, r_even));
        h_odd = candidate(size_q, 1'b1, wiring(size_q, odd_q, r_odd));
        gen_go = gen_run_q && (queue_fill_q <= 5'd14);
        take_even = gen_go && (h_even < cells_q);
        take_odd = gen_go && (h_odd < cells_q);
    end

    // Write and read addresses
    always_comb begin
        queue_head = queue_q[queue_head_q];
        accept = (state_q == DEINT_WRITE) && dw_valid;
        write_addr = odd_q ? queue_head : written_q;
        read_addr = odd_q ? read_q : queue_head;
        rd_issue = (state_q == DEINT_READ) && (read_q != cells_q) && credit_ok && (odd_q || (queue_fill_q != '0));
        queue_pop = (accept && odd_q) || (rd_issue && !odd_q);
        queue_fill_next = queue_fill_q + 5'(take_even) + 5'(take_odd) - 5'(queue_pop);
        written_next = written_q + 13'(accept);
        remaining_next = cells_q - written_next;
    end

    always_comb begin
        state_next = state_q;
        case (state_q)
            DEINT_IDLE: begin
                if (dw_start && (dw_count == '0)) begin
                    state_next = DEINT_DRAIN;
                end else if (dw_start) begin
                    state_next = DEINT_WRITE;
                end
            end

            DEINT_WRITE: begin
                if (accept && (written_next == cells_q)) begin
                    state_next = DEINT_READ;
                end
            end

            DEINT_READ: begin
                if (rd_issue && (read_q == cells_q - 13'd1)) begin
                    state_next = DEINT_DRAIN;
                end
            end

            default: begin
                if (!read_pipe_busy) begin
                    state_next = DEINT_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= DEINT_IDLE;
            dw_ready <= 1'b0;
        end else begin
            state_q <= state_next;

            // An odd write phase takes a cell only while every cell that may be on its way has an address
            dw_ready <= (state_q == DEINT_WRITE) && (state_next == DEINT_WRITE)
                        && (!odd_q || (queue_fill_next >= READY_RESERVE) || (13'(queue_fill_next) >= remaining_next));
        end
    end

    // Symbol constants
    always_ff @(posedge clk_symbol or negedge rst_n) begin
        if (!rst_n) begin
            size_q <= '0;
            odd_q <= 1'b0;
            symbol_q <= '0;
            cells_q <= '0;
        end else begin
            if ((state_q == DEINT_IDLE) && dw_start) begin
                size_q <= dw_desc[1:0];
                odd_q <= dw_desc[10];
                symbol_q <= dw_desc[20:10];
                cells_q <= dw_count;
            end
        end
    end

    // Generator and queue tail
    always_ff @(posedge clk_queue or negedge rst_n) begin
        if (!rst_n) begin
            gen_run_q <= 1'b0;
        end else begin
            if ((state_q == DEINT_IDLE) && dw_start) begin
                gen_run_q <= (dw_count != '0);
            end else if (gen_go && (gen_i_q == gen_last)) begin
                gen_run_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_queue) begin
        if ((state_q == DEINT_IDLE) && dw_start) begin
            gen_i_q <= '0;
            gen_r_q <= '0;
            queue_tail_q <= '0;
        end else begin
            if (gen_go) begin
                gen_i_q <= gen_i_q + 14'd2;
                gen_r_q <= (gen_i_q == '0) ? 12'd1 : prbs_step(size_q, r_odd);
            end
            if (take_even) begin
                queue_q[queue_tail_q] <= h_even;
            end
            if (take_odd) begin
                queue_q[queue_tail_q + 4'(take_even)] <= h_odd;
            end
            queue_tail_q <= queue_tail_q + 4'(take_even) + 4'(take_odd);
        end
    end

    // Queue head, fill and cell counts
    always_ff @(posedge clk_count or negedge rst_n) begin
        if (!rst_n) begin
            queue_fill_q <= '0;
        end else begin
            if ((state_q == DEINT_IDLE) && dw_start) begin
                queue_fill_q <= '0;
            end else begin
                queue_fill_q <= queue_fill_next;
            end
        end
    end

    always_ff @(posedge clk_count) begin
        if ((state_q == DEINT_IDLE) && dw_start) begin
            queue_head_q <= '0;
            written_q <= '0;
            read_q <= '0;
        end else begin
            if (queue_pop) begin
                queue_head_q <= queue_head_q + 4'd1;
            end
            written_q <= written_next;
            if (rd_issue) begin
                read_q <= read_q + 13'd1;
            end
        end
    end

    // Macro inputs, one set of registers per bank
    logic [1:0]  men_q;
    logic [1:0]  wen_q;
    logic [1:0]  ren_q;
    logic [10:0] addr_q [2];
    logic [31:0] din_q [2];
    logic [1:0]  lane_q [2];
    logic [63:0] rdata [2];
    logic [12:0] access_addr;
    logic        access_bank;

    assign access_addr = accept ? write_addr : read_addr;
    assign access_bank = ^access_addr[12:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= '0;
            wen_q <= '0;
            ren_q <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                men_q[b] <= (accept || rd_issue) && (access_bank == b[0]);
                wen_q[b] <= accept;
                ren_q[b] <= rd_issue;
            end
        end
    end

    always_ff @(posedge clk_macro) begin
        for (int b = 0; b < 2; b++) begin
            if ((accept || rd_issue) && (access_bank == b[0])) begin
                addr_q[b] <= access_addr[12:2];
                lane_q[b] <= access_addr[0] ? 2'b10 : 2'b01;
            end
            if (accept && (access_bank == b[0])) begin
                din_q[b] <= dw_data;
            end
        end
    end

    fep_sram_2048x64 u_dint_lo (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (men_q[0]),
        .wen       (wen_q[0]),
        .ren       (ren_q[0]),
        .addr      (addr_q[0]),
        .din       ({din_q[0], din_q[0]}),
        .bm        ({{32{lane_q[0][1]}}, {32{lane_q[0][0]}}}),
        .rdata     (rdata[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    fep_sram_2048x64 u_dint_hi (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (men_q[1]),
        .wen       (wen_q[1]),
        .ren       (ren_q[1]),
        .addr      (addr_q[1]),
        .din       ({din_q[1], din_q[1]}),
        .bm        ({{32{lane_q[1][1]}}, {32{lane_q[1][0]}}}),
        .rdata     (rdata[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    assign bist_rdata0 = rdata[0];
    assign bist_rdata1 = rdata[1];

    // Read pipeline: address register, macro, read register
    logic [2:0]  pipe_valid_q;
    logic [2:0]  pipe_bank_q;
    logic [2:0]  pipe_lane_q;
    logic [12:0] pipe_index_q [3];
    logic [63:0] read_word;

    always_ff @(posedge clk_read_pipe or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid_q <= '0;
        end else begin
            pipe_valid_q <= {pipe_valid_q[1:0], rd_issue};
        end
    end

    always_ff @(posedge clk_read_pipe) begin
        pipe_bank_q <= {pipe_bank_q[1:0], access_bank};
        pipe_lane_q <= {pipe_lane_q[1:0], access_addr[0]};
        pipe_index_q[0] <= read_q;
        pipe_index_q[1] <= pipe_index_q[0];
        pipe_index_q[2] <= pipe_index_q[1];
    end

    assign read_pipe_busy = (pipe_valid_q != '0);
    assign read_word = pipe_bank_q[2] ? rdata[1] : rdata[0];
    assign cell_wvalid = pipe_valid_q[2];
    assign cell_wdata = {symbol_q, pipe_index_q[2], pipe_lane_q[2] ? read_word[63:32] : read_word[31:0]};

    assign dw_idle = (state_q == DEINT_IDLE);
    assign deint_busy = (state_q != DEINT_IDLE);

    // Clock gates
    logic read_open;
    logic symbol_enable;
    logic queue_enable;
    logic count_enable;
    logic macro_enable;
    logic read_pipe_enable;

    // A read phase with credit covers every rd_issue and keeps the read_q compare out of the enables
    assign read_open = (state_q == DEINT_READ) && credit_ok;

    assign symbol_enable = dw_start;
    assign queue_enable = dw_start || gen_go;
    assign count_enable = dw_start || gen_go || accept || read_open;
    assign macro_enable = accept || read_open;
    assign read_pipe_enable = read_open || read_pipe_busy;

    fep_clock_gate u_cg_symbol (
        .clk       (clk),
        .enable    (symbol_enable),
        .scan_en   (scan_en),
        .gclk      (clk_symbol)
    );

    fep_clock_gate u_cg_queue (
        .clk       (clk),
        .enable    (queue_enable),
        .scan_en   (scan_en),
        .gclk      (clk_queue)
    );

    fep_clock_gate u_cg_count (
        .clk       (clk),
        .enable    (count_enable),
        .scan_en   (scan_en),
        .gclk      (clk_count)
    );

    fep_clock_gate u_cg_macro (
        .clk       (clk),
        .enable    (macro_enable),
        .scan_en   (scan_en),
        .gclk      (clk_macro)
    );

    fep_clock_gate u_cg_read_pipe (
        .clk       (clk),
        .enable    (read_pipe_enable),
        .scan_en   (scan_en),
        .gclk      (clk_read_pipe)
    );

    // Unit boundary checks
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(accept && odd_q) || (queue_fill_q != '0));
            assert (!dw_valid || (state_q == DEINT_WRITE));
            assert (!accept || (dw_last == (written_next == cells_q)));
            assert (!dw_start || (state_q == DEINT_IDLE));
        end
    end

endmodule
