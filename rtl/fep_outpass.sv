// Output pass: walks the carriers of a transformed half in order of k, one a cycle, and sorts each one into edge,
// scattered, listed or data by the pilot pattern and the list of the symbol's kind in the continual-pilot table (the
// continual pilots in a data symbol, the reserved carriers in a P2 symbol, none in a closing symbol). During the FFT
// the same walk runs without buffer reads to count the data cells C, which the deinterleaver needs before the first
// cell. After the CPE pass every carrier is derotated, pilots leave on the pilot port with the reference sequence
// removed, the scattered-pilot slope is summed, and data cells go to the deinterleaver.
module fep_outpass (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               fft_start,
    input  logic [34:0]        fft_desc,
    input  logic               cpe_done,
    input  logic               cpe_half,
    input  logic [34:0]        cpe_desc,
    input  logic [12:0]        phase_ec,
    input  logic [8:0]         cp_count,
    input  logic [8:0]         rc_count,
    output logic               out_busy,
    output logic               out_half,

    output logic               out_rd_valid,
    output logic [12:0]        out_rd_addr,
    input  logic [31:0]        rd_data,

    output logic               out_lk_valid,
    output logic [12:0]        out_lk_angle,
    input  logic signed [15:0] tw_c,
    input  logic signed [15:0] tw_s,
    input  logic               tw_exact,
    input  logic [1:0]         tw_rot,

    output logic               derot_valid,
    output logic signed [15:0] derot_z_re,
    output logic signed [15:0] derot_z_im,
    output logic signed [15:0] derot_w_re,
    output logic signed [15:0] derot_w_im,
    output logic               derot_exact,
    output logic [1:0]         derot_rot,
    input  logic               derot_out_valid,
    input  logic signed [15:0] derot_out_re,
    input  logic signed [15:0] derot_out_im,

    output logic               slope_valid,
    output logic signed [15:0] slope_z_re,
    output logic signed [15:0] slope_z_im,
    output logic signed [15:0] slope_w_re,
    output logic signed [15:0] slope_w_im,
    input  logic               slope_out_valid,
    input  logic signed [32:0] slope_full_re,
    input  logic signed [32:0] slope_full_im,

    output logic               slope_sum_valid,
    output logic               slope_measure,
    output logic signed [41:0] slope_sum_re,
    output logic signed [41:0] slope_sum_im,
    output logic [34:0]        slope_desc,

    output logic               cp_rd_valid,
    output logic [7:0]         cp_rd_index,
    input  logic [12:0]        cp_rd_carrier,

    output logic               pilot_valid,
    output logic signed [15:0] pilot_i,
    output logic signed [15:0] pilot_q,
    output logic [12:0]        pilot_index,

    output logic               dw_start,
    output logic [34:0]        dw_desc,
    output logic [12:0]        dw_count,
    output logic               dw_valid,
    output logic [31:0]        dw_data,
    output logic               dw_last,
    input  logic               dw_idle,
    input  logic               dw_ready
);

    // Buffer address of signed bin b (mod 8192): base-4 digit reversal, last digit radix 2 where log2(N) is odd
    function automatic logic [12:0] buffer_address(input logic [1:0] size, input logic [12:0] bin);
        case (size)
            2'd0:    buffer_address = {2'b00, bin[1:0], bin[3:2], bin[5:4], bin[7:6], bin[9:8], bin[10]};
            2'd1:    buffer_address = {1'b0, bin[1:0], bin[3:2], bin[5:4], bin[7:6], bin[9:8], bin[11:10]};
            default: buffer_address = {bin[1:0], bin[3:2], bin[5:4], bin[7:6], bin[9:8], bin[11:10], bin[12]};
        endcase
    endfunction

    // Saturating negation
    function automatic logic signed [15:0] negate(input logic signed [15:0] value);
        negate = (value == -16'sd32768) ? 16'sd32767 : -value;
    endfunction

    localparam logic [1:0] CLASS_DATA = 2'd0;
    localparam logic [1:0] CLASS_LISTED = 2'd1;
    localparam logic [1:0] CLASS_SCATTERED = 2'd2;
    localparam logic [1:0] CLASS_EDGE = 2'd3;

    typedef enum logic [2:0] {
        OUT_IDLE,
        OUT_COUNT,
        OUT_WAIT,
        OUT_WALK,
        OUT_DRAIN,
        OUT_SUM
    } out_state_t;

    out_state_t  state_q;
    logic        cpe_seen_q;
    logic [34:0] desc_q;
    logic [12:0] ec_q;
    logic [12:0] cells_q;

    // Walk position and per-symbol constants
    logic        walk_run_q;
    logic        walk_output_q;
    logic [1:0]  size_q;
    logic [12:0] last_k_q;
    logic [12:0] centre_q;
    logic [6:0]  period_q;
    logic [6:0]  target_q;
    logic [12:0] ramp_step_q;
    logic [12:0] k_q;
    logic [6:0]  phase_q;
    logic [10:0] prbs_q;
    logic [12:0] ramp_q;

    // List prefetch queue
    logic [12:0] cp_entry_q [4];
    logic [1:0]  cp_head_q;
    logic [1:0]  cp_tail_q;
    logic [2:0]  cp_fill_q;
    logic [2:0]  cp_pending_q;
    logic [3:0]  cp_shift_q;
    logic [8:0]  cp_issued_q;
    logic [8:0]  cp_popped_q;
    logic [8:0]  cp_end_q;

    logic        walk_begin;
    logic [34:0] walk_desc;
    logic        cp_issue;
    logic        cp_push;
    logic        cp_pop;
    logic        cp_known;
    logic        is_listed;
    logic        is_edge;
    logic        is_scattered;
    logic [1:0]  carrier_class;
    logic        advance;
    logic        walk_end;
    logic        pipe_empty;

    // Walk constants of a descriptor
    logic [1:0]  begin_size;
    logic [2:0]  begin_pattern;
    logic [1:0]  begin_type;
    logic [10:0] begin_symbol;
    logic [12:0] begin_timing;
    logic [4:0]  pattern_dx;
    logic [6:0]  pattern_period;
    logic [3:0]  symbol_phase;
    logic [12:0] begin_ramp;
    logic [6:0]  begin_target;
    logic [8:0]  begin_list;
    logic [8:0]  begin_end;

    // Gated clocks
    logic        clk_setup;
    logic        clk_walk;
    logic        clk_stage;
    logic        clk_dispatch;
    logic        clk_slope_sum;
    logic        clk_descriptor;

    assign walk_begin = ((state_q == OUT_IDLE) && fft_start) || ((state_q == OUT_WAIT) && cpe_seen_q && dw_idle);
    assign walk_desc = (state_q == OUT_IDLE) ? fft_desc : desc_q;

    always_comb begin
        begin_size = walk_desc[1:0];
        begin_pattern = walk_desc[7:5];
        begin_type = walk_desc[9:8];
        begin_symbol = walk_desc[20:10];
        begin_timing = walk_desc[33:21];
        case (begin_pattern)
            3'd0:    pattern_dx = 5'd3;
            3'd1:    pattern_dx = 5'd6;
            3'd2:    pattern_dx = 5'd6;
            3'd3:    pattern_dx = 5'd12;
            3'd4:    pattern_dx = 5'd12;
            3'd5:    pattern_dx = 5'd24;
            3'd6:    pattern_dx = 5'd24;
            default: pattern_dx = 5'd6;
        endcase
        case (begin_pattern)
            3'd0, 3'd1: pattern_period = 7'd12;
            3'd2, 3'd3: pattern_period = 7'd24;
            3'd4, 3'd5: pattern_period = 7'd48;
            default:    pattern_period = 7'd96;
        endcase
        case (begin_pattern)
            3'd7:                   symbol_phase = begin_symbol[3:0];
            3'd1, 3'd3, 3'd5:       symbol_phase = {3'b000, begin_symbol[0]};
            default:                symbol_phase = {2'b00, begin_symbol[1:0]};
        endcase

        begin_target = pattern_dx * symbol_phase;

        // List of the kind: table words 0 to CP_COUNT - 1 in a data symbol, the next RC_COUNT words in a P2 symbol
        case (begin_type)
            2'd0: begin
                begin_list = '0;
                begin_end = cp_count;
            end
            2'd1: begin
                begin_list = cp_count;
                begin_end = cp_count + rc_count;
            end
            default: begin
                begin_list = '0;
                begin_end = '0;
            end
        endcase

        // Ramp b*T*8192/N at k = 0, where b = -k_c and k_c*8192/N = 3408 at every size
        begin_ramp = -((begin_timing << 11) + (begin_timing << 10) + (begin_timing << 8) + (begin_timing << 6)
                       + (begin_timing << 4));
    end

    // Prefetch and class of carrier k
    always_comb begin
        cp_issue = walk_run_q && (cp_issued_q != cp_end_q) && ((cp_fill_q + cp_pending_q) < 3'd4);
        cp_push = cp_shift_q[3];
        cp_known = (cp_fill_q != '0) || (cp_popped_q == cp_end_q);
        is_listed = (cp_fill_q != '0) && (cp_entry_q[cp_head_q] == k_q);
        is_edge = (k_q == '0) || (k_q == last_k_q);
        is_scattered = (phase_q == target_q);
        if (is_edge) begin
            carrier_class = CLASS_EDGE;
        end else if (is_scattered) begin
            carrier_class = CLASS_SCATTERED;
        end else if (is_listed) begin
            carrier_class = CLASS_LISTED;
        end else begin
            carrier_class = CLASS_DATA;
        end
        advance = walk_run_q && cp_known && (!walk_output_q || dw_ready);
        cp_pop = advance && is_listed;
        walk_end = !walk_run_q && (cp_pending_q == '0);
    end

    always_ff @(posedge clk_walk or negedge rst_n) begin
        if (!rst_n) begin
            walk_run_q <= 1'b0;
            walk_output_q <= 1'b0;
            cp_fill_q <= '0;
            cp_pending_q <= '0;
            cp_shift_q <= '0;
            cp_rd_valid <= 1'b0;
        end else begin
            cp_shift_q <= {cp_shift_q[2:0], cp_issue};
            cp_rd_valid <= cp_issue;
            cp_pending_q <= cp_pending_q + 3'(cp_issue) - 3'(cp_push);
            if (walk_begin) begin
                walk_run_q <= 1'b1;
                walk_output_q <= (state_q == OUT_WAIT);
                cp_fill_q <= '0;
            end else begin
                cp_fill_q <= cp_fill_q + 3'(cp_push) - 3'(cp_pop);
                if (advance && (k_q == last_k_q)) begin
                    walk_run_q <= 1'b0;
                end
            end
        end
    end

    // Walk constants
    always_ff @(posedge clk_setup) begin
        if (walk_begin) begin
            size_q <= begin_size;
            case (begin_size)
                2'd0: begin
                    last_k_q <= 13'd1704;
                    centre_q <= 13'd852;
                end
                2'd1: begin
                    last_k_q <= 13'd3408;
                    centre_q <= 13'd1704;
                end
                default: begin
                    last_k_q <= 13'd6816;
                    centre_q <= 13'd3408;
                end
            endcase
            case (begin_type)
                2'd1: begin
                    period_q <= 7'd3;
                    target_q <= '0;
                end
                2'd2: begin
                    period_q <= 7'(pattern_dx);
                    target_q <= '0;
                end
                default: begin
                    period_q <= pattern_period;
                    target_q <= begin_target;
                end
            endcase
            ramp_step_q <= begin_timing << (2'd2 - begin_size);
            cp_end_q <= begin_end;
        end
    end

    // Walk position and list queue
    always_ff @(posedge clk_walk) begin
        if (walk_begin) begin
            ramp_q <= begin_ramp;
            k_q <= '0;
            phase_q <= '0;
            prbs_q <= '1;
            cp_head_q <= '0;
            cp_tail_q <= '0;
            cp_issued_q <= begin_list;
            cp_popped_q <= begin_list;
        end else begin
            if (advance) begin
                k_q <= k_q + 13'd1;
                phase_q <= (phase_q == period_q - 7'd1) ? 7'd0 : phase_q + 7'd1;
                prbs_q <= {prbs_q[9:0], prbs_q[8] ^ prbs_q[10]};
                ramp_q <= ramp_q + ramp_step_q;
            end
            if (cp_issue) begin
                cp_issued_q <= cp_issued_q + 9'd1;
            end
            if (cp_push) begin
                cp_entry_q[cp_tail_q] <= cp_rd_carrier;
                cp_tail_q <= cp_tail_q + 2'd1;
            end
            if (cp_pop) begin
                cp_head_q <= cp_head_q + 2'd1;
                cp_popped_q <= cp_popped_q + 9'd1;
            end
        end
        cp_rd_index <= cp_issued_q[7:0];
    end

    // Walk stage: twiddle lookup of carrier k, then its buffer read one cycle later so that both arrive together
    logic        walk_valid_q;
    logic [1:0]  walk_class_q;
    logic [12:0] walk_k_q;
    logic        walk_reference_q;
    logic [12:0] bin;

    assign bin = walk_k_q - centre_q;

    always_ff @(posedge clk_walk or negedge rst_n) begin
        if (!rst_n) begin
            walk_valid_q <= 1'b0;
        end else begin
            walk_valid_q <= advance && walk_output_q && (carrier_class != CLASS_LISTED);
        end
    end

    always_ff @(posedge clk_walk) begin
        if (advance) begin
            walk_class_q <= carrier_class;
            walk_k_q <= k_q;
            walk_reference_q <= prbs_q[10];
            out_lk_angle <= ec_q + ramp_q;
        end
        if (walk_valid_q) begin
            out_rd_addr <= buffer_address(size_q, bin);
        end
    end

    assign out_lk_valid = walk_valid_q;

    // Carrier pipeline: stage j holds the carrier looked up j cycles ago
    logic [7:1]  stage_valid_q;
    logic [1:0]  stage_class_q [1:7];
    logic [12:0] stage_k_q [1:7];
    logic [7:1]  stage_reference_q;

    always_ff @(posedge clk_stage or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[6:1], walk_valid_q};
        end
    end

    always_ff @(posedge clk_stage) begin
        stage_class_q[1] <= walk_class_q;
        stage_k_q[1] <= walk_k_q;
        stage_reference_q[1] <= walk_reference_q;
        for (int j = 2; j <= 7; j++) begin
            stage_class_q[j] <= stage_class_q[j - 1];
            stage_k_q[j] <= stage_k_q[j - 1];
        end
        stage_reference_q[7:2] <= stage_reference_q[6:1];
    end

    assign out_rd_valid = stage_valid_q[1];

    // Derotation on the pilot unit's multiplier
    assign derot_valid = stage_valid_q[4];
    assign derot_z_re = rd_data[15:0];
    assign derot_z_im = rd_data[31:16];
    assign derot_w_re = tw_c;
    assign derot_w_im = tw_s;
    assign derot_exact = tw_exact;
    assign derot_rot = tw_rot;

    // Dispatch of the derotated carrier
    logic               dispatch;
    logic [1:0]         dispatch_class;
    logic signed [15:0] reference_re;
    logic signed [15:0] reference_im;
    logic [12:0]        cell_q;
    logic               measure_q;
    logic               slope_have_q;
    logic [1:0]         slope_delay_q;

    always_comb begin
        dispatch = stage_valid_q[7];
        dispatch_class = stage_class_q[7];
        reference_re = stage_reference_q[7] ? negate(derot_out_re) : derot_out_re;
        reference_im = stage_reference_q[7] ? negate(derot_out_im) : derot_out_im;
    end

    always_ff @(posedge clk_dispatch or negedge rst_n) begin
        if (!rst_n) begin
            pilot_valid <= 1'b0;
            pilot_i <= '0;
            pilot_q <= '0;
            pilot_index <= '0;
            dw_valid <= 1'b0;
            dw_last <= 1'b0;
            slope_valid <= 1'b0;
            slope_delay_q <= '0;
            slope_have_q <= 1'b0;
        end else begin
            pilot_valid <= dispatch && dispatch_class[1];
            if (dispatch && dispatch_class[1]) begin
                pilot_i <= reference_re;
                pilot_q <= reference_im;
                pilot_index <= stage_k_q[7];
            end
            dw_valid <= dispatch && (dispatch_class == CLASS_DATA);
            dw_last <= dispatch && (dispatch_class == CLASS_DATA) && (cell_q == cells_q - 13'd1);
            slope_valid <= dispatch && (dispatch_class == CLASS_SCATTERED) && measure_q && slope_have_q;
            slope_delay_q <= {slope_delay_q[0], slope_valid};
            if (walk_begin) begin
                slope_have_q <= 1'b0;
            end else if (dispatch && (dispatch_class == CLASS_SCATTERED) && measure_q) begin
                slope_have_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_dispatch) begin
        if (walk_begin) begin
            cell_q <= '0;
        end else begin
            if (dispatch && (dispatch_class == CLASS_DATA)) begin
                cell_q <= cell_q + 13'd1;
                dw_data <= {derot_out_im, derot_out_re};
            end
        end

        // Neighbouring scattered pilots g(n) and g(n-1)
        if (dispatch && (dispatch_class == CLASS_SCATTERED)) begin
            slope_z_re <= reference_re;
            slope_z_im <= reference_im;
            slope_w_re <= slope_z_re;
            slope_w_im <= slope_z_im;
        end
    end

    // Slope sums
    always_ff @(posedge clk_slope_sum) begin
        if (walk_begin) begin
            slope_sum_re <= '0;
            slope_sum_im <= '0;
        end else begin
            if (slope_delay_q[1]) begin
                slope_sum_re <= slope_sum_re + 42'(slope_full_re);
                slope_sum_im <= slope_sum_im + 42'(slope_full_im);
            end
        end
    end

    // Symbol sequence: count walk during the FFT, then the output walk once the CPE pass and the deinterleaver allow
    assign pipe_empty = !walk_valid_q && (stage_valid_q == '0) && !slope_valid && (slope_delay_q == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= OUT_IDLE;
            cpe_seen_q <= 1'b0;
            cells_q <= '0;
            dw_start <= 1'b0;
            slope_sum_valid <= 1'b0;
            measure_q <= 1'b0;
        end else begin
            dw_start <= 1'b0;
            slope_sum_valid <= 1'b0;
            if (cpe_done) begin
                cpe_seen_q <= 1'b1;
            end
            case (state_q)
                OUT_IDLE: begin
                    if (fft_start) begin
                        cells_q <= '0;
                        state_q <= OUT_COUNT;
                    end
                end

                OUT_COUNT: begin
                    if (advance && (carrier_class == CLASS_DATA)) begin
                        cells_q <= cells_q + 13'd1;
                    end
                    if (walk_end) begin
                        state_q <= OUT_WAIT;
                    end
                end

                OUT_WAIT: begin
                    if (walk_begin) begin
                        cpe_seen_q <= 1'b0;
                        dw_start <= 1'b1;
                        measure_q <= (desc_q[9:8] == 2'd0);
                        state_q <= OUT_WALK;
                    end
                end

                OUT_WALK: begin
                    if (walk_end) begin
                        state_q <= OUT_DRAIN;
                    end
                end

                OUT_DRAIN: begin
                    if (pipe_empty) begin
                        slope_sum_valid <= 1'b1;
                        state_q <= OUT_SUM;
                    end
                end

                default: begin
                    state_q <= OUT_IDLE;
                end
            endcase
        end
    end

    // Descriptor and phase of the CPE pass
    always_ff @(posedge clk_descriptor or negedge rst_n) begin
        if (!rst_n) begin
            out_half <= 1'b0;
            ec_q <= '0;
            desc_q <= '0;
        end else begin
            if (cpe_done) begin
                out_half <= cpe_half;
                desc_q <= cpe_desc;
                ec_q <= phase_ec;
            end
        end
    end

    assign out_busy = (state_q != OUT_IDLE);

    // Clock gates
    logic setup_enable;
    logic walk_enable;
    logic stage_enable;
    logic dispatch_enable;
    logic slope_sum_enable;
    logic descriptor_enable;

    assign setup_enable = walk_begin;
    assign walk_enable = walk_begin || walk_run_q || walk_valid_q || (cp_shift_q != '0);
    assign stage_enable = walk_valid_q || (stage_valid_q != '0);
    assign dispatch_enable = walk_begin || dispatch || pilot_valid || dw_valid || dw_last || slope_valid
                             || (slope_delay_q != '0);
    assign slope_sum_enable = walk_begin || slope_delay_q[1];
    assign descriptor_enable = cpe_done;

    fep_clock_gate u_cg_setup (
        .clk       (clk),
        .enable    (setup_enable),
        .scan_en   (scan_en),
        .gclk      (clk_setup)
    );

    fep_clock_gate u_cg_walk (
        .clk       (clk),
        .enable    (walk_enable),
        .scan_en   (scan_en),
        .gclk      (clk_walk)
    );

    fep_clock_gate u_cg_stage (
        .clk       (clk),
        .enable    (stage_enable),
        .scan_en   (scan_en),
        .gclk      (clk_stage)
    );

    fep_clock_gate u_cg_dispatch (
        .clk       (clk),
        .enable    (dispatch_enable),
        .scan_en   (scan_en),
        .gclk      (clk_dispatch)
    );

    fep_clock_gate u_cg_slope_sum (
        .clk       (clk),
        .enable    (slope_sum_enable),
        .scan_en   (scan_en),
        .gclk      (clk_slope_sum)
    );

    fep_clock_gate u_cg_descriptor (
        .clk       (clk),
        .enable    (descriptor_enable),
        .scan_en   (scan_en),
        .gclk      (clk_descriptor)
    );

    // The descriptor and the cell count hold from the CPE pass and the count walk until the next symbol's
    assign dw_desc = desc_q;
    assign dw_count = cells_q;
    assign slope_desc = desc_q;
    assign slope_measure = measure_q;

    // Unit boundary checks
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!fft_start || (state_q == OUT_IDLE));
            assert (!cpe_done || !cpe_seen_q);
            assert ((state_q != OUT_SUM) || (cell_q == cells_q));
            assert (!dispatch || derot_out_valid);
            assert (!slope_delay_q[1] || slope_out_valid);
        end
    end

endmodule
