Functional ECO rmsc_eco2, testbench: the weight macro models record their latest
access, and the bench checks the word that every CNN-on pixel reads, counts the
weight macros' reads and writes from each sof to the next against the pixel reads
and ring accesses, and adds the runs eco2_cnn_off, eco2_ring_off, eco2_cnn_on_next,
eco2_commit_wait and eco2_reset_wait. Applied by make to a copy of tb/ (make eco2-src).

--- a/tb/macros/fakeram7_64x256.sv
+++ b/tb/macros/fakeram7_64x256.sv
@@ -3,6 +3,9 @@
 package fakeram7_64x256_access;
   int reads [string];   // by instance
   int writes [string];
+  real last_time [string];  // latest access
+  int last_addr [string];
+  bit last_write [string];
 endpackage
 `endif
 
@@ -30,7 +33,8 @@
   end
 
   // ACCESS COUNTS
-  // Counted for the testbench, which compares them with the ring accesses it made.
+  // Counted and recorded for the testbench, which compares them with the ring accesses it made and the pixel
+  // reads it expects.
   // Icarus has no associative array indexed by string, so the reset and
   // scan shift simulations build the models with NO_ACCESS_COUNT.
 `ifndef NO_ACCESS_COUNT
@@ -40,9 +44,17 @@
     instance_name = $sformatf("%m");
     fakeram7_64x256_access::reads[instance_name] = 0;
     fakeram7_64x256_access::writes[instance_name] = 0;
+    fakeram7_64x256_access::last_time[instance_name] = -1.0;
+    fakeram7_64x256_access::last_addr[instance_name] = 0;
+    fakeram7_64x256_access::last_write[instance_name] = 1'b0;
   end
 
   always @(posedge clk) begin
+    if (ce_in) begin
+      fakeram7_64x256_access::last_time[instance_name] = $realtime;
+      fakeram7_64x256_access::last_addr[instance_name] = int'(addr_in);
+      fakeram7_64x256_access::last_write[instance_name] = we_in;
+    end
     if (ce_in && we_in)
       fakeram7_64x256_access::writes[instance_name]++;
     else if (ce_in)
--- a/tb/rmsc_tb.sv
+++ b/tb/rmsc_tb.sv
@@ -247,6 +247,7 @@
   bit    tag_taken [0:TAGS-1];
   int    tag_slot  [0:TAGS-1];
   int    tag_kind  [0:TAGS-1];
+  int    tag_answer [0:TAGS-1];  // slot that carried a memory read's response
   logic [31:0] tag_data [0:TAGS-1];
   int    read_tag = -1;
   logic [11:0] read_addr = '0;
@@ -278,6 +279,7 @@
       tag_taken[i] = 1'b0;
       tag_slot[i] = 0;
       tag_kind[i] = RESPONSE_NONE;
+      tag_answer[i] = -1;
       tag_data[i] = '0;
     end
     for (int i = 0; i < 2; i++)
@@ -414,6 +416,242 @@
     checkpoint_cycle = pix_cycle;
   endfunction
 
