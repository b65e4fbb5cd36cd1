// ============================================================================
// reset_sync.sv: asynchronous assert, synchronous release reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan controls the reset directly
  assign sync_rst_n = test_mode ? async_rst_n : stages[1];

endmodule
