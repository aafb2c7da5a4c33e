// Unit testbench for the APB registers, with a small core-side model
`timescale 1ns / 1ps

module tb_csr;

  localparam int B = 8;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CONFIG      = 12'h004;
  localparam logic [11:0] CTRL        = 12'h008;
  localparam logic [11:0] SETUP       = 12'h00C;
  localparam logic [11:0] STATUS      = 12'h010;
  localparam logic [11:0] ERROR       = 12'h014;
  localparam logic [11:0] BATCH_COUNT = 12'h018;
  localparam logic [11:0] TILE_COUNT  = 12'h01C;
  localparam logic [11:0] STALL_COUNT = 12'h020;

  localparam logic [31:0] SETUP_DEFAULT = 32'h0000_0120;

  logic        pclk = 1'b0;
  logic        prst = 1'b1;
  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        ctrl_enable;
  logic        flush_req;
  logic [5:0]  setup_line_len;
  logic        setup_transpose;
  logic        snap_req;
  logic        core_stopped = 1'b0;
  logic        core_in_reset = 1'b0;
  logic        flush_ack;
  logic [1:0]  tile_busy = 2'b00;
  logic        snap_ack;
  logic [31:0] snap_batch_count;
  logic [31:0] snap_tile_count;
  logic [31:0] snap_stall_count;
  logic [2:0]  snap_error;

  always #5 pclk = ~pclk;
  always #0.65 core_clk = ~core_clk;

  elara_csr #(.BATCH_LINES(B)) dut (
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
    .core_in_reset    (core_in_reset),
    .flush_ack        (flush_ack),
    .tile_busy        (tile_busy),
    .snap_ack         (snap_ack),
    .snap_batch_count (snap_batch_count),
    .snap_tile_count  (snap_tile_count),
    .snap_stall_count (snap_stall_count),
    .snap_error       (snap_error)
  );

  int errors = 0;

  // Core-side model: counters, error events, snapshot and flush responders
  logic [31:0] core_batch_count;
  logic [31:0] core_tile_count;
  logic [31:0] core_stall_count;
  logic [2:0]  core_pending_error;
  logic [2:0]  error_event = 3'd0;
  logic        counting = 1'b1;
  logic        flush_stall = 1'b0;
  logic        flush_ack_keep = 1'b0;
  logic        snap_req_s1;
  logic        snap_req_s2;
  logic        flush_req_s1;
  logic        flush_req_s2;
  int          flushes_done;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_batch_count   <= 32'd0;
      core_tile_count    <= 32'd0;
      core_stall_count   <= 32'd0;
      core_pending_error <= 3'd0;
      snap_req_s1        <= 1'b0;
      snap_req_s2        <= 1'b0;
      snap_ack           <= 1'b0;
      snap_batch_count   <= 32'd0;
      snap_tile_count    <= 32'd0;
      snap_stall_count   <= 32'd0;
      snap_error         <= 3'd0;
      flush_req_s1       <= 1'b0;
      flush_req_s2       <= 1'b0;
      flush_ack          <= 1'b0;
    end else begin
      if (counting) begin
        core_batch_count <= core_batch_count + 32'd1;
        core_tile_count  <= core_tile_count + 32'd3;
        core_stall_count <= core_stall_count + 32'd7;
      end
      snap_req_s1 <= snap_req;
      snap_req_s2 <= snap_req_s1;
      if (snap_req_s2 != snap_ack) begin
        snap_batch_count   <= core_batch_count;
        snap_tile_count    <= core_tile_count;
        snap_stall_count   <= core_stall_count;
        snap_error         <= core_pending_error | error_event;
        core_pending_error <= 3'd0;
        snap_ack           <= snap_req_s2;
      end else begin
        core_pending_error <= core_pending_error | error_event;
      end
      flush_req_s1 <= flush_req;
      flush_req_s2 <= flush_req_s1;
      if (flush_req_s2 && !flush_ack && !flush_stall) begin
        flush_ack <= 1'b1;
        flushes_done++;
      end else if (!flush_req_s2 && !flush_ack_keep) begin
        flush_ack <= 1'b0;
      end
    end
  end

  // APB master
  logic [31:0] read_value;
  logic        read_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4;
    if (apb_pready !== 1'b1) begin
      $display("ERROR: pready %b in an access phase at %h", apb_pready, address);
      errors++;
    end
    read_value = apb_prdata;
    read_error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    apb_access(1'b1, address, data);
    if (read_error !== error_expected) begin
      $display("ERROR: write %h to %h: pslverr %b, expected %b", data, address, read_error, error_expected);
      errors++;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    apb_access(1'b0, address, 32'd0);
    if (read_error !== error_expected || read_value !== expected) begin
      $display("ERROR: read %h: %h pslverr %b, expected %h pslverr %b", address, read_value, read_error, expected,
               error_expected);
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'd0);
    value = read_value;
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Counters frozen in the core must arrive exactly through the snapshot
  task automatic check_counters(input string label);
    counting = 1'b0;
    wait_pclk(20);
    read_expect(BATCH_COUNT, core_batch_count, 1'b0);
    read_expect(TILE_COUNT, core_tile_count, 1'b0);
    read_expect(STALL_COUNT, core_stall_count, 1'b0);
    if (core_batch_count == 32'd0) begin
      $display("ERROR: %s: the core counters never ran", label);
      errors++;
    end
    $display("%s: counters %0d %0d %0d", label, core_batch_count, core_tile_count, core_stall_count);
    counting = 1'b1;
  endtask

  task automatic check_defaults(input string label);
    if (ctrl_enable !== 1'b0 || flush_req !== 1'b0 || setup_line_len !== 6'd32 || setup_transpose !== 1'b1
        || apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0 || snap_req === 1'bx) begin
      $display("ERROR: %s: outputs after reset: enable %b flush %b setup %0d/%b pready %b pslverr %b prdata %h snap %b",
               label, ctrl_enable, flush_req, setup_line_len, setup_transpose, apb_pready, apb_pslverr, apb_prdata,
               snap_req);
      errors++;
    end
    read_expect(CTRL, 32'd0, 1'b0);
    read_expect(SETUP, SETUP_DEFAULT, 1'b0);
    read_expect(ERROR, 32'd0, 1'b0);
  endtask

  // Release STOPPED once so that ENABLE can be written after an APB reset
  task automatic show_stopped();
    core_stopped = 1'b1;
    wait_pclk(4);
  endtask

  // ERROR: every cycle where a snapshot load meets a clearing write, the
  // loaded flags must survive
  int   set_and_clear_cycles = 0;
  logic check_set_wins = 1'b0;
  logic [2:0] loaded_flags;

  always @(posedge pclk) begin
    if (check_set_wins) begin
      check_set_wins <= 1'b0;
      if ((dut.error_flags & loaded_flags) != loaded_flags) begin
        $display("ERROR: a clearing write beat a snapshot flag: %b, loaded %b", dut.error_flags, loaded_flags);
        errors++;
      end
    end
    if (!prst && dut.snap_load && dut.error_write && (snap_error & apb_pwdata[2:0]) != 3'd0) begin
      set_and_clear_cycles++;
      loaded_flags   <= snap_error;
      check_set_wins <= 1'b1;
    end
  end

  // Reset order: ENABLE falls on the first prst edge, SETUP one edge later
  task automatic check_reset_order();
    int enable_edge;
    int setup_edge;
    enable_edge = -1;
    setup_edge  = -1;
    @(negedge pclk);
    prst = 1'b1;
    for (int e = 1; e <= 4; e++) begin
      @(posedge pclk);
      #1;
      if (apb_pready !== 1'b0) begin
        $display("ERROR: pready high during prst");
        errors++;
      end
      if (enable_edge < 0 && ctrl_enable === 1'b0) begin
        enable_edge = e;
      end
      if (setup_edge < 0 && setup_line_len === 6'd32 && setup_transpose === 1'b1) begin
        setup_edge = e;
      end
    end
    if (enable_edge != 1 || setup_edge != 2) begin
      $display("ERROR: ENABLE cleared at prst edge %0d and SETUP at %0d, expected 1 and 2", enable_edge, setup_edge);
      errors++;
    end
    @(negedge pclk);
    prst = 1'b0;
  endtask

  logic [31:0] value;
  int          flushes_before;

  initial begin
    flushes_done = 0;

    // Both resets
    repeat (4) @(negedge pclk);
    if (apb_pready !== 1'b0) begin
      $display("ERROR: pready high during prst");
      errors++;
    end
    core_rst = 1'b0;
    prst     = 1'b0;
    wait_pclk(2);
    check_defaults("power-up");

    // Fixed registers and byte-lane address bits
    read_expect(ID, 32'h454C_0001, 1'b0);
    read_expect(ID | 12'h003, 32'h454C_0001, 1'b0);
    read_expect(CONFIG, {8'd0, 8'd32, 8'd32, 8'(B)}, 1'b0);
    read_expect(STATUS, 32'd0, 1'b0);

    // Unmapped addresses and read-only registers
    read_expect(12'h024, 32'd0, 1'b1);
    read_expect(12'h100, 32'd0, 1'b1);
    read_expect(12'hFFC, 32'd0, 1'b1);
    write_expect(12'h024, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    write_expect(ID, 32'd0, 1'b1);
    write_expect(CONFIG, 32'd0, 1'b1);
    write_expect(STATUS, 32'hFFFF_FFFF, 1'b1);
    write_expect(BATCH_COUNT, 32'd0, 1'b1);
    write_expect(TILE_COUNT, 32'd0, 1'b1);
    write_expect(STALL_COUNT, 32'd0, 1'b1);
    read_expect(ID, 32'h454C_0001, 1'b0);
    read_expect(CTRL, 32'd0, 1'b0);
    read_expect(SETUP, SETUP_DEFAULT, 1'b0);

    // ENABLE after an APB reset is refused until STOPPED has been seen
    write_expect(CTRL, 32'd1, 1'b1);
    read_expect(CTRL, 32'd0, 1'b0);
    if (ctrl_enable !== 1'b0 || flush_req !== 1'b0) begin
      $display("ERROR: refused CTRL write changed ENABLE or FLUSH");
      errors++;
    end
    write_expect(CTRL, 32'd3, 1'b1);
    if (flush_req !== 1'b0) begin
      $display("ERROR: refused CTRL write raised FLUSH");
      errors++;
    end
    write_expect(CTRL, 32'd0, 1'b0);
    show_stopped();
    read_expect(STATUS, 32'h0000_0001, 1'b0);
    core_stopped = 1'b0;
    wait_pclk(4);
    read_expect(STATUS, 32'd0, 1'b0);
    write_expect(CTRL, 32'd1, 1'b0);
    read_expect(CTRL, 32'd1, 1'b0);
    if (ctrl_enable !== 1'b1) begin
      $display("ERROR: ENABLE not set");
      errors++;
    end

    // SETUP guard: ENABLE high, then ENABLE low but still running
    write_expect(SETUP, 32'h0000_0011, 1'b1);
    read_expect(SETUP, SETUP_DEFAULT, 1'b0);
    core_stopped = 1'b1;
    wait_pclk(4);
    write_expect(SETUP, 32'h0000_0011, 1'b1);
    core_stopped = 1'b0;
    wait_pclk(4);
    write_expect(CTRL, 32'd0, 1'b0);
    write_expect(SETUP, 32'h0000_0011, 1'b1);
    read_expect(SETUP, SETUP_DEFAULT, 1'b0);
    core_stopped = 1'b1;
    wait_pclk(4);
    write_expect(SETUP, 32'h0000_0000, 1'b1);
    write_expect(SETUP, 32'h0000_0021, 1'b1);
    write_expect(SETUP, 32'h0000_013F, 1'b1);
    read_expect(SETUP, SETUP_DEFAULT, 1'b0);
    write_expect(SETUP, 32'h0000_0101, 1'b0);
    read_expect(SETUP, 32'h0000_0101, 1'b0);
    write_expect(SETUP, 32'hFFFF_FE20, 1'b0);
    read_expect(SETUP, 32'h0000_0020, 1'b0);
    write_expect(SETUP, 32'h0000_0011, 1'b0);
    read_expect(SETUP, 32'h0000_0011, 1'b0);
    if (setup_line_len !== 6'd17 || setup_transpose !== 1'b0) begin
      $display("ERROR: SETUP outputs %0d/%b", setup_line_len, setup_transpose);
      errors++;
    end

    // STATUS copies
    core_stopped  = 1'b0;
    core_in_reset = 1'b1;
    tile_busy     = 2'b10;
    wait_pclk(4);
    read_expect(STATUS, 32'h0000_0022, 1'b0);
    core_stopped  = 1'b1;
    core_in_reset = 1'b0;
    tile_busy     = 2'b01;
    wait_pclk(4);
    read_expect(STATUS, 32'h0000_0011, 1'b0);
    tile_busy = 2'b00;
    wait_pclk(4);

    // Flush: four-phase, merged while raised, queued while the acknowledge
    // is still up, FLUSH reads back 0
    flushes_before = flushes_done;
    flush_stall    = 1'b1;
    flush_ack_keep = 1'b1;
    write_expect(CTRL, 32'd2, 1'b0);
    if (flush_req !== 1'b1) begin
      $display("ERROR: FLUSH did not raise flush_req");
      errors++;
    end
    read_expect(STATUS, 32'h0000_0005, 1'b0);
    read_expect(CTRL, 32'd0, 1'b0);
    write_expect(CTRL, 32'd2, 1'b0);
    flush_stall = 1'b0;
    wait_pclk(6);
    if (flush_req !== 1'b0) begin
      $display("ERROR: flush_req still high after the acknowledge");
      errors++;
    end
    read_expect(STATUS, 32'h0000_0001, 1'b0);
    write_expect(CTRL, 32'd2, 1'b0);
    read_expect(STATUS, 32'h0000_0005, 1'b0);
    if (flush_req !== 1'b0) begin
      $display("ERROR: flush_req raised while the acknowledge is up");
      errors++;
    end
    flush_ack_keep = 1'b0;
    wait_pclk(12);
    read_expect(STATUS, 32'h0000_0001, 1'b0);
    if (flushes_done - flushes_before != 2 || flush_req !== 1'b0) begin
      $display("ERROR: %0d flushes for two merged requests and a queued one", flushes_done - flushes_before);
      errors++;
    end
    write_expect(CTRL, 32'd3, 1'b0);
    wait_pclk(12);
    read_expect(STATUS, 32'h0000_0001, 1'b0);
    if (flushes_done - flushes_before != 3 || ctrl_enable !== 1'b1) begin
      $display("ERROR: FLUSH with ENABLE: %0d flushes, enable %b", flushes_done - flushes_before, ctrl_enable);
      errors++;
    end
    write_expect(CTRL, 32'd0, 1'b0);

    // Counters through the snapshot
    check_counters("running");

    // ERROR: sticky flags, write one to clear
    error_event = 3'b101;
    wait_pclk(1);
    error_event = 3'b000;
    wait_pclk(12);
    read_expect(ERROR, 32'h0000_0005, 1'b0);
    write_expect(ERROR, 32'h0000_0001, 1'b0);
    read_expect(ERROR, 32'h0000_0004, 1'b0);
    write_expect(ERROR, 32'h0000_0002, 1'b0);
    read_expect(ERROR, 32'h0000_0004, 1'b0);
    write_expect(ERROR, 32'h0000_0004, 1'b0);
    read_expect(ERROR, 32'h0000_0000, 1'b0);

    // ERROR: a flag raised in every snapshot against a stream of clears
    error_event = 3'b010;
    for (int i = 0; i < 40; i++) begin
      write_expect(ERROR, 32'h0000_0007, 1'b0);
      wait_pclk(i % 3);
    end
    error_event = 3'b000;
    wait_pclk(12);
    write_expect(ERROR, 32'h0000_0007, 1'b0);
    read_expect(ERROR, 32'h0000_0000, 1'b0);
    $display("clearing writes that met a snapshot flag: %0d", set_and_clear_cycles);
    if (set_and_clear_cycles == 0) begin
      $display("ERROR: no clearing write met a snapshot load");
      errors++;
    end

    // APB reset alone, with the loop running and ENABLE and SETUP set
    write_expect(CTRL, 32'd1, 1'b0);
    core_stopped = 1'b0;
    wait_pclk(4);
    check_reset_order();
    wait_pclk(1);
    check_defaults("APB reset");
    read_expect(STATUS, 32'd0, 1'b0);
    write_expect(CTRL, 32'd1, 1'b1);
    write_expect(SETUP, 32'h0000_0011, 1'b1);
    check_counters("after APB reset");
    show_stopped();
    write_expect(SETUP, 32'h0000_0103, 1'b0);
    write_expect(CTRL, 32'd1, 1'b0);

    // Core reset alone: the registers keep their values
    core_rst      = 1'b1;
    core_in_reset = 1'b1;
    wait_pclk(6);
    read_expect(STATUS, 32'h0000_0003, 1'b0);
    read_expect(CTRL, 32'd1, 1'b0);
    read_expect(SETUP, 32'h0000_0103, 1'b0);
    core_rst      = 1'b0;
    core_in_reset = 1'b0;
    wait_pclk(2);
    check_counters("after core reset");

    // Both resets at once
    core_rst = 1'b1;
    @(negedge pclk);
    prst = 1'b1;
    wait_pclk(4);
    core_rst = 1'b0;
    prst     = 1'b0;
    wait_pclk(2);
    check_defaults("both resets");
    check_counters("after both resets");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: elara_csr");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "timeout");
  end

endmodule