+  // WEIGHT MACRO ACCESSES
+  // The weight macros' models record their latest access, and each pixel edge is logged here. A pixel of a CNN-on
+  // frame reads its word in stage 3, so the macros sample the read on the edge that loads stage 4, ten edges before
+  // the pixel leaves the output port.
+  localparam int ACCESS_HISTORY = 256;  // pixel edges
+  localparam int READ_TO_OUTPUT = 10;
+  localparam int ACCESS_NONE  = 0;
+  localparam int ACCESS_READ  = 1;
+  localparam int ACCESS_WRITE = 2;
+
+  int access_edge [0:ACCESS_HISTORY-1];
+  int access_kind [0:ACCESS_HISTORY-1];
+  int access_word [0:ACCESS_HISTORY-1];
+  int write_log_edge [$];
+  int write_log_word [$];
+  int pixel_read_errors = 0;
+  int quiet_from = NEVER;  // pixel edges on which no weight access may be made
+  int quiet_to = -1;
+
+  initial begin
+    for (int i = 0; i < ACCESS_HISTORY; i++) begin
+      access_edge[i] = -1;
+      access_kind[i] = ACCESS_NONE;
+      access_word[i] = 0;
+    end
+  end
+
+  function automatic int pix_edge_of(input real time_ns);
+    return $rtoi((time_ns - pix_period / 2.0) / pix_period + 0.5) + 1;
+  endfunction
+
+  // First pixel edge strictly after the given time
+  function automatic int pix_edge_after(input real time_ns);
+    int number;
+    number = pix_edge_of(time_ns);
+    while (pix_edge_time(number) <= time_ns)
+      number++;
+    while (number > 1 && pix_edge_time(number - 1) > time_ns)
+      number--;
+    return number;
+  endfunction
+
+  function automatic string access_text(input int kind, input int word);
+    if (kind == ACCESS_NONE)
+      return "no access";
+    if (kind == ACCESS_WRITE)
+      return $sformatf("a write of word %0d", word);
+    return $sformatf("a read of word %0d", word);
+  endfunction
+
+  function automatic void check_pixel_read(input int edge_number, input int word, input int frame, input int row,
+                                           input int column);
+    int slot;
+    slot = edge_number % ACCESS_HISTORY;
+    if (access_edge[slot] == edge_number && access_kind[slot] == ACCESS_READ && access_word[slot] == word)
+      return;
+    pixel_read_errors++;
+    if (pixel_read_errors <= 8)
+      fail($sformatf("frame %0d row %0d column %0d: the weight macros saw %s on pixel edge %0d, expected a read of word %0d",
+                     frame, row, column, access_text(access_kind[slot], access_word[slot]), edge_number, word));
+    else
+      errors++;
+  endfunction
+
+  // Returns the first access of the kind and word on an edge from first to last, or -1
+  function automatic int find_access(input int first, input int last, input int kind, input int word);
+    int slot;
+    for (int number = first; number <= last; number++) begin
+      slot = number % ACCESS_HISTORY;
+      if (access_edge[slot] == number && access_kind[slot] == kind && access_word[slot] == word)
+        return number;
+    end
+    return -1;
+  endfunction
+
+  function automatic int accesses_between(input int first, input int last);
+    int count;
+    int slot;
+    count = 0;
+    for (int number = first; number <= last; number++) begin
+      slot = number % ACCESS_HISTORY;
+      if (access_edge[slot] == number && access_kind[slot] != ACCESS_NONE)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // FRAME ACCESS COUNTS
+  // A frame's span runs from the edge that samples its sof to the one that samples the next sof. In it each weight
+  // macro must read once for each pixel that a CNN-on frame forms and once for each ring read made, and write once
+  // for each ring word write made. A CNN-off frame therefore reads only for the ring.
+  typedef struct {
+    int first_edge;
+    int last_edge;
+    int frame;
+    int cnn;
+    int pixel_reads;
+    int reads_at [0:1];
+    int writes_at [0:1];
+    int reads [0:1];
+    int writes [0:1];
+    bit dirty;
+  } span_t;
+
+  bit    span_counting = 1'b0;
+  bit    span_open = 1'b0;
+  span_t span_now;
+  span_t spans [$];
+  int    ring_read_edges [$];  // macro edges of the timed ring accesses
+  int    ring_write_edges [$];
+  int    sof_edge = -1;
+  int    sof_frame = 0;
+  int    sof_cnn = 0;
+  int    sof_pixel_reads = 0;
+  int    spans_judged = 0;
+  string weight_names [0:1];
+
+  function automatic void span_close(input int edge_number);
+    int k;
+    if (!span_open)
+      return;
+    k = 0;
+    foreach (fakeram7_64x256_access::reads[name]) begin
+      if (k < 2) begin
+        weight_names[k] = name;
+        span_now.reads[k] = fakeram7_64x256_access::reads[name] - span_now.reads_at[k];
+        span_now.writes[k] = fakeram7_64x256_access::writes[name] - span_now.writes_at[k];
+      end
+      k++;
+    end
+    span_now.last_edge = edge_number;
+    spans.push_back(span_now);
+    span_open = 1'b0;
+  endfunction
+
+  function automatic void span_start(input int edge_number, input int frame, input int cnn, input int pixel_reads);
+    int k;
+    k = 0;
+    foreach (fakeram7_64x256_access::reads[name]) begin
+      if (k < 2) begin
+        span_now.reads_at[k] = fakeram7_64x256_access::reads[name];
+        span_now.writes_at[k] = fakeram7_64x256_access::writes[name];
+      end
+      k++;
+    end
+    span_now.first_edge = edge_number;
+    span_now.frame = frame;
+    span_now.cnn = cnn;
+    span_now.pixel_reads = pixel_reads;
+    span_now.dirty = 1'b0;
+    span_open = 1'b1;
+  endfunction
+
+  function automatic int edges_within(input int edges [$], input int first, input int last);
+    int count;
+    count = 0;
+    foreach (edges[i])
+      if (edges[i] > first && edges[i] <= last)
+        count++;
+    return count;
+  endfunction
+
+  // Judges the closed spans, once their ring accesses have been timed
+  function automatic void spans_judge();
+    span_t span;
+    int ring_reads;
+    int ring_writes;
+    string remark;
+    while (spans.size() > 0) begin
+      span = spans.pop_front();
+      ring_reads = edges_within(ring_read_edges, span.first_edge, span.last_edge);
+      ring_writes = edges_within(ring_write_edges, span.first_edge, span.last_edge);
+      remark = "";
+      if (span.dirty)
+        remark = ", not judged (pixel reset)";
+      $display("frame span, pixel edges %0d to %0d, case frame %0d cnn %0d: weight reads %0d and %0d for %0d pixel and %0d ring reads, writes %0d and %0d for %0d%s",
+               span.first_edge, span.last_edge, span.frame, span.cnn, span.reads[0], span.reads[1], span.pixel_reads,
+               ring_reads, span.writes[0], span.writes[1], ring_writes, remark);
+      if (span.dirty)
+        continue;
+      spans_judged++;
+      for (int k = 0; k < 2; k++) begin
+        if (span.reads[k] != span.pixel_reads + ring_reads)
+          fail($sformatf("%s read %0d times between the sofs on pixel edges %0d and %0d, expected %0d (%0d pixel, %0d ring)",
+                         weight_names[k], span.reads[k], span.first_edge, span.last_edge,
+                         span.pixel_reads + ring_reads, span.pixel_reads, ring_reads));
+        if (span.writes[k] != ring_writes)
+          fail($sformatf("%s wrote %0d times between the sofs on pixel edges %0d and %0d, expected %0d",
+                         weight_names[k], span.writes[k], span.first_edge, span.last_edge, ring_writes));
+      end
+    end
+  endfunction
+
+  // Both weight macros share their pins, so they must agree on every edge.
+  always @(negedge pix_clk) begin
+    int slot;
+    int kind;
+    int word;
+    int macro_kind;
+    int macro_word;
+    int count;
+    slot = pix_cycle % ACCESS_HISTORY;
+    kind = ACCESS_NONE;
+    word = 0;
+    count = 0;
+    foreach (fakeram7_64x256_access::last_time[name]) begin
+      macro_kind = ACCESS_NONE;
+      macro_word = 0;
+      if (fakeram7_64x256_access::last_time[name] >= 0.0
+          && pix_edge_of(fakeram7_64x256_access::last_time[name]) == pix_cycle) begin
+        macro_kind = fakeram7_64x256_access::last_write[name] ? ACCESS_WRITE : ACCESS_READ;
+        macro_word = fakeram7_64x256_access::last_addr[name];
+      end
+      if (count > 0 && (macro_kind != kind || macro_word != word))
+        fail($sformatf("weight macros differ on pixel edge %0d: %s in %s, %s in the other", pix_cycle,
+                       access_text(macro_kind, macro_word), name, access_text(kind, word)));
+      kind = macro_kind;
+      word = macro_word;
+      count++;
+    end
+    access_edge[slot] = pix_cycle;
+    access_kind[slot] = kind;
+    access_word[slot] = word;
+    if (kind == ACCESS_WRITE) begin
+      write_log_edge.push_back(pix_cycle);
+      write_log_word.push_back(word);
+    end
+    if (kind != ACCESS_NONE && pix_cycle >= quiet_from && pix_cycle <= quiet_to)
+      fail($sformatf("weight macros saw %s on pixel edge %0d, during the pixel reset (edges %0d to %0d)",
+                     access_text(kind, word), pix_cycle, quiet_from, quiet_to));
+    if (span_counting && pix_cycle == sof_edge) begin
+      span_close(pix_cycle);
+      span_start(pix_cycle, sof_frame, sof_cnn, sof_pixel_reads);
+    end
+  end
+
   // Own requests go first, then foreign traffic. Empty slots carry noise in their other fields.
   always @(negedge ring_clk) begin
     slot_t next_slot;
