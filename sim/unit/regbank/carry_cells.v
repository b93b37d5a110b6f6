module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, B, C, D, output Z);
  wire [3:0] i = {D, C, B, A};
  assign Z = INIT[i];
endmodule
module CCU2C #(parameter [15:0] INIT0 = 16'h0000, parameter [15:0] INIT1 = 16'h0000, parameter INJECT1_0 = "YES", parameter INJECT1_1 = "YES")
  (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
  wire l0 = INIT0[{D0, C0, B0, A0}];
  wire g0 = INIT0[{B0, A0}];
  wire c0 = (~l0 & g0) | (l0 & CIN);
  assign S0 = l0 ^ CIN;
  wire l1 = INIT1[{D1, C1, B1, A1}];
  wire g1 = INIT1[{B1, A1}];
  assign S1 = l1 ^ c0;
  assign COUT = (~l1 & g1) | (l1 & c0);
endmodule
