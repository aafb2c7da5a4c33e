module eco_cells (in, out);
  input in;
  output out;
  wire mid;

  INVx2_ASAP7_75t_L inverter (.A(in), .Y(mid));
  BUFx2_ASAP7_75t_L buffer (.A(mid), .Y(out));
endmodule