@@ -463,6 +701,7 @@
     if (!sent.valid) begin
       if (seen.valid) begin
         if (read_tag >= 0 && seen.kind == KIND_OK && seen.hop == 4'd0 && seen.addr == read_addr) begin
+          tag_answer[read_tag % TAGS] = number;
           finish_tag(read_tag, int'(KIND_OK), seen.data);
           read_tag = -1;
           ring_word_reads[is_map(read_addr)]++;
@@ -672,25 +911,26 @@
     return 32'h9E37_79B9 * 32'(pattern * 4096 + word * 16 + lane + 1);
   endfunction
 
-  // Lanes below the last are only staged, so they go out together. The last lane writes the word.
-  task automatic write_word(input bit is_map, input int word, input int pattern);
+  bit lanes_staged = 1'b0;
+
+  // Lanes below the last are only staged, so they go out together
+  task automatic stage_lanes(input bit is_map, input int word, input int pattern);
     int lanes;
     int tags [0:15];
     bit staged [0:15];
     int response;
-    int retries;
     int start;
-    bit all_staged;
     logic [31:0] result;
     lanes = is_map ? 2 : 16;
     start = ring_cycle;
+    lanes_staged = 1'b0;
     for (int l = 0; l < 16; l++)
       staged[l] = (l >= lanes - 1);
     forever begin
       for (int l = 0; l < lanes - 1; l++)
         if (!staged[l])
           ring_issue(KIND_WRITE, lane_addr(is_map, word, l), lane_value(is_map, word, l, pattern), tags[l]);
-      all_staged = 1'b1;
+      lanes_staged = 1'b1;
       for (int l = 0; l < lanes - 1; l++) begin
         if (!staged[l]) begin
           ring_wait(tags[l], 32, response, result);
@@ -701,10 +941,10 @@
             fail($sformatf("%s word %0d lane %0d write: %s", is_map ? "map" : "weight", word, l, kind_text(response)));
             staged[l] = 1'b1;
           end
-          all_staged = all_staged & staged[l];
+          lanes_staged = lanes_staged & staged[l];
         end
       end
-      if (all_staged)
+      if (lanes_staged)
         break;
       if (ring_cycle - start > MEMORY_LIMIT) begin
         fail($sformatf("%s word %0d: lanes still retried after %0d ring cycles", is_map ? "map" : "weight", word, MEMORY_LIMIT));
@@ -712,8 +952,19 @@
       end
       repeat (2) @(negedge ring_clk);
     end
-    ring_do(KIND_WRITE, lane_addr(is_map, word, lanes - 1), lane_value(is_map, word, lanes - 1, pattern),
-            MEMORY_LIMIT, result, retries);
+  endtask
+
+  // The last lane writes the word
+  task automatic write_word(input bit is_map, input int word, input int pattern);
+    int last;
+    int retries;
+    logic [31:0] result;
+    last = is_map ? 1 : 15;
+    stage_lanes(is_map, word, pattern);
+    if (!lanes_staged)
+      return;
+    ring_do(KIND_WRITE, lane_addr(is_map, word, last), lane_value(is_map, word, last, pattern), MEMORY_LIMIT, result,
+            retries);
     mem_transfers++;
     write_posted_cycle = pix_cycle;
     if (!is_map)
@@ -893,6 +1144,13 @@
   int last_sof_time = 0;
   bit source_stopped = 1'b0;
 
+  // The source can stop before one pixel until another process names the edge that samples it
+  int pause_row = -1;
+  int pause_column = -1;
+  int pause_gap = 0;  // idle cycles after the paused pixel
+  int pause_edge = -1;
+  bit pause_reached = 1'b0;
+
   typedef struct packed {
     int frame;
     int base;
@@ -900,6 +1158,8 @@
     int height;
     int buffer;
     int cutoff;
+    int gain;
+    int cnn;
   } expectation_t;
 
   expectation_t expect_queue [$];
@@ -978,6 +1238,7 @@
     int blank;
     bit sof;
     bit eol;
+    int gap_after_pause;
     expectation_t entry;
     width = frame_width[f];
     height = frame_height[f];
@@ -990,6 +1251,7 @@
     while (pix_cycle + 2 < last_eol_time + blank || pix_cycle + 2 < sof_not_before)
       pix_idle(1);
 
+    gap_after_pause = 0;
     b = next_buffer;
     next_buffer = 1 - b;
     buffer_width[b] = width;
@@ -1009,7 +1271,18 @@
           return;
         end
         gap = (r == 0 && c == 0) ? 0 : gap_before(gap_mode, source_line, c);
-        pix_idle(gap);
+        pix_idle(gap + gap_after_pause);
+        gap_after_pause = 0;
+        if (r == pause_row && c == pause_column) begin
+          pause_reached = 1'b1;
+          while (pause_edge < 0)
+            pix_idle(1);
+          pix_idle_until(pause_edge);
+          pause_row = -1;
+          pause_edge = -1;
+          pause_reached = 1'b0;
+          gap_after_pause = pause_gap;
+        end
         sof = (r == 0 && c == 0);
         eol = (c == width - 1);
         if (inject_kind == INJECT_SHORT && r == inject_row && c == inject_column)
@@ -1021,6 +1294,10 @@
         if (sof) begin
           sof_count++;
           last_sof_time = t;
+          sof_edge = t;
+          sof_frame = f;
+          sof_cnn = frame_cnn[f];
+          sof_pixel_reads = (expected && frame_cnn[f] != 0) ? width * height : 0;
           if (abandon_on_sof)
             abandon_frames(t + 12);
           if (expected) begin
@@ -1030,6 +1307,8 @@
             entry.height = height;
             entry.buffer = b;
             entry.cutoff = -1;
+            entry.gain = frame_gain[f];
+            entry.cnn = frame_cnn[f];
             expect_queue.push_back(entry);
           end
         end
@@ -1074,6 +1353,7 @@
   int last_cutoff = -NEVER;
   int last_cutoff_width = 0;
   int last_cutoff_frame = 0;
+  int last_output_cycle = 0;
 
   function automatic int input_time(input int b, input int row, input int column);
     if (row < buffer_height[b])
@@ -1118,6 +1398,8 @@
       else
         errors++;
     end
+    if (entry.cnn != 0)
+      check_pixel_read(t - READ_TO_OUTPUT, 16 * entry.gain + 4 * (r % 4) + c % 4, entry.frame, r, c);
     if (compare_pairs && entry.frame % 2 == 0)
       first_frame_out[k] = pix_out_data;
     if (compare_pairs && entry.frame % 2 == 1 && pix_out_data !== first_frame_out[k]) begin
@@ -1166,6 +1448,7 @@
     end
 
     // line throughput
+    last_output_cycle = t;
     if (c == 0)
       line_start = t;
     if (c == entry.width - 1) begin
@@ -1270,6 +1553,7 @@
     last_eol_time = -NEVER;
     counts_dirty = 1'b1;
     counts_settle = NEVER;
+    span_now.dirty = 1'b1;
   endtask
 
   task automatic pixel_reset_release();
@@ -1286,6 +1570,12 @@
     @(negedge ring_clk);
     ring_send_to = ring_cycle + 1;
     @(negedge ring_clk);
+    ring_reset_now(hold);
+  endtask
+
+  // Falls on the present negedge. The caller has queued no slot.
+  task automatic ring_reset_now(input int hold);
+    ring_send_to = ring_cycle;
     ring_fall = ring_cycle;
     ring_rst_n = 1'b0;
     ring_window_from = ring_fall + 3;
@@ -2274,6 +2564,616 @@
         check_word(1'b1, word, 0, "map word after the traffic");
   endtask
 
+  // TIMED WEIGHT ACCESSES
+  // In a CNN-off frame a ring weight access waits only for its handshake. From the ring edge that samples the
+  // request, the request register takes one ring cycle, and the request synchroniser, the weight request register
+  // and the grant take four pixel edges at most, so the macros are reached within one ring and four pixel cycles
+  // (2 ring cycles). A read is captured on the next pixel edge and its acknowledge passes two ring edges, after which
+  // the ring side drops its request and answers in the slot that enters 5 ring cycles after the request. A write is
+  // acknowledged as it is made, and MEMORY falls once request and acknowledge have both returned to 0, 8 ring cycles
+  // after the last lane.
+  localparam int READ_BOUND   = 5;  // ring cycles, request slot to response slot
+  localparam int WRITE_BOUND  = 8;  // ring cycles, last-lane slot to the first MEMORY read of 0
+  localparam int MEMORY_POLLS = 12;
+
+  int  request_tag = -1;       // timed request in flight
+  int  timed_slot = 0;
+  int  timed_edge = -1;
+  int  timed_reads = 0;
+  int  timed_writes = 0;
+  int  timed_retries = 0;
+  real access_most = 0.0;
+  int  read_wait_most = 0;
+  int  write_wait_most = 0;
+  int  handshake_least = NEVER;  // pixel edges from the first edge after the request register to the macro edge
+  int  handshake_most = -1;
+
+  // Finds the macro access of a request sampled on the given ring edge and judges its delay
+  task automatic time_access(input int slot, input int kind, input int word, input bit bounded, input string label);
+    int first;
+    int found;
+    real delay;
+    first = pix_edge_after(ring_edge_time(slot));
+    found = find_access(first, pix_cycle, kind, word);
+    timed_slot = slot;
+    timed_edge = found;
+    if (found < 0) begin
+      fail($sformatf("%s: %s never reached the weight macros after ring edge %0d", label, access_text(kind, word), slot));
+      return;
+    end
+    if (kind == ACCESS_WRITE)
+      ring_write_edges.push_back(found);
+    else
+      ring_read_edges.push_back(found);
+    if (!bounded)
+      return;
+    delay = (pix_edge_time(found) - ring_edge_time(slot)) / ring_period;
+    if (delay > access_most)
+      access_most = delay;
+    found = found - pix_edge_after(ring_edge_time(slot + 1));
+    if (found < handshake_least)
+      handshake_least = found;
+    if (found > handshake_most)
+      handshake_most = found;
+    if (delay > 1.0 + 4.0 * pix_period / ring_period)
+      fail($sformatf("%s: the weight macros were reached %0.3f ring cycles after the request, more than %0.3f", label,
+                     delay, 1.0 + 4.0 * pix_period / ring_period));
+    if (accesses_between(first, timed_edge - 1) != 0)
+      fail($sformatf("%s: the weight macros saw %0d other accesses while the request waited", label,
+                     accesses_between(first, timed_edge - 1)));
+  endtask
+
+  task automatic timed_read(input int word, input int lane, input bit bounded, input string label);
+    int response;
+    int slot;
+    int wait_cycles;
+    logic [31:0] value;
+    forever begin
+      ring_issue(KIND_READ, lane_addr(1'b0, word, lane), '0, request_tag);
+      ring_wait(request_tag, MEMORY_LIMIT, response, value);
+      if (response != int'(KIND_RETRY))
+        break;
+      timed_retries++;
+      repeat (2)
+        @(negedge ring_clk);
+    end
+    slot = tag_slot[request_tag % TAGS];
+    wait_cycles = tag_answer[request_tag % TAGS] - slot;
+    request_tag = -1;
+    mem_transfers++;
+    timed_reads++;
+    if (response != int'(KIND_OK)) begin
+      fail($sformatf("%s: weight read %s", label, kind_text(response)));
+      return;
+    end
+    if (value !== lane_value(1'b0, word, lane, word_pattern[word]))
+      fail($sformatf("%s: weight word %0d lane %0d reads %08h, expected %08h", label, word, lane, value,
+                     lane_value(1'b0, word, lane, word_pattern[word])));
+    time_access(slot, ACCESS_READ, word, bounded, label);
+    if (!bounded)
+      return;
+    if (wait_cycles > read_wait_most)
+      read_wait_most = wait_cycles;
+    if (wait_cycles > READ_BOUND)
+      fail($sformatf("%s: read answered %0d ring cycles after the request, more than %0d", label, wait_cycles, READ_BOUND));
+  endtask
+
+  // Polls MEMORY in the slots right after the last lane, or after a COMMIT sent right behind it
+  task automatic timed_last_lane(input int word, input int pattern, input bit bounded, input bit commit_behind,
+                                 input string label);
+    int polls [0:MEMORY_POLLS-1];
+    int response;
+    int slot;
+    int done;
+    int commit_tag;
+    logic [31:0] value;
+    forever begin
+      ring_issue(KIND_WRITE, lane_addr(1'b0, word, 15), lane_value(1'b0, word, 15, pattern), request_tag);
+      if (commit_behind)
+        ring_issue(KIND_WRITE, ADDR_COMMIT, 32'd1, commit_tag);
+      for (int i = 0; i < MEMORY_POLLS; i++)
+        ring_issue(KIND_READ, ADDR_MEMORY, '0, polls[i]);
+      ring_wait(request_tag, 32, response, value);
+      if (commit_behind) begin
+        ring_wait(commit_tag, 32, done, value);
+        if (done != int'(KIND_OK))
+          fail($sformatf("%s: COMMIT behind the last lane: %s", label, kind_text(done)));
+        commit_behind = 1'b0;
+      end
+      for (int i = 0; i < MEMORY_POLLS; i++)
+        ring_wait(polls[i], 32 + i, done, value);
+      if (response != int'(KIND_RETRY))
+        break;
+      timed_retries++;
+    end
+    slot = tag_slot[request_tag % TAGS];
+    request_tag = -1;
+    if (response != int'(KIND_OK)) begin
+      fail($sformatf("%s: last lane %s", label, kind_text(response)));
+      return;
+    end
+    mem_transfers++;
+    timed_writes++;
+    write_posted_cycle = pix_cycle;
+    word_pattern[word] = pattern;
+    done = -1;
+    for (int i = 0; i < MEMORY_POLLS && done < 0; i++)
+      if (tag_kind[polls[i] % TAGS] == int'(KIND_OK) && !tag_data[polls[i] % TAGS][0])
+        done = tag_slot[polls[i] % TAGS];
+    if (tag_kind[polls[0] % TAGS] != int'(KIND_OK) || !tag_data[polls[0] % TAGS][0])
+      fail($sformatf("%s: MEMORY does not read the write pending in the slot after the last lane", label));
+    if (done < 0) begin
+      fail($sformatf("%s: MEMORY still reads the write pending %0d ring cycles after the last lane", label, MEMORY_POLLS));
+      wait_memory_idle(label, 0, done);
+    end
+    time_access(slot, ACCESS_WRITE, word, bounded, label);
+    if (!bounded || done < 0)
+      return;
+    if (done - slot > write_wait_most)
+      write_wait_most = done - slot;
+    if (done - slot > WRITE_BOUND)
+      fail($sformatf("%s: MEMORY read 0 %0d ring cycles after the last lane, more than %0d", label, done - slot, WRITE_BOUND));
+  endtask
+
+  // Waits until the source is in lines 3 to H - 3 of a frame, where release 1.0 read the weights on every cycle
+  task automatic wait_mid_frame(input int f);
+    while (source_row < 3 || source_row > frame_height[f] - 3)
+      @(negedge ring_clk);
+  endtask
+
+  // RUNS: WEIGHT MEMORY IDLE IN CNN-OFF FRAMES
+  // The runs share one power-up and the narrow case, so that several can follow each other in one simulation
+  // (+test=NAME,NAME), because the sign-off command takes twelve bench runs at most. Frame 3 of narrow has the CNN
+  // off and needs no memory, and frame 1 has it on with gain set 1.
+  localparam int OFF_FRAME = 3;
+  localparam int ON_FRAME = 1;
+  localparam int OLD_PATTERN = 41;  // gain set 1 before the CNN-off frames write it
+
+  bit eco2_ready = 1'b0;
+  bit set_rewritten = 1'b0;
+  int access_delay_edges = -1;  // pixel edges from the first edge after the request register to the macro edge
+
+  task automatic eco2_start(input int budget);
+    watchdog_cycles = pix_cycle + budget;
+    if (eco2_ready)
+      return;
+    power_up();
+    load_case("narrow");
+    if (frame_cnn[OFF_FRAME] != 0 || frame_pd[OFF_FRAME] != 0 || frame_cnn[ON_FRAME] == 0 || frame_gain[ON_FRAME] != 1)
+      fail("case narrow: frame 3 must have the CNN and flags off, frame 1 the CNN on with gain set 1");
+    blank_extra = 0;
+    eco2_ready = 1'b1;
+  endtask
+
+  task automatic eco2_finish(input string name, input int errors_before);
+    wait_outputs(20000);
+    repeat (8)
+      @(negedge ring_clk);
+    span_close(pix_cycle);
+    spans_judge();
+    $display("test %s: %0d errors", name, errors - errors_before);
+  endtask
+
+  // Loads the set through the ring unless it already holds the pattern
+  task automatic set_pattern(input int gain, input int pattern);
+    int waited;
+    for (int word = 16 * gain; word < 16 * gain + 16; word++)
+      if (word_pattern[word] != pattern)
+        write_word(1'b0, word, pattern);
+    wait_memory_idle("gain set load", 0, waited);
+  endtask
+
+  // RUN: CNN OFF
+  task automatic run_eco2_cnn_off();
+    int frames;
+    int errors_before;
+    int first_sof;
+    frames = 4;
+    void'($value$plusargs("frames=%d", frames));
+    errors_before = errors;
+    eco2_start(150000 + 1300 * frames);
+    commit_frame(OFF_FRAME);
+    span_counting = 1'b1;
+    for (int i = 0; i < frames; i++) begin
+      send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+      if (i == 0)
+        first_sof = last_sof_time;
+    end
+    wait_outputs(20000);
+    $display("FIGURE cnn_off_from_ns %0.1f", pix_edge_time(first_sof));
+    $display("FIGURE cnn_off_to_ns %0.1f", pix_edge_time(last_eol_time + 3 * frame_width[OFF_FRAME]));
+    $display("CNN-off frames: %0d of W %0d H %0d, %0d pixel cycles from sof to sof, %0d formed pixels each",
+             frames, frame_width[OFF_FRAME], frame_height[OFF_FRAME],
+             frame_width[OFF_FRAME] * frame_height[OFF_FRAME] - 1 + 3 * frame_width[OFF_FRAME] + 32,
+             frame_width[OFF_FRAME] * frame_height[OFF_FRAME]);
+    eco2_finish("eco2_cnn_off", errors_before);
+    span_counting = 1'b0;
+  endtask
+
+  // RUN: RING ACCESS IN A CNN-OFF FRAME
+  task automatic run_eco2_ring_off();
+    int errors_before;
+    bit done;
+    errors_before = errors;
+    eco2_start(150000);
+    set_pattern(1, OLD_PATTERN);
+    commit_frame(OFF_FRAME);
+    span_counting = 1'b1;
+    done = 1'b0;
+    fork
+      begin
+        while (!done)
+          send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+      end
+      begin
+        for (int word = 16; word < 32; word++) begin
+          stage_lanes(1'b0, word, 0);
+          wait_mid_frame(OFF_FRAME);
+          timed_last_lane(word, 0, 1'b1, 1'b0, $sformatf("weight word %0d written in a CNN-off frame", word));
+          wait_mid_frame(OFF_FRAME);
+          timed_read(word, word % 16, 1'b1, $sformatf("weight word %0d read in a CNN-off frame", word));
+          wait_mid_frame(OFF_FRAME);
+          timed_read(word, 15 - word % 16, 1'b1, $sformatf("weight word %0d read in a CNN-off frame", word));
+        end
+        done = 1'b1;
+      end
+    join
+    set_loaded[1] = 1'b1;
+    set_rewritten = 1'b1;
+    $display("ring accesses in CNN-off frames: %0d writes and %0d reads, %0d retried", timed_writes, timed_reads,
+             timed_retries);
+    $display("worst: macros reached %0.3f ring cycles after the request (bound %0.3f), read answered after %0d (bound %0d), MEMORY clear after %0d (bound %0d)",
+             access_most, 1.0 + 4.0 * pix_period / ring_period, read_wait_most, READ_BOUND, write_wait_most, WRITE_BOUND);
+    $display("macro access %0d to %0d pixel edges after the first pixel edge that follows the request register",
+             handshake_least, handshake_most);
+    eco2_finish("eco2_ring_off", errors_before);
+    span_counting = 1'b0;
+  endtask
+
+  // RUN: CNN ON IN THE NEXT FRAME
+  task automatic run_eco2_cnn_on_next();
+    int errors_before;
+    if (!set_rewritten)
+      run_eco2_ring_off();
+    errors_before = errors;
+    eco2_start(60000);
+    commit_frame(ON_FRAME);
+    span_counting = 1'b1;
+    send_frame(ON_FRAME, GAPS_NONE, 1'b1);
+    eco2_finish("eco2_cnn_on_next", errors_before);
+    span_counting = 1'b0;
+  endtask
+
+  // RUN: COMMIT WHILE AN ACCESS WAITS
+  // Each round streams a CNN-off frame and commits the CNN on in the slot behind the last lane of a weight write.
+  // A second write is sampled before the next sof and reaches the macros after it. In the CNN-on frame a weight
+  // access is then timed to be ready for the grant on the edge of the frame's first read, one edge before it or one
+  // after. It must take the first edge on which no pixel reads: the one after that pixel when a gap follows it, or
+  // the one after the frame's last read when the rest of the frame comes back to back.
+  task automatic run_eco2_commit_wait();
+    int errors_before;
+    int offsets [0:4];
+    bit writes [0:4];
+    int gaps [0:4];
+    int commit_word;
+    int across_word;
+    int late_word;
+    int slot;
+    int planned;
+    int first_read;
+    int expected_edge;
+    offsets = '{0, 0, -1, 1, 0};
+    writes = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
+    gaps = '{4, 4, 4, 4, 0};
+    errors_before = errors;
+    eco2_start(100000);
+    set_pattern(1, 0);
+    set_loaded[1] = 1'b1;
+    commit_frame(OFF_FRAME);
+    span_counting = 1'b1;
+
+    // handshake delay, measured in a CNN-off frame
+    fork
+      send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+      begin
+        wait_mid_frame(OFF_FRAME);
+        timed_read(21, 3, 1'b1, "weight read in a CNN-off frame");
+        access_delay_edges = timed_edge - pix_edge_after(ring_edge_time(timed_slot + 1));
+      end
+    join
+
+    for (int round = 0; round < 5; round++) begin
+      commit_word = 48 + 3 * round;
+      across_word = 49 + 3 * round;
+      late_word = 50 + 3 * round;
+      if (round > 0)
+        commit_frame(OFF_FRAME);
+      fork
+        begin
+          send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+          pause_row = 0;
+          pause_column = 0;
+          pause_gap = 0;
+          send_frame(ON_FRAME, GAPS_NONE, 1'b1);
+        end
+        begin
+          // commit behind a last lane
+          stage_lanes(1'b0, commit_word, 60 + round);
+          reg_write(ADDR_SELECT, 32'(frame_select(ON_FRAME)));
+          reg_write(ADDR_ENABLE, 32'(frame_enable(ON_FRAME)));
+          wait_mid_frame(OFF_FRAME);
+          timed_last_lane(commit_word, 60 + round, 1'b1, 1'b1, $sformatf("round %0d: write with a commit behind it", round));
+          cfg_transfers++;
+          wait_commit_done($sformatf("round %0d: commit behind a weight write", round));
+          committed_select = frame_select(ON_FRAME);
+          committed_enable = frame_enable(ON_FRAME);
+
+          // write across the sof
+          stage_lanes(1'b0, across_word, 64 + round);
+          while (!pause_reached)
+            @(negedge ring_clk);
+          fork
+            timed_last_lane(across_word, 64 + round, 1'b1, 1'b0, $sformatf("round %0d: write across the sof", round));
+            begin
+              while (request_tag < 0 || !tag_sent[request_tag % TAGS])
+                @(negedge pix_clk);
+              slot = tag_slot[request_tag % TAGS];
+              planned = pix_edge_after(ring_edge_time(slot + 1)) + access_delay_edges;
+              pause_edge = planned - 1;
+            end
+          join
+          if (last_sof_time != planned - 1 || timed_edge != planned)
+            fail($sformatf("round %0d: sof on pixel edge %0d and write on %0d, planned %0d and %0d", round,
+                           last_sof_time, timed_edge, planned - 1, planned));
+
+          // access at the first CNN-on read
+          while (pause_row >= 0)
+            @(negedge pix_clk);
+          if (writes[round])
+            stage_lanes(1'b0, late_word, 68 + round);
+          pause_row = 3;
+          pause_column = 3;
+          pause_gap = gaps[round];
+          while (!pause_reached)
+            @(negedge pix_clk);
+          fork
+            if (writes[round])
+              timed_last_lane(late_word, 68 + round, 1'b0, 1'b0, $sformatf("round %0d: write at the first CNN-on read", round));
+            else
+              timed_read(commit_word, 7, 1'b0, $sformatf("round %0d: read at the first CNN-on read", round));
+            begin
+              while (request_tag < 0 || !tag_sent[request_tag % TAGS])
+                @(negedge pix_clk);
+              slot = tag_slot[request_tag % TAGS];
+              planned = pix_edge_after(ring_edge_time(slot + 1)) + access_delay_edges;
+              pause_edge = planned - 3 + offsets[round];
+              first_read = planned + offsets[round];
+              while (pix_cycle <= first_read)
+                @(negedge pix_clk);
+              if (find_access(first_read, first_read, ACCESS_READ, 16 * frame_gain[ON_FRAME]) != first_read)
+                fail($sformatf("round %0d: the first CNN-on pixel did not read word %0d on pixel edge %0d", round,
+                               16 * frame_gain[ON_FRAME], first_read));
+            end
+          join
+          expected_edge = planned;
+          if (offsets[round] == 0)
+            expected_edge = gaps[round] > 0 ? planned + 1 : last_output_cycle - READ_TO_OUTPUT + 1;
+          if (timed_edge != expected_edge)
+            fail($sformatf("round %0d: ring access reached the macros on pixel edge %0d, expected %0d (ready on %0d, first pixel read on %0d)",
+                           round, timed_edge, expected_edge, planned, first_read));
+          $display("round %0d: %s ready for the grant on pixel edge %0d, first CNN-on read on %0d, access made on %0d",
+                   round, kind_text(int'(writes[round])), planned, first_read, timed_edge);
+        end
+      join
+
+      // data of the accesses
+      wait_outputs(20000);
+      timed_read(commit_word, 1, 1'b1, $sformatf("round %0d: word written with a commit behind it", round));
+      timed_read(across_word, 2, 1'b1, $sformatf("round %0d: word written across the sof", round));
+      if (writes[round])
+        timed_read(late_word, 9, 1'b1, $sformatf("round %0d: word written at the first CNN-on read", round));
+    end
+    eco2_finish("eco2_commit_wait", errors_before);
+    span_counting = 1'b0;
+  endtask
+
+  // RUN: RESETS WHILE AN ACCESS WAITS
+  // A pixel reset whose third edge comes before the grant keeps the posted write off the macros. The write is made
+  // once, on the sixth edge after the port rises, and an access sampled on the first ring edge after the pixel
+  // domain leaves reset is answered retry until that write is done and the automatic transfer has brought the
+  // configuration. A ring reset falls right after the edge that samples a last lane. The write still reaches the
+  // macros once, before the third ring edge after that one and so before the client drops it, and a read on the
+  // first accepted ring edge is taken at once and returns the new word.
+  localparam int PIX_RESET_WORD = 40;
+  localparam int RING_RESET_WORD = 41;
+
+  task automatic run_eco2_reset_wait();
+    int errors_before;
+    int tag;
+    int response;
+    int slot;
+    int probe_slot;
+    int first_edge;
+    int start;
+    int retries;
+    int made;
+    logic [31:0] value;
+    errors_before = errors;
+    eco2_start(100000);
+    commit_frame(OFF_FRAME);
+    span_counting = 1'b1;
+
+    // pixel reset
+    fork
+      send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+      begin
+        while (source_row < 5)
+          @(negedge ring_clk);
+        stage_lanes(1'b0, PIX_RESET_WORD, 80);
+        stop_request = 1'b1;
+        while (source_row >= 0)
+          @(negedge pix_clk);
+      end
+    join
+    stop_request = 1'b0;
+    ring_issue(KIND_WRITE, lane_addr(1'b0, PIX_RESET_WORD, 15), lane_value(1'b0, PIX_RESET_WORD, 15, 80), tag);
+    while (!tag_sent[tag % TAGS])
+      @(negedge pix_clk);
+    slot = tag_slot[tag % TAGS];
+    first_edge = pix_edge_after(ring_edge_time(slot + 1));
+    while (pix_cycle + 1 < first_edge)
+      @(negedge pix_clk);
+    pixel_reset_assert();
+    quiet_from = pix_fall + 3;
+    quiet_to = NEVER;
+    ring_wait(tag, 32, response, value);
+    if (response != int'(KIND_OK))
+      fail($sformatf("last lane sampled before the pixel reset: %s, expected OK", kind_text(response)));
+    mem_transfers++;
+    word_pattern[PIX_RESET_WORD] = 80;
+    repeat (40)
+      @(negedge pix_clk);
+    pixel_reset_release();
+    quiet_to = pix_rise + 5;
+
+    // access in the first ring cycle after the pixel domain leaves reset
+    ring_send_from = ring_cycle + 2;
+    while (ring_edge_time(ring_send_from) <= pix_edge_time(pix_rise + 5))
+      ring_send_from++;
+    ring_issue(KIND_READ, lane_addr(1'b0, PIX_RESET_WORD, 4), '0, tag);
+    ring_wait(tag, 32, response, value);
+    if (tag_slot[tag % TAGS] != ring_send_from)
+      fail($sformatf("access after the pixel reset entered on ring edge %0d, not %0d", tag_slot[tag % TAGS], ring_send_from));
+    if (response != int'(KIND_RETRY))
+      fail($sformatf("weight read on the first ring edge after the pixel reset: %s, expected retry", kind_text(response)));
+    start = ring_send_from;
+    retries = 1;
+    forever begin
+      ring_issue(KIND_READ, lane_addr(1'b0, PIX_RESET_WORD, 4), '0, tag);
+      ring_wait(tag, MEMORY_LIMIT, response, value);
+      if (response != int'(KIND_RETRY) || retries > 100)
+        break;
+      retries++;
+    end
+    mem_transfers++;
+    if (response != int'(KIND_OK) || value !== lane_value(1'b0, PIX_RESET_WORD, 4, 80))
+      fail($sformatf("weight read after the pixel reset: %s %08h, expected OK %08h", kind_text(response), value,
+                     lane_value(1'b0, PIX_RESET_WORD, 4, 80)));
+    $display("pixel reset: access on ring edge %0d retried %0d times, taken on ring edge %0d, %0d ring cycles later",
+             start, retries, tag_slot[tag % TAGS], tag_slot[tag % TAGS] - start);
+    made = 0;
+    foreach (write_log_edge[i]) begin
+      if (write_log_word[i] == PIX_RESET_WORD && write_log_edge[i] > pix_fall) begin
+        made++;
+        $display("pixel reset: write pending over the reset made on pixel edge %0d, %0d after the release",
+                 write_log_edge[i], write_log_edge[i] - pix_rise);
+        if (write_log_edge[i] != pix_rise + 6)
+          fail($sformatf("write pending over the pixel reset made on pixel edge %0d, not on the sixth after the release",
+                         write_log_edge[i]));
+      end
+    end
+    if (made != 1)
+      fail($sformatf("write pending over the pixel reset made %0d times after the reset fell, expected once", made));
+    quiet_from = NEVER;
+    quiet_to = -1;
+    wait_commit_done("automatic transfer after the pixel reset");
+
+    // a CNN-off frame on the resent configuration
+    fork
+      send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+      begin
+        wait_mid_frame(OFF_FRAME);
+        timed_read(PIX_RESET_WORD, 11, 1'b1, "word written over the pixel reset");
+      end
+    join
+
+    // ring reset
+    fork
+      send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+      begin
+        wait_mid_frame(OFF_FRAME);
+        stage_lanes(1'b0, RING_RESET_WORD, 81);
+        ring_issue(KIND_WRITE, lane_addr(1'b0, RING_RESET_WORD, 15), lane_value(1'b0, RING_RESET_WORD, 15, 81), tag);
+        // The reset port falls on the negedge right after the edge that samples the last lane.
+        slot = NEVER;
+        while (ring_cycle < slot) begin
+          @(negedge ring_clk);
+          if (tag_sent[tag % TAGS])
+            slot = tag_slot[tag % TAGS];
+        end
+        fork
+          ring_reset_now(6);
+          begin
+            ring_wait(tag, 32, response, value);
+            if (response != int'(KIND_OK))
+              fail($sformatf("last lane before the ring reset: %s", kind_text(response)));
+          end
+          begin
+            while (ring_rst_n)
+              @(negedge ring_clk);
+            ring_issue(KIND_READ, lane_addr(1'b0, RING_RESET_WORD, 6), '0, request_tag);
+          end
+        join
+        mem_transfers++;
+        word_pattern[RING_RESET_WORD] = 81;
+        $display("ring reset: last lane sampled on ring edge %0d, reset port fell after edge %0d", slot, ring_fall);
+        time_access(slot, ACCESS_WRITE, RING_RESET_WORD, 1'b1, "write pending over the ring reset");
+        if (timed_edge >= 0 && pix_edge_time(timed_edge) >= ring_edge_time(ring_fall + 3))
+          fail($sformatf("write pending over the ring reset made on pixel edge %0d, after the ring logic entered reset",
+                         timed_edge));
+        ring_wait(request_tag, 64, response, value);
+        probe_slot = tag_slot[request_tag % TAGS];
+        if (probe_slot != ring_rise + 5)
+          fail($sformatf("read after the ring reset entered on ring edge %0d, not %0d", probe_slot, ring_rise + 5));
+        if (response != int'(KIND_OK) || value !== lane_value(1'b0, RING_RESET_WORD, 6, 81))
+          fail($sformatf("read on the first accepted edge after the ring reset: %s %08h, expected OK %08h",
+                         kind_text(response), value, lane_value(1'b0, RING_RESET_WORD, 6, 81)));
+        else if (tag_answer[request_tag % TAGS] - probe_slot > READ_BOUND)
+          fail($sformatf("read after the ring reset answered %0d ring cycles after the request",
+                         tag_answer[request_tag % TAGS] - probe_slot));
+        mem_transfers++;
+        time_access(probe_slot, ACCESS_READ, RING_RESET_WORD, 1'b1, "read after the ring reset");
+        request_tag = -1;
+        made = 0;
+        foreach (write_log_edge[i])
+          if (write_log_word[i] == RING_RESET_WORD && pix_edge_time(write_log_edge[i]) > ring_edge_time(slot))
+            made++;
+        if (made != 1)
+          fail($sformatf("write pending over the ring reset made %0d times, expected once", made));
+        expect_reg(ADDR_MEMORY, 32'h0, 32'h3, "MEMORY after the ring reset");
+      end
+    join
+
+    // read back when idle, for the idle-stretch macro counts
+    wait_outputs(20000);
+    pix_idle(3 * frame_width[OFF_FRAME] + IDLE_MARGIN);
+    timed_read(RING_RESET_WORD, 12, 1'b1, "word written over the ring reset, read when idle");
+    eco2_finish("eco2_reset_wait", errors_before);
+    span_counting = 1'b0;
+  endtask
+
+  // Runs the listed tests one after another
+  task automatic run_eco2(input string list);
+    string name;
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        name = list.substr(start, i - 1);
+        start = i + 1;
+        $display("test %s", name);
+        case (name)
+          "eco2_cnn_off":     run_eco2_cnn_off();
+          "eco2_ring_off":    run_eco2_ring_off();
+          "eco2_cnn_on_next": run_eco2_cnn_on_next();
+          "eco2_commit_wait": run_eco2_commit_wait();
+          "eco2_reset_wait":  run_eco2_reset_wait();
+          default:            fail($sformatf("unknown test %s", name));
+        endcase
+      end
+    end
+  endtask
+
   // Waits for the last posted write, so that a final checkpoint judges it
   task automatic finish_macro_counts();
     logic [31:0] value;
@@ -2318,7 +3218,7 @@
       "framing":     run_framing();
       "ring":        run_ring();
       "random":      run_random();
-      default:       fail($sformatf("unknown test %s", test));
+      default:       run_eco2(test);
     endcase
     wait_outputs(5000);
     repeat (8)
