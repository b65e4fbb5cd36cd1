// ============================================================================
// ahb_slave.sv: AHB-Lite register and table slave on hclk
// ============================================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  // NONSEQ and SEQ are alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // handshake to ahb_bridge
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [1:0]  xfer_region,
  output logic [8:0]  xfer_entry,
  output logic [1:0]  xfer_words,
  output logic [2:0]  xfer_register,
  output logic [63:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [63:0] xfer_rdata,

  // core status
  input  logic        core_ready,
  input  logic        irq_level
);

  localparam logic [1:0] REGION_REGISTER = 2'd2;
  localparam logic [3:0] STAGE_TIMEOUT   = 4'd15;

  logic        ack_sync;
  logic        ready_sync;

  logic        accept;
  logic        address_table;
  logic        address_register;
  logic        address_status;
  logic        address_high;
  logic        address_session;
  logic [8:0]  address_entry;
  logic        address_error;
  logic        address_stage_hit;
  logic        address_capture_hit;
  logic        accept_error;
  logic        accept_status;
  logic        accept_capture;
  logic        accept_stage;
  logic        accept_wait;
  logic        accept_table_write;

  logic        waiting;
  logic        op_write;
  logic [1:0]  op_region;
  logic [8:0]  op_entry;
  logic        op_high;
  logic [2:0]  op_register;
  logic        op_table;
  logic        op_low_write;
  logic        op_high_write;
  logic        op_stage_hit;
  logic        op_unpaired;
  logic        op_complete;
  logic [31:0] read_word;

  logic        stage_valid;
  logic        stage_sent;
  logic        stage_load;
  logic [3:0]  stage_age;
  logic        stage_session;
  logic [8:0]  stage_entry;
  logic [31:0] stage_data;
  logic        stage_due;
  logic        stage_now;
  logic        need_flush;
  logic        flush_first;

  logic        capture_valid;
  logic        capture_session;
  logic [8:0]  capture_entry;
  logic [31:0] capture_data;

  logic        flight_flush;
  logic        channel_free;
  logic        complete;
  logic        abandon;
  logic        issue_flush;
  logic        issue_op;
  logic        merge;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  // The ready synchronizer keeps running through hresetn, so a transfer in
  // the first cycle after release sees the true core state.
  sync_2ff u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_2ff u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_level),
    .q     (irq)
  );

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  assign address_table    = !ahb_haddr[13];
  assign address_register = ahb_haddr[13:12] == REGION_REGISTER
                            && ahb_haddr[11:5] == 7'd0
                            && ahb_haddr[4:2] != 3'd7;
  assign address_status   = ahb_haddr[13:12] == REGION_REGISTER
                            && ahb_haddr[11:2] == 10'd0;
  assign address_high     = ahb_haddr[2];
  assign address_session  = ahb_haddr[12];
  assign address_entry    = ahb_haddr[11:3];

  assign address_error = ahb_hsize != 3'd2
                         || ahb_haddr[1:0] != 2'd0
                         || !(address_table || address_register)
                         || (!address_status && !ready_sync);

  assign address_stage_hit   = stage_valid
                               && stage_session == address_session
                               && stage_entry == address_entry;
  assign address_capture_hit = capture_valid
                               && capture_session == address_session
                               && capture_entry == address_entry;

  // ==========================================================================
  // Address phase outcome
  // ==========================================================================

  assign accept_error       = accept & address_error;
  assign accept_status      = accept & !address_error & address_status;
  assign accept_capture     = accept & !address_error & address_table
                              & !ahb_hwrite & address_high & address_capture_hit;
  // A low word replaces a staged rule word at once: the rule word is never
  // written alone, and its own high word is then answered ERROR.
  assign accept_stage       = accept & !address_error & address_table
                              & ahb_hwrite & !address_high
                              & (!stage_valid | !stage_session | address_stage_hit);
  assign accept_wait        = accept & !address_error & !address_status
                              & !accept_capture & !accept_stage;
  assign accept_table_write = accept & !address_error & address_table & ahb_hwrite;

  // ==========================================================================
  // Waiting access
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (accept_wait) begin
      op_write    <= ahb_hwrite;
      op_region   <= ahb_haddr[13:12];
      op_entry    <= ahb_haddr[11:3];
      op_high     <= ahb_haddr[2];
      op_register <= ahb_haddr[4:2];
    end
  end

  assign op_table      = !op_region[1];
  assign op_low_write  = op_table & op_write & !op_high;
  assign op_high_write = op_table & op_write & op_high;
  assign op_stage_hit  = op_table
                         && stage_valid
                         && stage_session == op_region[0]
                         && stage_entry == op_entry;

  // Only a session word is flushed alone, so that no walk sees a node with a
  // new interval and old bounds. A low-word read of the staged entry still
  // reads the macro, for the high half, and does not flush.
  assign need_flush = op_table & stage_valid & stage_session & !op_high_write
                      & !(!op_high & op_stage_hit);

  // a rule high word with no staged low word is not written
  assign op_unpaired = op_high_write & !op_region[0] & !op_stage_hit;

  // the new low word takes the stage in the edge that empties it
  assign stage_now = waiting & ready_sync & op_low_write
                     & (!stage_valid | op_stage_hit | (complete & stage_sent));

  assign read_word = (op_table & op_high)      ? xfer_rdata[63:32] :
                     (op_table & op_stage_hit) ? stage_data :
                                                 xfer_rdata[31:0];

  // ==========================================================================
  // Channel to the core
  // ==========================================================================

  assign channel_free = !xfer_req & !ack_sync;
  assign complete     = xfer_req & ack_sync;
  assign abandon      = xfer_req & !ack_sync & !ready_sync;
  assign op_complete  = complete & !flight_flush;

  assign stage_due = stage_valid & stage_session & (stage_age == STAGE_TIMEOUT);

  // A due flush goes ahead of a waiting access, or register polling could
  // hold a staged word back for ever. A high-word write to the staged entry
  // merges with it instead.
  assign flush_first = need_flush | (stage_due & !(op_high_write & op_stage_hit));
  assign issue_flush = channel_free & ready_sync & stage_valid
                       & (waiting ? flush_first : stage_due);
  assign issue_op    = channel_free & ready_sync & waiting
                       & !flush_first & !op_low_write;
  assign merge       = issue_op & op_high_write & op_stage_hit;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      xfer_req     <= 1'b0;
      flight_flush <= 1'b0;
    end else begin
      if (issue_flush || issue_op) begin
        xfer_req     <= issue_flush | !op_unpaired;
        flight_flush <= issue_flush;
      end else if (complete || abandon) begin
        xfer_req     <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (issue_flush) begin
      xfer_write       <= 1'b1;
      xfer_region      <= {1'b0, stage_session};
      xfer_entry       <= stage_entry;
      xfer_words       <= 2'b01;
      xfer_wdata[31:0] <= stage_data;
    end else if (issue_op) begin
      xfer_write        <= op_write;
      xfer_region       <= op_region;
      xfer_entry        <= op_entry;
      xfer_register     <= op_register;
      xfer_words        <= (op_high_write & !op_stage_hit) ? 2'b10 : 2'b11;
      xfer_wdata[63:32] <= ahb_hwdata;
      xfer_wdata[31:0]  <= op_table ? stage_data : ahb_hwdata;
    end
  end

  // ==========================================================================
  // Stage
  // ==========================================================================

  // stage_sent marks a stage whose low word is in flight. The stage empties
  // on that transfer's acknowledge unless a new low word replaced it.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      stage_valid <= 1'b0;
      stage_sent  <= 1'b0;
      stage_load  <= 1'b0;
      stage_age   <= 4'd0;
    end else begin
      if (issue_flush || merge) begin
        stage_sent <= 1'b1;
      end

      if (complete && stage_sent) begin
        stage_valid <= 1'b0;
        stage_sent  <= 1'b0;
      end

      if (abandon) begin
        stage_sent <= 1'b0;
      end

      if (accept_stage || stage_now) begin
        stage_valid <= 1'b1;
        stage_sent  <= 1'b0;
      end

      // A core reset drops the stage. Written alone after the reset, the low
      // word would join the old high word of a pair whose high write failed.
      if (!ready_sync) begin
        stage_valid <= 1'b0;
        stage_sent  <= 1'b0;
      end

      stage_load <= accept_stage;

      if (accept_stage || stage_load || stage_now) begin
        stage_age <= 4'd0;
      end else if (stage_age != STAGE_TIMEOUT) begin
        stage_age <= stage_age + 4'd1;
      end
    end
  end

  // write data follows its address phase by one cycle
  always_ff @(posedge hclk) begin
    if (accept_stage) begin
      stage_session <= address_session;
      stage_entry   <= address_entry;
    end else if (stage_now) begin
      stage_session <= op_region[0];
      stage_entry   <= op_entry;
    end

    if (stage_load || stage_now) begin
      stage_data <= ahb_hwdata;
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      capture_valid <= 1'b0;
    end else begin
      if (accept_table_write || !ready_sync) begin
        capture_valid <= 1'b0;
      end else if (op_complete && op_table && !op_write && !op_high) begin
        capture_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (op_complete && op_table && !op_write && !op_high) begin
      capture_session <= op_region[0];
      capture_entry   <= op_entry;
      capture_data    <= xfer_rdata[63:32];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      waiting       <= 1'b0;
    end else if (ahb_hreadyout) begin
      // idle or second error cycle
      ahb_hresp <= 1'b0;
      if (accept_error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (accept_status && !ahb_hwrite) begin
        ahb_hrdata <= {31'd0, ready_sync};
      end else if (accept_capture) begin
        ahb_hrdata <= capture_data;
      end else if (accept_wait) begin
        ahb_hreadyout <= 1'b0;
        waiting       <= 1'b1;
      end
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (op_complete) begin
      ahb_hreadyout <= 1'b1;
      waiting       <= 1'b0;
      if (!op_write) begin
        ahb_hrdata <= read_word;
      end
    end else if (!ready_sync || op_unpaired) begin
      // core entered reset while the access waited, or a rule high word
      // came without its low word
      ahb_hresp <= 1'b1;
      waiting   <= 1'b0;
    end else if (stage_now) begin
      ahb_hreadyout <= 1'b1;
      waiting       <= 1'b0;
    end
  end

endmodule
