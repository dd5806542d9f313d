// Port lists of the formal-only sources, which the Verilog frontend reads over them
(* blackbox *)
module formal_clock (
    output logic clk
);
endmodule

(* blackbox *)
module formal_constant (
    output logic value
);
endmodule
