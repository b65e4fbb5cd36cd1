// ============================================================================
// reset_x_tb.sv: X and Z on control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real ClkPeriod  = 13.33;
  localparam real HclkPeriod = 20.0;
  localparam int  FirstCycle = 10;
  localparam int  LastCycle  = 400;

  // --------------------------------------------------------------------------
  // Design with idle inputs
  // --------------------------------------------------------------------------
  logic  clk = 1'b0, hclk = 1'b0, rst_n = 1'b0, hresetn = 1'b0;
  wire   s_axis_tready, verdict_valid, ahb_hreadyout, ahb_hresp, irq;
  wire   [31:0] verdict_data, ahb_hrdata;
  wire   [7:0]  scan_out;

  dpi_classifier dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (128'd0),
    .s_axis_tkeep  (16'd0),
    .s_axis_tuser  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .verdict_data  (verdict_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(ClkPeriod / 2) clk = ~clk;
  initial begin
    #3.1;
    forever #(HclkPeriod / 2) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // rst_n is released between edges, hresetn on a falling edge of hclk
  real released;
  int  cycle = -1;

  initial begin
    #100 rst_n = 1'b1;
    @(negedge hclk) hresetn = 1'b1;
    released = $realtime;
    $display("resets released at %0.2f ns", released);
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------
  // Outputs are sampled at the rising edge of their own clock, before the
  // flops' 1 ns clock-to-Q
  int  bad = 0;
  int  ready_cycle = -1;
  bit  window = 0;

  task automatic sample(input string name, input logic value);
    if (!window || !$isunknown(value)) return;
    bad++;
    if (bad <= 10)
      $display("FAIL %s is %b at %0.2f ns, clk cycle %0d after reset release", name, value,
               $realtime, cycle);
  endtask

  always @(posedge clk) begin
    if (hresetn === 1'b1) cycle++;
    window = (cycle >= FirstCycle && cycle <= LastCycle);
    sample("s_axis_tready", s_axis_tready);
    sample("verdict_valid", verdict_valid);
    if (ready_cycle < 0 && s_axis_tready === 1'b1 && cycle >= 0) ready_cycle = cycle;
  end

  always @(posedge hclk) begin
    sample("ahb_hreadyout", ahb_hreadyout);
    sample("ahb_hresp", ahb_hresp);
    sample("irq", irq);
  end

  initial begin
    wait (cycle == LastCycle + 1);
    $display("s_axis_tready first high at clk cycle %0d after reset release", ready_cycle);
    if (bad) begin
      $display("FOUR STATE CHECK FAIL: %0d samples X or Z between clk cycles %0d and %0d", bad,
               FirstCycle, LastCycle);
      $fatal(1);
    end
    $display("FOUR STATE CHECK PASS: 5 control outputs known from clk cycle %0d to %0d, %0.1f ns",
             FirstCycle, LastCycle, $realtime);
    $finish;
  end

endmodule
