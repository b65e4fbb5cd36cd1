// ============================================================================
// dpi_classifier.sv: Modbus/TCP deep-field rule classifier top level
// ============================================================================
module dpi_classifier
  import dpi_pkg::*;
#(
  parameter int WALKS = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [31:0]  verdict_data,
  output logic         verdict_valid,
  input  logic         verdict_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int CONTEXT_BITS = $clog2(WALKS);

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================
  logic        xfer_req;
  logic        xfer_write;
  logic [1:0]  xfer_region;
  logic [8:0]  xfer_entry;
  logic [1:0]  xfer_words;
  logic [2:0]  xfer_register;
  logic [63:0] xfer_wdata;
  logic        xfer_ack;
  logic [63:0] xfer_rdata;
  logic        core_ready;
  logic        irq_level;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_region   (xfer_region),
    .xfer_entry    (xfer_entry),
    .xfer_words    (xfer_words),
    .xfer_register (xfer_register),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata),
    .core_ready    (core_ready),
    .irq_level     (irq_level)
  );

  logic        access_valid;
  logic        access_write;
  logic [1:0]  access_region;
  logic [8:0]  access_entry;
  logic [1:0]  access_words;
  logic [2:0]  access_register;
  logic [63:0] access_wdata;
  logic        access_done;
  logic [63:0] access_rdata;

  ahb_bridge u_ahb_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_region     (xfer_region),
    .xfer_entry      (xfer_entry),
    .xfer_words      (xfer_words),
    .xfer_register   (xfer_register),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_region   (access_region),
    .access_entry    (access_entry),
    .access_words    (access_words),
    .access_register (access_register),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // ==========================================================================
  // Parser and issue
  // ==========================================================================
  logic        descriptor_valid;
  descriptor_t descriptor;
  logic [3:0]  queue_count;

  adu_parser u_adu_parser (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .core_ready       (core_ready),
    .queue_count      (queue_count),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor)
  );

  logic [WALKS-1:0]        context_free;
  logic [WALKS-1:0]        context_pending;
  context_t [WALKS-1:0]    context_field;
  logic                    read_ready;
  logic                    walk_queue_full;
  logic                    allocate_valid;
  logic [CONTEXT_BITS-1:0] allocate_context;
  descriptor_t             allocate_descriptor;
  logic                    issue_consume;
  logic [CONTEXT_BITS-1:0] issue_context;
  descriptor_t             issue_descriptor;

  issue_window #(
    .WALKS (WALKS)
  ) u_issue_window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .descriptor_valid    (descriptor_valid),
    .descriptor          (descriptor),
    .queue_count         (queue_count),
    .context_free        (context_free),
    .context_pending     (context_pending),
    .context_field       (context_field),
    .read_ready          (read_ready),
    .walk_queue_full     (walk_queue_full),
    .allocate_valid      (allocate_valid),
    .allocate_context    (allocate_context),
    .allocate_descriptor (allocate_descriptor),
    .issue_consume       (issue_consume),
    .issue_context       (issue_context),
    .issue_descriptor    (issue_descriptor)
  );

  // ==========================================================================
  // Walk lanes and rule table
  // ==========================================================================
  logic                    offer_valid;
  logic                    hold_start;
  logic                    lane_read_valid;
  logic [8:0]              lane_read_address;
  logic [63:0]             rule_data_b0;
  logic [63:0]             rule_data_b1;
  logic [127:0]            rule_capture;
  logic                    walk_compare_valid;
  logic                    walk_done_valid;
  logic [CONTEXT_BITS-1:0] walk_done_context;
  logic                    walk_done_pass;
  logic [2:0]              walk_done_reason;
  logic [2:0]              walk_done_depth;
  logic [8:0]              walk_done_node;
  logic                    write_done_valid;
  logic [CONTEXT_BITS-1:0] write_done_context;
  logic                    record_sent_valid;
  logic [CONTEXT_BITS-1:0] record_sent_context;
  logic                    rule_access_valid;

  assign offer_valid = issue_consume & issue_descriptor.status == STATUS_WALK;

  rule_walker #(
    .WALKS (WALKS)
  ) u_rule_walker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .allocate_valid      (allocate_valid),
    .allocate_context    (allocate_context),
    .allocate_descriptor (allocate_descriptor),
    .offer_valid         (offer_valid),
    .offer_context       (issue_context),
    .offer_descriptor    (issue_descriptor),
    .walk_queue_full     (walk_queue_full),
    .hold_start          (hold_start),
    .lane_read_valid     (lane_read_valid),
    .lane_read_address   (lane_read_address),
    .rule_data_b0        (rule_data_b0),
    .rule_data_b1        (rule_data_b1),
    .rule_capture        (rule_capture),
    .walk_compare_valid  (walk_compare_valid),
    .walk_done_valid     (walk_done_valid),
    .walk_done_context   (walk_done_context),
    .walk_done_pass      (walk_done_pass),
    .walk_done_reason    (walk_done_reason),
    .walk_done_depth     (walk_done_depth),
    .walk_done_node      (walk_done_node),
    .write_done_valid    (write_done_valid),
    .write_done_context  (write_done_context),
    .record_sent_valid   (record_sent_valid),
    .record_sent_context (record_sent_context),
    .context_free        (context_free),
    .context_pending     (context_pending),
    .context_field       (context_field)
  );

  rule_table u_rule_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lane_read_valid   (lane_read_valid),
    .lane_read_address (lane_read_address),
    .access_valid      (rule_access_valid),
    .access_write      (access_write),
    .access_words      (access_words),
    .access_entry      (access_entry),
    .access_wdata      (access_wdata),
    .data_b0           (rule_data_b0),
    .data_b1           (rule_data_b1)
  );

  // ==========================================================================
  // Session tracker and session table
  // ==========================================================================
  logic                    writeback_head_valid;
  logic [CONTEXT_BITS-1:0] writeback_head_context;
  logic                    writeback_head_pass;
  logic                    writeback_pop;
  logic                    check_done_valid;
  logic [CONTEXT_BITS-1:0] check_done_context;
  logic                    check_done_pass;
  logic [2:0]              check_done_reason;
  logic [63:0]             session_data_b0;
  logic [63:0]             session_data_b1;
  logic [127:0]            session_capture;
  logic [1:0]              tracker_select_low;
  logic [1:0]              tracker_select_high;
  logic [1:0]              tracker_write;
  logic [7:0]              tracker_address [2];
  logic [63:0]             tracker_write_data;
  logic [1:0]              session_bank_busy;
  logic                    session_force;
  logic                    session_access_valid;

  assign write_done_valid   = writeback_pop;
  assign write_done_context = writeback_head_context;

  session_tracker #(
    .WALKS (WALKS)
  ) u_session_tracker (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .issue_consume          (issue_consume),
    .issue_context          (issue_context),
    .issue_descriptor       (issue_descriptor),
    .read_ready             (read_ready),
    .writeback_head_valid   (writeback_head_valid),
    .writeback_head_context (writeback_head_context),
    .writeback_head_pass    (writeback_head_pass),
    .writeback_pop          (writeback_pop),
    .context_field          (context_field),
    .check_done_valid       (check_done_valid),
    .check_done_context     (check_done_context),
    .check_done_pass        (check_done_pass),
    .check_done_reason      (check_done_reason),
    .session_data_b0        (session_data_b0),
    .session_data_b1        (session_data_b1),
    .session_capture        (session_capture),
    .table_select_low       (tracker_select_low),
    .table_select_high      (tracker_select_high),
    .table_write            (tracker_write),
    .table_address          (tracker_address),
    .table_write_data       (tracker_write_data),
    .bank_busy              (session_bank_busy),
    .access_force           (session_force),
    .access_bank            (access_entry[8]),
    .core_ready             (core_ready)
  );

  session_table u_session_table (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tracker_select_low  (tracker_select_low),
    .tracker_select_high (tracker_select_high),
    .tracker_write       (tracker_write),
    .tracker_address     (tracker_address),
    .tracker_write_data  (tracker_write_data),
    .access_valid        (session_access_valid),
    .access_write        (access_write),
    .access_words        (access_words),
    .access_entry        (access_entry),
    .access_wdata        (access_wdata),
    .data_b0             (session_data_b0),
    .data_b1             (session_data_b1)
  );

  // ==========================================================================
  // Verdicts, counters and AHB port
  // ==========================================================================
  logic        register_strobe;
  logic        register_write;
  logic [2:0]  register_offset;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  verdict_unit #(
    .WALKS (WALKS)
  ) u_verdict_unit (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .walk_compare_valid     (walk_compare_valid),
    .walk_done_valid        (walk_done_valid),
    .walk_done_context      (walk_done_context),
    .walk_done_pass         (walk_done_pass),
    .walk_done_reason       (walk_done_reason),
    .walk_done_depth        (walk_done_depth),
    .walk_done_node         (walk_done_node),
    .check_done_valid       (check_done_valid),
    .check_done_context     (check_done_context),
    .check_done_pass        (check_done_pass),
    .check_done_reason      (check_done_reason),
    .writeback_head_valid   (writeback_head_valid),
    .writeback_head_context (writeback_head_context),
    .writeback_head_pass    (writeback_head_pass),
    .writeback_pop          (writeback_pop),
    .context_field          (context_field),
    .record_sent_valid      (record_sent_valid),
    .record_sent_context    (record_sent_context),
    .verdict_data           (verdict_data),
    .verdict_valid          (verdict_valid),
    .verdict_ready          (verdict_ready),
    .register_strobe        (register_strobe),
    .register_write         (register_write),
    .register_offset        (register_offset),
    .register_write_data    (register_write_data),
    .register_read_data     (register_read_data),
    .irq_level              (irq_level)
  );

  table_port u_table_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_region        (access_region),
    .access_bank          (access_entry[8]),
    .access_register      (access_register),
    .access_wdata         (access_wdata[31:0]),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .lane_read_valid      (lane_read_valid),
    .lane_read_bank       (lane_read_address[8]),
    .hold_start           (hold_start),
    .rule_access_valid    (rule_access_valid),
    .rule_capture         (rule_capture),
    .session_bank_busy    (session_bank_busy),
    .session_force        (session_force),
    .session_access_valid (session_access_valid),
    .session_capture      (session_capture),
    .register_strobe      (register_strobe),
    .register_write       (register_write),
    .register_offset      (register_offset),
    .register_write_data  (register_write_data),
    .register_read_data   (register_read_data)
  );

endmodule
