int row_windows = 16;

// one four-phase access; the model acts when the acknowledge is seen
// at_once raises the request in the current instant rather than at the next falling host clock edge
task automatic host_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                           input logic [31:0] read_mask = 32'hFFFF_FFFF, input bit at_once = 0);
  int waited;
  logic [31:0] expected;
  if (!at_once) begin
    @(negedge host_clk);
  end
  reg_write = write;
  reg_addr = address;
  reg_wdata = data;
  reg_req = 1;
  waited = 0;
  do begin
    @(posedge host_clk);
    if (host_rst_n && core_rst_n) begin
      waited++;
    end
  end while (!reg_ack && waited < 400);
  if (!reg_ack) begin
    fail($sformatf("no acknowledge for %s of register %h", write ? "a write" : "a read", address));
    read_data = 0;
  end else begin
    read_data = reg_rdata;
    if (write) begin
      void'(model.write(address, data));
    end else begin
      expected = model.read(address);
      if (((read_data ^ expected) & read_mask & model.read_mask) != 0) begin
        fail($sformatf("register %h reads %h, model %h (mask %h)", address, read_data, expected,
                       read_mask & model.read_mask));
      end
    end
  end
  note($sformatf("%s register %h data %h", write ? "write" : "read", address, write ? data : read_data));
  @(negedge host_clk);
  reg_req = 0;
  waited = 0;
  do begin
    @(posedge host_clk);
    waited++;
  end while (reg_ack && waited < 400);
  if (reg_ack) begin
    fail($sformatf("reg_ack stays high after the request for register %h fell", address));
  end
endtask

task automatic write_register(logic [7:0] address, logic [31:0] data);
  logic [31:0] ignored;
  host_access(1, address, data, ignored);
endtask

task automatic check_register(logic [7:0] address, logic [31:0] mask = 32'hFFFF_FFFF);
  logic [31:0] ignored;
  host_access(0, address, 0, ignored, mask);
endtask

task automatic read_register(logic [7:0] address, output logic [31:0] value);
  host_access(0, address, 0, value, 0);
endtask

// stamp-table words
function automatic logic [31:0] stamp_word0(int camera, bit binned, int first_row, int height);
  return {1'b1, 2'(camera), 1'b0, binned, 3'b000, 12'(first_row), 12'(height)};
endfunction

function automatic logic [31:0] stamp_word1(int base, int width, int first_column);
  return {10'(base), 2'b00, 8'(width), 12'(first_column)};
endfunction

function automatic logic [31:0] guide_word0(int camera, int first_row, int height);
  return {1'b1, 2'(camera), 1'b1, 1'b0, 3'b000, 12'(first_row), 12'(height)};
endfunction

function automatic logic [31:0] guide_word1(int base, int width, int first_column);
  return {2'b00, 8'(base), 2'b00, 8'(width), 12'(first_column)};
endfunction

// entries as the host last wrote them, to write again after a core reset
logic [63:0] programmed [int];

task automatic write_entry(int entry, logic [31:0] word0, logic [31:0] word1);
  write_register(REG_TABLE_ADDR, 2 * entry);
  write_register(REG_TABLE_DATA, word0);
  write_register(REG_TABLE_DATA, word1);
  programmed[entry] = {model.table_word[2*entry], model.table_word[2*entry+1]};
endtask

task automatic rewrite_programmed(int skipped = -1);
  foreach (programmed[entry]) begin
    if (entry != skipped) begin
      write_entry(entry, programmed[entry][63:32], programmed[entry][31:0]);
    end
  end
endtask

task automatic set_geometry(int width, int height);
  for (int camera = 0; camera < CAMERAS; camera++) begin
    write_register(REG_GEOMETRY + camera, {4'h0, 12'(height), 4'h0, 12'(width)});
  end
endtask

task automatic enable_cameras(logic [3:0] cameras);
  write_register(REG_CONTROL, {24'h0, cameras, 4'h1});
endtask

// every reset asserted before the clocks start, released one by one with all clocks running
task automatic power_up();
  logic [31:0] capability;

  // the resets rise and fall before the first clock edge, because a flip-flop that starts random sees
  // no falling edge on a reset that starts low
  core_rst_n = 1;
  host_rst_n = 1;
  cam_rst_n = '{1, 1, 1, 1};
  #(1.0);
  core_rst_n = 0;
  host_rst_n = 0;
  cam_rst_n = '{0, 0, 0, 0};
  reg_req = 0;
  reg_write = 0;
  reg_addr = 0;
  reg_wdata = 0;
  clocks_running = 1;
  #(400 + $urandom_range(80));
  for (int camera = 0; camera < CAMERAS; camera++) begin
    cam_rst_n[camera] = 1;
    #(1.3 + $urandom_range(30));
  end
  host_rst_n = 1;
  #(7.7);
  core_rst_n = 1;
  armed = 1;
  #(100);
  check_register(REG_ID);
  read_register(REG_CAPABILITY, capability);
  row_windows = int'(capability[7:0]);
  model.row_windows = row_windows;
  check_register(REG_CAPABILITY);
endtask



// host work is placed in the middle of a frame so the model knows which frame end it precedes
task automatic mid_frame(int frame);
  wait_row(0, frame, 1);
  #(2000);
endtask
