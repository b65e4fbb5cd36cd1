// ============================================================================
// table_port.sv: core-side AHB access to the tables and registers
// ============================================================================
module table_port #(
  // Cycles an access waits for a free bank before it claims a slot. The
  // cycle spent entering the wait state counts as one of them.
  parameter logic [3:0] PATIENCE = 4'd4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [1:0]   access_region,
  input  logic         access_bank,
  input  logic [2:0]   access_register,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [63:0]  access_rdata,

  input  logic         lane_read_valid,
  input  logic         lane_read_bank,
  output logic         hold_start,
  output logic         rule_access_valid,
  input  logic [127:0] rule_capture,

  input  logic [1:0]   session_bank_busy,
  output logic         session_force,
  output logic         session_access_valid,
  input  logic [127:0] session_capture,

  output logic         register_strobe,
  output logic         register_write,
  output logic [2:0]   register_offset,
  output logic [31:0]  register_write_data,
  input  logic [31:0]  register_read_data
);

  localparam logic [1:0] REGION_RULE    = 2'd0;
  localparam logic [1:0] REGION_SESSION = 2'd1;


  typedef enum logic [1:0] {
    PORT_IDLE   = 2'd0,
    PORT_WAIT   = 2'd1,
    PORT_FLIGHT = 2'd2,
    PORT_DONE   = 2'd3
  } port_state_t;

  port_state_t state;
  logic [3:0]  wait_count;
  logic        force_slot;
  logic        table_access;
  logic        rule_free;
  logic        session_free;
  logic        go;

  // ==========================================================================
  // Bank choice
  // ==========================================================================
  assign table_access = access_region == REGION_RULE || access_region == REGION_SESSION;
  assign rule_free    = !(lane_read_valid && lane_read_bank == access_bank);
  assign session_free = !session_bank_busy[access_bank];

  always_comb begin
    rule_access_valid    = 1'b0;
    session_access_valid = 1'b0;
    if (state == PORT_WAIT) begin
      if (access_region == REGION_RULE) begin
        rule_access_valid = rule_free;
      end else if (access_region == REGION_SESSION) begin
        session_access_valid = session_free;
      end
    end
  end

  assign go            = rule_access_valid | session_access_valid;
  assign hold_start    = force_slot & access_region == REGION_RULE;
  assign session_force = force_slot & access_region == REGION_SESSION;

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  // These flops steer the macro pins, so they take a synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= PORT_IDLE;
      wait_count <= 4'd0;
      force_slot <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          wait_count <= 4'd0;
          force_slot <= 1'b0;
          if (access_valid) begin
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!table_access) begin
            state <= PORT_IDLE;
          end else if (go) begin
            state      <= PORT_FLIGHT;
            force_slot <= 1'b0;
          end else begin
            if (wait_count != PATIENCE) begin
              wait_count <= wait_count + 4'd1;
            end
            force_slot <= wait_count >= PATIENCE - 4'd2;
          end
        end
        PORT_FLIGHT: begin
          state <= access_write ? PORT_IDLE : PORT_DONE;
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Completion and read data
  // ==========================================================================
  assign register_strobe     = state == PORT_WAIT && access_region == 2'd2;
  assign register_write      = access_write;
  assign register_offset     = access_register;
  assign register_write_data = access_wdata;

  // A write is done once the macro has taken it, and a read once its data
  // sits in the capture register.
  assign access_done = (state == PORT_WAIT && !table_access)
                    || (state == PORT_FLIGHT && access_write)
                    || state == PORT_DONE;

  always_comb begin
    case (access_region)
      REGION_RULE:    access_rdata = access_bank ? rule_capture[127:64] : rule_capture[63:0];
      REGION_SESSION: access_rdata = access_bank ? session_capture[127:64] : session_capture[63:0];
      default:        access_rdata = {32'd0, register_read_data};
    endcase
  end

endmodule
