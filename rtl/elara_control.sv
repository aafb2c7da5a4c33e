// Core control: run state, configuration capture, flush sequencing and counters.
// The core leaves the halted state on its synchronized ENABLE and takes SETUP in
// that cycle. It returns to halted once ENABLE is low and no batch is held
// upstream of the corner turn. An APB reset in progress reads as ENABLE low.
// Admission stays closed from a flush request until the request has fallen.
// Counters and error flags reach the APB side through a toggle handshake that
// copies them into hold registers.
module elara_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apb_reset,

  input  logic        ctrl_enable,
  input  logic        flush_req,
  input  logic [5:0]  setup_line_len,
  input  logic        setup_transpose,
  input  logic        snap_req,

  output logic        core_stopped,
  output logic        flush_ack,
  output logic        snap_ack,
  output logic [31:0] snap_batch_count,
  output logic [31:0] snap_tile_count,
  output logic [31:0] snap_stall_count,
  output logic [2:0]  snap_error,

  output logic [5:0]  cfg_line_len,
  output logic        cfg_transpose,
  output logic        admit_open,

  input  logic        ingress_idle,
  input  logic        forward_busy,
  input  logic        backsub_busy,
  input  logic        ct_empty,
  input  logic        out_valid,
  output logic        ct_flush,

  input  logic        batch_end,
  input  logic        tile_sent,
  input  logic        port_stall,
  input  logic        event_zero_pivot,
  input  logic        event_overflow,
  input  logic        event_nan
);

  logic        enable_sync;
  logic        enable_seen;
  logic        flush_sync;
  logic        snap_sync;
  logic        running;
  logic        upstream_idle;
  logic        flush_pending;
  logic        snapshot;
  logic [2:0]  events;
  logic [2:0]  flags;
  logic [31:0] batch_count;
  logic [31:0] tile_count;
  logic [31:0] stall_count;

  // Crossings from the APB side
  elara_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in ({ctrl_enable, snap_req}),
    .sync_out ({enable_sync, snap_sync})
  );

  // The flush handshake resets with the APB reset, like the request, and
  // runs through a core reset. A core reset that dropped an acknowledge
  // already seen on the pclk side would have the request acknowledged twice,
  // and the second acknowledge would end a later request.
  elara_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flush_sync (
    .clk      (clk),
    .rst      (apb_reset),
    .async_in (flush_req),
    .sync_out (flush_sync)
  );

  // ENABLE and SETUP are about to be cleared while the APB reset runs, so the
  // core takes ENABLE as low from two clk edges after presetn falls.
  assign enable_seen   = enable_sync & ~apb_reset;
  assign upstream_idle = ingress_idle & ~forward_busy & ~backsub_busy;
  assign flush_pending = flush_sync & ~flush_ack;

  // Run state and configuration. SETUP is held data from the APB side, stable
  // whenever ENABLE is seen rising here, so it is sampled without a synchronizer.
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      cfg_line_len  <= 6'd32;
      cfg_transpose <= 1'b1;
    end else if (!running) begin
      if (enable_seen) begin
        running       <= 1'b1;
        cfg_line_len  <= setup_line_len;
        cfg_transpose <= setup_transpose;
      end
    end else if (!enable_seen && upstream_idle) begin
      running <= 1'b0;
    end
  end

  // Admission, flush and stopped
  // Admission reopens only when the request falls, not at the acknowledge, so
  // that a FLUSH written on the APB side before it saw the acknowledge finds
  // an empty tile and may be merged.
  always_ff @(posedge clk) begin
    if (rst) begin
      admit_open   <= 1'b0;
      ct_flush     <= 1'b0;
      core_stopped <= 1'b0;
    end else begin
      admit_open   <= running & enable_seen & ~flush_sync;
      ct_flush     <= flush_pending & upstream_idle;
      core_stopped <= ~running & ct_empty & ~out_valid & ~enable_seen;
    end
  end

  // A flush pending in a core reset is acknowledged there, because the
  // reset empties the corner turn and there is nothing to send.
  always_ff @(posedge clk) begin
    if (apb_reset) begin
      flush_ack <= 1'b0;
    end else if (flush_pending && (upstream_idle || rst)) begin
      flush_ack <= 1'b1;
    end else if (!flush_sync) begin
      flush_ack <= 1'b0;
    end
  end

  // Counters
  logic batch_clk;
  logic tile_clk;
  logic stall_clk;

  elara_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (batch_end | rst),
    .test_enable (scan_en),
    .gated_clk   (batch_clk)
  );

  elara_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_sent | rst),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  elara_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (port_stall | rst),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (rst) begin
      batch_count <= '0;
    end else begin
      batch_count <= batch_count + 32'd1;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      tile_count <= '0;
    end else begin
      tile_count <= tile_count + 32'd1;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (rst) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // Snapshot handshake
  assign snapshot = snap_sync != snap_ack;
  assign events   = {event_nan, event_overflow, event_zero_pivot};

  always_ff @(posedge clk) begin
    if (rst) begin
      flags    <= 3'b000;
      snap_ack <= 1'b0;
    end else begin
      flags    <= snapshot ? 3'b000 : (flags | events);
      snap_ack <= snap_sync;
    end
  end

  logic snap_clk;

  elara_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snapshot | rst),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      snap_batch_count <= '0;
      snap_tile_count  <= '0;
      snap_stall_count <= '0;
      snap_error       <= 3'b000;
    end else begin
      snap_batch_count <= batch_count;
      snap_tile_count  <= tile_count;
      snap_stall_count <= stall_count;
      snap_error       <= flags | events;
    end
  end

endmodule
