// APB3 registers in the pclk domain. Accesses complete without wait states and
// are decoded in the access phase. Core status comes in through two-flop
// synchronizers, and the counters and error flags arrive by a free-running
// toggle snapshot that loads the held core data once the acknowledge has turned.
module elara_csr #(
  parameter int BATCH_LINES = 8
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte-lane bits of the address and unused write-data bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        ctrl_enable,
  output logic        flush_req,
  output logic [5:0]  setup_line_len,
  output logic        setup_transpose,
  output logic        snap_req,
  input  logic        core_stopped,
  input  logic        core_in_reset,
  input  logic        flush_ack,
  input  logic [1:0]  tile_busy,
  input  logic        snap_ack,
  input  logic [31:0] snap_batch_count,
  input  logic [31:0] snap_tile_count,
  input  logic [31:0] snap_stall_count,
  input  logic [2:0]  snap_error
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_CTRL        = 10'h002;
  localparam logic [9:0] ADDR_SETUP       = 10'h003;
  localparam logic [9:0] ADDR_STATUS      = 10'h004;
  localparam logic [9:0] ADDR_ERROR       = 10'h005;
  localparam logic [9:0] ADDR_BATCH_COUNT = 10'h006;
  localparam logic [9:0] ADDR_TILE_COUNT  = 10'h007;
  localparam logic [9:0] ADDR_STALL_COUNT = 10'h008;

  localparam logic [31:0] ID_VALUE     = 32'h454C_0001;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd32, 8'd32, 8'(BATCH_LINES)};

  // Reset sequencing
  logic prst_delayed;

  // SETUP resets on this copy, one edge after ENABLE has been cleared, so the
  // core never sees SETUP move while its ENABLE is still high.
  always_ff @(posedge pclk) begin
    prst_delayed <= prst;
  end

  assign apb_pready = ~prst;

  // Core status synchronizers
  logic       stopped_sync;
  logic       core_reset_sync;
  logic       flush_ack_sync;
  logic [1:0] tile_busy_sync;
  logic       snap_ack_sync;

  elara_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_stopped_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (core_stopped),
    .sync_out (stopped_sync)
  );

  elara_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  elara_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_flush_ack_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (flush_ack),
    .sync_out (flush_ack_sync)
  );

  elara_sync #(.WIDTH(2), .RESET_VALUE(2'b00)) u_tile_busy_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (tile_busy),
    .sync_out (tile_busy_sync)
  );

  elara_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_snap_ack_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  // Access decode
  logic       access;
  logic       write_access;
  logic [9:0] word;
  logic       mapped;
  logic       read_only;
  logic       ctrl_write;
  logic       setup_write;
  logic       error_write;
  logic       ctrl_refused;
  logic       setup_refused;
  logic       line_len_legal;
  logic       stopped_seen;

  assign access       = apb_psel & apb_penable & ~prst;
  assign write_access = access & apb_pwrite;
  assign word         = apb_paddr[11:2];
  assign mapped       = word <= ADDR_STALL_COUNT;
  assign read_only    = (word == ADDR_ID) | (word == ADDR_CONFIG) | (word == ADDR_STATUS)
                      | (word == ADDR_BATCH_COUNT) | (word == ADDR_TILE_COUNT) | (word == ADDR_STALL_COUNT);

  // ENABLE = 1 stays refused after an APB reset until the pclk copy of
  // STOPPED has been 1, so a core still running from before is never re-armed.
  assign ctrl_refused   = apb_pwdata[0] & ~(stopped_seen | stopped_sync);
  assign line_len_legal = (apb_pwdata[5:0] != 6'd0) & (apb_pwdata[5:0] <= 6'd32);
  assign setup_refused  = ctrl_enable | ~stopped_sync | ~line_len_legal;

  assign ctrl_write  = write_access & (word == ADDR_CTRL) & ~ctrl_refused;
  assign setup_write = write_access & (word == ADDR_SETUP) & ~setup_refused;
  assign error_write = write_access & (word == ADDR_ERROR);

  always_comb begin
    apb_pslverr = 1'b0;
    if (access) begin
      if (!mapped) begin
        apb_pslverr = 1'b1;
      end else if (apb_pwrite) begin
        apb_pslverr = read_only
                    | ((word == ADDR_CTRL) & ctrl_refused)
                    | ((word == ADDR_SETUP) & setup_refused);
      end
    end
  end

  // The registers use load enables on pclk rather than clock gates, because
  // this module has no scan_en to open a gate during scan shift.

  // CTRL
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_enable  <= 1'b0;
      stopped_seen <= 1'b0;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (stopped_sync) begin
        stopped_seen <= 1'b1;
      end
    end
  end

  // Flush handshake, four-phase
  // A request written while flush_req is up is merged into it: the core keeps
  // admission closed until it sees flush_req fall, so no batch can begin
  // between the flush and that write. A request written while the acknowledge
  // is still returning waits in flush_queued, because raising flush_req before
  // the acknowledge has fallen would be taken for the old flush.
  logic flush_write;
  logic flush_queued;
  logic flush_busy;

  assign flush_write = ctrl_write & apb_pwdata[1];
  assign flush_busy  = flush_req | flush_queued;

  always_ff @(posedge pclk) begin
    if (prst) begin
      flush_req    <= 1'b0;
      flush_queued <= 1'b0;
    end else if (flush_req) begin
      if (flush_ack_sync) begin
        flush_req <= 1'b0;
      end
    end else if (flush_ack_sync) begin
      if (flush_write) begin
        flush_queued <= 1'b1;
      end
    end else if (flush_write | flush_queued) begin
      flush_req    <= 1'b1;
      flush_queued <= 1'b0;
    end
  end

  // SETUP
  always_ff @(posedge pclk) begin
    if (prst_delayed) begin
      setup_line_len  <= 6'd32;
      setup_transpose <= 1'b1;
    end else if (setup_write) begin
      setup_line_len  <= apb_pwdata[5:0];
      setup_transpose <= apb_pwdata[8];
    end
  end

  // Snapshot handshake
  logic snap_ack_previous;
  logic snap_load;

  // The held core data is only taken when the acknowledge has turned, so the
  // reset values of the synchronizer never load a snapshot.
  assign snap_load = snap_ack_sync ^ snap_ack_previous;

  always_ff @(posedge pclk) begin
    if (prst) begin
      snap_req          <= 1'b0;
      snap_ack_previous <= 1'b0;
    end else begin
      snap_ack_previous <= snap_ack_sync;
      if (snap_ack_sync == snap_req) begin
        snap_req <= ~snap_req;
      end
    end
  end

  // Counters
  logic [31:0] batch_count;
  logic [31:0] tile_count;
  logic [31:0] stall_count;

  always_ff @(posedge pclk) begin
    if (prst) begin
      batch_count <= 32'd0;
      tile_count  <= 32'd0;
      stall_count <= 32'd0;
    end else if (snap_load) begin
      batch_count <= snap_batch_count;
      tile_count  <= snap_tile_count;
      stall_count <= snap_stall_count;
    end
  end

  // ERROR, a snapshot flag wins over a clear in the same cycle
  logic [2:0] error_flags;
  logic [2:0] error_clear;
  logic [2:0] error_set;

  assign error_clear = error_write ? apb_pwdata[2:0] : 3'd0;
  assign error_set   = snap_load ? snap_error : 3'd0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      error_flags <= 3'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // Read data
  always_comb begin
    apb_prdata = 32'd0;
    if (access && !apb_pwrite) begin
      case (word)
        ADDR_ID:          apb_prdata = ID_VALUE;
        ADDR_CONFIG:      apb_prdata = CONFIG_VALUE;
        ADDR_CTRL:        apb_prdata = {31'd0, ctrl_enable};
        ADDR_SETUP:       apb_prdata = {23'd0, setup_transpose, 2'd0, setup_line_len};
        ADDR_STATUS:      apb_prdata = {26'd0, tile_busy_sync, 1'b0, flush_busy, core_reset_sync, stopped_sync};
        ADDR_ERROR:       apb_prdata = {29'd0, error_flags};
        ADDR_BATCH_COUNT: apb_prdata = batch_count;
        ADDR_TILE_COUNT:  apb_prdata = tile_count;
        ADDR_STALL_COUNT: apb_prdata = stall_count;
        default:          apb_prdata = 32'd0;
      endcase
    end
  end

endmodule
