// release 3.1's FIFO read side in three flip-flops, where the camera reset's
// synchroniser clears the read pointer that the matcher captures
module reset_path_read_clear (clk, core_rst_n, cam_rst_n, scan_mode, scan_en, d, q);
  input clk;
  input core_rst_n;
  input cam_rst_n;
  input scan_mode;
  input scan_en;
  input d;
  output q;
  wire seen_n;
  wire read_reset_n;
  wire pointer;

  sky130_fd_sc_hd__dfrtp_1 seen (.CLK(clk), .D(cam_rst_n), .RESET_B(core_rst_n), .Q(seen_n));
  sky130_fd_sc_hd__mux2_1 bypass (.A0(seen_n), .A1(cam_rst_n), .S(scan_mode), .X(read_reset_n));
  sky130_fd_sc_hd__dfrtp_1 read_pointer (.CLK(clk), .D(d), .RESET_B(read_reset_n), .Q(pointer));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(pointer), .Q(q));
endmodule
