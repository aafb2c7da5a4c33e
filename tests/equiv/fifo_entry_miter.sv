// Corner-turn FIFO and egress against the mutant of one entry's gate
module miter (
  input        clk,
  input        rst,
  input        reserve,
  input        push,
  input [64:0] push_data,
  input        out_ready
);

  wire        gold_can_reserve, gate_can_reserve;
  wire        gold_idle, gate_idle;
  wire        gold_fifo_valid, gate_fifo_valid;
  wire [64:0] gold_fifo_word, gate_fifo_word;
  wire        gold_fifo_pop, gate_fifo_pop;
  wire        gold_out_valid, gate_out_valid;
  wire [63:0] gold_out_data, gate_out_data;
  wire        gold_out_last, gate_out_last;

  gold u_gold (
    .clk (clk), .rst (rst), .reserve (reserve), .push (push), .push_data (push_data),
    .out_ready (out_ready), .can_reserve (gold_can_reserve), .idle (gold_idle),
    .fifo_valid (gold_fifo_valid), .fifo_word (gold_fifo_word), .fifo_pop (gold_fifo_pop),
    .out_valid (gold_out_valid), .out_data (gold_out_data), .out_last (gold_out_last)
  );

  gate u_gate (
    .clk (clk), .rst (rst), .reserve (reserve), .push (push), .push_data (push_data),
    .out_ready (out_ready), .can_reserve (gate_can_reserve), .idle (gate_idle),
    .fifo_valid (gate_fifo_valid), .fifo_word (gate_fifo_word), .fifo_pop (gate_fifo_pop),
    .out_valid (gate_out_valid), .out_data (gate_out_data), .out_last (gate_out_last)
  );

  // The core reset lasts at least two cycles (eight at the port, through a
  // synchronous two-flop synchronizer), and we compare once one has been seen.
  reg rst_1 = 1'b0;
  reg rst_2 = 1'b0;
  reg armed = 1'b0;

  always @(posedge clk) begin
    rst_1 <= rst;
    rst_2 <= rst_1;
    if (rst && rst_1) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    if (rst_1 && !rst) begin
      assume (rst_2);
    end
    if (armed) begin
      assert (gold_can_reserve == gate_can_reserve);
      assert (gold_idle == gate_idle);
      assert (gold_fifo_valid == gate_fifo_valid);
      assert (gold_fifo_pop == gate_fifo_pop);
      assert (gold_out_valid == gate_out_valid);
      assert (gold_out_last == gate_out_last);
      if (gold_fifo_valid) begin
        assert (gold_fifo_word == gate_fifo_word);
      end
`ifdef EVERY_CYCLE
      assert (gold_out_data == gate_out_data);
`elsif OUTSIDE_RESET
      if (!rst) begin
        assert (gold_out_data == gate_out_data);
      end
`else
      if (gold_out_valid) begin
        assert (gold_out_data == gate_out_data);
      end
`endif
    end
  end

endmodule
