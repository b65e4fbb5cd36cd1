// ============================================================================
// ahb_bridge.sv: core-domain end of the AHB access handshake
// ============================================================================

module ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_en,

  // fabric request
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [1:0]  xfer_region,
  input  logic [8:0]  xfer_entry,
  input  logic [1:0]  xfer_words,
  input  logic [2:0]  xfer_register,
  input  logic [63:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [63:0] xfer_rdata,

  // access to table_port
  output logic        access_valid,
  output logic        access_write,
  output logic [1:0]  access_region,
  output logic [8:0]  access_entry,
  output logic [1:0]  access_words,
  output logic [2:0]  access_register,
  output logic [63:0] access_wdata,
  input  logic        access_done,
  input  logic [63:0] access_rdata
);

  logic fabric_rst_n;
  logic answer_rst_n;
  logic request;
  logic armed;
  logic owed;
  logic capture;

  // ==========================================================================
  // Resets and request synchronizer
  // ==========================================================================

  reset_sync u_fabric_reset (
    .clk         (clk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_rst_n)
  );

  // The fabric reset clears only the answer (owed, xfer_ack). The request
  // synchronizer and the capture stay on rst_n, so an asynchronous fabric
  // reset can never cut a capture of the access fields in half.
  assign answer_rst_n = rst_n & fabric_rst_n;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  // A request is new only after the synchronizer has shown it low, and it
  // waits while an abandoned access is still with table_port.
  assign capture = request & armed & !access_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      armed        <= 1'b0;
    end else begin
      if (capture) begin
        access_valid <= 1'b1;
      end else if (access_done) begin
        access_valid <= 1'b0;
      end

      if (capture) begin
        armed <= 1'b0;
      end else if (!request) begin
        armed <= 1'b1;
      end
    end
  end

  logic access_clk;

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write    <= xfer_write;
    access_region   <= xfer_region;
    access_entry    <= xfer_entry;
    access_words    <= xfer_words;
    access_register <= xfer_register;
    access_wdata    <= xfer_wdata;
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  // owed falls with hresetn, so an access that was abandoned still
  // completes in table_port but raises no acknowledge.
  always_ff @(posedge clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      owed     <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      if (capture) begin
        owed <= 1'b1;
      end else if (access_done) begin
        owed <= 1'b0;
      end

      if (access_done && owed) begin
        xfer_ack <= 1'b1;
      end else if (!request) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_done & owed),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    xfer_rdata <= access_rdata;
  end

endmodule
