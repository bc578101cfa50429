module cosmic_stage
  import spu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  pixel_token_t       token,
  input  accumulate_result_t result,
  output logic               coadd_csb0 [2],
  output logic [8:0]         coadd_addr0 [2],
  output logic [31:0]        coadd_din0 [2],
  output logic               coadd_csb1 [2],
  output logic [8:0]         coadd_addr1 [2],
  input  logic [31:0]        coadd_dout1 [2],
  input  logic               framer_read_request,
  input  logic [9:0]         framer_read_address,
  output logic               framer_read_grant,
  output logic               framer_read_valid,
  output logic [31:0]        framer_read_data,
  input  logic               framer_clear_request,
  input  logic [9:0]         framer_clear_address,
  output logic               framer_clear_grant,
  output logic               quality_saturated_set,
  output logic               quality_dropped_set,
  output logic [7:0]         quality_entry,
  output logic               coadd_write,
  output logic [1:0]         coadd_write_camera
);

  logic        cosmic_read;
  logic        block_end;
  logic        read_enable;
  logic [9:0]  read_address;
  logic [8:0]  port_address [2];
  logic        port_idle [2];
  logic        read_bank;
  logic        read_bank_delayed;
  logic        framer_read;
  logic        framer_read_delayed;
  logic [31:0] capture;
  logic [31:0] coadd_old;

  logic        enough;
  logic [33:0] block_sum;
  logic [33:0] minimum_negated;
  logic [33:0] maximum_negated;
  logic [33:0] old_total;
  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] second_sum;
  logic [33:0] second_carry;
  logic [33:0] total;
  logic        unused_total_carry;
  logic [31:0] coadd_new;

  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_idle [2];

  // port 1 arbitration, cosmic reads first
  assign cosmic_read = token.valid & token.stamp_hit & token.stamp_last;
  assign block_end = result.valid & result.last;

  // a framer read waits while a co-add write of its word reaches the macro at the same edge
  assign framer_read_grant = framer_read_request & !cosmic_read & !(block_end & (result.address == framer_read_address));

  assign read_enable = cosmic_read | framer_read_grant;
  assign read_address = cosmic_read ? token.stamp_address : framer_read_address;

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic select;

    assign select = read_enable & (read_address[9] == 1'(bank));

    always_ff @(posedge clk) begin
      port_idle[bank] <= !select;
      if (select) begin
        port_address[bank] <= read_address[8:0];
      end
    end

    assign coadd_csb1[bank] = port_idle[bank];
    assign coadd_addr1[bank] = port_address[bank];
  end

  // read data capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_read <= 1'b0;
      framer_read_delayed <= 1'b0;
      framer_read_valid <= 1'b0;
    end else begin
      framer_read <= framer_read_grant;
      framer_read_delayed <= framer_read;
      framer_read_valid <= framer_read_delayed;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_address[9];
    read_bank_delayed <= read_bank;
    capture <= coadd_dout1[read_bank_delayed];
    coadd_old <= capture;
  end

  assign framer_read_data = capture;

  // stage 4: old + sum - minimum - maximum in 34 bits
  assign enough = result.count >= 5'd3;
  assign block_sum = {14'd0, result.sum & {20{enough}}};
  assign minimum_negated = ~{18'd0, result.minimum & {16{enough}}};
  assign maximum_negated = ~{18'd0, result.maximum & {16{enough}}};
  assign old_total = {2'd0, coadd_old & {32{!result.first_block}}};

  // carry-save rows, the two negations add their ones at bit 0
  assign first_sum = old_total ^ block_sum ^ minimum_negated;
  assign first_carry = {(old_total[32:0] & block_sum[32:0]) | (old_total[32:0] & minimum_negated[32:0]) | (block_sum[32:0] & minimum_negated[32:0]), 1'b1};
  assign second_sum = first_sum ^ first_carry ^ maximum_negated;
  assign second_carry = {(first_sum[32:0] & first_carry[32:0]) | (first_sum[32:0] & maximum_negated[32:0]) | (first_carry[32:0] & maximum_negated[32:0]), 1'b0};

  prefix_adder #(
    .WIDTH (34)
  ) u_coadd_adder (
    .a         (second_sum),
    .b         (second_carry),
    .carry_in  (1'b1),
    .sum       (total),
    .carry_out (unused_total_carry)
  );

  assign coadd_new = (result.saturated || total[33:32] != 2'd0) ? 32'hFFFF_FFFF : total[31:0];

  // port 0, cosmic writes first, then framer clears
  assign framer_clear_grant = framer_clear_request & !block_end & !(read_enable & (read_address == framer_clear_address));
  assign write_enable = block_end | framer_clear_grant;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address <= block_end ? result.address[8:0] : framer_clear_address[8:0];
      write_data <= block_end ? coadd_new : 32'd0;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    logic select;

    assign select = (block_end & (result.address[9] == 1'(bank))) | (framer_clear_grant & (framer_clear_address[9] == 1'(bank)));

    always_ff @(posedge clk) begin
      write_idle[bank] <= !select;
    end

    assign coadd_csb0[bank] = write_idle[bank];
    assign coadd_addr0[bank] = write_address;
    assign coadd_din0[bank] = write_data;
  end

  // block-end pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coadd_write <= 1'b0;
      quality_saturated_set <= 1'b0;
      quality_dropped_set <= 1'b0;
    end else begin
      coadd_write <= block_end;
      quality_saturated_set <= block_end & result.saturated;
      quality_dropped_set <= block_end & (!enough | (result.count < result.expected));
    end
  end

  always_ff @(posedge clk) begin
    coadd_write_camera <= result.camera;
    quality_entry <= result.entry;
  end

  // the co-add held for stage 4 was read for the same word four edges earlier
  assert property (@(posedge clk) disable iff (!rst_n)
    block_end |-> $past(cosmic_read, 4) && $past(token.stamp_address, 4) == result.address);

  // a read and a write of one word never reach the macro at the same edge
  assert property (@(posedge clk) disable iff (!rst_n)
    !(block_end && read_enable && result.address == read_address));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(framer_clear_grant && read_enable && framer_clear_address == read_address));

endmodule
