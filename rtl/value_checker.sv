// ============================================================================
// value_checker.sv: class, range and written-value checks on a node
// ============================================================================
module value_checker
  import dpi_pkg::*;
(
  input  walk_t       walk,
  input  logic [63:0] node,
  output logic        denied,
  output logic        excess
);

  logic [15:0] high;
  logic [3:0]  access;
  logic [15:0] maximum;

  assign high    = node[31:16];
  assign access  = node[43:40];
  assign maximum = node[59:44];

  assign denied = !access[walk.class_code] || walk.last > high;
  assign excess = walk.class_code[1] && walk.value > maximum;

endmodule
