module cdc_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 16
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_open,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  input  logic             scan_en
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_crossed;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    read_open;
  logic                    push;
  logic                    pop;
  logic [WIDTH-1:0]        storage [DEPTH];

  // each side opens once both resets have been released and seen by its own
  // clock; the read side's clear closes the write side at once, as its reset does
  sync_2ff u_write_open (
    .clk   (write_clk),
    .rst_n (write_rst_n & read_rst_n & !read_clear),
    .d     (1'b1),
    .q     (write_open)
  );

  // the read side sees a write-side reset only through its own clear, a
  // synchronous one on read_clk, so that the empty flag changes only at a read
  // clock edge and every path through it is timed
  sync_2ff u_read_open (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (!read_clear),
    .q     (read_open)
  );

  // write side
  assign push = write_enable && write_open && !write_full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_open) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign write_full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};

  // storage, one gated register per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_binary[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // read side
  assign read_empty = !read_open || read_clear || read_gray == write_gray_synced;
  assign pop = read_enable && !read_empty;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear || !read_open) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_crossed)
  );

  // a third stage, so that a pointer cleared by the camera reset arrives no
  // earlier than that reset through the read side's own synchroniser; the
  // clear empties it, while the two stages before it, which the write side's
  // reset has already cleared at their input, are left to flush
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_synced <= '0;
    end else if (read_clear) begin
      write_gray_synced <= '0;
    end else begin
      write_gray_synced <= write_gray_crossed;
    end
  end

  // the entry under the read pointer was written at least two read clocks ago
  assign read_data = storage[read_binary[INDEX_BITS-1:0]];

  // the reader pops only what it has seen
  always_ff @(posedge read_clk) begin
    if (read_rst_n) begin
      assert (!(read_enable && read_empty));
    end
  end

`ifdef VERILATOR
  // the empty flag moves only in the time step of a read clock edge, or with the read reset
  event read_edge;

  always @(posedge read_clk) begin
    -> read_edge;
  end

  always @(read_empty) begin
    if (read_rst_n) begin
      a_empty_at_edge : assert ($realtime == 0 || read_edge.triggered);
    end
  end
`endif

endmodule
