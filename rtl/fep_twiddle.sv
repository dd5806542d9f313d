// Twiddle lookup over the first-octant table, for one of three requesters at a time.
// The angle is folded to a table word and a swap flag, the word is read from the macro, and the quadrant
// rebuild is registered, so the result appears four cycles after the request. Multiples of 90 degrees need
// no read and come back as an exact rotation. The host port loads and reads the raw table while idle.
module fep_twiddle (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        fft_lk_valid,
    input  logic [12:0] fft_lk_angle,
    input  logic        cpe_lk_valid,
    input  logic [12:0] cpe_lk_angle,
    input  logic        out_lk_valid,
    input  logic [12:0] out_lk_angle,
    output logic [15:0] tw_c,
    output logic [15:0] tw_s,
    output logic        tw_exact,
    output logic [1:0]  tw_rot,

    input  logic        host_valid,
    input  logic        host_write,
    input  logic [9:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic [31:0] host_rdata,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm,
    output logic [31:0] bist_rdata
);

    logic        lookup_valid;
    logic [12:0] lookup_angle;
    logic [10:0] residue;
    logic        residue_zero;
    logic        residue_high;
    logic [9:0]  lookup_word;

    logic        macro_men_q;
    logic        macro_wen_q;
    logic        macro_ren_q;
    logic [9:0]  macro_addr_q;
    logic [31:0] macro_din_q;
    logic [31:0] table_rdata;

    logic [2:0]  swap_q;
    logic [2:0]  exact_q;
    logic [1:0]  quadrant_q [3];

    logic [15:0] cos0;
    logic [15:0] sin0;
    logic [15:0] cos_next;
    logic [15:0] sin_next;

    // Port merge
    always_comb begin
        lookup_valid = fft_lk_valid | cpe_lk_valid | out_lk_valid;
        lookup_angle = 13'd0;
        if (fft_lk_valid) begin
            lookup_angle = lookup_angle | fft_lk_angle;
        end
        if (cpe_lk_valid) begin
            lookup_angle = lookup_angle | cpe_lk_angle;
        end
        if (out_lk_valid) begin
            lookup_angle = lookup_angle | out_lk_angle;
        end
    end

    // Clock gate of the macro inputs, lookup flags and results. A lookup, host access or BIST access can change
    // them for at most four cycles after it, through the macro and its read register, and with no activity they
    // hold their idle values. The hold resets to its top value, so the gate stays open through a core reset and
    // four cycles after it, and the flops without reset settle exactly as on the free clock.
    logic       activity;
    logic [2:0] activity_hold;
    logic       lookup_gate_en;
    logic       gclk_lookup;

    assign activity = lookup_valid | host_valid | bist_men;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activity_hold <= 3'd4;
        end else if (activity) begin
            activity_hold <= 3'd4;
        end else if (activity_hold != 3'd0) begin
            activity_hold <= activity_hold - 3'd1;
        end
    end

    assign lookup_gate_en = activity | (activity_hold != 3'd0);

    fep_clock_gate u_cg_lookup (
        .clk       (clk),
        .enable    (lookup_gate_en),
        .scan_en   (scan_en),
        .gclk      (gclk_lookup)
    );

    // Octant fold
    always_comb begin
        residue = lookup_angle[10:0];
        residue_zero = (residue == 11'd0);
        residue_high = (residue > 11'd1024);
        if (residue_high) begin
            lookup_word = 10'(11'd2047 - residue);
        end else begin
            lookup_word = 10'(residue - 11'd1);
        end
    end

    // Macro inputs
    always_ff @(posedge gclk_lookup or negedge rst_n) begin
        if (!rst_n) begin
            macro_men_q <= 1'b0;
            macro_wen_q <= 1'b0;
            macro_ren_q <= 1'b0;
        end else begin
            macro_men_q <= host_valid | (lookup_valid & ~residue_zero);
            macro_wen_q <= host_valid & host_write;
            macro_ren_q <= ~(host_valid & host_write);
        end
    end

    // The write data loads only with a host access. The macro takes it only in a host write, which is registered
    // from the same cycle, so the gate need not follow host_wdata through the pilot table's accesses.
    always_ff @(posedge gclk_lookup) begin
        if (host_valid) begin
            macro_addr_q <= host_addr;
        end else begin
            macro_addr_q <= lookup_word;
        end
        if (host_valid) begin
            macro_din_q <= host_wdata;
        end
    end

    fep_sram_1024x32 u_table (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (macro_men_q),
        .wen       (macro_wen_q),
        .ren       (macro_ren_q),
        .addr      (macro_addr_q),
        .din       (macro_din_q),
        .bm        ({32{1'b1}}),
        .rdata     (table_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    assign host_rdata = table_rdata;
    assign bist_rdata = table_rdata;

    // Lookup flags alongside the read
    always_ff @(posedge gclk_lookup) begin
        swap_q <= {swap_q[1:0], residue_high};
        exact_q <= {exact_q[1:0], residue_zero};
        quadrant_q[0] <= lookup_angle[12:11];
        quadrant_q[1] <= quadrant_q[0];
        quadrant_q[2] <= quadrant_q[1];
    end

    // Quadrant rebuild
    always_comb begin
        if (swap_q[2]) begin
            cos0 = table_rdata[31:16];
            sin0 = table_rdata[15:0];
        end else begin
            cos0 = table_rdata[15:0];
            sin0 = table_rdata[31:16];
        end
        case (quadrant_q[2])
            2'd0: begin
                cos_next = cos0;
                sin_next = sin0;
            end
            2'd1: begin
                cos_next = -sin0;
                sin_next = cos0;
            end
            2'd2: begin
                cos_next = -cos0;
                sin_next = -sin0;
            end
            default: begin
                cos_next = sin0;
                sin_next = -cos0;
            end
        endcase
    end

    always_ff @(posedge gclk_lookup) begin
        tw_c <= cos_next;
        tw_s <= sin_next;
        tw_exact <= exact_q[2];
        tw_rot <= quadrant_q[2];
    end

    // Only one requester at a time
    assert property (@(posedge clk) disable iff (!rst_n)
        $countones({fft_lk_valid, cpe_lk_valid, out_lk_valid, host_valid}) <= 1);

endmodule
