// Back-substitution multiply-add against its mutant, results compared while valid
module miter (
  input        clk,
  input        rst,
  input        in_valid,
  input [31:0] in_a,
  input [31:0] in_b,
  input [31:0] in_c
);

  wire        gold_valid;
  wire [31:0] gold_result;
  wire        gold_overflow;
  wire        gold_nan;
  wire        gate_valid;
  wire [31:0] gate_result;
  wire        gate_overflow;
  wire        gate_nan;

  gold u_gold (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .in_valid (in_valid), .in_a (in_a), .in_b (in_b), .in_c (in_c),
    .out_valid (gold_valid), .out_result (gold_result),
    .out_overflow (gold_overflow), .out_nan (gold_nan)
  );

  gate u_gate (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .in_valid (in_valid), .in_a (in_a), .in_b (in_b), .in_c (in_c),
    .out_valid (gate_valid), .out_result (gate_result),
    .out_overflow (gate_overflow), .out_nan (gate_nan)
  );

  // Compare from the first reset on, because the registers start arbitrary.
  reg armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  // Operand a is -c'(i) and operand b is x(i+1). A NaN c'(i) makes the next
  // pivot NaN, and so d'(i+1) and x(i+1), so a valid NaN in a comes with a NaN in b.
  wire nan_a = (in_a[30:23] == 8'hFF) && (in_a[22:0] != 23'd0);
  wire nan_b = (in_b[30:23] == 8'hFF) && (in_b[22:0] != 23'd0);

  always @* begin
    if (in_valid) begin
      assume (!nan_a || nan_b);
    end
    if (armed) begin
      assert (gold_valid == gate_valid);
      if (gold_valid) begin
        assert (gold_result == gate_result);
        assert (gold_overflow == gate_overflow);
        assert (gold_nan == gate_nan);
      end
    end
  end

endmodule
