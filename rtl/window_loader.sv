module window_loader
  import spu_pkg::*;
#(
  parameter int ROW_WINDOWS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [3:0]                     load_request,
  input  logic [11:0]                    load_row [CAMERAS],
  input  logic [3:0]                     load_set,
  input  logic [1:0]                     load_priority [CAMERAS],
  output logic                           set_clear,
  output logic                           set_write,
  output logic                           set_done,
  output logic [1:0]                     set_camera,
  output logic                           set_select,
  output logic [$clog2(ROW_WINDOWS)-1:0] set_slot,
  output window_slot_t                   set_slot_data,
  output logic [3:0]                     window_overflow,
  output logic                           table_csb1,
  output logic [8:0]                     table_addr1,
  input  logic [31:0]                    table_dout1,
  output logic                           table_next_read,
  output logic [8:0]                     table_next_address,
  output logic [7:0]                     entry_lookup,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_info_t                    entry_info,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           quality_overflow_set,
  output logic [7:0]                     quality_overflow_entry
);

  localparam int SLOT_BITS = $clog2(ROW_WINDOWS);
  localparam int COUNT_BITS = $clog2(ROW_WINDOWS + 1);

  // one read of the stamp table as it moves down the pipeline
  typedef struct packed {
    logic                 valid;
    logic                 word;
    logic [7:0]           entry;
    logic [SLOT_BITS-1:0] slot;
    logic [9:0]           row_offset;
    logic                 kind;
    logic                 binned;
  } table_read_t;

  // scan context
  logic                  scanning;
  logic [1:0]            scan_camera;
  logic [11:0]           scan_row;
  logic                  scan_set;
  logic [7:0]            word0_entry;
  logic                  word0_left;
  logic                  evaluated;
  logic [COUNT_BITS-1:0] fit_count;

  // request selection
  logic       pick;
  logic       pick_found;
  logic [1:0] pick_camera;
  logic [1:0] pick_priority;

  // reads in flight
  table_read_t issue_read;
  table_read_t issued;
  table_read_t reading;
  table_read_t captured;
  logic [31:0] captured_data;

  // word 0 evaluation
  logic [11:0] first_row;
  logic [11:0] height;
  logic [12:0] row_difference;
  logic        row_match;
  logic        evaluate_valid;
  logic [7:0]  evaluate_entry;
  logic        evaluate_match;
  logic        evaluate_started;
  logic        evaluate_kind;
  logic        evaluate_binned;
  logic [9:0]  evaluate_row_offset;
  logic        evaluate_last;
  logic        active;
  logic        fits;
  logic        take_word1;
  logic        overflow;
  logic        scan_complete;

  // word 1 arithmetic
  logic [7:0]           width;
  logic [7:0]           multiplicand;
  logic [9:0]           correction;
  logic                 slot_valid;
  logic [SLOT_BITS-1:0] slot_index;
  logic [9:0]           slot_base;
  logic [9:0]           slot_product;
  logic [11:0]          slot_first_column;
  logic [12:0]          slot_end_column;
  logic                 slot_kind;
  logic                 slot_binned;
  logic [7:0]           slot_entry;
  logic [9:0]           row_base;

  // request selection, lowest priority value first, then lowest camera
  always_comb begin
    pick_found = 1'b0;
    pick_camera = 2'd0;
    pick_priority = 2'd3;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (load_request[camera] && (!pick_found || load_priority[camera] < pick_priority)) begin
        pick_found = 1'b1;
        pick_camera = 2'(camera);
        pick_priority = load_priority[camera];
      end
    end
  end

  assign pick = !scanning && pick_found;

  // word 0 evaluation, first half
  assign first_row = captured_data[23:12];
  assign height = captured_data[11:0];
  assign row_difference = {1'b0, scan_row} - {1'b0, first_row};
  assign row_match = !row_difference[12] && row_difference[11:0] < height;
  assign entry_lookup = captured.entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate_valid <= 1'b0;
    end else begin
      evaluate_valid <= captured.valid && !captured.word;
    end
  end

  always_ff @(posedge clk) begin
    evaluate_entry <= captured.entry;
    evaluate_match <= captured_data[31] && captured_data[30:29] == scan_camera && row_match;
    evaluate_started <= entry_info.started;
    evaluate_kind <= captured_data[28];
    evaluate_binned <= captured_data[27] && captured_data[28] == KIND_STAMP;
    evaluate_row_offset <= row_difference[9:0];
    evaluate_last <= captured.entry == 8'd255;
  end

  // word 0 evaluation, second half
  assign active = evaluate_valid && evaluate_match && evaluate_started;
  assign fits = fit_count < COUNT_BITS'(ROW_WINDOWS);
  assign take_word1 = active && fits;
  assign overflow = active && !fits;

  // next read: a word 1 goes ahead of the next word 0
  always_comb begin
    issue_read = '0;
    table_next_read = 1'b0;
    table_next_address = {word0_entry, 1'b0};
    if (pick) begin
      issue_read.valid = 1'b1;
      table_next_read = 1'b1;
      table_next_address = 9'd0;
    end else if (scanning && take_word1) begin
      issue_read.valid = 1'b1;
      issue_read.word = 1'b1;
      issue_read.entry = evaluate_entry;
      issue_read.slot = SLOT_BITS'(fit_count);
      issue_read.row_offset = evaluate_row_offset;
      issue_read.kind = evaluate_kind;
      issue_read.binned = evaluate_binned;
      table_next_read = 1'b1;
      table_next_address = {evaluate_entry, 1'b1};
    end else if (scanning && word0_left) begin
      issue_read.valid = 1'b1;
      issue_read.entry = word0_entry;
      table_next_read = 1'b1;
    end
  end

  // port 1 of the stamp table
  always_ff @(posedge clk) begin
    table_csb1 <= !table_next_read;
    table_addr1 <= table_next_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      reading <= '0;
      captured <= '0;
    end else begin
      issued <= issue_read;
      reading <= issued;
      captured <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading.valid) begin
      captured_data <= table_dout1;
    end
  end

  // the scan ends once entry 255 has been evaluated and every word 1 has
  // reached the slot register, so done goes out with the last slot write
  assign scan_complete = (evaluated || (evaluate_valid && evaluate_last)) && !take_word1 && !(issued.valid && issued.word) && !(reading.valid && reading.word) && !(captured.valid && captured.word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_camera <= 2'd0;
      scan_row <= 12'd0;
      scan_set <= 1'b0;
      word0_entry <= 8'd0;
      word0_left <= 1'b0;
      evaluated <= 1'b0;
      fit_count <= '0;
    end else begin
      if (pick) begin
        scanning <= 1'b1;
        scan_camera <= pick_camera;
        scan_row <= load_row[pick_camera];
        scan_set <= load_set[pick_camera];
        word0_entry <= 8'd1;
        word0_left <= 1'b1;
        evaluated <= 1'b0;
        fit_count <= '0;
      end else if (scanning) begin
        if (!take_word1 && word0_left) begin
          word0_entry <= word0_entry + 8'd1;
          word0_left <= word0_entry != 8'd255;
        end
        if (take_word1) begin
          fit_count <= fit_count + 1'b1;
        end
        if (evaluate_valid && evaluate_last) begin
          evaluated <= 1'b1;
        end
        if (scan_complete) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  // word 1: multiply, then add the base
  assign width = captured_data[19:12];

  // binned stamps have (width + 1) / 2 words a row, taken as width / 2 plus the odd pixel
  assign multiplicand = captured.binned ? {1'b0, width[7:1]} : width;
  assign correction = (captured.binned && width[0]) ? captured.row_offset : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= captured.valid && captured.word;
    end
  end

  always_ff @(posedge clk) begin
    slot_index <= captured.slot;
    slot_product <= captured.row_offset * {2'b00, multiplicand} + correction;
    slot_first_column <= captured_data[11:0];
    slot_end_column <= {1'b0, captured_data[11:0]} + {5'd0, width};
    slot_kind <= captured.kind;
    slot_binned <= captured.binned;
    slot_entry <= captured.entry;
    if (captured.kind == KIND_GUIDE) begin
      slot_base <= {2'b00, captured_data[29:23], 1'b0};
    end else begin
      slot_base <= captured_data[31:22];
    end
  end

  // guide rows wrap within their 256-pixel half
  always_comb begin
    row_base = slot_base + slot_product;
    if (slot_kind == KIND_GUIDE) begin
      row_base[9:8] = 2'b00;
    end
  end

  // window set writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_clear <= 1'b0;
      set_write <= 1'b0;
      set_done <= 1'b0;
      set_camera <= 2'd0;
      set_select <= 1'b0;
      set_slot <= '0;
      window_overflow <= 4'd0;
      quality_overflow_set <= 1'b0;
      quality_overflow_entry <= 8'd0;
    end else begin
      set_clear <= pick;
      set_write <= slot_valid;
      set_done <= scanning && scan_complete;
      set_slot <= slot_index;
      if (pick) begin
        set_camera <= pick_camera;
        set_select <= load_set[pick_camera];
      end else begin
        set_camera <= scan_camera;
        set_select <= scan_set;
      end
      window_overflow <= 4'd0;
      if (scanning && overflow) begin
        window_overflow[scan_camera] <= 1'b1;
      end
      quality_overflow_set <= scanning && overflow && evaluate_kind == KIND_STAMP;
      quality_overflow_entry <= evaluate_entry;
    end
  end

  always_ff @(posedge clk) begin
    set_slot_data.kind <= slot_kind;
    set_slot_data.binned <= slot_binned;
    set_slot_data.first_column <= slot_first_column;
    set_slot_data.end_column <= slot_end_column;
    set_slot_data.row_base <= row_base;
    set_slot_data.entry <= slot_entry;
  end

  // a scan never fills more than ROW_WINDOWS slots, and clear, write and done never share a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fit_count <= COUNT_BITS'(ROW_WINDOWS));
      assert (!(set_clear && (set_write || set_done)));
    end
  end

endmodule
