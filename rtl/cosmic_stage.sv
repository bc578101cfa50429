module cosmic_stage
  import spu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  walk_slot_t  walk,
  input  logic        walk_grant,
  input  sum_word_t   capture_sum,
  input  logic [31:0] capture_minmax,
  output logic        coadd_csb0 [2],
  output logic [8:0]  coadd_addr0 [2],
  output logic [31:0] coadd_din0 [2],
  output logic        coadd_csb1 [2],
  output logic [8:0]  coadd_addr1 [2],
  input  logic [31:0] coadd_dout1 [2],
  input  logic        framer_read_request,
  input  logic [9:0]  framer_read_address,
  output logic        framer_read_grant,
  output logic        framer_read_valid,
  output logic [31:0] framer_read_data,
  output logic        quality_saturated_set,
  output logic        quality_dropped_set,
  output logic [7:0]  quality_entry,
  output logic        quality_copy,
  output logic        coadd_write,
  output logic [1:0]  coadd_write_camera,
  output logic        walk_busy
);

  typedef struct packed {
    logic [9:0] address;
    logic [5:0] tag;
    logic [7:0] entry;
    logic       pair;
    logic       first_block;
    logic       copy;
    logic [1:0] camera;
  } walk_word_t;

  // walk words from E0 to E2
  logic        walk_read;
  logic        walk0_valid;
  logic        walk1_valid;
  logic        walk2_valid;
  walk_word_t  walk0;
  walk_word_t  walk1;
  walk_word_t  walk2;

  // port 1
  logic        read_enable;
  logic [9:0]  read_address;
  logic [8:0]  port_address [2];
  logic        port_idle [2];
  logic        read_bank;
  logic        read_bank_delayed;
  logic        framer_read;
  logic        framer_read_delayed;
  logic [31:0] capture;

  // E2 to E3: sum less minimum and maximum
  logic        holds_sample;
  logic        enough;
  logic [4:0]  expected;
  logic [21:0] block_sum;
  logic [21:0] minimum_negated;
  logic [21:0] maximum_negated;
  logic [21:0] row_sum;
  logic [21:0] row_carry;
  logic [21:0] difference;
  logic        unused_difference_carry;

  logic        update_valid;
  logic [21:0] update_difference;
  logic        update_saturated;
  logic        update_dropped;
  logic [31:0] coadd_old;
  logic [9:0]  update_address;
  logic [7:0]  update_entry;
  logic        update_copy;
  logic [1:0]  update_camera;

  // E3 to E4: the new co-add
  logic [31:0] total;
  logic        total_carry;
  logic        total_outside;
  logic [31:0] coadd_new;

  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_idle [2];

  // port 1, the walk first; a framer read waits while a write of its word
  // reaches the macro at the same edge
  assign walk_read = walk_grant & walk.valid & !walk.sweep;
  assign framer_read_grant = framer_read_request & !walk_read & !(update_valid & (update_address == framer_read_address));

  assign read_enable = walk_read | framer_read_grant;
  assign read_address = walk_read ? walk.address : framer_read_address;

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

  // walk words in step with the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk0_valid <= 1'b0;
      walk1_valid <= 1'b0;
      walk2_valid <= 1'b0;
      framer_read <= 1'b0;
      framer_read_delayed <= 1'b0;
      framer_read_valid <= 1'b0;
    end else begin
      walk0_valid <= walk_read;
      walk1_valid <= walk0_valid;
      walk2_valid <= walk1_valid;
      framer_read <= framer_read_grant;
      framer_read_delayed <= framer_read;
      framer_read_valid <= framer_read_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      walk0.address <= walk.address;
      walk0.tag <= walk.tag;
      walk0.entry <= walk.entry;
      walk0.pair <= walk.pair;
      walk0.first_block <= walk.first_block;
      walk0.copy <= walk.copy;
      walk0.camera <= walk.camera;
    end
    walk1 <= walk0;
    walk2 <= walk1;
  end

  // read data capture
  always_ff @(posedge clk) begin
    read_bank <= read_address[9];
    read_bank_delayed <= read_bank;
    capture <= coadd_dout1[read_bank_delayed];
  end

  assign framer_read_data = capture;

  // a word holds a sample of the ended block when its tag is that block's and
  // its count is not zero
  assign holds_sample = (capture_sum.tag == walk2.tag) & (capture_sum.count != 5'd0);
  assign enough = holds_sample & (capture_sum.count >= 5'd3);
  assign expected = walk2.pair ? 5'd20 : 5'd10;

  // carry-save row, the two negations add their ones at bit 0 and the carry in
  assign block_sum = {2'd0, capture_sum.sum & {20{enough}}};
  assign minimum_negated = ~{6'd0, capture_minmax[15:0] & {16{enough}}};
  assign maximum_negated = ~{6'd0, capture_minmax[31:16] & {16{enough}}};
  assign row_sum = block_sum ^ minimum_negated ^ maximum_negated;
  assign row_carry = {(block_sum[20:0] & minimum_negated[20:0]) | (block_sum[20:0] & maximum_negated[20:0]) | (minimum_negated[20:0] & maximum_negated[20:0]), 1'b1};

  prefix_adder #(
    .WIDTH (22)
  ) u_difference_adder (
    .a         (row_sum),
    .b         (row_carry),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (unused_difference_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= walk2_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_difference <= difference;
    update_saturated <= holds_sample & capture_sum.saturated;
    update_dropped <= !holds_sample | (capture_sum.count < expected);
    coadd_old <= capture & {32{!walk2.first_block}};
    update_address <= walk2.address;
    update_entry <= walk2.entry;
    update_copy <= walk2.copy;
    update_camera <= walk2.camera;
  end

  // old co-add, 0 in block 0, plus the signed difference; the carry differs
  // from the sign exactly when the total leaves 0 to 2^32 - 1
  prefix_adder #(
    .WIDTH (32)
  ) u_coadd_adder (
    .a         (coadd_old),
    .b         ({{10{update_difference[21]}}, update_difference}),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (total_carry)
  );

  assign total_outside = total_carry ^ update_difference[21];
  assign coadd_new = (update_saturated || total_outside) ? 32'hFFFF_FFFF : total;

  // port 0, written by the walk alone
  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_address <= update_address[8:0];
      write_data <= coadd_new;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    always_ff @(posedge clk) begin
      write_idle[bank] <= !(update_valid & (update_address[9] == 1'(bank)));
    end

    assign coadd_csb0[bank] = write_idle[bank];
    assign coadd_addr0[bank] = write_address;
    assign coadd_din0[bank] = write_data;
  end

  // quality flags and co-add writes of the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coadd_write <= 1'b0;
      quality_saturated_set <= 1'b0;
      quality_dropped_set <= 1'b0;
    end else begin
      coadd_write <= update_valid;
      quality_saturated_set <= update_valid & update_saturated;
      quality_dropped_set <= update_valid & update_dropped;
    end
  end

  always_ff @(posedge clk) begin
    coadd_write_camera <= update_camera;
    quality_entry <= update_entry;
    quality_copy <= update_copy;
  end

  // a walk word is in flight until its co-add write has reached the macro
  assign walk_busy = walk0_valid | walk1_valid | walk2_valid | update_valid | coadd_write;

  // the co-add updated at E4 was read for the same word at E0
  assert property (@(posedge clk) disable iff (!rst_n)
    update_valid |-> $past(walk_read, 4) && $past(walk.address, 4) == update_address);

  // a read and a write of one word never reach the macro at the same edge
  assert property (@(posedge clk) disable iff (!rst_n)
    !(update_valid && read_enable && update_address == read_address));

endmodule
