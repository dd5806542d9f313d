// Formal-only sources, read by the Verilog frontend for its global clock and free constants

// Core clock, one phase per formal step. A clock that stops or stretches a phase needs no other model,
// because every input is free in every step.
module formal_clock (
    output reg clk
);

    (* gclk *) wire step;

    initial clk = 1'b0;

    always @(posedge step) begin
        clk <= !clk;
    end

endmodule

// A free value held for the whole run
module formal_constant (
    output wire value
);

    assign value = $anyconst;

endmodule
