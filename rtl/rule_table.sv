// ============================================================================
// rule_table.sv: rule table banks and their port mux
// ============================================================================
module rule_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_read_valid,
  input  logic [8:0]  lane_read_address,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [1:0]  access_words,
  input  logic [8:0]  access_entry,
  input  logic [63:0] access_wdata,

  output logic [63:0] data_b0,
  output logic [63:0] data_b1
);

  // ==========================================================================
  // Port mux per bank
  // ==========================================================================
  logic [1:0] lane_select;
  logic [1:0] access_select;
  logic [1:0] select_low_n;
  logic [1:0] select_high_n;
  logic [1:0] write_n;
  logic [7:0] address [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      lane_select[bank]   = lane_read_valid && lane_read_address[8] == bank[0];
      access_select[bank] = access_valid && access_entry[8] == bank[0];
      select_low_n[bank]  = !(lane_select[bank] || (access_select[bank] && (!access_write || access_words[0])));
      select_high_n[bank] = !(lane_select[bank] || (access_select[bank] && (!access_write || access_words[1])));
      write_n[bank]       = !(access_select[bank] && access_write);
      address[bank]       = lane_select[bank] ? lane_read_address[7:0] : access_entry[7:0];
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  sram_256x32 u_rule_b0_lo (
    .clk        (clk),
    .select_n   (select_low_n[0]),
    .write_n    (write_n[0]),
    .address    (address[0]),
    .write_data (access_wdata[31:0]),
    .read_data  (data_b0[31:0])
  );

  sram_256x32 u_rule_b0_hi (
    .clk        (clk),
    .select_n   (select_high_n[0]),
    .write_n    (write_n[0]),
    .address    (address[0]),
    .write_data (access_wdata[63:32]),
    .read_data  (data_b0[63:32])
  );

  sram_256x32 u_rule_b1_lo (
    .clk        (clk),
    .select_n   (select_low_n[1]),
    .write_n    (write_n[1]),
    .address    (address[1]),
    .write_data (access_wdata[31:0]),
    .read_data  (data_b1[31:0])
  );

  sram_256x32 u_rule_b1_hi (
    .clk        (clk),
    .select_n   (select_high_n[1]),
    .write_n    (write_n[1]),
    .address    (address[1]),
    .write_data (access_wdata[63:32]),
    .read_data  (data_b1[63:32])
  );

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((lane_select & access_select) == 2'b00);
    end
  end

endmodule
