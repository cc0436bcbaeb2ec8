// Every rising edge at a gated SRAM clock pin must fall in a cycle whose
// enable is set, or in shift mode. The gate's own test pin is not read, so
// a gate held open by a cut or inverted test enable is caught.
module sram_clock_check (
  input logic gated_clk,
  input logic enable,
  input logic scan_en
);

  int unsigned edges;

  always @(posedge gated_clk) begin
    edges <= edges + 1;
    if (!enable && !scan_en) begin
      $display("FAIL sram_clock %m: an edge with the enable low at %0t", $time);
      $fatal(1);
    end
  end

  final $display("sram_clock %m: %0d edges", edges);

endmodule

bind sram_record sram_clock_check u_clock_check (.gated_clk(macro_clk), .enable(chip_enable), .scan_en(scan_en));
bind sram_mask sram_clock_check u_read_clock_check (.gated_clk(read_clk), .enable(read_enable), .scan_en(scan_en));
bind sram_mask sram_clock_check u_write_clock_check (.gated_clk(write_clk), .enable(write_enable), .scan_en(scan_en));
