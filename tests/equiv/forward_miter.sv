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

`ifdef STATE
  wire [31:0] gold_state_c [0:BATCH_LINES-1], gate_state_c [0:BATCH_LINES-1];
  wire [31:0] gold_state_d [0:BATCH_LINES-1], gate_state_d [0:BATCH_LINES-1];
`endif

  gold u_gold (
`ifdef STATE
    .probe_gen_state_0__c_q (gold_state_c[0]), .probe_gen_state_0__d_q (gold_state_d[0]),
    .probe_gen_state_1__c_q (gold_state_c[1]), .probe_gen_state_1__d_q (gold_state_d[1]),
    .probe_gen_state_2__c_q (gold_state_c[2]), .probe_gen_state_2__d_q (gold_state_d[2]),
    .probe_gen_state_3__c_q (gold_state_c[3]), .probe_gen_state_3__d_q (gold_state_d[3]),
    .probe_gen_state_4__c_q (gold_state_c[4]), .probe_gen_state_4__d_q (gold_state_d[4]),
    .probe_gen_state_5__c_q (gold_state_c[5]), .probe_gen_state_5__d_q (gold_state_d[5]),
    .probe_gen_state_6__c_q (gold_state_c[6]), .probe_gen_state_6__d_q (gold_state_d[6]),
    .probe_gen_state_7__c_q (gold_state_c[7]), .probe_gen_state_7__d_q (gold_state_d[7]),
    .probe_gen_state_8__c_q (gold_state_c[8]), .probe_gen_state_8__d_q (gold_state_d[8]),
    .probe_gen_state_9__c_q (gold_state_c[9]), .probe_gen_state_9__d_q (gold_state_d[9]),
    .probe_gen_state_10__c_q (gold_state_c[10]), .probe_gen_state_10__d_q (gold_state_d[10]),
    .probe_gen_state_11__c_q (gold_state_c[11]), .probe_gen_state_11__d_q (gold_state_d[11]),
    .probe_gen_state_12__c_q (gold_state_c[12]), .probe_gen_state_12__d_q (gold_state_d[12]),
    .probe_gen_state_13__c_q (gold_state_c[13]), .probe_gen_state_13__d_q (gold_state_d[13]),
    .probe_gen_state_14__c_q (gold_state_c[14]), .probe_gen_state_14__d_q (gold_state_d[14]),
    .probe_gen_state_15__c_q (gold_state_c[15]), .probe_gen_state_15__d_q (gold_state_d[15]),
`endif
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
`ifdef STATE
    .probe_gen_state_0__c_q (gate_state_c[0]), .probe_gen_state_0__d_q (gate_state_d[0]),
    .probe_gen_state_1__c_q (gate_state_c[1]), .probe_gen_state_1__d_q (gate_state_d[1]),
    .probe_gen_state_2__c_q (gate_state_c[2]), .probe_gen_state_2__d_q (gate_state_d[2]),
    .probe_gen_state_3__c_q (gate_state_c[3]), .probe_gen_state_3__d_q (gate_state_d[3]),
    .probe_gen_state_4__c_q (gate_state_c[4]), .probe_gen_state_4__d_q (gate_state_d[4]),
    .probe_gen_state_5__c_q (gate_state_c[5]), .probe_gen_state_5__d_q (gate_state_d[5]),
    .probe_gen_state_6__c_q (gate_state_c[6]), .probe_gen_state_6__d_q (gate_state_d[6]),
    .probe_gen_state_7__c_q (gate_state_c[7]), .probe_gen_state_7__d_q (gate_state_d[7]),
    .probe_gen_state_8__c_q (gate_state_c[8]), .probe_gen_state_8__d_q (gate_state_d[8]),
    .probe_gen_state_9__c_q (gate_state_c[9]), .probe_gen_state_9__d_q (gate_state_d[9]),
    .probe_gen_state_10__c_q (gate_state_c[10]), .probe_gen_state_10__d_q (gate_state_d[10]),
    .probe_gen_state_11__c_q (gate_state_c[11]), .probe_gen_state_11__d_q (gate_state_d[11]),
    .probe_gen_state_12__c_q (gate_state_c[12]), .probe_gen_state_12__d_q (gate_state_d[12]),
    .probe_gen_state_13__c_q (gate_state_c[13]), .probe_gen_state_13__d_q (gate_state_d[13]),
    .probe_gen_state_14__c_q (gate_state_c[14]), .probe_gen_state_14__d_q (gate_state_d[14]),
    .probe_gen_state_15__c_q (gate_state_c[15]), .probe_gen_state_15__d_q (gate_state_d[15]),
`endif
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

`ifdef STATE
  // Lines written since the reset
  // The ingress rule above reaches back to a line's first beat, however long
  // ago. For an inductive proof the same rule is stated over the last ten
  // cycles and the lines whose first result has come out, which must then
  // hold the same state in both copies.
  reg [BATCH_LINES-1:0] entered [0:9];
  reg [BATCH_LINES-1:0] written = 0;
  integer step;

  initial begin
    for (step = 0; step < 10; step = step + 1) begin
      entered[step] = 0;
    end
  end

  always @(posedge clk) begin
    entered[0] <= (beat_valid && !rst) ? (1 << beat_line) : 0;
    for (step = 1; step < 10; step = step + 1) begin
      entered[step] <= rst ? 0 : entered[step-1];
    end
    for (l = 0; l < BATCH_LINES; l = l + 1) begin
      if (rst) begin
        written[l] <= 1'b0;
      end else if (gold_valid && gold_line == l) begin
        written[l] <= 1'b1;
      end
    end
  end

  always @* begin
    if (beat_valid && !rst && !beat_first) begin
      assume (written[beat_line] || entered[7][beat_line] || entered[8][beat_line]);
    end
  end

  genvar line;

  for (line = 0; line < BATCH_LINES; line = line + 1) begin : gen_written
    always @* begin
      if (armed && entered[9][line]) begin
        assert (written[line]);
      end
      if (armed && written[line]) begin
        assert (gold_state_c[line] == gate_state_c[line]);
        assert (gold_state_d[line] == gate_state_d[line]);
      end
    end
  end
`endif

endmodule
