`timescale 1ns/1ps

module reset_x_tb;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic [3:0] cam_clk = 4'b0000;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic [3:0] cam_rst_n = 4'b0000;

  logic [31:0] stamp_data;
  logic stamp_valid;
  logic stamp_last;
  logic [31:0] guide_data;
  logic guide_valid;
  logic guide_last;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  int errors = 0;
  int cycles = 0;

  always #6.6665 core_clk = ~core_clk;
  always #10 host_clk = ~host_clk;
  always #40 cam_clk[0] = ~cam_clk[0];
  always #40.5 cam_clk[1] = ~cam_clk[1];
  always #41 cam_clk[2] = ~cam_clk[2];
  always #39.5 cam_clk[3] = ~cam_clk[3];

  // inputs that a reset cannot define are left unknown on purpose
  spu dut (
    .cam_clk0 (cam_clk[0]), .cam_clk1 (cam_clk[1]), .cam_clk2 (cam_clk[2]), .cam_clk3 (cam_clk[3]),
    .cam_rst_n0 (cam_rst_n[0]), .cam_rst_n1 (cam_rst_n[1]), .cam_rst_n2 (cam_rst_n[2]), .cam_rst_n3 (cam_rst_n[3]),
    .cam_data0 ('x), .cam_data1 ('x), .cam_data2 ('x), .cam_data3 ('x),
    .cam_valid0 (1'b0), .cam_valid1 (1'b0), .cam_valid2 (1'b0), .cam_valid3 (1'b0),
    .cam_line0 ('x), .cam_line1 ('x), .cam_line2 ('x), .cam_line3 ('x),
    .cam_frame0 ('x), .cam_frame1 ('x), .cam_frame2 ('x), .cam_frame3 ('x),
    .cam_parity0 ('x), .cam_parity1 ('x), .cam_parity2 ('x), .cam_parity3 ('x),
    .stamp_data (stamp_data), .stamp_valid (stamp_valid), .stamp_last (stamp_last), .stamp_ready (1'b1),
    .guide_data (guide_data), .guide_valid (guide_valid), .guide_last (guide_last), .guide_ready (1'b1),
    .reg_req (1'b0), .reg_write ('x), .reg_addr ('x), .reg_wdata ('x), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .host_clk (host_clk), .host_rst_n (host_rst_n),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in ('x), .scan_out (scan_out)
  );

  // control outputs after reset
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cycles++;
      if ($isunknown({stamp_valid, guide_valid}) || (stamp_valid && $isunknown(stamp_last)) ||
          (guide_valid && $isunknown(guide_last))) begin
        errors++;
        $display("X on a stream control output at %t", $time);
      end
    end
  end

  always @(posedge host_clk) begin
    if (host_rst_n && $isunknown({reg_ack, reg_rdata})) begin
      errors++;
      $display("X on the register port at %t", $time);
    end
  end

  initial begin
    #400;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    cam_rst_n = 4'b1111;
    #20000;
    if (errors == 0 && cycles > 1000) begin
      $display("reset check: %0d core cycles after reset, no unknown control output", cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d unknown outputs in %0d cycles", errors, cycles);
    end
    $finish;
  end

endmodule
