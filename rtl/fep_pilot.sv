// Pilot tracking: the common phase error pass after the FFT of each data symbol, the phase loop and the timing loop.
// The CPE pass handles one continual pilot every three cycles: it reads the carrier index from the pilot table, reads
// the carrier from the buffer, removes the ramp of the window moves, correlates it against the stored pilot of the
// last data symbol and writes it back in its place. The phase loop then adds the folded correlation angle times the
// gain to the phase, and at the end of each output pass the timing loop turns the scattered-pilot slope into a move.
// P2 and closing symbols have no continual pilots, so they skip the pass and leave the phase unchanged.
module fep_pilot (
    input  logic               clk,
    input  logic               mem_clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               cpe_start,
    input  logic               cpe_start_half,
    input  logic [34:0]        cpe_start_desc,
    output logic               cpe_busy,
    output logic               cpe_done,
    output logic               cpe_half,
    output logic [34:0]        cpe_desc,
    output logic [12:0]        phase_ec,

    output logic               cpe_rd_valid,
    output logic [12:0]        cpe_rd_addr,
    input  logic [31:0]        rd_data,

    output logic               cpe_lk_valid,
    output logic [12:0]        cpe_lk_angle,
    input  logic signed [15:0] tw_c,
    input  logic signed [15:0] tw_s,
    input  logic               tw_exact,
    input  logic [1:0]         tw_rot,

    input  logic [8:0]         cp_count,
    input  logic [4:0]         cpe_gain,
    input  logic [3:0]         timing_gain,

    input  logic               cp_rd_valid,
    input  logic [7:0]         cp_rd_index,
    output logic [12:0]        cp_rd_carrier,

    input  logic               derot_valid,
    input  logic signed [15:0] derot_z_re,
    input  logic signed [15:0] derot_z_im,
    input  logic signed [15:0] derot_w_re,
    input  logic signed [15:0] derot_w_im,
    input  logic               derot_exact,
    input  logic [1:0]         derot_rot,
    output logic               derot_out_valid,
    output logic signed [15:0] derot_out_re,
    output logic signed [15:0] derot_out_im,

    input  logic               slope_sum_valid,
    input  logic               slope_measure,
    input  logic signed [41:0] slope_sum_re,
    input  logic signed [41:0] slope_sum_im,
    input  logic [34:0]        slope_desc,

    output logic               move_valid,
    output logic signed [2:0]  move_d,
    output logic [10:0]        move_l,
    output logic               sym_done,
    output logic               done_half,
    output logic [16:0]        phase_reg,
    output logic               loop_busy,

    input  logic               host_valid,
    input  logic               host_write,
    input  logic [7:0]         host_addr,
    input  logic [12:0]        host_wdata,
    output logic [12:0]        host_rdata,

    input  logic               bist_en,
    input  logic               bist_men,
    input  logic               bist_wen,
    input  logic               bist_ren,
    input  logic [7:0]         bist_addr,
    input  logic [47:0]        bist_din,
    input  logic [47:0]        bist_bm,
    output logic [47:0]        bist_rdata
);

    // Buffer address of signed bin b (mod 8192): base-4 digit reversal, last digit radix 2 where log2(N) is odd
    function automatic logic [12:0] buffer_address(input logic [1:0] size, input logic [12:0] bin);
        case (size)
            2'd0:    buffer_address = {2'b00, bin[1:0], bin[3:2], bin[5:4], bin[7:6], bin[9:8], bin[10]};
            2'd1:    buffer_address = {1'b0, bin[1:0], bin[3:2], bin[5:4], bin[7:6], bin[9:8], bin[11:10]};
            default: buffer_address = {bin[1:0], bin[3:2], bin[5:4], bin[7:6], bin[9:8], bin[11:10], bin[12]};
        endcase
    endfunction

    // Centre carrier
    function automatic logic [12:0] centre(input logic [1:0] size);
        case (size)
            2'd0:    centre = 13'd852;
            2'd1:    centre = 13'd1704;
            default: centre = 13'd3408;
        endcase
    endfunction

    // Slope scale M = rhe(2048 * N / (Dx * Dy))
    function automatic logic [20:0] slope_scale(input logic [1:0] size, input logic [1:0] spacing);
        logic signed [3:0] octave;
        octave = 4'(size) - 4'(spacing);
        case (octave)
            4'sd2:   slope_scale = 21'd1398101;
            4'sd1:   slope_scale = 21'd699051;
            4'sd0:   slope_scale = 21'd349525;
            -4'sd1:  slope_scale = 21'd174763;
            -4'sd2:  slope_scale = 21'd87381;
            default: slope_scale = 21'd43691;
        endcase
    endfunction

    // Pilot table port and macro. They run on the free-running clock because the host loads the table while the
    // pilot clock is gated off.
    logic        table_men_q;
    logic        table_wen_q;
    logic        table_ren_q;
    logic [7:0]  table_addr_q;
    logic [31:0] table_pilot_q;
    logic [12:0] table_carrier_q;
    logic        table_mask_pilot_q;
    logic        table_mask_carrier_q;
    logic [47:0] table_rdata;

    logic        request_valid_q;
    logic        request_write_q;
    logic [7:0]  request_addr_q;
    logic [31:0] request_data_q;

    always_ff @(posedge mem_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_men_q <= 1'b0;
            table_wen_q <= 1'b0;
            table_ren_q <= 1'b0;
            table_mask_pilot_q <= 1'b0;
            table_mask_carrier_q <= 1'b0;
        end else begin
            table_men_q <= host_valid | cp_rd_valid | request_valid_q;
            table_mask_carrier_q <= host_valid & host_write;
            table_mask_pilot_q <= !host_valid & !cp_rd_valid & request_valid_q & request_write_q;
            if (host_valid) begin
                table_wen_q <= host_write;
                table_ren_q <= !host_write;
            end else if (cp_rd_valid) begin
                table_wen_q <= 1'b0;
                table_ren_q <= 1'b1;
            end else begin
                table_wen_q <= request_valid_q & request_write_q;
                table_ren_q <= request_valid_q & !request_write_q;
            end
        end
    end

    always_ff @(posedge mem_clk) begin
        if (host_valid) begin
            table_addr_q <= host_addr;
        end else if (cp_rd_valid) begin
            table_addr_q <= cp_rd_index;
        end else begin
            table_addr_q <= request_addr_q;
        end
        table_carrier_q <= host_wdata;
        table_pilot_q <= request_data_q;
    end

    fep_sram_256x48 u_cpilot (
        .clk       (mem_clk),
        .scan_en   (scan_en),
        .men       (table_men_q),
        .wen       (table_wen_q),
        .ren       (table_ren_q),
        .addr      (table_addr_q),
        .din       ({table_pilot_q, 3'b000, table_carrier_q}),
        .bm        ({{32{table_mask_pilot_q}}, 3'b000, {13{table_mask_carrier_q}}}),
        .rdata     (table_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    assign host_rdata = table_rdata[12:0];
    assign cp_rd_carrier = table_rdata[12:0];
    assign bist_rdata = table_rdata;

    // CPE pass control
    typedef enum logic [2:0] {
        CPE_IDLE,
        CPE_RUN,
        CPE_ANGLE,
        CPE_WAIT,
        CPE_UPDATE,
        CPE_FINISH
    } cpe_state_t;

    cpe_state_t         cpe_state_q;
    logic [1:0]         slot_q;
    logic [8:0]         issue_q;
    logic [7:0]         second_q;
    logic [7:0]         write_q;
    logic [17:0]        mark_q;
    logic signed [41:0] corr_re_q;
    logic signed [41:0] corr_im_q;
    logic signed [11:0] increment_q;
    logic [16:0]        phase_q;
    logic               stored_current_q;

    logic               issue;
    logic               correlate;
    logic [1:0]         size;
    logic [12:0]        timing;

    logic               cordic_start;
    logic               cordic_busy;
    logic               cordic_done;
    logic signed [12:0] cordic_angle;
    logic               cordic_owner_q;
    logic               cpe_wants_cordic;

    logic signed [12:0] folded;
    logic signed [17:0] phase_step;
    logic [16:0]        phase_next;
    logic [16:0]        phase_rounded;

    assign size = cpe_desc[1:0];
    assign timing = cpe_desc[33:21];
    assign issue = (cpe_state_q == CPE_RUN) && (slot_q == 2'd0) && (issue_q != cp_count);

    // The stored pilots belong to the symbol just before only if no P2, closing or restart window came between
    assign correlate = stored_current_q && !cpe_desc[34];

    // Angle folded modulo 180 degrees, phase update
    always_comb begin
        if (cordic_angle >= 13'sd2048) begin
            folded = cordic_angle - 13'sd4096;
        end else if (cordic_angle < -13'sd2048) begin
            folded = cordic_angle + 13'sd4096;
        end else begin
            folded = cordic_angle;
        end
        phase_step = increment_q * $signed({1'b0, cpe_gain});
        phase_next = phase_q + phase_step[16:0];
        phase_rounded = phase_next + 17'd8;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cpe_state_q <= CPE_IDLE;
            cpe_done <= 1'b0;
            cpe_half <= 1'b0;
            cpe_desc <= '0;
            phase_ec <= '0;
            phase_q <= '0;
            slot_q <= '0;
            issue_q <= '0;
            mark_q <= '0;
            increment_q <= '0;
            stored_current_q <= 1'b0;
        end else begin
            cpe_done <= 1'b0;
            mark_q <= {mark_q[16:0], issue};
            case (cpe_state_q)
                CPE_IDLE: begin
                    if (cpe_start) begin
                        cpe_half <= cpe_start_half;
                        cpe_desc <= cpe_start_desc;
                        slot_q <= '0;
                        issue_q <= '0;
                        increment_q <= '0;
                        if (cpe_start_desc[9:8] == 2'd0) begin
                            cpe_state_q <= CPE_RUN;
                        end else begin
                            cpe_state_q <= CPE_UPDATE;
                        end
                    end
                end

                CPE_RUN: begin
                    slot_q <= (slot_q == 2'd2) ? 2'd0 : slot_q + 2'd1;
                    if (issue) begin
                        issue_q <= issue_q + 9'd1;
                    end
                    if (!issue && (issue_q == cp_count) && (mark_q == '0)) begin
                        cpe_state_q <= CPE_ANGLE;
                    end
                end

                CPE_ANGLE: begin
                    if (!correlate) begin
                        cpe_state_q <= CPE_UPDATE;
                    end else if (!cordic_busy) begin
                        cpe_state_q <= CPE_WAIT;
                    end
                end

                CPE_WAIT: begin
                    if (cordic_done && !cordic_owner_q) begin
                        increment_q <= folded[11:0];
                        cpe_state_q <= CPE_UPDATE;
                    end
                end

                CPE_UPDATE: begin
                    phase_q <= phase_next;
                    phase_ec <= phase_rounded[16:4];
                    stored_current_q <= (cpe_desc[9:8] == 2'd0);
                    cpe_done <= 1'b1;
                    cpe_state_q <= CPE_FINISH;
                end

                default: begin
                    cpe_state_q <= CPE_IDLE;
                end
            endcase
        end
    end

    assign cpe_busy = (cpe_state_q != CPE_IDLE);
    assign phase_reg = phase_q;
    assign cpe_wants_cordic = (cpe_state_q == CPE_ANGLE) && correlate;

    // CPE pipeline: mark_q[j] is set j cycles after the index read of an entry reached the table port. Entries start
    // every third cycle, so the index read, pilot read and pilot write of three different entries fall in different
    // cycles of the table port, and the ramp product and correlation in different cycles of the multiplier.
    logic [12:0]        carrier_q;
    logic [12:0]        bin_q;
    logic signed [15:0] ramped_re_q;
    logic signed [15:0] ramped_im_q;
    logic [12:0]        ramp_product;

    logic               mul_valid;
    logic signed [15:0] mul_z_re;
    logic signed [15:0] mul_z_im;
    logic signed [15:0] mul_w_re;
    logic signed [15:0] mul_w_im;
    logic               mul_exact;
    logic [1:0]         mul_rot;
    logic               mul_out_valid;
    logic signed [32:0] mul_full_re;
    logic signed [32:0] mul_full_im;
    logic signed [15:0] mul_out_re;
    logic signed [15:0] mul_out_im;

    assign ramp_product = bin_q * timing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid_q <= 1'b0;
            request_write_q <= 1'b0;
            cpe_rd_valid <= 1'b0;
            cpe_lk_valid <= 1'b0;
        end else begin
            request_valid_q <= issue | mark_q[10] | mark_q[15];
            request_write_q <= mark_q[15];
            cpe_lk_valid <= mark_q[5];
            cpe_rd_valid <= mark_q[6];
        end
    end

    always_ff @(posedge clk) begin
        // Table requests: index read, pilot read, pilot write
        if (issue) begin
            request_addr_q <= issue_q[7:0];
        end else if (mark_q[10]) begin
            request_addr_q <= second_q;
        end else if (mark_q[15]) begin
            request_addr_q <= write_q;
        end
        if (cpe_state_q == CPE_IDLE) begin
            second_q <= '0;
            write_q <= '0;
        end
        if (mark_q[10]) begin
            second_q <= second_q + 8'd1;
        end
        if (mark_q[13]) begin
            ramped_re_q <= mul_out_re;
            ramped_im_q <= mul_out_im;
        end
        if (mark_q[15]) begin
            write_q <= write_q + 8'd1;
            request_data_q <= {ramped_im_q, ramped_re_q};
        end

        // Carrier address and ramp angle
        if (mark_q[3]) begin
            carrier_q <= table_rdata[12:0];
        end
        if (mark_q[4]) begin
            bin_q <= carrier_q - centre(size);
        end
        // The lookup leads the buffer read by one cycle, so that sample and twiddle arrive together
        if (mark_q[5]) begin
            cpe_lk_angle <= ramp_product << (2'd2 - size);
        end
        if (mark_q[6]) begin
            cpe_rd_addr <= buffer_address(size, bin_q);
        end

        // Correlation conj(p) * u
        if (cpe_state_q == CPE_IDLE) begin
            corr_re_q <= '0;
            corr_im_q <= '0;
        end else if (mark_q[17]) begin
            corr_re_q <= corr_re_q + 42'(mul_full_re);
            corr_im_q <= corr_im_q + 42'(mul_full_im);
        end
    end

    // Shared multiplier: ramp product, correlation, and the output pass's derotation
    always_comb begin
        if (mark_q[10]) begin
            mul_valid = 1'b1;
            mul_z_re = rd_data[15:0];
            mul_z_im = rd_data[31:16];
            mul_w_re = tw_c;
            mul_w_im = tw_s;
            mul_exact = tw_exact;
            mul_rot = tw_rot;
        end else if (mark_q[14]) begin
            mul_valid = 1'b1;
            mul_z_re = ramped_re_q;
            mul_z_im = ramped_im_q;
            mul_w_re = table_rdata[31:16];
            mul_w_im = table_rdata[47:32];
            mul_exact = 1'b0;
            mul_rot = 2'd0;
        end else begin
            mul_valid = derot_valid;
            mul_z_re = derot_z_re;
            mul_z_im = derot_z_im;
            mul_w_re = derot_w_re;
            mul_w_im = derot_w_im;
            mul_exact = derot_exact;
            mul_rot = derot_rot;
        end
    end

    // Multiplier input register: the selection must not lengthen the multiplier's first stage
    logic               mul_valid_q;
    logic signed [15:0] mul_z_re_q;
    logic signed [15:0] mul_z_im_q;
    logic signed [15:0] mul_w_re_q;
    logic signed [15:0] mul_w_im_q;
    logic               mul_exact_q;
    logic [1:0]         mul_rot_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_valid_q <= 1'b0;
        end else begin
            mul_valid_q <= mul_valid;
        end
    end

    always_ff @(posedge clk) begin
        mul_z_re_q <= mul_z_re;
        mul_z_im_q <= mul_z_im;
        mul_w_re_q <= mul_w_re;
        mul_w_im_q <= mul_w_im;
        mul_exact_q <= mul_exact;
        mul_rot_q <= mul_rot;
    end

    fep_cmul u_cmul (
        .clk       (clk),
        .in_valid  (mul_valid_q),
        .z_re      (mul_z_re_q),
        .z_im      (mul_z_im_q),
        .w_re      (mul_w_re_q),
        .w_im      (mul_w_im_q),
        .exact     (mul_exact_q),
        .rot       (mul_rot_q),
        .out_valid (mul_out_valid),
        .full_re   (mul_full_re),
        .full_im   (mul_full_im),
        .out_re    (mul_out_re),
        .out_im    (mul_out_im)
    );

    assign derot_out_valid = mul_out_valid & !cpe_busy;
    assign derot_out_re = mul_out_re;
    assign derot_out_im = mul_out_im;

    // Timing loop
    typedef enum logic [2:0] {
        LOOP_IDLE,
        LOOP_ANGLE,
        LOOP_WAIT,
        LOOP_MULTIPLY,
        LOOP_SCALE,
        LOOP_ACCUMULATE,
        LOOP_MOVE,
        LOOP_FINISH
    } loop_state_t;

    loop_state_t        loop_state_q;
    logic signed [41:0] slope_re_q;
    logic signed [41:0] slope_im_q;
    logic               measure_q;
    logic               restart_q;
    logic [1:0]         loop_size_q;
    logic [1:0]         loop_spacing_q;
    logic [2:0]         loop_gi_q;
    logic [12:0]        loop_timing_q;
    logic               out_half_q;
    logic               negative_q;
    logic [12:0]        multiplier_q;
    logic [33:0]        multiplicand_q;
    logic [33:0]        product_q;
    logic [3:0]         count_q;
    logic signed [19:0] error_q;
    logic [12:0]        guard_angle;
    logic [12:0]        target_slope;
    logic signed [19:0] acc_q;

    logic [2:0]         window_shift;
    logic [12:0]        window_slope;
    logic signed [12:0] measured;
    logic signed [13:0] negated;
    logic signed [34:0] signed_product;
    logic signed [23:0] weighted;
    logic signed [20:0] acc_sum;
    logic signed [19:0] acc_clipped;
    logic signed [20:0] acc_rounded;
    logic signed [12:0] move_raw;
    logic signed [2:0]  move_clipped;
    logic signed [19:0] move_scaled;

    // Target of the loop: the window Ng/2 into the guard interval. The slope tells the offset only modulo N/(Dx*Dy)
    // samples, so we add the target's own slope 4096*Dx*Dy*Ng/N before the angle wraps, which centres the range on
    // the target. The table holds it for Dx*Dy = 12 and the shift scales it to the pattern.
    always_comb begin
        case (loop_gi_q)
            3'd0: guard_angle = 13'd384;
            3'd1: guard_angle = 13'd1536;
            3'd2: guard_angle = 13'd3072;
            3'd3: guard_angle = 13'd3648;
            3'd4: guard_angle = 13'd6144;
            3'd5: guard_angle = 13'd7296;
            default: guard_angle = 13'd4096;
        endcase
        target_slope = guard_angle << loop_spacing_q;
    end

    // The pilots leave with the ramp b*T removed, so the ramp's own slope Dx*Dy*T*8192/N is added back to measure
    // the window as it was captured
    always_comb begin
        window_shift = 3'(loop_spacing_q) + 3'd2 - 3'(loop_size_q);
        window_slope = ((loop_timing_q << 3) + (loop_timing_q << 2)) << window_shift;
        measured = cordic_angle + $signed(window_slope) + $signed(target_slope);
        negated = -14'(measured);
        signed_product = negative_q ? -35'(product_q) : 35'(product_q);
        weighted = error_q * $signed({1'b0, timing_gain});
        acc_sum = (restart_q ? 21'sd0 : 21'(acc_q)) + 21'(weighted >>> 4);
        if (acc_sum > 21'sd524287) begin
            acc_clipped = 20'sd524287;
        end else if (acc_sum < -21'sd524288) begin
            acc_clipped = -20'sd524288;
        end else begin
            acc_clipped = acc_sum[19:0];
        end
        acc_rounded = 21'(acc_q) + 21'sd128;
        move_raw = 13'(acc_rounded >>> 8);
        if (move_raw > 13'sd2) begin
            move_clipped = 3'sd2;
        end else if (move_raw < -13'sd2) begin
            move_clipped = -3'sd2;
        end else begin
            move_clipped = move_raw[2:0];
        end
        move_scaled = 20'(move_clipped) <<< 8;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_state_q <= LOOP_IDLE;
            out_half_q <= 1'b0;
            acc_q <= '0;
            move_valid <= 1'b0;
            move_d <= '0;
            move_l <= '0;
            sym_done <= 1'b0;
            done_half <= 1'b0;
            cordic_owner_q <= 1'b0;
        end else begin
            move_valid <= 1'b0;
            sym_done <= 1'b0;
            if (cpe_done) begin
                out_half_q <= cpe_half;
            end
            if (cordic_start) begin
                cordic_owner_q <= !cpe_wants_cordic;
            end
            case (loop_state_q)
                LOOP_IDLE: begin
                    if (slope_sum_valid) begin
                        done_half <= out_half_q;
                        move_l <= slope_desc[20:10];
                        if (slope_measure) begin
                            loop_state_q <= LOOP_ANGLE;
                        end else begin
                            loop_state_q <= LOOP_MOVE;
                        end
                    end
                end

                LOOP_ANGLE: begin
                    if (!cordic_busy && !cpe_wants_cordic) begin
                        loop_state_q <= LOOP_WAIT;
                    end
                end

                LOOP_WAIT: begin
                    if (cordic_done && cordic_owner_q) begin
                        loop_state_q <= LOOP_MULTIPLY;
                    end
                end

                LOOP_MULTIPLY: begin
                    if (count_q == 4'd12) begin
                        loop_state_q <= LOOP_SCALE;
                    end
                end

                LOOP_SCALE: begin
                    loop_state_q <= LOOP_ACCUMULATE;
                end

                LOOP_ACCUMULATE: begin
                    acc_q <= acc_clipped;
                    loop_state_q <= LOOP_MOVE;
                end

                LOOP_MOVE: begin
                    // P2 and closing symbols give no move; a restart clears the accumulator
                    if (measure_q) begin
                        move_d <= move_clipped;
                        acc_q <= acc_q - move_scaled;
                    end else begin
                        move_d <= '0;
                        if (restart_q) begin
                            acc_q <= '0;
                        end
                    end
                    move_valid <= 1'b1;
                    sym_done <= 1'b1;
                    loop_state_q <= LOOP_FINISH;
                end

                default: begin
                    loop_state_q <= LOOP_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (loop_state_q == LOOP_IDLE && slope_sum_valid) begin
            slope_re_q <= slope_sum_re;
            slope_im_q <= slope_sum_im;
            measure_q <= slope_measure;
            restart_q <= slope_desc[34];
            loop_size_q <= slope_desc[1:0];
            loop_spacing_q <= slope_desc[7:6];
            loop_gi_q <= slope_desc[4:2];
            loop_timing_q <= slope_desc[33:21];
        end

        // Serial product |a| * M
        if (loop_state_q == LOOP_WAIT) begin
            negative_q <= negated[13];
            multiplier_q <= negated[13] ? 13'(-negated) : 13'(negated);
            multiplicand_q <= 34'(slope_scale(loop_size_q, loop_spacing_q));
            product_q <= '0;
            count_q <= '0;
        end
        if (loop_state_q == LOOP_MULTIPLY) begin
            if (multiplier_q[0]) begin
                product_q <= product_q + multiplicand_q;
            end
            multiplier_q <= multiplier_q >> 1;
            multiplicand_q <= multiplicand_q << 1;
            count_q <= count_q + 4'd1;
        end
        if (loop_state_q == LOOP_SCALE) begin
            error_q <= 20'(signed_product >>> 16);
        end
    end

    assign loop_busy = (loop_state_q != LOOP_IDLE);

    // CORDIC shared by the phase and timing loops
    always_comb begin
        cordic_start = 1'b0;
        if (cpe_wants_cordic && !cordic_busy) begin
            cordic_start = 1'b1;
        end else if ((loop_state_q == LOOP_ANGLE) && !cordic_busy) begin
            cordic_start = 1'b1;
        end
    end

    fep_cordic u_cordic (
        .clk   (clk),
        .rst_n (rst_n),
        .start (cordic_start),
        .x_in  (cpe_wants_cordic ? corr_re_q : slope_re_q),
        .y_in  (cpe_wants_cordic ? corr_im_q : slope_im_q),
        .busy  (cordic_busy),
        .done  (cordic_done),
        .angle (cordic_angle)
    );

    // Unit boundary checks
    always_ff @(posedge mem_clk) begin
        if (rst_n) begin
            assert (!(host_valid && cp_rd_valid));
            assert (!(cp_rd_valid && request_valid_q));
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(cpe_start && cpe_busy));
            assert (!(derot_valid && cpe_busy));
            assert (!(slope_sum_valid && loop_busy));
        end
    end

endmodule
