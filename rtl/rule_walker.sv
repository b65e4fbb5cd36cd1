// ============================================================================
// rule_walker.sv: walk contexts and two interleaved tree-walk lanes
// ============================================================================
module rule_walker
  import dpi_pkg::*;
#(
  parameter int WALKS = 8,
  localparam int CONTEXT_BITS = $clog2(WALKS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    allocate_valid,
  input  logic [CONTEXT_BITS-1:0] allocate_context,
  input  descriptor_t             allocate_descriptor,

  input  logic                    offer_valid,
  input  logic [CONTEXT_BITS-1:0] offer_context,
  input  descriptor_t             offer_descriptor,
  output logic                    walk_queue_full,
  input  logic                    hold_start,

  output logic                    lane_read_valid,
  output logic [8:0]              lane_read_address,
  input  logic [63:0]             rule_data_b0,
  input  logic [63:0]             rule_data_b1,
  output logic [127:0]            rule_capture,

  output logic                    walk_compare_valid,
  output logic                    walk_done_valid,
  output logic [CONTEXT_BITS-1:0] walk_done_context,
  output logic                    walk_done_pass,
  output logic [2:0]              walk_done_reason,
  output logic [2:0]              walk_done_depth,
  output logic [8:0]              walk_done_node,

  input  logic                    write_done_valid,
  input  logic [CONTEXT_BITS-1:0] write_done_context,
  input  logic                    record_sent_valid,
  input  logic [CONTEXT_BITS-1:0] record_sent_context,

  output logic [WALKS-1:0]        context_free,
  output logic [WALKS-1:0]        context_pending,
  output context_t [WALKS-1:0]    context_field
);

  // ==========================================================================
  // Contexts
  // ==========================================================================
  logic [WALKS-1:0] write_pending;
  logic [WALKS-1:0] record_pending;
  logic [WALKS-1:0] write_clearing;

  // The window sees a context's session leave flight in the cycle that loads
  // its write-back register, so the next descriptor of the session reaches
  // the issue register at that edge and reads the entry by forwarding while
  // the write-back register writes it.
  always_comb begin
    for (int index = 0; index < WALKS; index++) begin
      write_clearing[index] = write_done_valid && write_done_context == CONTEXT_BITS'(index);
    end
  end

  assign context_free    = ~(write_pending | record_pending);
  assign context_pending = write_pending & ~write_clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending  <= '0;
      record_pending <= '0;
    end else begin
      for (int index = 0; index < WALKS; index++) begin
        if (allocate_valid && allocate_context == CONTEXT_BITS'(index)) begin
          write_pending[index]  <= 1'b1;
          record_pending[index] <= 1'b1;
        end else begin
          if (write_clearing[index]) begin
            write_pending[index] <= 1'b0;
          end
          if (record_sent_valid && record_sent_context == CONTEXT_BITS'(index)) begin
            record_pending[index] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar index = 0; index < WALKS; index++) begin : g_context
    logic     context_clk;

    clock_gate u_context_gate (
      .clk       (clk),
      .enable    (allocate_valid && allocate_context == CONTEXT_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    context_t field;

    always_ff @(posedge context_clk) begin
      field.session       <= allocate_descriptor.session;
      field.device        <= allocate_descriptor.device;
      field.direction     <= allocate_descriptor.direction;
      field.transaction   <= allocate_descriptor.transaction;
      field.unit          <= allocate_descriptor.unit;
      field.function_code <= allocate_descriptor.function_code[6:0];
    end

    assign context_field[index] = field;
  end

  // ==========================================================================
  // Next walk register
  // ==========================================================================
  logic                    next_valid;
  logic [CONTEXT_BITS-1:0] next_context;
  logic [5:0]              next_device;
  walk_t                   next_walk;
  walk_t                   offer_walk;

  assign offer_walk.start      = offer_descriptor.start;
  assign offer_walk.last       = offer_descriptor.last;
  assign offer_walk.class_code = offer_descriptor.class_code;
  assign offer_walk.value      = offer_descriptor.value;

  assign walk_queue_full = next_valid;

  // ==========================================================================
  // Lane ring
  // ==========================================================================
  // The lanes own alternate cycles of the rule table, so their states
  // circulate through two registers: one whose node read is in the macro
  // and one whose node sits in the capture register.
  logic                    read_valid;
  logic [CONTEXT_BITS-1:0] read_context;
  walk_t                   read_walk;
  logic [2:0]              read_depth;
  logic [8:0]              read_node;

  logic                    compare_valid;
  logic [CONTEXT_BITS-1:0] compare_context;
  walk_t                   compare_walk;
  logic [2:0]              compare_depth;
  logic [8:0]              compare_node;

  // Only the capture sits between the macro outputs and this register.
  always_ff @(posedge clk) begin
    rule_capture <= {rule_data_b1, rule_data_b0};
  end

  // ==========================================================================
  // Step: bank select, interval compare, next address
  // ==========================================================================
  logic [63:0] node;
  logic [15:0] low;
  logic [15:0] high;
  logic [7:0]  child;
  logic        below;
  logic        above;
  logic        matched;
  logic        denied;
  logic        excess;
  logic        ending;
  logic        continuing;
  logic        start_new;
  logic        start_available;

  assign node  = compare_node[8] ? rule_capture[127:64] : rule_capture[63:0];
  assign low   = node[15:0];
  assign high  = node[31:16];
  assign child = node[39:32];
  assign below = compare_walk.start < low;
  assign above = compare_walk.start > high;

  value_checker u_value_checker (
    .walk   (compare_walk),
    .node   (node),
    .denied (denied),
    .excess (excess)
  );

  assign matched    = !below && !above;
  assign ending     = compare_valid && (matched || child == 8'd0 || compare_depth == 3'(MAXIMUM_DEPTH));
  assign continuing = compare_valid && !ending;

  // A walk starts in the slot its lane just freed, unless an AHB access has
  // waited too long, in which case the slot goes to the access.
  assign start_available = next_valid | offer_valid;
  assign start_new       = (!compare_valid || ending) && start_available && !hold_start;

  assign lane_read_valid   = continuing | start_new;
  assign lane_read_address = continuing ? {child, above} : {3'd0, next_valid ? next_device : offer_descriptor.device};

  // Outcome
  assign walk_compare_valid = compare_valid;
  assign walk_done_valid    = ending;
  assign walk_done_context  = compare_context;
  assign walk_done_pass     = matched && !denied && !excess;
  assign walk_done_depth    = compare_depth;
  assign walk_done_node     = matched ? compare_node : 9'd0;

  always_comb begin
    if (!matched) begin
      walk_done_reason = REASON_NO_RULE;
    end else if (denied) begin
      walk_done_reason = REASON_DENIED;
    end else if (excess) begin
      walk_done_reason = REASON_VALUE;
    end else begin
      walk_done_reason = REASON_PASS;
    end
  end

  // ==========================================================================
  // Ring and next walk update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      compare_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      read_valid    <= continuing | start_new;
      compare_valid <= read_valid;
      if (next_valid) begin
        next_valid <= !start_new;
      end else begin
        next_valid <= offer_valid & !start_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid && offer_valid) begin
      next_context <= offer_context;
      next_device  <= offer_descriptor.device;
      next_walk    <= offer_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (continuing) begin
      read_context <= compare_context;
      read_walk    <= compare_walk;
      read_depth   <= compare_depth + 3'd1;
      read_node    <= {child, above};
    end else if (next_valid) begin
      read_context <= next_context;
      read_walk    <= next_walk;
      read_depth   <= 3'd1;
      read_node    <= {3'd0, next_device};
    end else begin
      read_context <= offer_context;
      read_walk    <= offer_walk;
      read_depth   <= 3'd1;
      read_node    <= {3'd0, offer_descriptor.device};
    end
    compare_context <= read_context;
    compare_walk    <= read_walk;
    compare_depth   <= read_depth;
    compare_node    <= read_node;
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(offer_valid && next_valid));
      assert (!(allocate_valid && !context_free[allocate_context]));
    end
  end

endmodule
