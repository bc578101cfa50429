// deliberately bad netlist: address bit 3 comes from a flip-flop with an asynchronous clear
module spu (clk, rst_n, d);
  input clk;
  input rst_n;
  input d;
  wire address_bit;
  wire buffered;
  wire clean;
  sky130_fd_sc_hd__dfrtp_1 \u_reg.address[3]  (.D(d), .CLK(clk), .RESET_B(rst_n), .Q(address_bit));
  sky130_fd_sc_hd__buf_2 u_buffer (.A(address_bit), .X(buffered));
  sky130_fd_sc_hd__dfxtp_1 \u_reg.select  (.D(d), .CLK(clk), .Q(clean));
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_guide.u_macro  (.clk0(clk), .csb0(clean), .addr0({1'b0, 1'b0, 1'b0, 1'b0, buffered, 1'b0, 1'b0, 1'b0}));
endmodule
