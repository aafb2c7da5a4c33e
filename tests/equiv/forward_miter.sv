// Forward pipe against a mutant of one stage's clock gate, outputs compared while valid
module miter #(
  parameter BATCH_LINES = 16,
  parameter LINE_WIDTH = 4
) (
  input                  clk,
  input                  rst,
  input                  beat_valid,
  input [127:0]          beat_data,
  input [LINE_WIDTH-1:0] beat_line,
  input [4:0]            beat_point,
  input                  beat_first,
  input                  beat_last,
  input                  beat_half,
  input                  beat_batch_last
);

  wire                  gold_valid, gate_valid;
  wire                  gold_half, gate_half;
  wire [LINE_WIDTH-1:0] gold_line, gate_line;
  wire [4:0]            gold_point, gate_point;
  wire                  gold_last, gate_last;
  wire                  gold_batch_last, gate_batch_last;
  wire [31:0]           gold_c, gate_c;
  wire [31:0]           gold_d, gate_d;
  wire                  gold_zero_pivot, gate_zero_pivot;
  wire                  gold_overflow, gate_overflow;
  wire                  gold_nan, gate_nan;
  wire                  gold_busy, gate_busy;

  gold u_gold (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_line (beat_line),
    .beat_point (beat_point), .beat_first (beat_first), .beat_last (beat_last),
    .beat_half (beat_half), .beat_batch_last (beat_batch_last),
    .result_valid (gold_valid), .result_half (gold_half), .result_line (gold_line),
    .result_point (gold_point), .result_last (gold_last), .result_batch_last (gold_batch_last),
    .result_c (gold_c), .result_d (gold_d),
    .event_zero_pivot (gold_zero_pivot), .event_overflow (gold_overflow),
    .event_nan (gold_nan), .busy (gold_busy)
  );

  gate u_gate (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_line (beat_line),
    .beat_point (beat_point), .beat_first (beat_first), .beat_last (beat_last),
    .beat_half (beat_half), .beat_batch_last (beat_batch_last),
    .result_valid (gate_valid), .result_half (gate_half), .result_line (gate_line),
    .result_point (gate_point), .result_last (gate_last), .result_batch_last (gate_batch_last),
    .result_c (gate_c), .result_d (gate_d),
    .event_zero_pivot (gate_zero_pivot), .event_overflow (gate_overflow),
    .event_nan (gate_nan), .busy (gate_busy)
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

  // Ingress rule: a line's first beat since the reset is point 0, and a later
  // beat of the line enters at least eight cycles after it. Until then the
  // per-line state holds what the reset loaded.
  reg [BATCH_LINES-1:0] seen = 0;
  reg [3:0]             age [0:BATCH_LINES-1];
  integer l;

  initial begin
    for (l = 0; l < BATCH_LINES; l = l + 1) begin
      age[l] = 4'd0;
    end
  end

  always @(posedge clk) begin
    for (l = 0; l < BATCH_LINES; l = l + 1) begin
      if (rst) begin
        seen[l] <= 1'b0;
        age[l] <= 4'd0;
      end else if (seen[l]) begin
        if (age[l] != 4'd8) begin
          age[l] <= age[l] + 4'd1;
        end
      end else if (beat_valid && beat_line == l) begin
        seen[l] <= 1'b1;
        age[l] <= 4'd1;
      end
    end
  end

  always @* begin
    if (rst_1 && !rst) begin
      assume (rst_2);
    end
    if (beat_valid && !rst && !beat_first) begin
      assume (seen[beat_line] && age[beat_line] == 4'd8);
    end
    if (armed) begin
      assert (gold_valid == gate_valid);
      assert (gold_zero_pivot == gate_zero_pivot);
      assert (gold_overflow == gate_overflow);
      assert (gold_nan == gate_nan);
      assert (gold_busy == gate_busy);
      if (gold_valid) begin
        assert (gold_half == gate_half);
        assert (gold_line == gate_line);
        assert (gold_point == gate_point);
        assert (gold_last == gate_last);
        assert (gold_batch_last == gate_batch_last);
        assert (gold_c == gate_c);
        assert (gold_d == gate_d);
      end
    end
  end

endmodule
