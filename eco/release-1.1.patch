Release 1.1: the changes to the RTL, the reference model and the testbench
against release 1.0. make applies them to a copy of rtl/, model/, tb/ and
design.json (patch -p1 from the copy's root; eco/eco.mk). Written as a diff
of the patched sources against release 1.0's.

diff --git a/design.json b/design.json
index ae39329..ab3a488 100644
--- a/design.json
+++ b/design.json
@@ -58,7 +58,8 @@
       {"name": "test=entries", "plusargs": "+test=entries +seed=8 +verilator+rand+reset+2 +verilator+seed+8"},
       {"name": "test=reset_transfer", "plusargs": "+test=reset_transfer +seed=9 +verilator+rand+reset+2 +verilator+seed+9"},
       {"name": "test=reset_handshake", "plusargs": "+test=reset_handshake +seed=10 +verilator+rand+reset+2 +verilator+seed+10"},
-      {"name": "test=reset_length", "plusargs": "+test=reset_length +seed=11 +verilator+rand+reset+2 +verilator+seed+11"}
+      {"name": "test=reset_length", "plusargs": "+test=reset_length +seed=11 +verilator+rand+reset+2 +verilator+seed+11"},
+      {"name": "test=guide_lost", "plusargs": "+test=guide_lost +seed=12 +verilator+rand+reset+2 +verilator+seed+12"}
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/spu_model.sv b/model/spu_model.sv
index 645327c..df82cfe 100644
--- a/model/spu_model.sv
+++ b/model/spu_model.sv
@@ -20,6 +20,7 @@ package spu_model_pkg;
   localparam logic [7:0] REG_TABLE_DATA = 8'h0B;
   localparam logic [7:0] REG_CAMERA = 8'h0C;
   localparam logic [7:0] REG_CAPABILITY = 8'h10;
+  localparam logic [7:0] REG_GUIDE_LOST = 8'h11;
 
   // camera flag bits
   localparam int FLAG_LINE = 0;
@@ -155,6 +156,13 @@ package spu_model_pkg;
     spu_packet stamp_queue [CAMERAS][$];
     spu_packet guide_queue [CAMERAS][$];
 
+    // guide walks in the order of their frame ends with the last packet of each, and the frames that found
+    // their camera's walk running
+    int guide_walks [$];
+    spu_packet guide_walk_last [$];
+    logic [7:0] guide_lost [CAMERAS];
+    bit guide_lost_flag [CAMERAS];
+
     // counters for the bench's summary
     int stamp_samples;
     int guide_samples;
@@ -246,7 +254,11 @@ package spu_model_pkg;
         end
         stamp_queue[camera].delete();
         guide_queue[camera].delete();
+        guide_lost[camera] = 0;
+        guide_lost_flag[camera] = 0;
       end
+      guide_walks.delete();
+      guide_walk_last.delete();
       for (int entry = 0; entry < ENTRIES; entry++) begin
         written[entry] = 0;
         started[entry] = 0;
@@ -267,7 +279,7 @@ package spu_model_pkg;
 
     function void camera_reset(int camera);
       if (in_frame[camera]) begin
-        end_frame(camera, 1);
+        end_frame(camera, 1, 0);
       end else begin
         dropped_whole[camera] = 1;
       end
@@ -306,6 +318,7 @@ package spu_model_pkg;
           value[31:16] = 16'(cadence_count[address - REG_CAMERA]);
         end
         REG_CAPABILITY: value = {16'h0, 8'd255, 8'(row_windows)};
+        REG_GUIDE_LOST: value = {guide_lost[3], guide_lost[2], guide_lost[1], guide_lost[0]};
         default: value = 0;
       endcase
       return value;
@@ -672,8 +685,33 @@ package spu_model_pkg;
       guide_samples++;
     endfunction
 
-    // frame end, from the frame marker or a camera reset that cuts the frame
-    function void end_frame(int camera, bit reset_cut);
+    // a walk ends once its packets and those of every walk ahead of it have been sent; the rest of the walk
+    // over the table is taken as instant, so a frame end must not fall within a walk of its last packet
+    function void retire_guide_walks();
+      while (guide_walks.size() > 0) begin
+        foreach (guide_queue[guide_walks[0]][index]) begin
+          if (guide_queue[guide_walks[0]][index] == guide_walk_last[0]) begin
+            return;
+          end
+        end
+        void'(guide_walks.pop_front());
+        void'(guide_walk_last.pop_front());
+      end
+    endfunction
+
+    function bit guide_walk_running(int camera);
+      retire_guide_walks();
+      foreach (guide_walks[index]) begin
+        if (guide_walks[index] == camera) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // frame end, from the frame marker or a camera reset that cuts the frame. A frame cut by a camera reset
+    // ends in the design only at the next marker, so the model takes it as sent and keeps no walk for it
+    function void end_frame(int camera, bit reset_cut, bit at_marker = 1);
       in_frame[camera] = 0;
       dropped_whole[camera] = 0;
       kept[camera].delete();
@@ -682,10 +720,29 @@ package spu_model_pkg;
         if (reset_cut) begin
           frame_cut[camera] = 1;
         end
-        for (int entry = 0; entry < ENTRIES; entry++) begin
-          if (entry_of(entry, camera, 1) && started[entry]) begin
-            pending[entry] = 1;
-            guide_queue[camera].push_back(guide_packet(camera, entry));
+        // a lost frame leaves its entries pending until the next frame taken sends them
+        if (at_marker && guide_walk_running(camera)) begin
+          guide_lost[camera]++;
+          guide_lost_flag[camera] = 1;
+          for (int entry = 0; entry < ENTRIES; entry++) begin
+            if (entry_of(entry, camera, 1) && started[entry]) begin
+              pending[entry] = 1;
+            end
+          end
+        end else begin
+          spu_packet last;
+          last = null;
+          for (int entry = 0; entry < ENTRIES; entry++) begin
+            if (entry_of(entry, camera, 1) && started[entry]) begin
+              pending[entry] = 1;
+              last = guide_packet(camera, entry);
+              guide_queue[camera].push_back(last);
+            end
+          end
+          guide_lost_flag[camera] = 0;
+          if (at_marker) begin
+            guide_walks.push_back(camera);
+            guide_walk_last.push_back(last);
           end
         end
         frame_count[camera]++;
@@ -799,7 +856,7 @@ package spu_model_pkg;
       half = frame_count[camera] & 1;
       packet.add({3'b000, 1'b0, 1'b1, apid[26:16], 2'b11, 14'h0}, 32'hFFFF_C000);
       packet.add({16'(4*((pixels + 1) / 2) + 13), 8'(entry),
-                  1'b0, frame_cut[camera], frame_parity[camera], frame_overflow[camera],
+                  guide_lost_flag[camera], frame_cut[camera], frame_parity[camera], frame_overflow[camera],
                   2'(camera), 1'b1, 1'b0}, 32'hFFFF_FFFF);
       packet.add(32'(frame_count[camera]), 32'hFFFF_FFFF);
       packet.add({word0[23:12], word1[11:0], word1[19:12]}, 32'hFFFF_FFFF);
diff --git a/rtl/cdc_fifo.sv b/rtl/cdc_fifo.sv
index d621b98..ca512cd 100644
--- a/rtl/cdc_fifo.sv
+++ b/rtl/cdc_fifo.sv
@@ -26,6 +26,7 @@ module cdc_fifo #(
   logic [POINTER_BITS-1:0] read_binary;
   logic [POINTER_BITS-1:0] read_gray;
   logic [POINTER_BITS-1:0] read_binary_next;
+  logic [POINTER_BITS-1:0] write_gray_crossed;
   logic [POINTER_BITS-1:0] write_gray_synced;
   logic                    read_open;
   logic                    push;
@@ -40,9 +41,11 @@ module cdc_fifo #(
     .q     (write_open)
   );
 
+  // the read side sees a write-side reset only through its own reset, so that
+  // the empty flag never changes between two read clock edges
   sync_2ff u_read_open (
     .clk   (read_clk),
-    .rst_n (read_rst_n & write_rst_n),
+    .rst_n (read_rst_n),
     .d     (1'b1),
     .q     (read_open)
   );
@@ -118,9 +121,19 @@ module cdc_fifo #(
     .clk   (read_clk),
     .rst_n (read_rst_n),
     .d     (write_gray),
-    .q     (write_gray_synced)
+    .q     (write_gray_crossed)
   );
 
+  // a third stage, so that a pointer cleared by the camera reset arrives no
+  // earlier than that reset through the read side's own synchroniser
+  always_ff @(posedge read_clk or negedge read_rst_n) begin
+    if (!read_rst_n) begin
+      write_gray_synced <= '0;
+    end else begin
+      write_gray_synced <= write_gray_crossed;
+    end
+  end
+
   // the entry under the read pointer was written at least two read clocks ago
   assign read_data = storage[read_binary[INDEX_BITS-1:0]];
 
@@ -131,4 +144,19 @@ module cdc_fifo #(
     end
   end
 
+`ifdef VERILATOR
+  // the empty flag moves only in the time step of a read clock edge, or with the read reset
+  event read_edge;
+
+  always @(posedge read_clk) begin
+    -> read_edge;
+  end
+
+  always @(read_empty) begin
+    if (read_rst_n) begin
+      a_empty_at_edge : assert ($realtime == 0 || read_edge.triggered);
+    end
+  end
+`endif
+
 endmodule
diff --git a/rtl/guide_framer.sv b/rtl/guide_framer.sv
index a77a13d..37c24aa 100644
--- a/rtl/guide_framer.sv
+++ b/rtl/guide_framer.sv
@@ -27,6 +27,7 @@ module guide_framer
   output logic [7:0]  guide_addr1,
   input  logic [31:0] guide_dout1,
   output logic [1:0]  readout_busy [CAMERAS],
+  output logic [7:0]  lost_count [CAMERAS],
 
   // north stream
   output logic [31:0] guide_data,
@@ -56,6 +57,8 @@ module guide_framer
   // frame ends
   logic [3:0]  busy;
   logic [3:0]  accepted;
+  logic [3:0]  lost;
+  logic [3:0]  lost_flag;
   logic [3:0]  drain_delay [DRAIN_CYCLES];
   logic [3:0]  queue_push;
   logic [31:0] frame_number [CAMERAS];
@@ -111,6 +114,7 @@ module guide_framer
 
   // frame ends are taken once per camera until its walk is done
   assign accepted = frame_end & ~busy;
+  assign lost = frame_end & busy;
   assign queue_push = drain_delay[DRAIN_CYCLES-1];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -120,6 +124,8 @@ module guide_framer
       flags <= '{default: '0};
       half <= '0;
       busy <= '0;
+      lost_count <= '{default: '0};
+      lost_flag <= '0;
     end else begin
       drain_delay[0] <= accepted;
       for (int stage = 1; stage < DRAIN_CYCLES; stage++) begin
@@ -129,12 +135,18 @@ module guide_framer
       for (int camera = 0; camera < CAMERAS; camera++) begin
         if (accepted[camera]) begin
           frame_number[camera] <= frame_count[camera];
-          flags[camera] <= frame_flags[camera];
+          flags[camera] <= {lost_flag[camera], frame_flags[camera][2:0]};
           half[camera] <= frame_count[camera][0];
         end
+        if (lost[camera]) begin
+          lost_count[camera] <= lost_count[camera] + 8'd1;
+        end
       end
 
       busy <= (busy | accepted) & ~walk_done;
+
+      // a lost frame is flagged in the packets of the next frame taken
+      lost_flag <= (lost_flag | lost) & ~accepted;
     end
   end
 
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 7a31bba..cad9825 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -34,6 +34,7 @@ module reg_file
   input  logic [3:0]  frame_end,
   input  logic [3:0]  cadence_end,
   input  logic [3:0]  cadence_start,
+  input  logic [7:0]  guide_lost [CAMERAS],
 
   // entry state
   input  logic [7:0]  loader_lookup,
@@ -83,6 +84,7 @@ module reg_file
   localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h0A;
   localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h0B;
   localparam logic [7:0] ADDRESS_CAPABILITY = 8'h10;
+  localparam logic [7:0] ADDRESS_GUIDE_LOST = 8'h11;
   localparam logic [31:0] IDENTITY = 32'h53505531;
 
   // take the quality snapshot this many cycles after a cadence end, because the
@@ -185,6 +187,7 @@ module reg_file
                           exposure[access_address[1:0]]};
       end
       ADDRESS_CAPABILITY: register_rdata = {16'h0, 8'(ENTRIES - 1), 8'(ROW_WINDOWS)};
+      ADDRESS_GUIDE_LOST: register_rdata = {guide_lost[3], guide_lost[2], guide_lost[1], guide_lost[0]};
       default: register_rdata = '0;
     endcase
   end
diff --git a/rtl/spu.sv b/rtl/spu.sv
index 4958452..051d701 100644
--- a/rtl/spu.sv
+++ b/rtl/spu.sv
@@ -146,6 +146,21 @@ module spu
 
     assign read_reset_n = scan_mode ? path_rst_n : camera_reset_seen_n;
 
+`ifdef VERILATOR
+    // the read side's reset moves only at a core_clk edge, or with the core reset
+    event core_edge;
+
+    always @(posedge core_clk) begin
+      -> core_edge;
+    end
+
+    always @(read_reset_n) begin
+      if (core_rst_n) begin
+        a_read_reset_at_edge : assert ($realtime == 0 || core_edge.triggered);
+      end
+    end
+`endif
+
     cam_ingest u_ingest (
       .clk        (cam_clk[camera]),
       .rst_n      (write_reset_n),
@@ -238,6 +253,7 @@ module spu
   logic [7:0]  stamp_sent_entry;
   logic        guide_sent;
   logic [7:0]  guide_sent_entry;
+  logic [7:0]  guide_lost [CAMERAS];
   logic        quality_parity_set;
   logic [7:0]  quality_parity_entry;
   logic        quality_saturated_set;
@@ -494,6 +510,7 @@ module spu
     .guide_addr1      (guide_addr1),
     .guide_dout1      (guide_dout1),
     .readout_busy     (readout_busy),
+    .lost_count       (guide_lost),
     .guide_data       (guide_data),
     .guide_valid      (guide_valid),
     .guide_last       (guide_last),
@@ -540,6 +557,7 @@ module spu
     .frame_end              (frame_end),
     .cadence_end            (cadence_end),
     .cadence_start          (cadence_start),
+    .guide_lost             (guide_lost),
     .loader_lookup          (loader_lookup),
     .loader_info            (loader_info),
     .stamp_lookup           (stamp_lookup),
diff --git a/tb/README.rst b/tb/README.rst
index 2a02d0d..415283d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -76,8 +76,11 @@ Tests
 
 The simulated time is that of the sign-off run with the seed below. The
 seconds are the processor time of each run in the sign-off command's bench
-check with the plusargs below (11 runs, 33.2 s together, four runs side by
-side).
+check with the plusargs below, in its run with mutants and coverage
+(``build/signoff/sources``, 12 runs, 48 s together, eight runs side by side
+on a shared machine). The seconds follow the machine's load as much as the
+test: ``workload``, which this release does not change, took 5.0 s in the
+check before it (``build/signoff/bench``) and 6.4 s here.
 
 .. list-table::
    :header-rows: 1
@@ -91,53 +94,60 @@ side).
      - four cameras, one-block cadences, table rewrites and stalls; the
        power workload
      - 2.3 ms
-     - 6.0
+     - 6.4
    * - ``throughput``
      - cameras offering just over one pixel per core cycle; prints
        ``FIGURE pixels_per_kcycle``
      - 0.4 ms
-     - 1.6
+     - 1.7
    * - ``accumulate``
      - parity errors, short lines, saturation, window overflow and
        two-block cadences
      - 1.7 ms
-     - 3.8
+     - 5.9
    * - ``loader``
      - full rows of windows, minimum blanking and table writes under the
        loader
      - 1.1 ms
-     - 2.3
+     - 3.6
    * - ``markers``
      - one marker fault a frame, with the longest cadence
      - 1.0 ms
-     - 2.8
+     - 3.4
    * - ``resets``
      - each reset alone at eight camera-clock phases, all together, and
        resets over frame markers
      - 1.9 ms
-     - 5.0
+     - 6.4
    * - ``registers``
      - register map, read-back and the W1C flags
      - 0.4 ms
-     - 0.8
+     - 1.1
    * - ``entries``
      - send-pending and quality flags, binned pairs
      - 0.8 ms
-     - 2.1
+     - 2.6
    * - ``reset_transfer``
-     - camera and core resets over every core cycle of a FIFO word's
-       transfer
-     - 2.3 ms
-     - 4.6
+     - camera resets over every core cycle of a FIFO word's transfer,
+       camera resets while a FIFO holds a word that the matcher may not
+       take yet, then core resets over the transfer
+     - 2.6 ms
+     - 6.9
    * - ``reset_handshake``
      - host and core resets over every cycle of a register handshake
      - 0.6 ms
-     - 1.2
+     - 1.9
    * - ``reset_length``
      - every reset alone and all together at the minimum length and one
        core period shorter, each followed by an access in its first cycle
      - 1.6 ms
-     - 3.0
+     - 5.4
+   * - ``guide_lost``
+     - guide readouts stalled past one and past two frame ends of a
+       camera, then past one of each of the other two; ``GUIDE_LOST``,
+       the lost flag and the frame count's step
+     - 0.9 ms
+     - 2.5
 
 Reset tests
 ~~~~~~~~~~~
@@ -149,9 +159,10 @@ written into the FIFO at the third camera edge after it was presented, and
 the reset is asserted 5 ns before that edge, or 1 ns after it, or 1 ns after
 each of the next six ``core_clk`` edges, which takes it past the word's read
 by the matcher. Eight camera resets cover these eight points on the four
-cameras, then eight core resets cover them again, each followed by a frame
-that is processed whole. The packets and counters of the following frames
-are checked against the model.
+cameras in frames 4 to 7. After the held-word sweep below, eight core
+resets cover them again from frame 17, after the first cadence end, each
+followed by a frame that is processed whole. The packets and counters of
+the following frames are checked against the model.
 
 ``reset_handshake`` measures one register handshake from the rise of
 ``reg_req`` to the fall of ``reg_ack`` (150 ns), and asserts the host reset
@@ -175,6 +186,53 @@ Every reset of the other tests lasts 320 ns. With ``+reset_ns`` the test
 passed at 320, 240, 80, 5 and 1 ns (seeds 21 to 23), so no run shows that
 the minimum is needed (see the known misses).
 
+The camera FIFO asserts in simulation that its empty output changes only
+in the time step of a ``core_clk`` edge, or while its read side is in
+reset. The assertion stands in ``cdc_fifo`` and not in the bench, because
+sign-off rejects a bench that names anything inside the design. It runs in
+every RTL run, and not on the netlists, where no port shows the empty flag
+and a zero-delay simulation gives the same port values either way.
+
+Between its camera and core resets, ``reset_transfer`` puts the first pixel
+of a frame right behind the markers of frames 8, 10, 12 and 14, so that the
+FIFO holds a word while the loader scans row 0 and the matcher may not take
+it. In four rounds over the cameras the camera reset is asserted at eight
+offsets from 0.4 ns to 11.6 ns after a ``core_clk`` edge about 1 us after
+the word was written, and 5 ns before the write, 1 ns after it, and 1 ns
+after each of the next four ``core_clk`` edges. The frame after each reset
+is dropped up to its marker, and the next one is processed whole and
+checked.
+``+test=reset_edge`` runs this sweep alone. It is not a run of its own in
+``design.json``, because sign-off allows twelve runs.
+
+``guide_lost`` runs two-row frames. Camera N (1 + seed modulo 3) has two
+guide windows on row 1, and camera N+1 has none and runs half a frame
+later. One stall of the north stream holds N's readout over its next frame
+end, a second over the next two, and camera N+1 loses a frame in the second
+stall, because its walk waits behind N's. The second frame lost in a row
+stops at row 0, so that it writes no guide pixel into the half that the
+stalled readout still has to read. The reference model takes a frame end as
+lost while packets of the camera's walk, or of a walk ahead of it, are
+still due. It takes the rest of a walk after its last packet as instant,
+and takes a frame cut by a camera reset as sent, because the design ends
+that frame only at the next marker. Tests therefore keep frame ends clear
+of a walk's end. After the second stall of seed 12, the walk of camera N+1
+ends about 21 us after the stall and about 8 us before that camera's next
+frame end. At frame 11's end the other two cameras take the places of N and
+N+1. A third stall holds the readout of the new N's frame 12 past the end
+of frame 13 of both, so that each of the four cameras loses a frame and its
+count steps. The hand-over is made before the cadence end at frame 12,
+because a camera disabled at its cadence end meets the fault listed under
+Known misses.
+
+On the RTL of release 1.0 with this testbench, ``guide_lost`` fails in
+sign-off's bench check with 15 mismatches, since ``GUIDE_LOST`` reads 0 and
+the lost flag in bit 7 of the frame flags stays clear, and the other eleven
+runs pass. With only the assertion block of ``cdc_fifo`` added to that RTL,
+``reset_transfer`` and ``+test=reset_edge`` (seed 9) stop at
+``a_empty_at_edge``, at 245.7 us and 143.1 us. Without it both pass,
+because a simulation without delays cannot show the race.
+
 Each sweep asserts its resets in mid-traffic, and every run starts from a
 random state. The words over which the transfer sweep resets lie in no
 window, because the interface specification leaves open which pixels in
@@ -239,24 +297,61 @@ and its stimulus. The run is named after its test.
    * - ``test=reset_length``
      - 11
      - ``+test=reset_length +seed=11 +verilator+rand+reset+2 +verilator+seed+11``
+   * - ``test=guide_lost``
+     - 12
+     - ``+test=guide_lost +seed=12 +verilator+rand+reset+2 +verilator+seed+12``
 
-The three reset tests also passed with seeds 21 to 40, and the other eight
-with seeds 31 and 32.
+The three reset tests also passed with seeds 21 to 40, and the other nine
+with seeds 31 and 32, built as sign-off builds them.
 
 Known misses
 ------------
 
-No run fails. These weaknesses were found by reasoning, and the SPU
-specification lists them in its section Known weaknesses:
-
-* The write-side reset of a camera FIFO clears the read side's open flag at
-  once (``u_read_open`` in ``cdc_fifo``), so the FIFO's empty output can
-  rise between two edges of ``core_clk``, although the SPU specification,
-  section Clocks, resets and modes, has the read side see a camera reset
-  only at a clock edge. The matcher's pick then meets an asynchronous
-  change. Simulation without delays cannot show the race, and no test
-  covers it.
-* No run shows that the minimum reset length is needed. A camera reset that
-  the read side's synchroniser misses still empties and closes the FIFO from
-  the write side, so the ports show no difference, and every shorter reset
-  tried passed.
+No run of ``design.json`` fails. These weaknesses were found by reasoning,
+by probes in copies of the RTL and by the test that is run by hand below.
+The SPU specification, section Known weaknesses, gives the design's side of
+the second.
+
+* The assertion on the FIFO's empty output runs only on the RTL (see Reset
+  tests).
+* No run shows that the minimum reset length is needed. In ``reset_length``
+  with resets of 1 ns (seed 21), the read side's synchroniser missed every
+  camera reset, and the read side passed two or three stale words each time,
+  as a print added to a copy of ``cdc_fifo`` showed in a run of the
+  simulator. The pointers stood at 29 or 30, so no more than three words
+  were stale, none fell in a window, and the ports showed nothing that the
+  model did not expect. The outcome of such a reset is unspecified, so no
+  run checks it.
+* The model ends a guide walk with its last packet, while the design walks on
+  over the rest of the table, about 10 us for each walk queued. A frame end
+  that falls in that time is judged wrongly as lost or taken, so the tests
+  keep their frame ends clear of it. In ``guide_lost`` the margin is about 8 us
+  (see Reset tests).
+* ``+test=disable_at_cadence_end`` fails on the RTL of release 1.0 and of
+  release 1.1, and is run by hand only, since sign-off's mutant check needs
+  every run of ``design.json`` to pass. Camera 0 is disabled in frame 12,
+  whose end ends its one-block cadence. The matcher then raises the cadence
+  end without a cadence start, which the stamp framer's assertion
+  ``a_end_with_start`` rejects, and the framer, which walks a camera's
+  entries only at a cadence start, leaves the stamp entry pending. The
+  packet goes out only when the camera is enabled again, at the next cadence
+  start, and carries the next cadence's count (word 2 reads 1, where the
+  model has 0). The interface specification, section Stamp packets, has the
+  packet sent at the cadence end.
+* Three mutants of the sign-off draw survive (``build/signoff/sources``: 28 of
+  30, and 19 of 20 in control logic), and no port shows them. The bound of
+  the guide framer's queue of frame ends changes only for a fifth entry, and
+  each camera holds at most one. The word count of the guide framer, with
+  the condition of the size step's last cycle inverted for it alone, is
+  loaded in the other cycles from the pixel total, which holds its value
+  until the next entry, so it is right in every cycle in which a packet uses
+  it. The third takes camera 3's read-side reset straight from the ports, so
+  that a camera reset clears the read side between two core clock edges,
+  which is the hazard that release 1.1 removes. It drops only words whose
+  fate the interface specification leaves open. Sign-off runs the mutants
+  without assertions, and ``a_empty_at_edge`` excuses every change while the
+  read side is in reset, so it misses this case in an RTL run as well. An
+  assertion in ``spu`` that ``read_reset_n`` changes only at a ``core_clk``
+  edge or with the core reset, put into a copy of the RTL, caught the mutant
+  in ``reset_edge``, ``reset_transfer`` and ``resets`` and passed on the
+  design. It is not in the RTL.
diff --git a/tb/spu_tb.sv b/tb/spu_tb.sv
index 2254f7e..7cceb90 100644
--- a/tb/spu_tb.sv
+++ b/tb/spu_tb.sv
@@ -211,6 +211,9 @@ module spu_tb;
       "reset_transfer": test_reset_transfer();
       "reset_handshake": test_reset_handshake();
       "reset_length": test_reset_length();
