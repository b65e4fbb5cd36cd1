// ============================================================================
// issue_window.sv: descriptor queue with per-session look-through issue
// ============================================================================
module issue_window
  import dpi_pkg::*;
#(
  parameter int WALKS = 8,
  localparam int CONTEXT_BITS = $clog2(WALKS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    descriptor_valid,
  input  descriptor_t             descriptor,
  output logic [3:0]              queue_count,

  input  logic [WALKS-1:0]        context_free,
  input  logic [WALKS-1:0]        context_pending,
  input  context_t [WALKS-1:0]    context_field,

  input  logic                    read_ready,
  input  logic                    walk_queue_full,

  output logic                    allocate_valid,
  output logic [CONTEXT_BITS-1:0] allocate_context,
  output descriptor_t             allocate_descriptor,

  output logic                    issue_consume,
  output logic [CONTEXT_BITS-1:0] issue_context,
  output descriptor_t             issue_descriptor
);

  localparam int DEPTH  = 8;
  localparam int WINDOW = 4;

  // ==========================================================================
  // Queue, oldest in entry 0
  // ==========================================================================
  descriptor_t entry [DEPTH];
  logic [3:0]  count;
  logic        issue_valid;

  assign queue_count = count;

  // ==========================================================================
  // Session hazards of the window
  // ==========================================================================
  logic [WINDOW-1:0] blocked;
  logic [WINDOW-1:0] eligible;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      blocked[slot] = 1'b0;
      for (int index = 0; index < WALKS; index++) begin
        if (context_pending[index] && context_field[index].session == entry[slot].session) begin
          blocked[slot] = 1'b1;
        end
      end
      for (int older = 0; older < slot; older++) begin
        if (entry[older].session == entry[slot].session) begin
          blocked[slot] = 1'b1;
        end
      end
      eligible[slot] = (4'(slot) < count) && !blocked[slot];
    end
  end

  // ==========================================================================
  // Issue choice and context allocation
  // ==========================================================================
  logic                    any_free;
  logic [CONTEXT_BITS-1:0] free_context;
  logic [1:0]              pick;
  logic                    issue_fire;

  always_comb begin
    any_free     = 1'b0;
    free_context = '0;
    for (int index = WALKS - 1; index >= 0; index--) begin
      if (context_free[index]) begin
        any_free     = 1'b1;
        free_context = CONTEXT_BITS'(index);
      end
    end
  end

  always_comb begin
    pick = 2'd0;
    for (int slot = WINDOW - 1; slot >= 0; slot--) begin
      if (eligible[slot]) begin
        pick = 2'(slot);
      end
    end
  end

  assign issue_consume = issue_valid
                       & read_ready
                       & ((issue_descriptor.status != STATUS_WALK) | !walk_queue_full);

  assign issue_fire = (|eligible) & any_free & (!issue_valid | issue_consume);

  assign allocate_valid      = issue_fire;
  assign allocate_context    = free_context;
  assign allocate_descriptor = entry[{1'b0, pick}];

  // ==========================================================================
  // Queue update
  // ==========================================================================
  logic [3:0] write_position;
  logic       issue_open;
  logic       queue_clk;

  assign write_position = count - {3'd0, issue_fire};

  // The gates open on issue_fire without its session hazards, which end on
  // the worst path of the block. The registers keep their own load
  // conditions behind them.
  assign issue_open = (count != 4'd0) & any_free & (!issue_valid | issue_consume);

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (descriptor_valid | issue_open),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (descriptor_valid && 4'(slot) == write_position) begin
        entry[slot] <= descriptor;
      end else if (issue_fire && slot < DEPTH - 1 && 4'(slot) >= {2'd0, pick}) begin
        entry[slot] <= entry[slot + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else begin
      count <= count - {3'd0, issue_fire} + {3'd0, descriptor_valid};
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================
  // The issue register feeds the macro pins, so it takes a synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_fire) begin
      issue_valid <= 1'b1;
    end else if (issue_consume) begin
      issue_valid <= 1'b0;
    end
  end

  logic issue_clk;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_open),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (issue_fire) begin
      issue_context    <= free_context;
      issue_descriptor <= entry[{1'b0, pick}];
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(descriptor_valid && count == 4'd8 && !issue_fire));
    end
  end

endmodule
