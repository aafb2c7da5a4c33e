// The three arithmetic units side by side, for the unit proofs
module nan_units (
  input  logic        clk,
  input  logic        rst,
  input  logic        fma_valid,
  input  logic [31:0] fma_a,
  input  logic [31:0] fma_b,
  input  logic [31:0] fma_c,
  output logic        fma_out_valid,
  output logic [31:0] fma_result,
  output logic        fma_overflow,
  output logic        fma_nan,
  input  logic        recip_valid,
  input  logic [31:0] recip_a,
  output logic        recip_out_valid,
  output logic [31:0] recip_result,
  output logic        recip_zero,
  output logic        recip_nan,
  input  logic        mul_valid,
  input  logic [31:0] mul_a,
  input  logic [31:0] mul_b,
  output logic        mul_out_valid,
  output logic [31:0] mul_result,
  output logic        mul_overflow,
  output logic        mul_nan
);

  elara_fp_fma u_fma (
    .clk (clk), .rst (rst), .scan_en (1'b0), .in_valid (fma_valid),
    .in_a (fma_a), .in_b (fma_b), .in_c (fma_c),
    .out_valid (fma_out_valid), .out_result (fma_result), .out_overflow (fma_overflow), .out_nan (fma_nan)
  );

  elara_fp_recip u_recip (
    .clk (clk), .rst (rst), .scan_en (1'b0), .in_valid (recip_valid), .in_a (recip_a),
    .out_valid (recip_out_valid), .out_result (recip_result), .out_zero (recip_zero), .out_nan (recip_nan)
  );

  elara_fp_mul u_mul (
    .clk (clk), .rst (rst), .scan_en (1'b0), .in_valid (mul_valid),
    .in_a (mul_a), .in_b (mul_b),
    .out_valid (mul_out_valid), .out_result (mul_result), .out_overflow (mul_overflow), .out_nan (mul_nan)
  );

endmodule