+      "reset_edge": test_reset_edge();
+      "guide_lost": test_guide_lost();
+      "disable_at_cadence_end": test_disable_at_cadence_end();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
diff --git a/tb/spu_tb_checks.svh b/tb/spu_tb_checks.svh
index ea8d6f9..9b8c96a 100644
--- a/tb/spu_tb_checks.svh
+++ b/tb/spu_tb_checks.svh
@@ -28,6 +28,12 @@ int packets_checked [2];
 int packets_ignored [2];
 bit ignore_camera [2][CAMERAS];
 
+// frame count and lost flag of the last guide frame received from each camera, and the count's last step
+logic [31:0] guide_frame [CAMERAS];
+bit guide_frame_seen [CAMERAS];
+int guide_frame_step [CAMERAS];
+bit guide_frame_lost [CAMERAS];
+
 logic stamp_held;
 logic [32:0] stamp_held_word;
 logic guide_held;
@@ -37,6 +43,7 @@ function automatic void flush_streams();
   stamp_words.delete();
   guide_words.delete();
   sequence_count = '{0, 0};
+  guide_frame_seen = '{default: 0};
 endfunction
 
 initial begin
@@ -82,6 +89,12 @@ function automatic void check_packet(bit guide, logic [31:0] words [$]);
     fail($sformatf("%s packet sequence count %0d, expected %0d", name, words[0][13:0], sequence_count[guide]));
   end
   sequence_count[guide] = (sequence_count[guide] + 1) % 16384;
