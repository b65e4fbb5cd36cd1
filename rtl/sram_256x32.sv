// ============================================================================
// sram_256x32.sv: 256x32 single-port wrapper of the SRAM macro
// ============================================================================
module sram_256x32 (
  input  logic        clk,
  input  logic        select_n,
  input  logic        write_n,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Port 1 has its pins on the far edges and is left inactive. Its clock is
  // held low too, because the macro's power model charges every clk1 edge,
  // selected or not (1.44 mW a macro at the typical corner).
  logic [31:0] unused_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (unused_data)
  );

endmodule
