// Every NaN operand of a valid operation gives the quiet NaN with its flag, and
// every unit's out_valid is its in_valid delayed by its latency
module miter (
  input        clk,
  input        rst,
  input        fma_valid,
  input [31:0] fma_a,
  input [31:0] fma_b,
  input [31:0] fma_c,
  input        recip_valid,
  input [31:0] recip_a,
  input        mul_valid,
  input [31:0] mul_a,
  input [31:0] mul_b
);

  wire        fma_out_valid, recip_out_valid, mul_out_valid;
  wire [31:0] fma_result, recip_result, mul_result;
  wire        fma_nan, recip_nan, mul_nan;

  gold u_unit (
    .clk (clk), .rst (rst),
    .fma_valid (fma_valid), .fma_a (fma_a), .fma_b (fma_b), .fma_c (fma_c),
    .fma_out_valid (fma_out_valid), .fma_result (fma_result), .fma_nan (fma_nan),
    .recip_valid (recip_valid), .recip_a (recip_a),
    .recip_out_valid (recip_out_valid), .recip_result (recip_result), .recip_nan (recip_nan),
    .mul_valid (mul_valid), .mul_a (mul_a), .mul_b (mul_b),
    .mul_out_valid (mul_out_valid), .mul_result (mul_result), .mul_nan (mul_nan)
  );

  function is_nan(input [31:0] value);
    is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  // NaN operands of the operations in flight, by stage
  reg [2:0] fma_shadow = 3'd0;
  reg [2:0] recip_shadow = 3'd0;
  reg [1:0] mul_shadow = 2'd0;
  reg       armed = 1'b0;
  reg [2:0] fma_valids = 3'd0;
  reg [2:0] recip_valids = 3'd0;
  reg [1:0] mul_valids = 2'd0;

  always @(posedge clk) begin
    if (rst) begin
      fma_valids   <= 3'd0;
      recip_valids <= 3'd0;
      mul_valids   <= 2'd0;
    end else begin
      fma_valids   <= {fma_valids[1:0], fma_valid};
      recip_valids <= {recip_valids[1:0], recip_valid};
      mul_valids   <= {mul_valids[0], mul_valid};
    end
  end

  // A reset clears the operations in flight, as it clears the units' valid bits.
  always @(posedge clk) begin
    if (rst) begin
      armed        <= 1'b1;
      fma_shadow   <= 3'd0;
      recip_shadow <= 3'd0;
      mul_shadow   <= 2'd0;
    end else begin
      fma_shadow   <= {fma_shadow[1:0], fma_valid && (is_nan(fma_a) || is_nan(fma_b) || is_nan(fma_c))};
      recip_shadow <= {recip_shadow[1:0], recip_valid && is_nan(recip_a)};
      mul_shadow   <= {mul_shadow[0], mul_valid && (is_nan(mul_a) || is_nan(mul_b))};
    end
  end

  always @* begin
    if (!armed) begin
      assume (rst);
    end
    if (armed) begin
      assert (fma_out_valid == fma_valids[2]);
      assert (recip_out_valid == recip_valids[2]);
      assert (mul_out_valid == mul_valids[1]);
      if (fma_shadow[2]) begin
        assert (fma_out_valid && fma_result == 32'h7FC0_0000 && fma_nan);
      end
      if (recip_shadow[2]) begin
        assert (recip_out_valid && recip_result == 32'h7FC0_0000 && recip_nan);
      end
      if (mul_shadow[1]) begin
        assert (mul_out_valid && mul_result == 32'h7FC0_0000 && mul_nan);
      end
    end
  end

endmodule
