// Elara-ADI top level
module elara_adi #(
  parameter int BATCH_LINES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Only 8 and 16 lines keep the tile schedule at full rate. The missing module
  // stops elaboration in tools that treat $error here as a warning.
  if (BATCH_LINES != 8 && BATCH_LINES != 16) begin : gen_unsupported_batch_lines
    $error("elara_adi: BATCH_LINES must be 8 or 16");
    elara_batch_lines_must_be_8_or_16 u_unsupported ();
  end

  localparam int LINE_WIDTH = $clog2(BATCH_LINES);

  logic                  rst;
  logic                  prst;
  logic                  apb_reset_core;

  logic [5:0]            cfg_line_len;
  logic                  cfg_transpose;
  logic                  admit_open;
  logic                  ingress_idle;
  logic                  forward_busy;
  logic                  backsub_busy;

  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic [LINE_WIDTH-1:0] beat_line;
  logic [4:0]            beat_point;
  logic                  beat_first;
  logic                  beat_last;
  logic                  beat_half;
  logic                  beat_batch_last;

  logic                  result_valid;
  logic                  result_half;
  logic [LINE_WIDTH-1:0] result_line;
  logic [4:0]            result_point;
  logic                  result_last;
  logic                  result_batch_last;
  logic [31:0]           result_c;
  logic [31:0]           result_d;

  logic                  read_valid;
  logic                  read_half;
  logic [LINE_WIDTH-1:0] read_line;
  logic [4:0]            read_point;
  logic [63:0]           read_data;
  logic                  seed_valid;
  logic                  seed_half;
  logic [LINE_WIDTH-1:0] seed_line;
  logic [31:0]           seed_data;

  logic                  release_batch;
  logic                  ct_room;
  logic                  batch_start;
  logic                  wr_valid;
  logic [3:0]            wr_line;
  logic [4:0]            wr_point;
  logic [31:0]           wr_data;
  logic                  batch_end;
  logic                  ct_flush;
  logic                  ct_empty;
  logic [1:0]            tile_busy;
  logic                  tile_sent;
  logic                  fifo_valid;
  logic [63:0]           fifo_data;
  logic                  fifo_last;
  logic                  fifo_pop;

  logic                  forward_zero_pivot;
  logic                  forward_overflow;
  logic                  forward_nan;
  logic                  backsub_overflow;
  logic                  backsub_nan;

  logic                  ctrl_enable;
  logic                  flush_req;
  logic [5:0]            setup_line_len;
  logic                  setup_transpose;
  logic                  snap_req;
  logic                  core_stopped;
  logic                  flush_ack;
  logic                  snap_ack;
  logic [31:0]           snap_batch_count;
  logic [31:0]           snap_tile_count;
  logic [31:0]           snap_stall_count;
  logic [2:0]            snap_error;

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // Resets
  elara_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (rst)
  );

  elara_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset_out  (prst)
  );

  // The APB reset clears ENABLE only once it has reached pclk, up to three
  // pclk edges after presetn falls. This copy on clk keeps the core from
  // starting on the old ENABLE and SETUP in that time.
  elara_reset_sync u_apb_reset_core_sync (
    .clk        (clk),
    .reset_n_in (presetn),
    .reset_out  (apb_reset_core)
  );

  // Datapath
  elara_ingress #(
    .BATCH_LINES (BATCH_LINES)
  ) u_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .cfg_line_len     (cfg_line_len),
    .admit_open       (admit_open),
    .release_batch    (release_batch),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_line       (beat_line),
    .beat_point      (beat_point),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_half       (beat_half),
    .beat_batch_last (beat_batch_last),
    .idle             (ingress_idle)
  );

  elara_forward #(
    .BATCH_LINES (BATCH_LINES)
  ) u_forward (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_line        (beat_line),
    .beat_point       (beat_point),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_half        (beat_half),
    .beat_batch_last  (beat_batch_last),
    .result_valid      (result_valid),
    .result_half       (result_half),
    .result_line       (result_line),
    .result_point      (result_point),
    .result_last       (result_last),
    .result_batch_last (result_batch_last),
    .result_c          (result_c),
    .result_d          (result_d),
    .event_zero_pivot  (forward_zero_pivot),
    .event_overflow    (forward_overflow),
    .event_nan         (forward_nan),
    .busy              (forward_busy)
  );

  elara_line_buffer #(
    .BATCH_LINES (BATCH_LINES)
  ) u_line_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (result_valid),
    .write_half  (result_half),
    .write_line  (result_line),
    .write_point (result_point),
    .write_last  (result_last),
    .write_c     (result_c),
    .write_d     (result_d),
    .read_valid  (read_valid),
    .read_half   (read_half),
    .read_line   (read_line),
    .read_point  (read_point),
    .read_data   (read_data),
    .seed_valid  (seed_valid),
    .seed_half   (seed_half),
    .seed_line   (seed_line),
    .seed_data   (seed_data)
  );

  elara_backsub #(
    .BATCH_LINES (BATCH_LINES)
  ) u_backsub (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_line_len    (cfg_line_len),
    .batch_done      (result_valid & result_batch_last),
    .batch_done_half (result_half),
    .ct_room         (ct_room),
    .batch_start     (batch_start),
    .release_batch   (release_batch),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .read_line       (read_line),
    .read_point      (read_point),
    .read_data       (read_data),
    .seed_valid      (seed_valid),
    .seed_half       (seed_half),
    .seed_line       (seed_line),
    .seed_data       (seed_data),
    .wr_valid        (wr_valid),
    .wr_line         (wr_line),
    .wr_point        (wr_point),
    .wr_data         (wr_data),
    .batch_end       (batch_end),
    .event_overflow  (backsub_overflow),
    .event_nan       (backsub_nan),
    .busy            (backsub_busy)
  );

  elara_corner_turn #(
    .BATCH_LINES (BATCH_LINES)
  ) u_corner_turn (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_line_len  (cfg_line_len),
    .cfg_transpose (cfg_transpose),
    .room          (ct_room),
    .batch_start   (batch_start),
    .wr_valid      (wr_valid),
    .wr_line       (wr_line),
    .wr_point      (wr_point),
    .wr_data       (wr_data),
    .batch_end     (batch_end),
    .flush         (ct_flush),
    .empty         (ct_empty),
    .tile_busy     (tile_busy),
    .tile_sent     (tile_sent),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_pop      (fifo_pop)
  );

  elara_egress u_egress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_last  (fifo_last),
    .fifo_pop   (fifo_pop),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last)
  );

  // Control and registers
  elara_control u_control (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .apb_reset        (apb_reset_core),
    .ctrl_enable      (ctrl_enable),
    .flush_req        (flush_req),
    .setup_line_len   (setup_line_len),
    .setup_transpose  (setup_transpose),
    .snap_req         (snap_req),
    .core_stopped     (core_stopped),
    .flush_ack        (flush_ack),
    .snap_ack         (snap_ack),
    .snap_batch_count (snap_batch_count),
    .snap_tile_count  (snap_tile_count),
    .snap_stall_count (snap_stall_count),
    .snap_error       (snap_error),
    .cfg_line_len     (cfg_line_len),
    .cfg_transpose    (cfg_transpose),
    .admit_open       (admit_open),
    .ingress_idle     (ingress_idle),
    .forward_busy     (forward_busy),
    .backsub_busy     (backsub_busy),
    .ct_empty         (ct_empty),
    .out_valid        (out_valid),
    .ct_flush         (ct_flush),
    .batch_end        (batch_end),
    .tile_sent        (tile_sent),
    .port_stall       (in_valid & ~in_ready),
    .event_zero_pivot (forward_zero_pivot),
    .event_overflow   (forward_overflow | backsub_overflow),
    .event_nan        (forward_nan | backsub_nan)
  );

  elara_csr #(
    .BATCH_LINES (BATCH_LINES)
  ) u_csr (
    .pclk             (pclk),
    .prst             (prst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .ctrl_enable      (ctrl_enable),
    .flush_req        (flush_req),
    .setup_line_len   (setup_line_len),
    .setup_transpose  (setup_transpose),
    .snap_req         (snap_req),
    .core_stopped     (core_stopped),
    .core_in_reset    (rst),
    .flush_ack        (flush_ack),
    .tile_busy        (tile_busy),
    .snap_ack         (snap_ack),
    .snap_batch_count (snap_batch_count),
    .snap_tile_count  (snap_tile_count),
    .snap_stall_count (snap_stall_count),
    .snap_error       (snap_error)
  );

endmodule
