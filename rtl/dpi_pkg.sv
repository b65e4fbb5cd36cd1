// ============================================================================
// dpi_pkg.sv: shared types and codes of the classifier core
// ============================================================================
package dpi_pkg;

  // ==========================================================================
  // ADU status
  // ==========================================================================
  typedef enum logic [1:0] {
    STATUS_WALK        = 2'd0,
    STATUS_MALFORMED   = 2'd1,
    STATUS_UNSUPPORTED = 2'd2,
    STATUS_RESPONSE    = 2'd3
  } status_t;

  // ==========================================================================
  // Reason codes
  // ==========================================================================
  localparam logic [2:0] REASON_PASS        = 3'd0;
  localparam logic [2:0] REASON_MALFORMED   = 3'd1;
  localparam logic [2:0] REASON_UNSUPPORTED = 3'd2;
  localparam logic [2:0] REASON_NO_RULE     = 3'd3;
  localparam logic [2:0] REASON_DENIED      = 3'd4;
  localparam logic [2:0] REASON_VALUE       = 3'd5;
  localparam logic [2:0] REASON_UNMATCHED   = 3'd6;

  localparam int MAXIMUM_DEPTH = 6;

  // ==========================================================================
  // Descriptor, one per ADU
  // ==========================================================================
  typedef struct packed {
    logic [8:0]  session;
    logic [5:0]  device;
    logic        direction;
    status_t     status;
    logic [15:0] transaction;
    logic [7:0]  unit;
    logic [7:0]  function_code;
    logic [15:0] start;
    logic [15:0] last;
    logic [1:0]  class_code;
    logic [15:0] value;
  } descriptor_t;

  // ==========================================================================
  // Context fields kept until the record leaves
  // ==========================================================================
  typedef struct packed {
    logic [8:0]  session;
    logic [5:0]  device;
    logic        direction;
    logic [15:0] transaction;
    logic [7:0]  unit;
    logic [6:0]  function_code;
  } context_t;

  // ==========================================================================
  // Walk parameters carried by a lane
  // ==========================================================================
  typedef struct packed {
    logic [15:0] start;
    logic [15:0] last;
    logic [1:0]  class_code;
    logic [15:0] value;
  } walk_t;

endpackage