+  if (guide && (!guide_frame_seen[camera] || words[2] != guide_frame[camera])) begin
+    guide_frame_step[camera] = guide_frame_seen[camera] ? int'(words[2] - guide_frame[camera]) : 0;
+    guide_frame[camera] = words[2];
+    guide_frame_seen[camera] = 1;
+    guide_frame_lost[camera] = words[1][7];
+  end
 
   if (ignore_camera[guide][camera]) begin
     packets_ignored[guide]++;
diff --git a/tb/spu_tb_resets.svh b/tb/spu_tb_resets.svh
index 92a1df2..80167e2 100644
--- a/tb/spu_tb_resets.svh
+++ b/tb/spu_tb_resets.svh
@@ -112,20 +112,24 @@ task automatic test_reset_transfer();
   int rows;
   rows = 3;
   run_limit = 4ms;
-  start_reset_traffic(rows, 27);
+  start_reset_traffic(rows, 31);
 
   // camera resets, two a frame on the last words of rows 0 and 1
   for (int point = 0; point < 8; point++) begin
     wait_row(point % 4, 4 + point / 2, point % 2);
     reset_in_transfer(point % 4, point - 1, 6'(1 << (point % 4)));
   end
-  mid_frame(9);
+  mid_frame(8);
   check_status();
 
+  // camera resets while a FIFO holds a word that the matcher may not take yet, behind the markers of
+  // frames 8, 10, 12 and 14
+  held_word_sweep(rows, 7);
+
   // core resets after the first cadence end, each followed by a frame that is processed whole
   for (int point = 0; point < 8; point++) begin
     int frame;
-    frame = 13 + 2 * point;
+    frame = 17 + 2 * point;
     wait_row(point % 4, frame, 0);
     reset_in_transfer(point % 4, point - 1, RESET_CORE);
     restore_after_core_reset(rows);
@@ -307,3 +311,84 @@ task automatic test_reset_length();
   wait_queues_empty();
   check_and_clear_flags();
 endtask
+
+// the first pixel of the next frame goes right behind the marker of the current frame, so that the FIFO
+// holds it while the loader scans row 0 and the matcher may not take it. Points 0 to 7 assert the camera
+// reset at eight offsets within one core cycle, about 1 us after the word was written. Points 8 to 13
+// assert it 5 ns before the write, 1 ns after it, and 1 ns after each of the next four core clock edges,
+// while the write pointer crosses
+task automatic reset_behind_marker(int camera, int frame, int rows, int point);
+  int index;
+  cycle_t cycle;
+  wait_row(camera, frame, rows - 1);
+  index = -1;
+  for (int position = 0; position < cycle_queue[camera].size(); position++) begin
+    if (cycle_queue[camera][position].valid && cycle_queue[camera][position].frame) begin
+      index = position;
+      break;
+    end
+  end
+  if (index < 0) begin
+    fail($sformatf("no frame marker of camera %0d in sight", camera));
+    return;
+  end
+  cycle.valid = 1;
+  cycle.data = 16'($urandom);
+  cycle.line = 0;
+  cycle.frame = 0;
+  cycle.parity = ^cycle.data;
+  cycle.progress = -2;
+  cycle_queue[camera].insert(index + 1, cycle);
+
+  // marker, then the pixel at edge 0, written at edge 3
+  do begin
+    @(posedge cam_clk[camera]);
+  end while (!(cam_valid[camera] && cam_frame[camera]));
+  repeat (3) @(posedge cam_clk[camera]);
+  if (point == 8) begin
+    #(camera_period[camera] - 5.0);
+  end else begin
+    @(posedge cam_clk[camera]);
+    if (point < 8) begin
+      #(1000.0);
+      @(posedge core_clk);
+      #(0.4 + 1.6 * point);
+    end else begin
+      repeat (point - 9) @(posedge core_clk);
+      #(1.0);
+    end
+  end
+  note($sformatf("camera %0d reset at point %0d behind its marker", camera, point));
+  drive_resets(6'(1 << camera), 0);
+  #(RESET_LENGTH);
+  drive_resets(6'(1 << camera), 1);
+endtask
+
+// camera resets that meet a word the read side can see, in four rounds over the cameras, from the frame
+// after first_frame on. The FIFO's own assertion fails if its empty flag moves between two core clock
+// edges. The frame after each reset is dropped up to its marker, and the one after that is processed
+// whole and checked
+task automatic held_word_sweep(int rows, int first_frame);
+  for (int round = 0; round < 4; round++) begin
+    int frame;
+    frame = first_frame + 1 + 2 * round;
+    fork
+      reset_behind_marker(0, frame, rows, 4 * round);
+      reset_behind_marker(1, frame, rows, 1 + 4 * round);
+      if (round < 3) reset_behind_marker(2, frame, rows, 2 + 4 * round);
+      if (round < 3) reset_behind_marker(3, frame, rows, 3 + 4 * round);
+    join
+    mid_frame(frame + 2);
+    check_status();
+  end
+endtask
+
+task automatic test_reset_edge();
+  int rows;
+  rows = 2;
+  run_limit = 2ms;
+  start_reset_traffic(rows, 11);
+  held_word_sweep(rows, 3);
+  wait_queues_empty();
+  check_and_clear_flags();
+endtask
diff --git a/tb/spu_tb_tests.svh b/tb/spu_tb_tests.svh
index 1a9569c..89cb119 100644
--- a/tb/spu_tb_tests.svh
+++ b/tb/spu_tb_tests.svh
@@ -922,3 +922,156 @@ task automatic test_entries();
   wait_queues_empty();
   check_and_clear_flags();
 endtask
+
+// guide frames lost behind a stalled north stream. Camera N has two guide windows on row 1 of two-row
+// frames, and camera M, with none, runs half a frame later. The first stall holds N's readout of frame 4
+// past the end of frame 5, the second holds that of frame 7 past the ends of frames 8 and 9, and M's
+// frame end in the second stall finds M's walk queued behind N's. Frame 9 stops at row 0, so that it
+// writes no guide pixel into the half that the stalled readout still has to read. From frame 12 the
+// other two cameras take the places of N and M, and a third stall makes each of them lose one frame, so
+// that every camera's count steps. The swap is made at frame 11's end, clear of the cadence end at
+// frame 12
+task automatic wait_frame_end(int camera);
+  int count;
+  count = model.frame_count[camera];
+  while (model.frame_count[camera] == count) begin
+    @(posedge cam_clk[camera]);
+  end
+endtask
+
+task automatic check_guide_step(int camera, int step, bit lost);
+  if (guide_frame_step[camera] != step || guide_frame_lost[camera] != lost) begin
+    fail($sformatf("camera %0d guide frame %0d: count stepped by %0d with lost flag %0d, expected %0d and %0d",
+                   camera, guide_frame[camera], guide_frame_step[camera], guide_frame_lost[camera], step, lost));
+  end
+endtask
+
+task automatic test_guide_lost();
+  frame_plan plan;
+  realtime period;
+  realtime start;
+  int rows;
+  int guide_camera;
+  int other_camera;
+  int second_guide_camera;
+  int second_other_camera;
+  rows = 2;
+  run_limit = 2ms;
+  guide_camera = 1 + seed % 3;
+  other_camera = (guide_camera + 1) % CAMERAS;
+  second_guide_camera = (guide_camera + 2) % CAMERAS;
+  second_other_camera = (guide_camera + 3) % CAMERAS;
+  power_up();
+  tiny_frame();
+  setup_block(64, rows, 1);
+  write_entry(8, guide_word0(guide_camera, 1, 1), guide_word1(0, 6, 8));
+  write_entry(9, guide_word0(guide_camera, 1, 1), guide_word1(16, 5, 30));
+  write_entry(10, guide_word0(second_guide_camera, 1, 1), guide_word1(32, 6, 12));
+  write_entry(11, guide_word0(second_guide_camera, 1, 1), guide_word1(48, 4, 40));
+  enable_cameras(4'(1 << guide_camera) | 4'(1 << other_camera));
+  tiny_frame();
+  guide_ready_percent = 80;
+
+  // frames 3 to 15 of each camera; the second pair runs in step with the first
+  plan = new(rows, 64);
+  period = frame_period(plan);
+  start = first_start();
+  for (int frame = 0; frame < 13; frame++) begin
+    frame_plan copy;
+    copy = frame_at(plan, start + frame * period);
+    if (frame == 6) begin
+      copy.length[0] = 30;
+    end
+    frame_queue[guide_camera].push_back(copy);
+    frame_queue[other_camera].push_back(frame_at(plan, start + (frame + 0.5) * period));
+    frame_queue[second_guide_camera].push_back(frame_at(plan, start + frame * period));
+    frame_queue[second_other_camera].push_back(frame_at(plan, start + (frame + 0.5) * period));
+  end
+  wait_row(guide_camera, 4, 0);
+  #(2000);
+  check_register(REG_GUIDE_LOST);
+
+  // one frame lost
+  wait_row(guide_camera, 4, rows - 1);
+  guide_stall = 1;
+  wait_frame_end(guide_camera);
+  wait_frame_end(guide_camera);
+  #(2000);
+  guide_stall = 0;
+  wait_row(guide_camera, 7, 0);
+  #(2000);
+  check_register(REG_GUIDE_LOST);
+  check_guide_step(guide_camera, 2, 1);
+
+  // two frames lost in a row, and one of camera M
+  wait_row(guide_camera, 7, rows - 1);
+  guide_stall = 1;
+  wait_frame_end(guide_camera);
+  wait_frame_end(guide_camera);
+  #(2000);
+  check_register(REG_GUIDE_LOST);
+  wait_frame_end(guide_camera);
+  #(2000);
+  guide_stall = 0;
+  wait_row(guide_camera, 11, 0);
+  #(2000);
+  check_register(REG_GUIDE_LOST);
+  check_guide_step(guide_camera, 3, 1);
+
+  // the register ignores writes, and the next frame carries no flag
+  write_register(REG_GUIDE_LOST, 32'hFFFF_FFFF);
+  check_register(REG_GUIDE_LOST);
+  enable_cameras(4'(1 << second_guide_camera) | 4'(1 << second_other_camera));
+  wait_row(guide_camera, 12, 0);
+  #(2000);
+  check_guide_step(guide_camera, 1, 0);
+  check_register(REG_GUIDE_LOST);
+
+  // the second pair from frame 12, with one frame lost each
+  wait_row(second_guide_camera, 12, rows - 1);
+  guide_stall = 1;
+  wait_frame_end(second_guide_camera);
+  wait_frame_end(second_guide_camera);
+  wait_frame_end(second_other_camera);
+  #(2000);
+  guide_stall = 0;
+  wait_row(second_guide_camera, 15, 0);
+  #(2000);
+  check_register(REG_GUIDE_LOST);
+  check_guide_step(second_guide_camera, 2, 1);
+  wait_queues_empty();
+endtask
+
+// a camera disabled in the frame that ends its cadence; the framer still owes that cadence's packets
+task automatic test_disable_at_cadence_end();
+  frame_plan plan;
+  realtime period;
+  realtime start;
+  int rows;
+  rows = 2;
+  run_limit = 2ms;
+  power_up();
+  tiny_frame();
+  setup_block(64, rows, 1);
+  write_entry(3, stamp_word0(0, 0, 0, 2), stamp_word1(0, 8, 4));
+  write_entry(4, guide_word0(0, 1, 1), guide_word1(0, 6, 20));
+  enable_cameras(4'b0001);
+  tiny_frame();
+
+  // frames 3 to 12 are the cadence, and 15 starts another after the enable
+  plan = new(rows, 64);
+  period = frame_period(plan);
+  start = first_start();
+  for (int frame = 0; frame < 16; frame++) begin
+    frame_queue[0].push_back(frame_at(plan, start + frame * period));
+  end
+  mid_frame(12);
+  write_register(REG_CONTROL, 0);
+  mid_frame(14);
+  check_status();
+  check_register(REG_STATUS);
+  enable_cameras(4'b0001);
+  mid_frame(16);
+  check_status();
+  wait_queues_empty();
+endtask
