// a reset synchroniser that clears a register, whose output is captured
module reset_path_synchroniser (clk, rst_n, scan_mode, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input d;
  output q;
  wire one;
  wire first;
  wire second;
  wire reset_n;
  wire held;

  sky130_fd_sc_hd__conb_1 tie (.HI(one));
  sky130_fd_sc_hd__dfrtp_1 first_stage (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(first));
  sky130_fd_sc_hd__dfrtp_1 second_stage (.CLK(clk), .D(first), .RESET_B(rst_n), .Q(second));
  sky130_fd_sc_hd__mux2_1 bypass (.A0(second), .A1(rst_n), .S(scan_mode), .X(reset_n));
  sky130_fd_sc_hd__dfrtp_1 register (.CLK(clk), .D(d), .RESET_B(reset_n), .Q(held));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(held), .Q(q));
endmodule
