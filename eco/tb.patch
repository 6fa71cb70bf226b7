--- a/tb/rmf_tb.sv
+++ b/tb/rmf_tb.sv
@@ -6,7 +6,7 @@
 
   localparam int LATENCY = 1046;
   localparam int LATENCY_LIMIT = 1048;
-  localparam logic [31:0] ID_VALUE = 32'h524D_4601;
+  localparam logic [31:0] ID_VALUE = 32'h524D_4602;
 
   // Register map
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -215,6 +215,8 @@
     bit          map_end;
     bit          pause_delay;
     bit          free;
+    bit          clip_read;
+    bit          clip;
   } expect_t;
 
   expect_t expected[$];
@@ -225,6 +227,16 @@
   longint  maps_checked = 0;
   longint  latency_max = -1;
 
+  // CLIP is read after each map's last word that leaves and after each core reset, in the order they
+  // happen. A map shorter than five lines may lose its last word and leaves CLIP unspecified, so no
+  // read follows it.
+  bit     clip_reads[$];
+  bit     clip_reader_stop = 1'b0;
+  bit     clip_reader_done = 1'b0;
+  int     clip_reads_done = 0;
+  int     clip_writes_done = 0;
+  longint map_ends_seen = 0;
+
   // Pause edges (lr_tvalid low inside a map) counted up to each edge
   bit      lr_pausing = 1'b0;
   longint  pause_total = 0;
@@ -416,6 +428,11 @@
       words_checked++;
       if (head.map_end)
         maps_checked++;
+      if (head.word[33]) begin
+        map_ends_seen++;
+        if (head.clip_read)
+          clip_reads.push_back(head.clip);
+      end
     end else if (expected.size() > 0
                  && edge_now - expected[0].cell_edge > due_latency(expected[0], edge_now)) begin
       fail($sformatf("missing output word %0d, expected %h for the cell of edge %0d",
@@ -984,6 +1001,7 @@
             entry.map_end = (c == cells - 1);
             entry.pause_delay = (pause_cell >= 0);
             entry.free = 1'b0;
+            entry.clip_read = 1'b0;
             expected.push_back(entry);
           end
         end
@@ -1145,6 +1163,39 @@
   longint map_span_cycles = 0;
   longint map_span_cells = 0;
 
+  task automatic clip_reader();
+    logic [31:0] data;
+    bit expected_clip;
+    longint resets_before;
+    longint ends_before;
+    clip_reader_done = 1'b0;
+    forever begin
+      while (clip_reads.size() == 0 && !clip_reader_stop)
+        @(negedge clk_reg);
+      if (clip_reads.size() == 0)
+        break;
+      expected_clip = clip_reads[0];
+      reg_read(ADDR_STATUS, data);
+      void'(clip_reads.pop_front());
+      clip_reads_done++;
+      if (data[4] !== expected_clip)
+        fail($sformatf("CLIP %b after map end %0d or core reset, expected %b (STATUS %h)",
+                       data[4], map_ends_seen, expected_clip, data));
+
+      // CLIP is read-only: writing 1 to it changes nothing
+      if (data[4] === 1'b1 && clip_reads.size() == 0) begin
+        resets_before = core_resets;
+        ends_before = map_ends_seen;
+        reg_write(ADDR_STATUS, 32'h0000_0010);
+        reg_read(ADDR_STATUS, data);
+        clip_writes_done++;
+        if (core_resets == resets_before && map_ends_seen == ends_before && data[4] !== 1'b1)
+          fail($sformatf("CLIP cleared by writing 1 to it (STATUS %h)", data));
+      end
+    end
+    clip_reader_done = 1'b1;
+  endtask
+
   task automatic replay_case(input string name);
     string folder;
     longint stream_base;
@@ -1158,6 +1209,7 @@
     bit dropping;
     int map_cells;
     longint map_first;
+    bit reset_previous;
 
     folder = {case_root, "/", name};
     read_hex({folder, "/config.hex"}, case_config, 1'b1);
@@ -1188,9 +1240,20 @@
       entry.cell_edge = stream_base + longint'(case_out[i][59:36]);
       entry.map_end = 1'b0;
       entry.pause_delay = 1'b0;
+      entry.clip_read = case_out[i][33] && !case_out[i][35];
+      entry.clip = case_out[i][34];
       expected.push_back(entry);
     end
     checking = 1'b1;
+    clip_reads = {};
+    clip_reader_stop = 1'b0;
+    clip_reads_done = 0;
+    clip_writes_done = 0;
+    map_ends_seen = 0;
+    reset_previous = 1'b0;
+    fork
+      clip_reader();
+    join_none
 
     sr_index = 0;
     in_map = 1'b0;
@@ -1212,6 +1275,9 @@
         lr_tuser = line[17];
         lr_tlast = line[16];
         lr_tdata = line[15:0];
+        if (reset_previous && !line[24])
+          clip_reads.push_back(1'b0);
+        reset_previous = line[24];
         if (line[24]) begin
           in_map = 1'b0;
           dropping = 1'b1;
@@ -1266,12 +1332,17 @@
     end
     checking = 1'b0;
     idle_streams();
+    clip_reader_stop = 1'b1;
+    while (!clip_reader_done)
+      @(negedge clk_reg);
 
     reg_read(ADDR_STATUS, status);
     if (status !== case_status[0][31:0])
       fail($sformatf("case %s: STATUS %h, expected %h", name, status, case_status[0][31:0]));
     $display("case %s: %0d words compared, %0d short-range beats of %0d taken",
              name, case_out.size(), sr_index, case_sr.size());
+    $display("case %s: CLIP read %0d times after map ends and core resets, written %0d times",
+             name, clip_reads_done, clip_writes_done);
   endtask
 
   //--------------------------------------------------------------------------
@@ -1448,7 +1519,7 @@
     short_map_lines = 34;
     short_map = new[short_map_lines * 128];
     foreach (short_map[i])
-      short_map[i] = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 65535) : $urandom_range(0, 4000);
+      short_map[i] = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 65534) : $urandom_range(0, 4000);
     write_map_config(14, 17, 'h300, 512);
     map_e = lr_map_serial + 1;
     fork
@@ -1604,7 +1675,7 @@
     short_map_lines = 13;
     short_map = new[short_map_lines * 128];
     foreach (short_map[i])
-      short_map[i] = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 65535) : $urandom_range(0, 4000);
+      short_map[i] = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 65534) : $urandom_range(0, 4000);
     next_map_edge = 0;
     map_g = lr_map_serial + 1;
     fork
