// Corner-turn FIFO with the egress flops that it feeds
module fifo_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        reserve,
  input  logic        push,
  input  logic [64:0] push_data,
  input  logic        out_ready,
  output logic        can_reserve,
  output logic        idle,
  output logic        fifo_valid,
  output logic [64:0] fifo_word,
  output logic        fifo_pop,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last
);

  elara_corner_turn_fifo #(
    .DEPTH (16),
    .WIDTH (65)
  ) u_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .reserve     (reserve),
    .can_reserve (can_reserve),
    .idle        (idle),
    .push        (push),
    .push_data   (push_data),
    .valid       (fifo_valid),
    .data        (fifo_word),
    .pop         (fifo_pop)
  );

  elara_egress u_egress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_word[63:0]),
    .fifo_last  (fifo_word[64]),
    .fifo_pop   (fifo_pop),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last)
  );

endmodule
