//------------------------------------------------------------------------------
// flat_electrical.v
// Two-level netlist for the flat electrical check
//------------------------------------------------------------------------------

module electrical_part (d, q);
  input d;
  output q;

  HB1xp67_ASAP7_75t_R hold (.A(d), .Y(q));
endmodule

module electrical_top (a, y0, y1);
  input a;
  output y0;
  output y1;
  wire boundary;

  BUFx2_ASAP7_75t_R drive (.A(a), .Y(boundary));
  electrical_part u_part0 (.d(boundary), .q(y0));
  electrical_part u_part1 (.d(boundary), .q(y1));
endmodule
