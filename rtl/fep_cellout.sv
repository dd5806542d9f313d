// Cell output: a four-entry FIFO in front of the cell port registers, with the read credit of the deinterleaver.
// cell_ready arrives late in the cycle, so it only enables the port registers and moves the read pointer. A credit
// comes back one cycle after its entry has left the FIFO, seen as a change of the registered read pointer.
module fep_cellout (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        rd_issue,
    output logic        credit_ok,
    input  logic        cell_wvalid,
    input  logic [55:0] cell_wdata,

    output logic [15:0] cell_i,
    output logic [15:0] cell_q,
    output logic [12:0] cell_index,
    output logic [10:0] cell_symbol,
    output logic        cell_valid,
    input  logic        cell_ready,
    output logic        cellout_empty
);

    logic [55:0] entry_q [4];
    logic [2:0]  write_ptr_q;
    logic [2:0]  read_ptr_q;
    logic [2:0]  read_seen_q;
    logic [2:0]  credit_q;
    logic [2:0]  credit_next;
    logic        empty;
    logic        full;
    logic        load;
    logic        port_gate_en;
    logic        gclk_port;

    assign empty = (write_ptr_q == read_ptr_q);
    assign full = (write_ptr_q[1:0] == read_ptr_q[1:0]) && (write_ptr_q[2] != read_ptr_q[2]);
    assign load = (!cell_valid || cell_ready) && !empty;

    // FIFO write side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= '0;
        end else if (cell_wvalid) begin
            write_ptr_q <= write_ptr_q + 3'd1;
        end
    end

    // FIFO entries, each behind its own clock gate
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
        logic        entry_gate_en;
        logic        gclk_entry;
        logic [55:0] value_q;

        assign entry_gate_en = cell_wvalid && (write_ptr_q[1:0] == 2'(entry));

        fep_clock_gate u_cg_entry (
            .clk       (clk),
            .enable    (entry_gate_en),
            .scan_en   (scan_en),
            .gclk      (gclk_entry)
        );

        // The gate is the write enable, so the entry needs no hold multiplexer
        always_ff @(posedge gclk_entry) begin
            value_q <= cell_wdata;
        end

        assign entry_q[entry] = value_q;
    end

    // Port registers. The data and the read pointer load only from a FIFO that holds a cell, so their gate opens
    // on !empty alone. cell_ready stays out of the enable to avoid lengthening its path.
    assign port_gate_en = !empty;

    fep_clock_gate u_cg_port (
        .clk       (clk),
        .enable    (port_gate_en),
        .scan_en   (scan_en),
        .gclk      (gclk_port)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
        end else if (!cell_valid || cell_ready) begin
            cell_valid <= !empty;
        end
    end

    always_ff @(posedge gclk_port or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr_q <= '0;
            cell_i <= '0;
            cell_q <= '0;
            cell_index <= '0;
            cell_symbol <= '0;
        end else if (load) begin
            read_ptr_q <= read_ptr_q + 3'd1;
            {cell_symbol, cell_index, cell_q, cell_i} <= entry_q[read_ptr_q[1:0]];
        end
    end

    // Read credit
    assign credit_next = credit_q - 3'(rd_issue) + 3'(read_seen_q != read_ptr_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_seen_q <= '0;
            credit_q <= 3'd4;
            credit_ok <= 1'b1;
        end else begin
            read_seen_q <= read_ptr_q;
            credit_q <= credit_next;
            credit_ok <= (credit_next != '0);
        end
    end

    assign cellout_empty = empty && !cell_valid;

    // Unit boundary checks
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!cell_wvalid || !full);
            assert (!rd_issue || credit_ok);
        end
    end

endmodule
