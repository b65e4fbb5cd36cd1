// ============================================================================
// scan_shift_tb.sv: shift bench for the eight scan chains
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Margin = 64;
  localparam int Depth  = 8192;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                clk = 1'b0, hclk = 1'b0;
  logic [Chains-1:0]   scan_in = '0;
  wire  [Chains-1:0]   scan_out;
  wire                 s_axis_tready, verdict_valid, ahb_hreadyout, ahb_hresp, irq;
  wire  [31:0]         verdict_data, ahb_hrdata;

  dpi_classifier dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .hresetn       (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  int    length [Chains];
  bit    on_hclk[Chains];
  int    longest = 0;
  int    failures = 0;
  string clock_name;

  initial begin
    int given;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
        $display("FAIL chain %0d: no length or clock given", chain);
        $fatal(1);
      end
      length[chain] = given;
      if (clock_name != "clk" && clock_name != "hclk") begin
        $display("FAIL chain %0d: unknown clock '%s'", chain, clock_name);
        $fatal(1);
      end
      on_hclk[chain] = (clock_name == "hclk");
      if (length[chain] < 1 || length[chain] + Margin > Depth) begin
        $display("FAIL chain %0d: length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Each cycle drives scan_in while both clocks are low and samples scan_out
  // just before the rising edge, so sample t holds the chain after t edges.
  logic [Chains-1:0] driven  [Depth];
  logic [Chains-1:0] sampled [Depth];

  integer seed = 20240;

  task automatic shift(input bit run_clk, input bit run_hclk, input int cycles);
    for (int t = 0; t < cycles; t++) begin
      scan_in    = Chains'($random(seed));
      driven[t]  = scan_in;
      #20 sampled[t] = scan_out;
      #5  {clk, hclk} = {run_clk, run_hclk};
      #25 {clk, hclk} = 2'b00;
    end
  endtask

  // Delays at which a chain's output repeats its input, over at least
  // Margin samples
  function automatic string matching(input int chain, input int cycles);
    string found = "";
    for (int delay = 1; delay <= cycles - Margin; delay++) begin
      bit same = 1;
      for (int t = delay; t < cycles && same; t++)
        same = (sampled[t][chain] === driven[t - delay][chain]);
      if (same) found = {found, $sformatf(" %0d", delay)};
    end
    return found;
  endfunction

  task automatic judge(input string pass, input bit clock_hclk, input int cycles);
    for (int chain = 0; chain < Chains; chain++) begin
      int    first_bad = -1;
      string delays;
      if (on_hclk[chain] != clock_hclk) continue;
      for (int t = length[chain]; t < cycles && first_bad < 0; t++)
        if (sampled[t][chain] !== driven[t - length[chain]][chain]) first_bad = t;
      if (first_bad < 0) begin
        $display("ok   %s chain %0d: length %0d over %0d cycles", pass, chain, length[chain],
                 cycles);
        continue;
      end
      failures++;
      delays = matching(chain, cycles);
      if (delays == "")
        $display("FAIL %s chain %0d: scan_out[%0d] is %b at cycle %0d, no delay traces the chain",
                 pass, chain, chain, sampled[first_bad][chain], first_bad);
      else
        $display("FAIL %s chain %0d: length%s found, %0d expected", pass, chain, delays,
                 length[chain]);
    end
  endtask

  initial begin
    int cycles;
    #1;
    cycles = longest + Margin;

    // Both clocks together, every chain at once
    shift(1, 1, cycles);
    judge("both", 0, cycles);
    judge("both", 1, cycles);

    // One clock at a time, so that a chain through the other domain stalls
    shift(1, 0, cycles);
    judge("clk-only", 0, cycles);
    shift(0, 1, cycles);
    judge("hclk-only", 1, cycles);

    if (failures) begin
      $display("SCAN CHECK FAIL: %0d chain results wrong", failures);
      $fatal(1);
    end
    $display("SCAN CHECK PASS: %0d chains, %0d cycles in each of 3 passes, %0.1f us simulated",
             Chains, cycles, $realtime / 1000.0);
    $finish;
  end

endmodule
