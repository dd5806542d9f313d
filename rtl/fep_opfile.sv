// Operand register file of complex entries, {Q, I} in 32 bits.
// Four write ports update entries at the clock edge. Four read ports see the registered entries in the
// same cycle through AND-OR trees selected by one-hot registers, which keeps the read short ahead of the
// butterfly adders. Two write ports never address one entry in the same cycle.
module fep_opfile #(
    parameter int ENTRIES = 16
) (
    input  logic                               clk,
    input  logic [3:0]                         wr_en,
    input  logic [3:0][$clog2(ENTRIES)-1:0]    wr_index,
    input  logic [3:0][31:0]                   wr_data,
    input  logic [3:0][ENTRIES-1:0]            rd_select,
    output logic [3:0][31:0]                   rd_data
);

    localparam int INDEX_BITS = $clog2(ENTRIES);

    logic [31:0] entry_q [ENTRIES];

    // Entries
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic        write;
        logic [31:0] data;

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

        always_ff @(posedge clk) begin
            if (write) begin
                entry_q[entry] <= data;
            end
        end
    end

    // Read trees
    for (genvar port = 0; port < 4; port++) begin : g_read
        logic [ENTRIES-1:0] select;
        logic [31:0]        data;

        assign select = rd_select[port];

        always_comb begin
            data = 32'd0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                data = data | (entry_q[entry] & {32{select[entry]}});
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
