// I/O register and carry cells for the SystemVerilog front end

(* blackbox *)
module OFS1P3BX (input PD, D, SP, SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module OFS1P3DX (input CD, D, SP, SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module IFS1P3BX (input PD, D, SP, SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module IFS1P3DX (input CD, D, SP, SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module CCU2C (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";
endmodule

(* blackbox *)
module BB (input I, T, output O, inout B);
endmodule
