// Radix-4 butterfly with the stage shift, or two radix-2 butterflies.
// The first stage registers the sums and differences of the operand pairs (a0, a2) and (a1, a3). For
// radix 4 the second stage combines them, rounds half to even by one bit and saturates into the output
// registers, and the shift input then moves the second output pair into the first for the multipliers'
// second cycle. For radix 2 the saturated first-stage sums leave at once and the output registers hold.
module fep_butterfly (
    input  logic               clk,
    input  logic               radix2,
    input  logic               shift,
    input  logic signed [15:0] a0_re,
    input  logic signed [15:0] a0_im,
    input  logic signed [15:0] a1_re,
    input  logic signed [15:0] a1_im,
    input  logic signed [15:0] a2_re,
    input  logic signed [15:0] a2_im,
    input  logic signed [15:0] a3_re,
    input  logic signed [15:0] a3_im,
    output logic signed [15:0] z0_re,
    output logic signed [15:0] z0_im,
    output logic signed [15:0] z1_re,
    output logic signed [15:0] z1_im,
    output logic signed [15:0] z2_re,
    output logic signed [15:0] z2_im,
    output logic signed [15:0] z3_re,
    output logic signed [15:0] z3_im,
    output logic signed [15:0] pair0_re,
    output logic signed [15:0] pair0_im,
    output logic signed [15:0] pair1_re,
    output logic signed [15:0] pair1_im,
    output logic signed [15:0] pair2_re,
    output logic signed [15:0] pair2_im,
    output logic signed [15:0] pair3_re,
    output logic signed [15:0] pair3_im
);

    logic               radix2_q;
    logic signed [16:0] t0_re_q;
    logic signed [16:0] t0_im_q;
    logic signed [16:0] t1_re_q;
    logic signed [16:0] t1_im_q;
    logic signed [16:0] t2_re_q;
    logic signed [16:0] t2_im_q;
    logic signed [16:0] t3_re_q;
    logic signed [16:0] t3_im_q;

    logic signed [17:0] y0_re;
    logic signed [17:0] y0_im;
    logic signed [17:0] y1_re;
    logic signed [17:0] y1_im;
    logic signed [17:0] y2_re;
    logic signed [17:0] y2_im;
    logic signed [17:0] y3_re;
    logic signed [17:0] y3_im;

    // Saturation of a 17-bit value
    function automatic logic signed [15:0] sat17(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            sat17 = 16'sh7fff;
        end else if (value < -17'sd32768) begin
            sat17 = 16'sh8000;
        end else begin
            sat17 = value[15:0];
        end
    endfunction

    // Shift by one with rounding half to even, then saturation
    function automatic logic signed [15:0] shift_sat(input logic signed [17:0] value);
        logic signed [16:0] rounded;
        rounded = value[17:1] + {16'd0, value[0] & value[1]};
        shift_sat = sat17(rounded);
    endfunction

    // Stage 1: pair sums
    always_ff @(posedge clk) begin
        radix2_q <= radix2;
        t0_re_q <= 17'(a0_re) + 17'(a2_re);
        t0_im_q <= 17'(a0_im) + 17'(a2_im);
        t1_re_q <= 17'(a0_re) - 17'(a2_re);
        t1_im_q <= 17'(a0_im) - 17'(a2_im);
        t2_re_q <= 17'(a1_re) + 17'(a3_re);
        t2_im_q <= 17'(a1_im) + 17'(a3_im);
        t3_re_q <= 17'(a1_re) - 17'(a3_re);
        t3_im_q <= 17'(a1_im) - 17'(a3_im);
    end

    // Stage 2: outputs
    always_comb begin
        y0_re = 18'(t0_re_q) + 18'(t2_re_q);
        y0_im = 18'(t0_im_q) + 18'(t2_im_q);
        y1_re = 18'(t1_re_q) + 18'(t3_im_q);
        y1_im = 18'(t1_im_q) - 18'(t3_re_q);
        y2_re = 18'(t0_re_q) - 18'(t2_re_q);
        y2_im = 18'(t0_im_q) - 18'(t2_im_q);
        y3_re = 18'(t1_re_q) - 18'(t3_im_q);
        y3_im = 18'(t1_im_q) + 18'(t3_re_q);
    end

    always_ff @(posedge clk) begin
        if (shift) begin
            z0_re <= z2_re;
            z0_im <= z2_im;
            z1_re <= z3_re;
            z1_im <= z3_im;
        end else if (!radix2_q) begin
            z0_re <= shift_sat(y0_re);
            z0_im <= shift_sat(y0_im);
            z1_re <= shift_sat(y1_re);
            z1_im <= shift_sat(y1_im);
        end
        if (!radix2_q) begin
            z2_re <= shift_sat(y2_re);
            z2_im <= shift_sat(y2_im);
            z3_re <= shift_sat(y3_re);
            z3_im <= shift_sat(y3_im);
        end
    end

    // Radix-2 results
    always_comb begin
        pair0_re = sat17(t0_re_q);
        pair0_im = sat17(t0_im_q);
        pair1_re = sat17(t1_re_q);
        pair1_im = sat17(t1_im_q);
        pair2_re = sat17(t2_re_q);
        pair2_im = sat17(t2_im_q);
        pair3_re = sat17(t3_re_q);
        pair3_im = sat17(t3_im_q);
    end

endmodule
