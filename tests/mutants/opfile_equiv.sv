// Released operand file against a changed copy, in functional mode, on the same write and read ports
module opfile_equiv (
    input  logic [15:0]       wr_gate,
    input  logic [3:0]        wr_en,
    input  logic [3:0][3:0]   wr_index,
    input  logic [3:0][31:0]  wr_data,
    input  logic [3:0][15:0]  rd_select
);

    localparam int ENTRIES = 16;

    logic clk;

    formal_clock u_clock (
        .clk (clk)
    );

    logic [3:0][31:0] rd_data [2];

    fep_opfile #(
        .ENTRIES (ENTRIES)
    ) original (
        .clk       (clk),
        .scan_en   (1'b0),
        .wr_gate   (wr_gate),
        .wr_en     (wr_en),
        .wr_index  (wr_index),
        .wr_data   (wr_data),
        .rd_select (rd_select),
        .rd_data   (rd_data[0])
    );

    fep_opfile_mutant #(
        .ENTRIES (ENTRIES)
    ) mutant (
        .clk       (clk),
        .scan_en   (1'b0),
        .wr_gate   (wr_gate),
        .wr_en     (wr_en),
        .wr_index  (wr_index),
        .wr_data   (wr_data),
        .rd_select (rd_select),
        .rd_data   (rd_data[1])
    );

    // The sequencer opens an entry's gate only in a cycle that writes the entry, as gate_written in
    // sequencer_check.sv proves
    logic [ENTRIES-1:0] written;

    always_comb begin
        written = '0;
        for (int port = 0; port < 4; port++) begin
            if (wr_en[port]) begin
                written[wr_index[port]] = 1'b1;
            end
        end
        assume ((wr_gate & ~written) == '0);
    end

    // Same power-up state
    logic power_up = 1'b1;

    always_ff @(posedge clk) begin
        power_up <= 1'b0;
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        always_comb begin
            if (power_up) begin
                assume (original.g_entry[entry].value_q == mutant.g_entry[entry].value_q);
                assume (original.g_entry[entry].u_cg_entry.u_cell.enable_latched ==
                        mutant.g_entry[entry].u_cg_entry.u_cell.enable_latched);
            end
            entry_equal: assert (original.g_entry[entry].value_q == mutant.g_entry[entry].value_q);
            gate_opened: cover (!power_up && wr_gate[entry] &&
                                (wr_data[0] != original.g_entry[entry].value_q));
        end
    end

    always_comb begin
        read_equal: assert (rd_data[0] == rd_data[1]);
    end

endmodule
