// The FFT sequencer opens an operand entry's gate only in a cycle that writes the entry
module sequencer_check (
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sym_valid,
    input  logic        sym_half,
    input  logic [34:0] sym_desc,
    input  logic        chain_idle,
    input  logic [63:0] fft_rdata_b0,
    input  logic [63:0] fft_rdata_b1,
    input  logic [15:0] tw_c,
    input  logic [15:0] tw_s,
    input  logic        tw_exact,
    input  logic [1:0]  tw_rot,
    input  logic        slope_valid,
    input  logic [15:0] slope_z_re,
    input  logic [15:0] slope_z_im,
    input  logic [15:0] slope_w_re,
    input  logic [15:0] slope_w_im
);

    localparam int ENTRIES = 16;

    logic clk;

    formal_clock u_clock (
        .clk (clk)
    );

    fep_fft_seq #(
        .OPERAND_ENTRIES (ENTRIES)
    ) sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sym_valid    (sym_valid),
        .sym_half     (sym_half),
        .sym_desc     (sym_desc),
        .chain_idle   (chain_idle),
        .fft_rdata_b0 (fft_rdata_b0),
        .fft_rdata_b1 (fft_rdata_b1),
        .tw_c         (tw_c),
        .tw_s         (tw_s),
        .tw_exact     (tw_exact),
        .tw_rot       (tw_rot),
        .slope_valid  (slope_valid),
        .slope_z_re   (slope_z_re),
        .slope_z_im   (slope_z_im),
        .slope_w_re   (slope_w_re),
        .slope_w_im   (slope_w_im)
    );

    // Reset from power-up to the first clock edge
    logic power_up = 1'b1;

    always_ff @(posedge clk) begin
        power_up <= 1'b0;
    end

    always_comb begin
        if (power_up) begin
            assume (!rst_n);
        end
    end

    // Entries written in this cycle, as the operand file decodes its ports
    logic [ENTRIES-1:0] written;

    always_comb begin
        written = '0;
        for (int port = 0; port < 4; port++) begin
            if (sequencer.write_enable[port]) begin
                written[sequencer.write_index[port]] = 1'b1;
            end
        end
        gate_written: assert ((sequencer.entry_write_q & ~written) == '0);
        gate_opened: cover (sequencer.entry_write_q != '0);
        writeback_beside_load: cover ((sequencer.writeback_a || sequencer.writeback_b) &&
                                      (sequencer.load_valid_q[4] != 2'b00));
    end

endmodule
