// Complex multiply by the conjugate of w, two pipeline stages.
// The first stage registers each real product as two 16x8 partial products, one per byte of w, which keeps the
// multiplier stage well inside the cycle. The second stage adds the partial products exactly, rounds half to even
// by 15 bits and saturates. Multiples of 90 degrees bypass the multipliers as an exact swap and saturating
// negation.
module fep_cmul (
    input  logic               clk,
    input  logic               in_valid,
    input  logic signed [15:0] z_re,
    input  logic signed [15:0] z_im,
    input  logic signed [15:0] w_re,
    input  logic signed [15:0] w_im,
    input  logic               exact,
    input  logic        [1:0]  rot,
    output logic               out_valid,
    output logic signed [32:0] full_re,
    output logic signed [32:0] full_im,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    logic               valid_q;
    logic               exact_q;
    logic signed [24:0] low_rr_q;
    logic signed [24:0] low_ii_q;
    logic signed [24:0] low_ir_q;
    logic signed [24:0] low_ri_q;
    logic signed [23:0] high_rr_q;
    logic signed [23:0] high_ii_q;
    logic signed [23:0] high_ir_q;
    logic signed [23:0] high_ri_q;
    logic signed [8:0]  w_re_low;
    logic signed [8:0]  w_im_low;
    logic signed [7:0]  w_re_high;
    logic signed [7:0]  w_im_high;
    logic signed [15:0] rot_re_q;
    logic signed [15:0] rot_im_q;

    logic signed [15:0] neg_re;
    logic signed [15:0] neg_im;
    logic signed [15:0] rot_re;
    logic signed [15:0] rot_im;

    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    logic signed [15:0] round_re;
    logic signed [15:0] round_im;

    // Rounding and saturation of a 33-bit sum to Q1.15
    function automatic logic signed [15:0] round_sat(input logic signed [32:0] value);
        logic signed [17:0] quotient;
        logic               round_up;
        logic signed [17:0] rounded;
        quotient = value[32:15];
        round_up = value[14] & ((|value[13:0]) | value[15]);
        rounded = quotient + {17'd0, round_up};
        if (rounded > 18'sd32767) begin
            round_sat = 16'sh7fff;
        end else if (rounded < -18'sd32768) begin
            round_sat = 16'sh8000;
        end else begin
            round_sat = rounded[15:0];
        end
    endfunction

    // Saturating negation
    function automatic logic signed [15:0] negate(input logic signed [15:0] value);
        if (value == 16'sh8000) begin
            negate = 16'sh7fff;
        end else begin
            negate = -value;
        end
    endfunction

    // Exact rotation by 1, -j, -1 or +j
    always_comb begin
        neg_re = negate(z_re);
        neg_im = negate(z_im);
        case (rot)
            2'd0: begin
                rot_re = z_re;
                rot_im = z_im;
            end
            2'd1: begin
                rot_re = z_im;
                rot_im = neg_re;
            end
            2'd2: begin
                rot_re = neg_re;
                rot_im = neg_im;
            end
            default: begin
                rot_re = neg_im;
                rot_im = z_re;
            end
        endcase
    end

    // Weight halves, the low one unsigned
    always_comb begin
        w_re_low = {1'b0, w_re[7:0]};
        w_im_low = {1'b0, w_im[7:0]};
        w_re_high = w_re[15:8];
        w_im_high = w_im[15:8];
    end

    // Stage 1: partial products
    always_ff @(posedge clk) begin
        valid_q <= in_valid;
        exact_q <= exact;
        low_rr_q <= z_re * w_re_low;
        low_ii_q <= z_im * w_im_low;
        low_ir_q <= z_im * w_re_low;
        low_ri_q <= z_re * w_im_low;
        high_rr_q <= z_re * w_re_high;
        high_ii_q <= z_im * w_im_high;
        high_ir_q <= z_im * w_re_high;
        high_ri_q <= z_re * w_im_high;
        rot_re_q <= rot_re;
        rot_im_q <= rot_im;
    end

    // Stage 2: sums, rounding, saturation
    always_comb begin
        sum_re = (33'(high_rr_q) <<< 8) + 33'(low_rr_q) + (33'(high_ii_q) <<< 8) + 33'(low_ii_q);
        sum_im = (33'(high_ir_q) <<< 8) + 33'(low_ir_q) - (33'(high_ri_q) <<< 8) - 33'(low_ri_q);
        round_re = round_sat(sum_re);
        round_im = round_sat(sum_im);
    end

    always_ff @(posedge clk) begin
        out_valid <= valid_q;
        full_re <= sum_re;
        full_im <= sum_im;
        if (exact_q) begin
            out_re <= rot_re_q;
            out_im <= rot_im_q;
        end else begin
            out_re <= round_re;
            out_im <= round_im;
        end
    end

endmodule
