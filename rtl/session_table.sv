// ============================================================================
// session_table.sv: session table banks and their port mux
// ============================================================================
module session_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  tracker_select_low,
  input  logic [1:0]  tracker_select_high,
  input  logic [1:0]  tracker_write,
  input  logic [7:0]  tracker_address [2],
  input  logic [63:0] tracker_write_data,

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
  logic [1:0]  tracker_select;
  logic [1:0]  access_select;
  logic [1:0]  select_low_n;
  logic [1:0]  select_high_n;
  logic [1:0]  write_n;
  logic [7:0]  address [2];
  logic [63:0] write_data [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      tracker_select[bank] = tracker_select_low[bank] || tracker_select_high[bank];
      access_select[bank]  = access_valid && access_entry[8] == bank[0];
      if (tracker_select[bank]) begin
        select_low_n[bank]  = !tracker_select_low[bank];
        select_high_n[bank] = !tracker_select_high[bank];
        write_n[bank]       = !tracker_write[bank];
        address[bank]       = tracker_address[bank];
        write_data[bank]    = tracker_write_data;
      end else begin
        select_low_n[bank]  = !(access_select[bank] && (!access_write || access_words[0]));
        select_high_n[bank] = !(access_select[bank] && (!access_write || access_words[1]));
        write_n[bank]       = !(access_select[bank] && access_write);
        address[bank]       = access_entry[7:0];
        write_data[bank]    = access_wdata;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  sram_256x32 u_sess_b0_lo (
    .clk        (clk),
    .select_n   (select_low_n[0]),
    .write_n    (write_n[0]),
    .address    (address[0]),
    .write_data (write_data[0][31:0]),
    .read_data  (data_b0[31:0])
  );

  sram_256x32 u_sess_b0_hi (
    .clk        (clk),
    .select_n   (select_high_n[0]),
    .write_n    (write_n[0]),
    .address    (address[0]),
    .write_data (write_data[0][63:32]),
    .read_data  (data_b0[63:32])
  );

  sram_256x32 u_sess_b1_lo (
    .clk        (clk),
    .select_n   (select_low_n[1]),
    .write_n    (write_n[1]),
    .address    (address[1]),
    .write_data (write_data[1][31:0]),
    .read_data  (data_b1[31:0])
  );

  sram_256x32 u_sess_b1_hi (
    .clk        (clk),
    .select_n   (select_high_n[1]),
    .write_n    (write_n[1]),
    .address    (address[1]),
    .write_data (write_data[1][63:32]),
    .read_data  (data_b1[63:32])
  );

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((tracker_select & access_select) == 2'b00);
    end
  end

endmodule
