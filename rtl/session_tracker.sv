// ============================================================================
// session_tracker.sv: session reads, response matching and write-back
// ============================================================================
module session_tracker
  import dpi_pkg::*;
#(
  parameter int WALKS = 8,
  localparam int CONTEXT_BITS = $clog2(WALKS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    issue_consume,
  input  logic [CONTEXT_BITS-1:0] issue_context,
  input  descriptor_t             issue_descriptor,
  output logic                    read_ready,

  input  logic                    writeback_head_valid,
  input  logic [CONTEXT_BITS-1:0] writeback_head_context,
  input  logic                    writeback_head_pass,
  output logic                    writeback_pop,
  input  context_t [WALKS-1:0]    context_field,

  output logic                    check_done_valid,
  output logic [CONTEXT_BITS-1:0] check_done_context,
  output logic                    check_done_pass,
  output logic [2:0]              check_done_reason,

  input  logic [63:0]             session_data_b0,
  input  logic [63:0]             session_data_b1,
  output logic [127:0]            session_capture,
  output logic [1:0]              table_select_low,
  output logic [1:0]              table_select_high,
  output logic [1:0]              table_write,
  output logic [7:0]              table_address [2],
  output logic [63:0]             table_write_data,
  output logic [1:0]              bank_busy,

  input  logic                    access_force,
  input  logic                    access_bank,

  output logic                    core_ready
);

  // ==========================================================================
  // Session clear after reset
  // ==========================================================================
  logic       clear_busy;
  logic       clear_done;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy  <= 1'b0;
      clear_done  <= 1'b0;
      clear_index <= 8'd0;
    end else if (!clear_busy && !clear_done) begin
      clear_busy <= 1'b1;
    end else if (clear_busy) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clear_busy <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= clear_done;
    end
  end

  // ==========================================================================
  // Write-back register
  // ==========================================================================
  // It holds the whole entry that the macros will hold after its write, so
  // a read of the same session can take it by forwarding.
  logic        writeback_valid;
  logic        writeback_bank;
  logic [7:0]  writeback_address;
  logic [63:0] writeback_data;
  logic        writeback_going;

  // Old request and drop counts of each context, and the old low word,
  // kept from its read
  logic [31:0] entry_count [WALKS];
  logic [31:0] entry_low [WALKS];

  assign writeback_going = writeback_valid & !(access_force & access_bank == writeback_bank);
  assign writeback_pop   = writeback_head_valid & (!writeback_valid | writeback_going);

  context_t    head_field;
  logic [15:0] head_requests;
  logic [15:0] head_drops;
  logic [31:0] head_low;
  logic [63:0] head_data;

  assign head_field    = context_field[writeback_head_context];
  assign head_requests = entry_count[writeback_head_context][15:0];
  assign head_drops    = entry_count[writeback_head_context][31:16];
  assign head_low      = entry_low[writeback_head_context];

  // Update table of the session entry, merged into the whole entry
  always_comb begin
    if (writeback_head_pass) begin
      head_data[31:0]  = {!head_field.direction, head_field.function_code, head_field.unit, head_field.transaction};
      head_data[63:32] = {head_drops, head_requests + {15'd0, !head_field.direction}};
    end else begin
      head_data[31:0]  = head_low;
      head_data[63:32] = {head_drops + 16'd1, head_requests};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else if (writeback_pop) begin
      writeback_valid <= 1'b1;
    end else if (writeback_going) begin
      writeback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_pop) begin
      writeback_bank    <= head_field.session[8];
      writeback_address <= head_field.session[7:0];
      writeback_data    <= head_data;
    end
  end

  // ==========================================================================
  // Session read
  // ==========================================================================
  logic issue_bank;
  logic issue_forward;
  logic issue_read;

  assign issue_bank = issue_descriptor.session[8];

  // A read of the session in the write-back register takes its entry by
  // forwarding and needs no macro cycle, also while an AHB access holds the
  // write back.
  assign issue_forward = writeback_valid
                       & writeback_bank == issue_bank
                       & writeback_address == issue_descriptor.session[7:0];

  // Writes of other sessions go first, and an AHB access that has waited too
  // long takes its bank from both.
  assign read_ready = clear_done
                    & (issue_forward
                     | (!(writeback_going & writeback_bank == issue_bank)
                      & !(access_force & access_bank == issue_bank)));

  assign issue_read = issue_consume & !issue_forward;

  // ==========================================================================
  // Table pins
  // ==========================================================================
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      table_select_low[bank]  = 1'b0;
      table_select_high[bank] = 1'b0;
      table_write[bank]       = 1'b0;
      table_address[bank]     = issue_descriptor.session[7:0];
      if (clear_busy) begin
        table_select_low[bank]  = 1'b1;
        table_select_high[bank] = 1'b1;
        table_write[bank]       = 1'b1;
        table_address[bank]     = clear_index;
      end else if (writeback_going && writeback_bank == bank[0]) begin
        table_select_low[bank]  = 1'b1;
        table_select_high[bank] = 1'b1;
        table_write[bank]       = 1'b1;
        table_address[bank]     = writeback_address;
      end else if (issue_read && issue_bank == bank[0]) begin
        table_select_low[bank]  = 1'b1;
        table_select_high[bank] = 1'b1;
      end
      bank_busy[bank] = !clear_done
                      | (writeback_going & writeback_bank == bank[0])
                      | (issue_read & issue_bank == bank[0]);
    end
  end

  assign table_write_data = clear_busy ? 64'd0 : writeback_data;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  logic                    flight_valid;
  logic [CONTEXT_BITS-1:0] flight_context;
  logic                    flight_bank;
  logic                    flight_forward;
  logic [63:0]             flight_forward_entry;
  status_t                 flight_status;
  logic [15:0]             flight_transaction;
  logic [7:0]              flight_unit;
  logic [6:0]              flight_function;

  logic                    check_valid;
  logic [CONTEXT_BITS-1:0] check_context;
  logic                    check_bank;
  logic                    check_forward;
  logic [63:0]             check_forward_entry;
  status_t                 check_status;
  logic [15:0]             check_transaction;
  logic [7:0]              check_unit;
  logic [6:0]              check_function;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      check_valid  <= 1'b0;
    end else begin
      flight_valid <= issue_consume;
      check_valid  <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_consume) begin
      flight_context     <= issue_context;
      flight_bank        <= issue_bank;
      flight_forward     <= issue_forward;
      flight_status      <= issue_descriptor.status;
      flight_transaction <= issue_descriptor.transaction;
      flight_unit        <= issue_descriptor.unit;
      flight_function    <= issue_descriptor.function_code[6:0];
    end
    if (flight_valid) begin
      check_context     <= flight_context;
      check_bank        <= flight_bank;
      check_forward     <= flight_forward;
      check_status      <= flight_status;
      check_transaction <= flight_transaction;
      check_unit        <= flight_unit;
      check_function    <= flight_function;
    end
  end

  // The forwarded entry travels beside the read, and only a forwarded read
  // loads it.
  always_ff @(posedge clk) begin
    if (issue_consume && issue_forward) begin
      flight_forward_entry <= writeback_data;
    end
    if (flight_valid && flight_forward) begin
      check_forward_entry <= flight_forward_entry;
    end
  end

  // Only the capture sits between the macro outputs and this register.
  always_ff @(posedge clk) begin
    session_capture <= {session_data_b1, session_data_b0};
  end

  // ==========================================================================
  // Entry select and response match
  // ==========================================================================
  logic [63:0] captured;
  logic [63:0] entry;
  logic        matched;

  // The forward selects after the bank select, so the macro path keeps its
  // depth.
  assign captured = check_bank ? session_capture[127:64] : session_capture[63:0];
  assign entry    = check_forward ? check_forward_entry : captured;
  assign matched  = entry[31]
                 && entry[15:0] == check_transaction
                 && entry[23:16] == check_unit
                 && entry[30:24] == check_function;

  for (genvar index = 0; index < WALKS; index++) begin : g_entry
    logic        entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (check_valid && check_context == CONTEXT_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [31:0] count;
    logic [31:0] low;

    always_ff @(posedge entry_clk) begin
      count <= entry[63:32];
      low   <= entry[31:0];
    end

    assign entry_count[index] = count;
    assign entry_low[index]   = low;
  end

  assign check_done_valid   = check_valid && check_status != STATUS_WALK;
  assign check_done_context = check_context;
  assign check_done_pass    = check_status == STATUS_RESPONSE && matched;

  always_comb begin
    case (check_status)
      STATUS_MALFORMED:   check_done_reason = REASON_MALFORMED;
      STATUS_UNSUPPORTED: check_done_reason = REASON_UNSUPPORTED;
      default:            check_done_reason = matched ? REASON_PASS : REASON_UNMATCHED;
    endcase
  end

endmodule
