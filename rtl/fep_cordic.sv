// Vectoring CORDIC for the angle of a 42-bit complex sum, in units of 2*pi/8192.
// The sum is first shifted right until its larger magnitude fits in 14 bits, then mirrored into the right half plane
// and turned onto the real axis in 14 iterations of one cycle each. A zero sum gives angle 0.
module fep_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [41:0] x_in,
    input  logic signed [41:0] y_in,
    output logic               busy,
    output logic               done,
    output logic signed [12:0] angle
);

    typedef enum logic [1:0] {
        IDLE,
        NORMALIZE,
        ITERATE,
        FINISH
    } state_t;

    state_t             state_q;
    logic signed [41:0] x_q;
    logic signed [41:0] y_q;
    logic        [41:0] magnitude_q;
    logic signed [17:0] rx_q;
    logic signed [17:0] ry_q;
    logic signed [17:0] z_q;
    logic        [3:0]  step_q;

    logic        [41:0] abs_x;
    logic        [41:0] abs_y;
    logic signed [17:0] shifted_x;
    logic signed [17:0] shifted_y;
    logic signed [17:0] step_angle;
    logic signed [17:0] rounded;

    // Magnitude bound for the normalization
    always_comb begin
        abs_x = x_in[41] ? 42'(-x_in) : 42'(x_in);
        abs_y = y_in[41] ? 42'(-y_in) : 42'(y_in);
    end

    // Elementary angles rhe(65536 * atan(2**-i) / (2*pi))
    always_comb begin
        case (step_q)
            4'd0:    step_angle = 18'sd8192;
            4'd1:    step_angle = 18'sd4836;
            4'd2:    step_angle = 18'sd2555;
            4'd3:    step_angle = 18'sd1297;
            4'd4:    step_angle = 18'sd651;
            4'd5:    step_angle = 18'sd326;
            4'd6:    step_angle = 18'sd163;
            4'd7:    step_angle = 18'sd81;
            4'd8:    step_angle = 18'sd41;
            4'd9:    step_angle = 18'sd20;
            4'd10:   step_angle = 18'sd10;
            4'd11:   step_angle = 18'sd5;
            4'd12:   step_angle = 18'sd3;
            default: step_angle = 18'sd1;
        endcase
    end

    always_comb begin
        shifted_x = rx_q >>> step_q;
        shifted_y = ry_q >>> step_q;
        rounded = z_q + 18'sd4;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            done <= 1'b0;
            angle <= '0;
        end else begin
            done <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q <= NORMALIZE;
                    end
                end

                NORMALIZE: begin
                    if (magnitude_q == '0) begin
                        angle <= '0;
                        done <= 1'b1;
                        state_q <= IDLE;
                    end else if (magnitude_q[41:14] == '0) begin
                        state_q <= ITERATE;
                    end
                end

                ITERATE: begin
                    if (step_q == 4'd13) begin
                        state_q <= FINISH;
                    end
                end

                default: begin
                    angle <= rounded[15:3];
                    done <= 1'b1;
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Datapath
    always_ff @(posedge clk) begin
        if (state_q == IDLE) begin
            x_q <= x_in;
            y_q <= y_in;
            magnitude_q <= abs_x | abs_y;
        end

        if (state_q == NORMALIZE) begin
            step_q <= '0;
            if (magnitude_q[41:17] != '0) begin
                x_q <= x_q >>> 4;
                y_q <= y_q >>> 4;
                magnitude_q <= magnitude_q >> 4;
            end else if (magnitude_q[41:14] != '0) begin
                x_q <= x_q >>> 1;
                y_q <= y_q >>> 1;
                magnitude_q <= magnitude_q >> 1;
            end else if (x_q[41]) begin
                // Left half plane: turn by 180 degrees first
                rx_q <= -x_q[17:0];
                ry_q <= -y_q[17:0];
                z_q <= 18'sd32768;
            end else begin
                rx_q <= x_q[17:0];
                ry_q <= y_q[17:0];
                z_q <= '0;
            end
        end

        if (state_q == ITERATE) begin
            step_q <= step_q + 4'd1;
            if (!ry_q[17]) begin
                rx_q <= rx_q + shifted_y;
                ry_q <= ry_q - shifted_x;
                z_q <= z_q + step_angle;
            end else begin
                rx_q <= rx_q - shifted_y;
                ry_q <= ry_q + shifted_x;
                z_q <= z_q - step_angle;
            end
        end
    end

    assign busy = (state_q != IDLE);

endmodule
