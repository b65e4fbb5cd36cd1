// ============================================================================
// netlist.v: weak and buffered drivers for the ECO load check
// ============================================================================
module eco_loads (a, b, c, tie, y);
  input a, b, c, tie;
  output y;
  wire weak_out, strong_out;

  sky130_fd_sc_hd__nor3_1  weak       (.A(a), .B(b), .C(c), .Y(weak_out));
  sky130_fd_sc_hd__buf_2   strong     (.A(weak_out), .X(strong_out));
  sky130_fd_sc_hd__nand2_1 near_load  (.A(weak_out), .B(strong_out), .Y(y));
  sky130_fd_sc_hd__nand2_1 spare_far  (.A(tie), .B(tie));
endmodule
