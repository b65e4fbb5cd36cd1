// ============================================================================
// verdict_unit.sv: completion order, verdict link and counters
// ============================================================================
module verdict_unit
  import dpi_pkg::*;
#(
  parameter int WALKS = 8,
  localparam int CONTEXT_BITS = $clog2(WALKS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    walk_compare_valid,
  input  logic                    walk_done_valid,
  input  logic [CONTEXT_BITS-1:0] walk_done_context,
  input  logic                    walk_done_pass,
  input  logic [2:0]              walk_done_reason,
  input  logic [2:0]              walk_done_depth,
  input  logic [8:0]              walk_done_node,

  input  logic                    check_done_valid,
  input  logic [CONTEXT_BITS-1:0] check_done_context,
  input  logic                    check_done_pass,
  input  logic [2:0]              check_done_reason,

  output logic                    writeback_head_valid,
  output logic [CONTEXT_BITS-1:0] writeback_head_context,
  output logic                    writeback_head_pass,
  input  logic                    writeback_pop,

  input  context_t [WALKS-1:0]    context_field,
  output logic                    record_sent_valid,
  output logic [CONTEXT_BITS-1:0] record_sent_context,

  output logic [31:0]             verdict_data,
  output logic                    verdict_valid,
  input  logic                    verdict_ready,

  input  logic                    register_strobe,
  input  logic                    register_write,
  input  logic [2:0]              register_offset,
  input  logic [31:0]             register_write_data,
  output logic [31:0]             register_read_data,
  output logic                    irq_level
);

  // ==========================================================================
  // Completion order
  // ==========================================================================
  // Each context sits in this queue at most once, so WALKS entries never
  // overflow. The verdict link and the session write-back read it at their
  // own pace.
  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_number;
    logic                    pass;
    logic [2:0]              reason;
    logic [2:0]              depth;
    logic [8:0]              node;
  } completion_t;

  localparam int COUNT_BITS = $clog2(WALKS + 1);

  completion_t             completion [WALKS];
  logic [CONTEXT_BITS-1:0] write_pointer;
  logic [CONTEXT_BITS-1:0] verdict_pointer;
  logic [CONTEXT_BITS-1:0] writeback_pointer;
  logic [COUNT_BITS-1:0]   verdict_count;
  logic [COUNT_BITS-1:0]   writeback_count;
  completion_t             walk_entry;
  completion_t             check_entry;
  logic [1:0]              push_count;
  logic                    verdict_pop;

  function automatic logic [CONTEXT_BITS-1:0] advance(input logic [CONTEXT_BITS-1:0] pointer);
    if (pointer == CONTEXT_BITS'(WALKS - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign walk_entry  = '{walk_done_context, walk_done_pass, walk_done_reason, walk_done_depth, walk_done_node};
  assign check_entry = '{check_done_context, check_done_pass, check_done_reason, 3'd0, 9'd0};
  assign push_count  = {1'b0, walk_done_valid} + {1'b0, check_done_valid};

  // An entry gate opens while a lane compares, not on walk_done_valid, to
  // keep the rule compare off the gate enables. The entries keep their own
  // write conditions.
  for (genvar index = 0; index < WALKS; index++) begin : g_completion
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = ((walk_compare_valid | check_done_valid) & (write_pointer == CONTEXT_BITS'(index)))
                        | ((walk_compare_valid & check_done_valid) & (advance(write_pointer) == CONTEXT_BITS'(index)));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    completion_t entry;

    always_ff @(posedge entry_clk) begin
      if (walk_done_valid && write_pointer == CONTEXT_BITS'(index)) begin
        entry <= walk_entry;
      end else if (check_done_valid && write_pointer == CONTEXT_BITS'(index)) begin
        entry <= check_entry;
      end else if (walk_done_valid && check_done_valid && advance(write_pointer) == CONTEXT_BITS'(index)) begin
        entry <= check_entry;
      end
    end

    assign completion[index] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= '0;
      verdict_pointer   <= '0;
      writeback_pointer <= '0;
      verdict_count     <= '0;
      writeback_count   <= '0;
    end else begin
      case (push_count)
        2'd1:    write_pointer <= advance(write_pointer);
        2'd2:    write_pointer <= advance(advance(write_pointer));
        default: write_pointer <= write_pointer;
      endcase
      if (verdict_pop) begin
        verdict_pointer <= advance(verdict_pointer);
      end
      if (writeback_pop) begin
        writeback_pointer <= advance(writeback_pointer);
      end
      verdict_count   <= verdict_count + COUNT_BITS'(push_count) - COUNT_BITS'(verdict_pop);
      writeback_count <= writeback_count + COUNT_BITS'(push_count) - COUNT_BITS'(writeback_pop);
    end
  end

  assign writeback_head_valid   = writeback_count != '0;
  assign writeback_head_context = completion[writeback_pointer].context_number;
  assign writeback_head_pass    = completion[writeback_pointer].pass;

  // ==========================================================================
  // Record assembly
  // ==========================================================================
  completion_t head;
  context_t    head_field;
  logic [31:0] record;
  logic        record_valid;

  assign head         = completion[verdict_pointer];
  assign head_field   = context_field[head.context_number];
  assign record_valid = verdict_count != '0;
  assign record       = {head.node, head.depth, head.reason, head.pass,
                         head_field.direction, head_field.device, head_field.session};

  // ==========================================================================
  // Skid buffer and link register
  // ==========================================================================
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        link_free;

  assign verdict_pop         = record_valid & !skid_valid;
  assign record_sent_valid   = verdict_pop;
  assign record_sent_context = head.context_number;
  assign link_free           = !verdict_valid | verdict_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (link_free) begin
      verdict_valid <= skid_valid | verdict_pop;
      skid_valid    <= 1'b0;
    end else if (verdict_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_free) begin
      verdict_data <= skid_valid ? skid_data : record;
    end
  end

  // The skid gate opens on registers alone and leaves verdict_ready, an
  // input with a 5.3 ns budget, to the load condition.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (verdict_valid & record_valid & !skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!link_free && verdict_pop) begin
      skid_data <= record;
    end
  end

  // ==========================================================================
  // Counters and interrupt
  // ==========================================================================
  logic        accepted_pass;
  logic        accepted_drop;
  logic        accepted_malformed;
  logic [31:0] pass_count;
  logic [31:0] drop_count;
  logic [31:0] malformed_count;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        clear_counts;
  logic        write_status;
  logic        write_enable;

  assign clear_counts = register_strobe & register_write & register_offset == 3'd6 & register_write_data[0];
  assign write_status = register_strobe & register_write & register_offset == 3'd4;
  assign write_enable = register_strobe & register_write & register_offset == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_pass      <= 1'b0;
      accepted_drop      <= 1'b0;
      accepted_malformed <= 1'b0;
      irq_status         <= 2'd0;
      irq_enable         <= 2'd0;
      irq_level          <= 1'b0;
    end else begin
      accepted_pass      <= verdict_valid & verdict_ready & verdict_data[16];
      accepted_drop      <= verdict_valid & verdict_ready & !verdict_data[16];
      accepted_malformed <= verdict_valid & verdict_ready & verdict_data[19:17] == REASON_MALFORMED;
      irq_status <= (irq_status & ~(write_status ? register_write_data[1:0] : 2'b00))
                  | {accepted_malformed, accepted_drop};
      if (write_enable) begin
        irq_enable <= register_write_data[1:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Counter gates
  logic pass_clk;
  logic drop_clk;
  logic malformed_clk;

  clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (accepted_pass | clear_counts),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (accepted_drop | clear_counts),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  clock_gate u_malformed_gate (
    .clk       (clk),
    .enable    (accepted_malformed | clear_counts),
    .scan_en   (scan_en),
    .gated_clk (malformed_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= 32'd0;
    end else if (clear_counts) begin
      pass_count <= 32'd0;
    end else begin
      pass_count <= pass_count + 32'd1;
    end
  end

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end else if (clear_counts) begin
      drop_count <= 32'd0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge malformed_clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= 32'd0;
    end else if (clear_counts) begin
      malformed_count <= 32'd0;
    end else begin
      malformed_count <= malformed_count + 32'd1;
    end
  end

  always_comb begin
    case (register_offset)
      3'd1:    register_read_data = pass_count;
      3'd2:    register_read_data = drop_count;
      3'd3:    register_read_data = malformed_count;
      3'd4:    register_read_data = {30'd0, irq_status};
      3'd5:    register_read_data = {30'd0, irq_enable};
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
