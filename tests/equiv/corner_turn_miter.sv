// Corner turn against the STORE_FILL mutant, with the banks cut out and one read
// data for both copies.
// With ROWS the two copies' tile_rows are compared alone. Without it the
// mutant's readers of tile_rows take the original's, which that run proves
// equal, and every output is compared.
module miter (
  input        clk,
  input        rst,
  input  [5:0] cfg_line_len,
  input        cfg_transpose,
  input        batch_start,
  input        wr_valid,
  input  [3:0] wr_line,
  input  [4:0] wr_point,
  input [31:0] wr_data,
  input        batch_end,
  input        flush,
  input        fifo_pop
);

  wire        gold_room, gate_room;
  wire        gold_empty, gate_empty;
  wire [1:0]  gold_tile_busy, gate_tile_busy;
  wire        gold_tile_sent, gate_tile_sent;
  wire        gold_fifo_valid, gate_fifo_valid;
  wire [63:0] gold_fifo_data, gate_fifo_data;
  wire        gold_fifo_last, gate_fifo_last;
  wire [5:0]  gold_rows_0, gate_rows_0;
  wire [5:0]  gold_rows_1, gate_rows_1;

  gold u_gold (
    .clk (clk), .rst (rst), .scan_en (1'b0), .cfg_line_len (cfg_line_len),
    .cfg_transpose (cfg_transpose), .room (gold_room), .batch_start (batch_start),
    .wr_valid (wr_valid), .wr_line (wr_line), .wr_point (wr_point), .wr_data (wr_data),
    .batch_end (batch_end), .flush (flush), .empty (gold_empty), .tile_busy (gold_tile_busy),
    .tile_sent (gold_tile_sent), .fifo_valid (gold_fifo_valid), .fifo_data (gold_fifo_data),
    .fifo_last (gold_fifo_last), .fifo_pop (fifo_pop),
    .probe_tile_rows_0 (gold_rows_0), .probe_tile_rows_1 (gold_rows_1)
  );

  gate u_gate (
    .clk (clk), .rst (rst), .scan_en (1'b0), .cfg_line_len (cfg_line_len),
    .cfg_transpose (cfg_transpose), .room (gate_room), .batch_start (batch_start),
    .wr_valid (wr_valid), .wr_line (wr_line), .wr_point (wr_point), .wr_data (wr_data),
    .batch_end (batch_end), .flush (flush), .empty (gate_empty), .tile_busy (gate_tile_busy),
    .tile_sent (gate_tile_sent), .fifo_valid (gate_fifo_valid), .fifo_data (gate_fifo_data),
    .fifo_last (gate_fifo_last), .fifo_pop (fifo_pop),
`ifndef ROWS
    .replace_tile_rows_0 (gold_rows_0), .replace_tile_rows_1 (gold_rows_1),
`endif
    .probe_tile_rows_0 (gate_rows_0), .probe_tile_rows_1 (gate_rows_1)
  );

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

  // Batches open and not yet ended, as the back-substitution keeps them
  reg [1:0] open = 2'd0;
  reg [5:0] line_len_1 = 6'd1;
  reg       transpose_1 = 1'b0;

  always @(posedge clk) begin
    line_len_1  <= cfg_line_len;
    transpose_1 <= cfg_transpose;
    if (rst) begin
      open <= 2'd0;
    end else begin
      open <= open + {1'b0, batch_start} - {1'b0, batch_end};
    end
  end

  // Rules of the back-substitution, the control block and the egress
  always @* begin
    if (!armed) begin
      assume (rst);
    end
    if (rst_1 && !rst) begin
      assume (rst_2);
    end
    assume (cfg_line_len >= 6'd1 && cfg_line_len <= 6'd32);
    if (!(gold_empty && open == 2'd0 && !batch_start)) begin
      assume (cfg_line_len == line_len_1 && cfg_transpose == transpose_1);
    end
    if (rst) begin
      assume (!batch_start && !batch_end && !wr_valid && !flush && !fifo_pop);
    end else begin
      assume (!batch_start || gold_room);
      assume (!batch_end || open != 2'd0);
      assume (!batch_start || open != 2'd2 || batch_end);
      assume (!(batch_start && batch_end && open == 2'd0));
      assume (!flush || (!batch_start && open == {1'b0, batch_end}));
      assume (!wr_valid || ((open != 2'd0 || batch_start) && wr_point < cfg_line_len));
      assume (!fifo_pop || gold_fifo_valid);
    end
`ifdef ROWS
    if (armed) begin
      assert (gold_rows_0 == gate_rows_0);
      assert (gold_rows_1 == gate_rows_1);
    end
`else
    if (armed) begin
      assert (gold_room == gate_room);
      assert (gold_empty == gate_empty);
      assert (gold_tile_busy == gate_tile_busy);
      assert (gold_tile_sent == gate_tile_sent);
      assert (gold_fifo_valid == gate_fifo_valid);
      assert (gold_fifo_data == gate_fifo_data);
      assert (gold_fifo_last == gate_fifo_last);
    end
`endif
  end

endmodule
