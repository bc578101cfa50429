module reg_file
  import spu_pkg::*;
#(
  parameter int ROW_WINDOWS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // register port crossing
  input  logic        host_request,
  input  logic        host_write,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  // configuration
  output logic        global_enable,
  output logic [3:0]  camera_enable,
  output logic [11:0] line_width [CAMERAS],
  output logic [11:0] frame_height [CAMERAS],
  output logic [11:0] cadence_blocks,
  output logic [10:0] apid_stamp,
  output logic [10:0] apid_guide,

  // camera state and events
  input  logic [3:0]  processing,
  input  logic [3:0]  exposure [CAMERAS],
  input  logic [11:0] block [CAMERAS],
  input  logic [31:0] cadence_count [CAMERAS],
  input  logic [5:0]  camera_flag_set [CAMERAS],
  input  logic [3:0]  stamp_overrun_set,
  input  logic [3:0]  guide_overrun_set,
  input  logic [3:0]  frame_end,
  input  logic [3:0]  frame_taken,
  input  logic [3:0]  cadence_taken,
  input  logic [3:0]  cadence_copy,
  input  logic [3:0]  cadence_start,
  input  logic [7:0]  guide_lost [CAMERAS],

  // entry state
  input  logic [7:0]  loader_lookup,
  output entry_info_t loader_info,
  input  logic [7:0]  stamp_lookup,
  output entry_info_t stamp_info,
  output logic [3:0]  stamp_quality,
  input  logic        stamp_sent,
  input  logic [7:0]  stamp_sent_entry,
  input  logic        guide_sent,
  input  logic [7:0]  guide_sent_entry,
  input  logic        quality_parity_set,
  input  logic [7:0]  quality_parity_entry,
  input  logic        quality_saturated_set,
  input  logic        quality_dropped_set,
  input  logic [7:0]  quality_cosmic_entry,
  input  logic        quality_cosmic_copy,
  input  logic        quality_overflow_set,
  input  logic [7:0]  quality_overflow_entry,

  // entry search of the block-end walk
  input  logic [1:0]  search_camera,
  input  logic        search_pending,
  input  logic [3:0]  search_group,
  output logic [15:0] search_hits,
  input  logic [7:0]  walk_lookup,
  output logic        walk_started,

  // entry search of the guide framer
  input  logic [1:0]  guide_search_camera,
  input  logic [3:0]  guide_search_group,
  output logic [15:0] guide_search_hits,

  // stamp table port 0
  output logic        table_csb0,
  output logic        table_web0,
  output logic [8:0]  table_addr0,
  output logic [31:0] table_din0,
  input  logic [31:0] table_dout0,
  input  logic        loader_next_read,
  input  logic [8:0]  loader_next_address,
  input  logic        walk_table_request,
  input  logic [8:0]  walk_table_address,
  output logic        walk_table_grant,
  output logic        walk_table_valid,
  input  logic        stamp_table_request,
  input  logic [8:0]  stamp_table_address,
  output logic        stamp_table_grant,
  output logic        stamp_table_valid,
  input  logic        guide_table_request,
  input  logic [8:0]  guide_table_address,
  output logic        guide_table_grant,
  output logic        guide_table_valid,
  output logic [31:0] table_read_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h03;
  localparam logic [7:0] ADDRESS_CADENCE = 8'h08;
  localparam logic [7:0] ADDRESS_APID = 8'h09;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h0A;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h0B;
  localparam logic [7:0] ADDRESS_CAPABILITY = 8'h10;
  localparam logic [7:0] ADDRESS_GUIDE_LOST = 8'h11;
  localparam logic [31:0] IDENTITY = 32'h53505531;

  // clear the current quality flags this many cycles after a cadence start,
  // as the copy of the ended cadence is taken, because the pulses for the last
  // pixels of that cadence arrive a few cycles after it
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_ACCESS,
    HOST_TABLE_READ,
    HOST_CHECK,
    HOST_CHECK_WAIT,
    HOST_DONE
  } host_state_t;

  // registers
  logic [3:0]  control_cameras;
  logic        control_global;
  logic        table_refused;
  logic [31:0] flags;
  logic [11:0] cadence_value;
  logic [8:0]  table_address;
  logic [31:0] flag_set;
  logic [31:0] flag_clear;

  // host access
  host_state_t host_state;
  logic        request_sync;
  logic        request_dropped;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] register_rdata;
  logic        table_access;
  logic        host_port;
  logic        host_table_read;
  logic        host_table_write;
  logic        write_collision;
  logic        write_refused;
  logic        access_finish;
  logic        host_read_valid;
  logic [31:0] finish_rdata;

  // check read of the entry's other word after a table write
  logic        host_check_read;
  logic        host_uses_port;
  logic        check_done;
  logic [8:0]  check_address;
  logic [31:0] check_word0;
  logic [31:0] check_word1;
  logic [8:0]  check_words_per_row;
  logic [19:0] check_words;
  logic        check_written;

  // port 0
  logic        port_read;
  logic [8:0]  port_address;
  logic [3:0]  owner_pins;
  logic [3:0]  owner_data;
  logic        loader_read_pins;
  logic [8:0]  loader_address_pins;

  // entries
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] armed;
  logic [ENTRIES-1:0] started;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] kind;
  logic [1:0]         camera [ENTRIES];
  logic [3:0]         quality_current [ENTRIES];
  logic [3:0]         quality_snapshot [ENTRIES];
  logic [3:0]         quality_set [ENTRIES];
  logic [3:0]         quality_copy_set [ENTRIES];
  logic [ENTRIES-1:0] entry_cadence_end;
  logic [ENTRIES-1:0] entry_cadence_start;
  logic [ENTRIES-1:0] entry_frame_end;
  logic [ENTRIES-1:0] entry_frame_start;
  logic [ENTRIES-1:0] entry_snapshot;
  logic [ENTRIES-1:0] entry_quality_clear;
  logic [ENTRIES-1:0] search_candidate;
  logic [ENTRIES-1:0] guide_candidate;
  logic [ENTRIES-1:0] write_blocked;
  logic [3:0]         cadence_start_delay [DRAIN_CYCLES];
  logic [3:0]         cadence_start_late;
  logic [7:0]         write_entry;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_request),
    .q     (request_sync)
  );

  // configuration outputs
  assign global_enable = control_global;
  assign camera_enable = control_cameras;
  assign cadence_blocks = (cadence_value == 12'd0) ? 12'd1 : cadence_value;

  // register reads
  always_comb begin
    register_rdata = '0;
    case (access_address)
      ADDRESS_ID: register_rdata = IDENTITY;
      ADDRESS_CONTROL: register_rdata = {24'h0, control_cameras, 3'b000, control_global};
      ADDRESS_STATUS: register_rdata = {24'h0, processing, 3'b000, table_refused};
      ADDRESS_FLAGS: register_rdata = flags;
      8'h04, 8'h05, 8'h06, 8'h07: begin
        register_rdata = {4'h0, frame_height[access_address[1:0]], 4'h0, line_width[access_address[1:0]]};
      end
      ADDRESS_CADENCE: register_rdata = {20'h0, cadence_value};
      ADDRESS_APID: register_rdata = {5'h0, apid_guide, 5'h0, apid_stamp};
      ADDRESS_TABLE_ADDR: register_rdata = {23'h0, table_address};
      8'h0C, 8'h0D, 8'h0E, 8'h0F: begin
        register_rdata = {cadence_count[access_address[1:0]][15:0], block[access_address[1:0]],
                          exposure[access_address[1:0]]};
      end
      ADDRESS_CAPABILITY: register_rdata = {16'h0, 8'(ENTRIES - 1), 8'(ROW_WINDOWS)};
      ADDRESS_GUIDE_LOST: register_rdata = {guide_lost[3], guide_lost[2], guide_lost[1], guide_lost[0]};
      default: register_rdata = '0;
    endcase
  end

  // table access by the host
  assign write_entry = table_address[8:1];
  assign table_access = (access_address == ADDRESS_TABLE_DATA);
  assign host_port = (host_state == HOST_ACCESS) && table_access;
  assign write_collision = loader_next_read && (loader_next_address == table_address);
  assign write_refused = write_blocked[write_entry];

  assign host_table_read = host_port && !access_write;
  assign host_table_write = host_port && access_write && !write_collision && !write_refused;
  assign host_check_read = (host_state == HOST_CHECK);
  assign host_uses_port = host_port || host_check_read;
  assign check_done = (host_state == HOST_CHECK_WAIT) && host_read_valid;

  // an enabled stamp starts only with 1 to 1,024 words, so that no walk takes
  // table reads for no word or passes a word twice
  assign check_word0 = table_read_data;
  assign check_word1 = access_wdata;
  assign check_words_per_row = check_word0[27] ? ({1'b0, check_word1[19:12]} + 9'd1) >> 1 : {1'b0, check_word1[19:12]};
  assign check_words = check_word0[11:0] * check_words_per_row[7:0];
  assign check_written = written[check_address[8:1]] && check_word0[31] &&
                         (check_word0[28] == KIND_GUIDE || (check_words != 20'd0 && check_words <= 20'd1024));

  always_comb begin
    access_finish = 1'b0;
    finish_rdata = '0;
    if (host_state == HOST_ACCESS) begin
      if (!table_access) begin
        access_finish = 1'b1;
        if (!access_write) begin
          finish_rdata = register_rdata;
        end
      end else if (access_write) begin
        access_finish = !write_collision && (write_refused || !table_address[0]);
      end
    end else if (host_state == HOST_TABLE_READ) begin
      access_finish = host_read_valid;
      finish_rdata = table_read_data;
    end else if (host_state == HOST_CHECK_WAIT) begin
      access_finish = host_read_valid;
    end
  end

  // host access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_done <= 1'b0;
      host_rdata <= '0;
      request_dropped <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
      check_address <= '0;
    end else begin
      if (host_state == HOST_ACCESS || host_state == HOST_TABLE_READ ||
          host_state == HOST_CHECK || host_state == HOST_CHECK_WAIT) begin
        if (!request_sync) begin
          request_dropped <= 1'b1;
        end
      end

      case (host_state)
        HOST_IDLE: begin
          if (request_sync) begin
            access_write <= host_write;
            access_address <= host_address;
            access_wdata <= host_wdata;
            request_dropped <= 1'b0;
            host_state <= HOST_ACCESS;
          end
        end
        HOST_CHECK: begin
          host_state <= HOST_CHECK_WAIT;
        end
        HOST_ACCESS, HOST_TABLE_READ, HOST_CHECK_WAIT: begin
          if (host_table_read) begin
            host_state <= HOST_TABLE_READ;
          end else if (host_table_write && table_address[0]) begin
            check_address <= {write_entry, 1'b0};
            host_state <= HOST_CHECK;
          end else if (access_finish) begin
            host_rdata <= finish_rdata;

            // a request withdrawn by a host reset gets no done
            if (request_sync && !request_dropped) begin
              host_done <= 1'b1;
              host_state <= HOST_DONE;
            end else begin
              host_state <= HOST_IDLE;
            end
          end
        end
        HOST_DONE: begin
          if (!request_sync) begin
            host_done <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // flag sets win over a clear in the same cycle
  always_comb begin
    flag_clear = '0;
    if (host_state == HOST_ACCESS && access_write && access_address == ADDRESS_FLAGS) begin
      flag_clear = access_wdata;
    end
    for (int index = 0; index < CAMERAS; index++) begin
      flag_set[8*index +: 8] = {guide_overrun_set[index], stamp_overrun_set[index], camera_flag_set[index]};
    end
  end

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_global <= 1'b0;
      control_cameras <= '0;
      table_refused <= 1'b0;
      flags <= '0;
      line_width <= '{default: '0};
      frame_height <= '{default: '0};
      cadence_value <= '0;
      apid_stamp <= '0;
      apid_guide <= '0;
      table_address <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;

      if (host_state == HOST_ACCESS && access_write && !table_access) begin
        case (access_address)
          ADDRESS_CONTROL: begin
            control_global <= access_wdata[0];
            control_cameras <= access_wdata[7:4];
          end
          ADDRESS_STATUS: begin
            if (access_wdata[0]) begin
              table_refused <= 1'b0;
            end
          end
          8'h04, 8'h05, 8'h06, 8'h07: begin
            line_width[access_address[1:0]] <= access_wdata[11:0];
            frame_height[access_address[1:0]] <= access_wdata[27:16];
          end
          ADDRESS_CADENCE: cadence_value <= access_wdata[11:0];
          ADDRESS_APID: begin
            apid_stamp <= access_wdata[10:0];
            apid_guide <= access_wdata[26:16];
          end
          ADDRESS_TABLE_ADDR: table_address <= access_wdata[8:0];
          default: begin
          end
        endcase
      end

      // TABLE_ADDR steps after every table access, refused writes included
      if (host_port && access_write && !write_collision) begin
        table_address <= table_address + 9'd1;
        if (write_refused) begin
          table_refused <= 1'b1;
        end
      end
      if (host_state == HOST_TABLE_READ && host_read_valid) begin
        table_address <= table_address + 9'd1;
      end
    end
  end

  // port 0 arbitration: host, walk, stamp framer, guide framer
  assign walk_table_grant = walk_table_request && !host_uses_port;
  assign stamp_table_grant = stamp_table_request && !host_uses_port && !walk_table_request;
  assign guide_table_grant = guide_table_request && !host_uses_port && !walk_table_request && !stamp_table_request;
  assign port_read = host_table_read || host_check_read || walk_table_grant || stamp_table_grant || guide_table_grant;

  always_comb begin
    if (host_port) begin
      port_address = table_address;
    end else if (host_check_read) begin
      port_address = check_address;
    end else if (walk_table_request) begin
      port_address = walk_table_address;
    end else if (stamp_table_request) begin
      port_address = stamp_table_address;
    end else begin
      port_address = guide_table_address;
    end
  end

  // port 0 flops have no reset, so that a core reset never moves a macro pin
  // between clock edges; the first edge in reset makes the port idle
  always_ff @(posedge clk) begin
    table_csb0 <= !(port_read || host_table_write);
    table_web0 <= !host_table_write;
    table_addr0 <= port_address;
    if (host_table_write) begin
      table_din0 <= access_wdata;
    end
  end

  // read data capture, three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_pins <= '0;
      owner_data <= '0;
      host_read_valid <= 1'b0;
      walk_table_valid <= 1'b0;
      stamp_table_valid <= 1'b0;
      guide_table_valid <= 1'b0;
      table_read_data <= '0;
    end else begin
      owner_pins <= {guide_table_grant, stamp_table_grant, walk_table_grant, host_table_read || host_check_read};
      owner_data <= owner_pins;
      host_read_valid <= owner_data[0];
      walk_table_valid <= owner_data[1];
      stamp_table_valid <= owner_data[2];
      guide_table_valid <= owner_data[3];
      if (|owner_data) begin
        table_read_data <= table_dout0;
      end
    end
  end

  // cadence starts delayed for the quality clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_start_delay <= '{default: '0};
    end else begin
      cadence_start_delay[0] <= cadence_start;
      for (int stage = 1; stage < DRAIN_CYCLES; stage++) begin
        cadence_start_delay[stage] <= cadence_start_delay[stage-1];
      end
    end
  end

  assign cadence_start_late = cadence_start_delay[DRAIN_CYCLES-1];

  // events seen by each entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      // pending flags follow only the cadence and frame ends that the framers
      // take, so that an entry is sent only for a period that it saw whole
      entry_cadence_end[entry] = (kind[entry] == KIND_STAMP) && cadence_taken[camera[entry]];
      entry_cadence_start[entry] = (kind[entry] == KIND_STAMP) && cadence_start[camera[entry]];
      entry_frame_end[entry] = (kind[entry] == KIND_GUIDE) && frame_taken[camera[entry]];
      entry_frame_start[entry] = (kind[entry] == KIND_GUIDE) && (frame_end[camera[entry]] || cadence_start[camera[entry]]);
      entry_snapshot[entry] = (kind[entry] == KIND_STAMP) && cadence_copy[camera[entry]];
      entry_quality_clear[entry] = (kind[entry] == KIND_STAMP) && cadence_start_late[camera[entry]];

      // the walk of a cadence's last block flags the copy of that cadence
      quality_set[entry] = '0;
      quality_copy_set[entry] = '0;
      if (quality_cosmic_copy) begin
        quality_copy_set[entry][QUALITY_SATURATED] = quality_saturated_set && quality_cosmic_entry == 8'(entry);
        quality_copy_set[entry][QUALITY_DROPPED] = quality_dropped_set && quality_cosmic_entry == 8'(entry);
      end else begin
        quality_set[entry][QUALITY_SATURATED] = quality_saturated_set && quality_cosmic_entry == 8'(entry);
        quality_set[entry][QUALITY_DROPPED] = quality_dropped_set && quality_cosmic_entry == 8'(entry);
      end
      quality_set[entry][QUALITY_PARITY] = quality_parity_set && quality_parity_entry == 8'(entry);
      quality_set[entry][QUALITY_OVERFLOW] = quality_overflow_set && quality_overflow_entry == 8'(entry);

      // a write in the cycle that makes the entry pending is refused too
      write_blocked[entry] = pending[entry] ||
                             (started[entry] && (entry_cadence_end[entry] || entry_frame_end[entry]));
    end
  end

  // written, started and pending flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      armed <= '0;
      started <= '0;
      pending <= '0;
    end else begin
      // word 0 records the enable, and word 1 arms the entry once the check
      // read has returned word 0, so that a half-written entry never starts
      if (host_table_write && !table_address[0]) begin
        written[write_entry] <= access_wdata[31];
      end
      if (host_table_write) begin
        armed[write_entry] <= 1'b0;
      end
      if (check_done) begin
        armed[check_address[8:1]] <= check_written;
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_cadence_end[entry] || entry_frame_end[entry]) begin
          pending[entry] <= started[entry];
        end else if (stamp_sent && stamp_sent_entry == 8'(entry)) begin
          pending[entry] <= 1'b0;
        end else if (guide_sent && guide_sent_entry == 8'(entry)) begin
          pending[entry] <= 1'b0;
        end

        if (host_table_write && write_entry == 8'(entry)) begin
          started[entry] <= 1'b0;
        end else if (armed[entry] && (entry_cadence_start[entry] || entry_frame_start[entry])) begin
          started[entry] <= 1'b1;
        end
      end
    end
  end

  // camera and kind follow word 0 of the last host write and survive a core
  // reset, like the table itself
  always_ff @(posedge clk) begin
    if (host_table_write && !table_address[0]) begin
      camera[write_entry] <= access_wdata[30:29];
      kind[write_entry] <= access_wdata[28];
    end
  end

  // quality flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_current <= '{default: '0};
      quality_snapshot <= '{default: '0};
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_snapshot[entry]) begin
          quality_snapshot[entry] <= quality_current[entry] | quality_copy_set[entry];
        end else begin
          quality_snapshot[entry] <= quality_snapshot[entry] | quality_copy_set[entry];
        end
        if (entry_quality_clear[entry]) begin
          quality_current[entry] <= quality_set[entry];
        end else begin
          quality_current[entry] <= quality_current[entry] | quality_set[entry];
        end
      end
    end
  end

  // lookups
  assign loader_info = '{started: started[loader_lookup], pending: pending[loader_lookup],
                         camera: camera[loader_lookup], kind: kind[loader_lookup]};
  assign stamp_info = '{started: started[stamp_lookup], pending: pending[stamp_lookup],
                        camera: camera[stamp_lookup], kind: kind[stamp_lookup]};
  assign stamp_quality = quality_snapshot[stamp_lookup];
  assign walk_started = started[walk_lookup];

  // the walk's search, sixteen entries a cycle: started stamp entries of the
  // camera, only the pending ones at a cadence end
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      search_candidate[entry] = started[entry] && kind[entry] == KIND_STAMP && camera[entry] == search_camera &&
                                (pending[entry] || !search_pending);
    end
  end

  assign search_hits = search_candidate[16*search_group +: 16];

  // the guide framer's search, sixteen entries a cycle: pending guide entries
  // of the camera
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      guide_candidate[entry] = pending[entry] && kind[entry] == KIND_GUIDE && camera[entry] == guide_search_camera;
    end
  end

  assign guide_search_hits = guide_candidate[16*guide_search_group +: 16];

  // copy of the loader's port 1 flops for the check below
  always_ff @(posedge clk) begin
    loader_read_pins <= loader_next_read;
    loader_address_pins <= loader_next_address;
  end

  // port 1 never reads the word that port 0 writes at the same edge
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_no_write_under_read : assert (table_csb0 || table_web0 || !loader_read_pins ||
                                      table_addr0 != loader_address_pins);
      a_one_port_user : assert ($onehot0({host_table_read, host_table_write, host_check_read, walk_table_grant, stamp_table_grant,
                                          guide_table_grant}));
    end
  end

endmodule
