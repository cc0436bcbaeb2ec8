`timescale 1ns / 1ps

module scan_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam real HalfPeriod = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

`ifdef SCAN_AXI_CLOCK
  `SCAN_DUT dut (
    .clk(clk),
    .axi_clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(HalfPeriod) clk = ~clk;

  int cycles;
  int file;
  string path;

  // both clocks shift in phase at 100 MHz, with the input set and the
  // output sampled at the falling edge, so a chain of N flops gives
  // each input bit back N lines later
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("shift=%s", path)) begin
      $display("FAIL scan_shift: +cycles and +shift are needed");
      $finish;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("FAIL scan_shift: cannot write %s", path);
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = $urandom() & 1;
      end
      $fdisplay(file, "%b %b", scan_in, scan_out);
    end
    $fdisplay(file, "end");
    $fclose(file);
    $finish;
  end

endmodule
