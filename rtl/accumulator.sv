module accumulator
  import spu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  pixel_token_t       token,
  input  logic               walk_request,
  input  logic               walk_sweep,
  input  logic [9:0]         walk_address,
  input  logic [5:0]         walk_tag,
  output logic               walk_grant,
  output logic               sum_csb0 [2],
  output logic [8:0]         sum_addr0 [2],
  output logic [31:0]        sum_din0 [2],
  output logic               sum_csb1 [2],
  output logic [8:0]         sum_addr1 [2],
  input  logic [31:0]        sum_dout1 [2],
  output logic               minmax_csb0 [2],
  output logic [8:0]         minmax_addr0 [2],
  output logic [31:0]        minmax_din0 [2],
  output logic               minmax_csb1 [2],
  output logic [8:0]         minmax_addr1 [2],
  input  logic [31:0]        minmax_dout1 [2],
  output sum_word_t          capture_sum,
  output logic [31:0]        capture_minmax,
  output logic               quality_parity_set,
  output logic [7:0]         quality_parity_entry
);

  typedef struct packed {
    logic [9:0]  address;
    logic [7:0]  entry;
    logic [5:0]  tag;
    logic        parity_error;
    logic [15:0] data;
  } pixel_t;

  typedef struct packed {
    logic        saturated;
    logic [4:0]  count;
    logic [19:0] sum;
    logic [15:0] maximum;
    logic [15:0] minimum;
  } word_state_t;

  localparam word_state_t FRESH_STATE = '{
    saturated: 1'b0,
    count:     5'd0,
    sum:       20'd0,
    maximum:   16'h0000,
    minimum:   16'hFFFF
  };

  pixel_t      stage0;
  pixel_t      stage1;
  pixel_t      stage2;
  logic        stage0_valid;
  logic        stage1_valid;
  logic        stage0_fresh;
  logic        stage1_fresh;
  logic        stage2_valid;
  logic        stage0_walk;
  logic        stage1_walk;
  logic        stage2_walk;
  logic        token_hit;

  logic [8:0]  read_address [2];
  logic        read_idle [2];

  logic        hit_one;
  logic        hit_two;
  logic        hit_three;
  logic        restart_one;
  logic        restart_two;
  logic        restart_three;
  logic        select_one;
  logic        select_two;
  logic        select_three;
  logic        memory_candidate;
  logic        memory_select;
  logic        restart;

  word_state_t memory_state;
  word_state_t operand;
  word_state_t next_state;
  logic        sample;
  logic [19:0] raw_sum;
  logic        sum_carry;
  logic        not_below;
  logic        not_above;
  logic [15:0] unused_minimum_difference;
  logic [15:0] unused_maximum_difference;

  word_state_t write_state;
  logic [5:0]  write_tag;
  logic [9:0]  write_address;
  logic        write_idle [2];
  logic        write_minmax_idle [2];
  logic        result_valid;

  logic        previous_valid;
  word_state_t previous_state;
  logic [5:0]  previous_tag;
  logic [9:0]  previous_address;
  word_state_t older_state;

  // stage 0: read address; the walk takes an edge at which no token enters
  assign token_hit = token.valid & token.stamp_hit;
  assign walk_grant = walk_request & !token_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_walk <= 1'b0;
    end else begin
      stage0_valid <= token_hit;
      stage0_walk <= walk_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (token_hit) begin
      stage0.address <= token.stamp_address;
      stage0.entry <= token.stamp_entry;
      stage0_fresh <= token.stamp_fresh;
      stage0.tag <= token.block_tag;
      stage0.parity_error <= token.parity_error;
      stage0.data <= token.data;
    end else if (walk_grant) begin
      stage0.address <= walk_address;
      stage0.tag <= walk_tag;
    end
  end

  // the reset sweep writes without reading
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic token_select;
    logic walk_select;

    assign token_select = token_hit & (token.stamp_address[9] == 1'(bank));
    assign walk_select = walk_grant & !walk_sweep & (walk_address[9] == 1'(bank));

    always_ff @(posedge clk) begin
      read_idle[bank] <= !(token_select | walk_select);
      if (token_select) begin
        read_address[bank] <= token.stamp_address[8:0];
      end else if (walk_select) begin
        read_address[bank] <= walk_address[8:0];
      end
    end

    assign sum_csb1[bank] = read_idle[bank];
    assign sum_addr1[bank] = read_address[bank];
    assign minmax_csb1[bank] = read_idle[bank];
    assign minmax_addr1[bank] = read_address[bank];
  end

  // stage 1: memory read, compare with the three pixels ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_walk <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_walk <= stage0_walk;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= stage0;
    stage1_fresh <= stage0_fresh;
  end

  assign hit_one = stage2_valid & (stage2.address == stage1.address);
  assign hit_two = result_valid & (write_address == stage1.address);
  assign hit_three = previous_valid & (previous_address == stage1.address);
  assign restart_one = stage1_fresh | (stage2.tag != stage1.tag);
  assign restart_two = stage1_fresh | (write_tag != stage1.tag);
  assign restart_three = stage1_fresh | (previous_tag != stage1.tag);

  // stage 2: capture and operand selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_walk <= 1'b0;
      select_one <= 1'b0;
      select_two <= 1'b0;
      select_three <= 1'b0;
      memory_candidate <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_walk <= stage1_walk;
      select_one <= stage1_valid & hit_one & !restart_one;
      select_two <= stage1_valid & !hit_one & hit_two & !restart_two;
      select_three <= stage1_valid & !hit_one & !hit_two & hit_three & !restart_three;
      memory_candidate <= stage1_valid & !hit_one & !hit_two & !hit_three & !stage1_fresh;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
    capture_sum <= sum_dout1[stage1.address[9]];
    capture_minmax <= minmax_dout1[stage1.address[9]];
  end

  // stage 3: forward, add, saturate, select
  assign memory_select = memory_candidate & (capture_sum.tag == stage2.tag) & (capture_sum.count != 5'd0);
  assign restart = !(select_one | select_two | select_three | memory_select);

  assign memory_state.saturated = capture_sum.saturated;
  assign memory_state.count = capture_sum.count;
  assign memory_state.sum = capture_sum.sum;
  assign memory_state.maximum = capture_minmax[31:16];
  assign memory_state.minimum = capture_minmax[15:0];

  // the selects are one-hot, so the operand is an and-or of the sources
  assign operand = ({$bits(word_state_t){select_one}} & write_state)
                 | ({$bits(word_state_t){select_two}} & previous_state)
                 | ({$bits(word_state_t){select_three}} & older_state)
                 | ({$bits(word_state_t){memory_select}} & memory_state)
                 | ({$bits(word_state_t){restart}} & FRESH_STATE);

  // a walk word takes no sample, and its fresh operand leaves the sum word
  // cleared; the min/max half is not written
  assign sample = !stage2.parity_error & !stage2_walk;

  prefix_adder #(
    .WIDTH (20)
  ) u_sum_adder (
    .a         (operand.sum),
    .b         ({4'd0, stage2.data & {16{sample}}}),
    .carry_in  (1'b0),
    .sum       (raw_sum),
    .carry_out (sum_carry)
  );

  // data >= minimum
  prefix_adder #(
    .WIDTH (16)
  ) u_minimum_compare (
    .a         (stage2.data),
    .b         (~operand.minimum),
    .carry_in  (1'b1),
    .sum       (unused_minimum_difference),
    .carry_out (not_below)
  );

  // maximum >= data
  prefix_adder #(
    .WIDTH (16)
  ) u_maximum_compare (
    .a         (operand.maximum),
    .b         (~stage2.data),
    .carry_in  (1'b1),
    .sum       (unused_maximum_difference),
    .carry_out (not_above)
  );

  assign next_state.saturated = operand.saturated | sum_carry;
  assign next_state.sum = raw_sum | {20{next_state.saturated}};
  assign next_state.minimum = (sample & !not_below) ? stage2.data : operand.minimum;
  assign next_state.maximum = (sample & !not_above) ? stage2.data : operand.maximum;

  // the count stops at 31 so that words shared by two entries cannot wrap
  always_comb begin
    next_state.count = operand.count;
    if (sample && operand.count != 5'd31) begin
      next_state.count = operand.count + 5'd1;
    end
  end

  // stage 3: the result, or the walk's cleared sum word under the ended block's tag
  always_ff @(posedge clk) begin
    write_state <= next_state;
    write_tag <= stage2.tag;
    write_address <= stage2.address;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    always_ff @(posedge clk) begin
      write_idle[bank] <= !((stage2_valid | stage2_walk) & (stage2.address[9] == 1'(bank)));
      write_minmax_idle[bank] <= !(stage2_valid & (stage2.address[9] == 1'(bank)));
    end

    assign sum_csb0[bank] = write_idle[bank];
    assign sum_addr0[bank] = write_address[8:0];
    assign sum_din0[bank] = {write_tag, write_state.saturated, write_state.count, write_state.sum};
    assign minmax_csb0[bank] = write_minmax_idle[bank];
    assign minmax_addr0[bank] = write_address[8:0];
    assign minmax_din0[bank] = {write_state.maximum, write_state.minimum};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      quality_parity_set <= 1'b0;
    end else begin
      result_valid <= stage2_valid;
      quality_parity_set <= stage2_valid & stage2.parity_error;
    end
  end

  always_ff @(posedge clk) begin
    quality_parity_entry <= stage2.entry;
  end

  // results two and three pixels back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_state <= write_state;
    previous_tag <= write_tag;
    previous_address <= write_address;
    older_state <= previous_state;
  end

  // a walk word never shares an edge of stage 0 with a token, and no token
  // of its word is within three edges of it
  assert property (@(posedge clk) disable iff (!rst_n)
    !(stage0_valid && stage0_walk));

  assert property (@(posedge clk) disable iff (!rst_n)
    !((stage0_walk && stage1_valid) || (stage0_valid && stage1_walk)) || stage0.address != stage1.address);
  assert property (@(posedge clk) disable iff (!rst_n)
    !((stage0_walk && stage2_valid) || (stage0_valid && stage2_walk)) || stage0.address != stage2.address);
  assert property (@(posedge clk) disable iff (!rst_n)
    !((stage1_walk && stage2_valid) || (stage1_valid && stage2_walk)) || stage1.address != stage2.address);
  assert property (@(posedge clk) disable iff (!rst_n)
    !((stage0_walk && result_valid) || (stage0_valid && $past(stage2_walk))) || stage0.address != write_address);
  assert property (@(posedge clk) disable iff (!rst_n)
    !((stage1_walk && result_valid) || (stage1_valid && $past(stage2_walk))) || stage1.address != write_address);
  assert property (@(posedge clk) disable iff (!rst_n)
    !((stage2_walk && result_valid) || (stage2_valid && $past(stage2_walk))) || stage2.address != write_address);

  // at most one operand source
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({select_one, select_two, select_three, memory_candidate}));

  // a read that meets a write of its address is never used
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(!sum_csb0[bank] && !sum_csb1[bank] && sum_addr0[bank] == sum_addr1[bank], 2) |-> !memory_candidate);
  end

endmodule
