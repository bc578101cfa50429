// Scan shift of a gate-level netlist of the SPU.
//
// Shift mode as the tester sets it: one test clock into all six clock ports,
// scan_mode and scan_en high, every reset released, functional inputs low.
// Each chain gets its own pseudo-random stream on scan_in for twice the
// longest chain and more; after its length in cycles, scan_out must repeat
// the stream bit for bit, with no unknown. The chain lengths and polarities
// come from scan_chains.svh, which flow/scan_chains.py writes from the
// netlist's structure. A cut or shortened chain fails.
`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic test_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  spu dut (
    .cam_clk0(test_clk), .cam_clk1(test_clk), .cam_clk2(test_clk), .cam_clk3(test_clk),
    .core_clk(test_clk), .host_clk(test_clk),
    .cam_rst_n0(1'b1), .cam_rst_n1(1'b1), .cam_rst_n2(1'b1), .cam_rst_n3(1'b1),
    .core_rst_n(1'b1), .host_rst_n(1'b1),
    .cam_data0(16'h0), .cam_data1(16'h0), .cam_data2(16'h0), .cam_data3(16'h0),
    .cam_valid0(1'b0), .cam_valid1(1'b0), .cam_valid2(1'b0), .cam_valid3(1'b0),
    .cam_line0(1'b0), .cam_line1(1'b0), .cam_line2(1'b0), .cam_line3(1'b0),
    .cam_frame0(1'b0), .cam_frame1(1'b0), .cam_frame2(1'b0), .cam_frame3(1'b0),
    .cam_parity0(1'b0), .cam_parity1(1'b0), .cam_parity2(1'b0), .cam_parity3(1'b0),
    .stamp_data(), .stamp_valid(), .stamp_last(), .stamp_ready(1'b0),
    .guide_data(), .guide_valid(), .guide_last(), .guide_ready(1'b0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'h0), .reg_wdata(32'h0),
    .reg_ack(), .reg_rdata(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) test_clk = ~test_clk;

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    // Galois LFSR, x^32 + x^22 + x^2 + x + 1
    return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $error("chain %0d: length %0d", chain, CHAIN_LENGTH[chain]);
      end
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    cycles = 2 * longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // new scan data in the low half of the clock, captured at the next rising edge
      @(negedge test_clk);
      if (cycle > 0) begin
        // scan_out now shows what the last flip-flop took at the previous edge
        for (int chain = 0; chain < CHAINS; chain++) begin
          int index;
          logic expected;
          index = cycle - CHAIN_LENGTH[chain];
          if (index >= 0) begin
            expected = sent[chain][index] ^ CHAIN_INVERTS[chain];
            compared[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknowns[chain]++;
              if (unknowns[chain] <= 3) $display("chain %0d: unknown at cycle %0d", chain, cycle);
            end else if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 3) $display("chain %0d: cycle %0d gives %b, expected %b", chain, cycle,
                                                   scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flip-flops, %0d bits compared, %0d wrong, %0d unknown", chain,
                 CHAIN_LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain]);
        if (compared[chain] < CHAIN_LENGTH[chain] || mismatches[chain] != 0 || unknowns[chain] != 0) failed++;
      end
      if (failed != 0) begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      end
    end
    $finish;
  end
endmodule
