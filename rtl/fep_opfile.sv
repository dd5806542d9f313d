// Operand register file of complex entries, {Q, I} in 32 bits.
// Four write ports update entries at the clock edge. Four read ports see the registered entries in the
// same cycle through AND-OR trees selected by one-hot registers, which keeps the read short ahead of the
// butterfly adders. Two write ports never address one entry in the same cycle. Each entry has its own clock
// gate, opened by a registered mask of the entries that the sequencer writes in this cycle.
module fep_opfile #(
    parameter int ENTRIES = 16
) (
    input  logic                               clk,
    input  logic                               scan_en,
    input  logic [ENTRIES-1:0]                 wr_gate,
    input  logic [3:0]                         wr_en,
    input  logic [3:0][$clog2(ENTRIES)-1:0]    wr_index,
    input  logic [3:0][31:0]                   wr_data,
    input  logic [3:0][ENTRIES-1:0]            rd_select,
    output logic [3:0][31:0]                   rd_data
);

    localparam int INDEX_BITS = $clog2(ENTRIES);

    logic [31:0] entry_value [ENTRIES];

    // Entries
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic        write;
        logic [31:0] data;
        logic        entry_clk;
        logic [31:0] value_q;

        always_comb begin
            write = 1'b0;
            data = wr_data[0];
            for (int port = 0; port < 4; port++) begin
                if (wr_en[port] && (wr_index[port] == INDEX_BITS'(entry))) begin
                    write = 1'b1;
                    data = wr_data[port];
                end
            end
        end

        fep_clock_gate u_cg_entry (
            .clk       (clk),
            .enable    (wr_gate[entry]),
            .scan_en   (scan_en),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (write) begin
                value_q <= data;
            end
        end

        assign entry_value[entry] = value_q;

        // Gate open in every write cycle
        assert property (@(posedge clk) !write || wr_gate[entry]);
    end

    // Read trees
    for (genvar port = 0; port < 4; port++) begin : g_read
        logic [ENTRIES-1:0] select;
        logic [31:0]        data;

        assign select = rd_select[port];

        always_comb begin
            data = 32'd0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                data = data | (entry_value[entry] & {32{select[entry]}});
            end
        end

        assign rd_data[port] = data;
    end

    // Write ports never collide
    for (genvar first = 0; first < 4; first++) begin : g_collide
        for (genvar second = first + 1; second < 4; second++) begin : g_pair
            assert property (@(posedge clk)
                !(wr_en[first] && wr_en[second] && (wr_index[first] == wr_index[second])));
        end
    end

endmodule
