`timescale 1ns / 1ps

module reset_tb;
  import binner_pkg::*;

  localparam real HalfPeriod = 0.588;
  localparam int ResetCycles = 20;
  localparam int CheckedCycles = 200;
  localparam int Controls = 14;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic geom_ready;
  logic [7:0] rast_valid;
  logic [RAST_W-1:0] rast_data [8];
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  binner dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .geom_valid(1'b0),
    .geom_ready(geom_ready),
    .geom_data('0),
    .rast0_valid(rast_valid[0]),
    .rast0_ready(1'b1),
    .rast0_data(rast_data[0]),
    .rast1_valid(rast_valid[1]),
    .rast1_ready(1'b1),
    .rast1_data(rast_data[1]),
    .rast2_valid(rast_valid[2]),
    .rast2_ready(1'b1),
    .rast2_data(rast_data[2]),
    .rast3_valid(rast_valid[3]),
    .rast3_ready(1'b1),
    .rast3_data(rast_data[3]),
    .rast4_valid(rast_valid[4]),
    .rast4_ready(1'b1),
    .rast4_data(rast_data[4]),
    .rast5_valid(rast_valid[5]),
    .rast5_ready(1'b1),
    .rast5_data(rast_data[5]),
    .rast6_valid(rast_valid[6]),
    .rast6_ready(1'b1),
    .rast6_data(rast_data[6]),
    .rast7_valid(rast_valid[7]),
    .rast7_ready(1'b1),
    .rast7_data(rast_data[7]),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr('0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // axi_clk is clk divided by two, rising edges aligned
  always #(HalfPeriod) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  string names [Controls] = '{"geom_ready", "rast0_valid", "rast1_valid", "rast2_valid", "rast3_valid",
    "rast4_valid", "rast5_valid", "rast6_valid", "rast7_valid", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  int unknown [Controls + 1];
  int first [Controls + 1];
  logic [Controls-1:0] controls;

  assign controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    rast_valid[7], rast_valid[6], rast_valid[5], rast_valid[4], rast_valid[3], rast_valid[2],
    rast_valid[1], rast_valid[0], geom_ready};

  // both resets end together on an edge of both clocks, and every later
  // falling edge of clk is checked
  initial begin
    int failed;
    repeat (ResetCycles) @(posedge axi_clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    for (int cycle = 0; cycle < CheckedCycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < Controls; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) first[index] = cycle;
          unknown[index]++;
        end
      end
      if ($isunknown(scan_out)) begin
        if (unknown[Controls] == 0) first[Controls] = cycle;
        unknown[Controls]++;
      end
    end
    failed = 0;
    for (int index = 0; index <= Controls; index++) begin
      string name;
      name = index < Controls ? names[index] : "scan_out";
      if (unknown[index] != 0) begin
        failed++;
        $display("FAIL reset_known %s: unknown in %0d of %0d cycles after reset, first in cycle %0d",
          name, unknown[index], CheckedCycles, first[index]);
      end else begin
        $display("PASS reset_known %s: known in all %0d cycles after reset", name, CheckedCycles);
      end
    end
    $display("reset_known: %0d of %0d control outputs unknown after reset", failed, Controls + 1);
    if (failed != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
