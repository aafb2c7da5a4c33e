// Four-state reset check: no control output is unknown once each reset has acted
`timescale 1ns/1ps
module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  integer failures = 0;

  always #0.625 clk = ~clk;
  always #5.13 pclk = ~pclk;

  elara_adi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The router holds out_ready low throughout, so that no output is cleared
  // by a transfer instead of by its reset.

  // Control outputs of each domain
  task automatic check_core(input string phase);
    if ($isunknown({in_ready, out_valid, out_last, scan_out})) begin
      $display("XCHECK FAIL %s: core outputs in_ready=%b out_valid=%b out_last=%b scan_out=%h at %0t",
               phase, in_ready, out_valid, out_last, scan_out, $time);
      failures = failures + 1;
    end
  endtask

  task automatic check_apb(input string phase);
    if ($isunknown({apb_pready, apb_pslverr})) begin
      $display("XCHECK FAIL %s: APB outputs pready=%b pslverr=%b at %0t",
               phase, apb_pready, apb_pslverr, $time);
      failures = failures + 1;
    end
  endtask

  task automatic watch(input string phase, input integer cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_core(phase);
      check_apb(phase);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [31:0] read_data;

  initial begin
    in_valid    = 1'b0;
    in_data     = '0;
    out_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // Both resets from power-up at their minimum lengths. The core leaves its
    // reset about 25 ns before the APB reset ends, while ENABLE is still
    // unknown or only just cleared, and its outputs must stay known meanwhile.
    fork
      begin
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        while (!presetn) begin
          @(negedge clk);
          check_core("inside the APB reset");
        end
      end
      begin
        repeat (4) @(posedge pclk);
        presetn = 1'b1;
      end
    join
    watch("after both resets", 200);

    // Registers must read known values
    apb_read(12'h008, read_data);
    if ($isunknown(read_data)) begin
      $display("XCHECK FAIL CTRL reads %h", read_data);
      failures = failures + 1;
    end
    apb_read(12'h010, read_data);
    if ($isunknown(read_data)) begin
      $display("XCHECK FAIL STATUS reads %h", read_data);
      failures = failures + 1;
    end

    // Core reset alone
    @(posedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    watch("after core reset", 100);

    // APB reset alone
    @(posedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    watch("after APB reset", 100);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", failures);
    end
    $finish;
  end

endmodule
