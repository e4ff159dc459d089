// Kit cell models for lint and simulation

// inverter
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

// buffer
module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = A;
endmodule

// and-or
module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
