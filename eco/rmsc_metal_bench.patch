Metal-only fix rmsc_metal, testbench: the read bound of the timed accesses
becomes 7 ring cycles, the macro bound allows half a picosecond for a ring edge
on a pixel edge, slots can be planned for a given ring edge, and a list of runs
may start with a release run. Adds metal_next_access (memory accesses 0
to 8 ring cycles after a read's response, each taken), metal_phase (timed
accesses over the phases of the two clocks) and metal_reset_wait (each reset
alone while a read waits for its acknowledge to fall, and an access on the
first accepted edge after it). Applied by make after the rmsc_eco2 patches to a
copy of tb/ (make metal-src).

--- a/tb/rmsc_tb.sv
+++ b/tb/rmsc_tb.sv
@@ -251,6 +251,8 @@
   logic [31:0] tag_data [0:TAGS-1];
   int    read_tag = -1;
   logic [11:0] read_addr = '0;
+  slot_t planned_slot [int];  // by ring edge, sent ahead of the queue
+  int    planned_tag [int];
 
   int ring_latency = 2;
   bit ring_learning = 1'b0;
@@ -652,7 +654,8 @@
     end
   end
 
-  // Own requests go first, then foreign traffic. Empty slots carry noise in their other fields.
+  // Slots planned for an edge go first, then own requests, then foreign traffic. Empty slots carry noise in their
+  // other fields.
   always @(negedge ring_clk) begin
     slot_t next_slot;
     int tag;
@@ -660,8 +663,18 @@
     number = ring_cycle + 1;
     next_slot = '0;
     tag = -1;
+    if (planned_slot.exists(number) && (number < ring_send_from || number > ring_send_to)) begin
+      fail($sformatf("slot planned for ring edge %0d falls where the master sends nothing", number));
+      planned_slot.delete(number);
+      planned_tag.delete(number);
+    end
     if (number >= ring_send_from && number <= ring_send_to) begin
-      if (own_slots.size() > 0) begin
+      if (planned_slot.exists(number)) begin
+        next_slot = planned_slot[number];
+        tag = planned_tag[number];
+        planned_slot.delete(number);
+        planned_tag.delete(number);
+      end else if (own_slots.size() > 0) begin
         next_slot = own_slots.pop_front();
         tag = own_tags.pop_front();
       end else if (filler_percent > 0 && random_below(100) < filler_percent) begin
@@ -797,19 +810,36 @@
     return pix_period / 2.0 + real'(number - 1) * pix_period;
   endfunction
 
-  task automatic ring_issue(input logic [1:0] kind, input logic [11:0] addr, input logic [31:0] data, output int tag);
+  function automatic int new_tag(input logic [1:0] kind);
+    int tag;
     tag = next_tag;
     next_tag++;
     tag_sent[tag % TAGS] = 1'b0;
     tag_done[tag % TAGS] = 1'b0;
     tag_taken[tag % TAGS] = 1'b0;
     tag_kind[tag % TAGS] = RESPONSE_NONE;
+    tag_answer[tag % TAGS] = -1;
     if (kind == KIND_WRITE)
       ring_writes++;
+    return tag;
+  endfunction
+
+  task automatic ring_issue(input logic [1:0] kind, input logic [11:0] addr, input logic [31:0] data, output int tag);
+    tag = new_tag(kind);
     own_slots.push_back({1'b1, kind, 4'd0, addr, data});
     own_tags.push_back(tag);
   endtask
 
+  // Sends a request in the slot sampled on the given ring edge
+  task automatic ring_plan(input int number, input logic [1:0] kind, input logic [11:0] addr, input logic [31:0] data,
+                           output int tag);
+    tag = new_tag(kind);
+    if (number < ring_cycle + 2 || planned_slot.exists(number))
+      fail($sformatf("ring edge %0d cannot be planned any more", number));
+    planned_slot[number] = {1'b1, kind, 4'd0, addr, data};
+    planned_tag[number] = tag;
+  endtask
+
   task automatic ring_send_foreign(input slot_t slot);
     own_slots.push_back(slot);
     own_tags.push_back(-1);
@@ -2569,10 +2599,10 @@
   // request, the request register takes one ring cycle, and the request synchroniser, the weight request register
   // and the grant take four pixel edges at most, so the macros are reached within one ring and four pixel cycles
   // (2 ring cycles). A read is captured on the next pixel edge and its acknowledge passes two ring edges, after which
-  // the ring side drops its request and answers in the slot that enters 5 ring cycles after the request. A write is
-  // acknowledged as it is made, and MEMORY falls once request and acknowledge have both returned to 0, 8 ring cycles
-  // after the last lane.
-  localparam int READ_BOUND   = 5;  // ring cycles, request slot to response slot
+  // the ring side drops its request. The response then waits until the synchronised acknowledge has fallen as well,
+  // and goes in the slot that enters 7 ring cycles after the request. A write is acknowledged as it is made, and
+  // MEMORY falls once request and acknowledge have both returned to 0, 8 ring cycles after the last lane.
+  localparam int READ_BOUND   = 7;  // ring cycles, request slot to response slot
   localparam int WRITE_BOUND  = 8;  // ring cycles, last-lane slot to the first MEMORY read of 0
   localparam int MEMORY_POLLS = 12;
 
@@ -2584,6 +2614,7 @@
   int  timed_retries = 0;
   real access_most = 0.0;
   int  read_wait_most = 0;
+  int  read_wait = 0;  // of the latest timed read
   int  write_wait_most = 0;
   int  handshake_least = NEVER;  // pixel edges from the first edge after the request register to the macro edge
   int  handshake_most = -1;
@@ -2615,7 +2646,9 @@
       handshake_least = found;
     if (found > handshake_most)
       handshake_most = found;
-    if (delay > 1.0 + 4.0 * pix_period / ring_period)
+    // A ring edge can coincide with a pixel edge, and the macros are then reached exactly on the bound, so the
+    // times are compared with half a picosecond for rounding.
+    if (pix_edge_time(timed_edge) - ring_edge_time(slot + 1) > 4.0 * pix_period + 0.0005)
       fail($sformatf("%s: the weight macros were reached %0.3f ring cycles after the request, more than %0.3f", label,
                      delay, 1.0 + 4.0 * pix_period / ring_period));
     if (accesses_between(first, timed_edge - 1) != 0)
@@ -2639,6 +2672,7 @@
     end
     slot = tag_slot[request_tag % TAGS];
     wait_cycles = tag_answer[request_tag % TAGS] - slot;
+    read_wait = wait_cycles;
     request_tag = -1;
     mem_transfers++;
     timed_reads++;
@@ -2745,6 +2779,13 @@
     eco2_ready = 1'b1;
   endtask
 
+  task automatic eco2_continue();
+    wait_outputs(20000);
+    load_case("narrow");
+    blank_extra = 0;
+    eco2_ready = 1'b1;
+  endtask
+
   task automatic eco2_finish(input string name, input int errors_before);
     wait_outputs(20000);
     repeat (8)
@@ -3152,24 +3193,587 @@
     span_counting = 1'b0;
   endtask
 
-  // Runs the listed tests one after another
+  // RUNS: READ RESPONSE AFTER ITS HANDSHAKE (rmsc_metal)
+  // A read's response leaves only once the client has seen the acknowledge fall, so from the slot after the response
+  // MEMORY reads 0 and every memory access is taken. A probe read on an otherwise empty ring measures how many ring
+  // cycles the response takes at the present phase of the two clocks, and the next read then has a second access
+  // placed that many cycles plus 1 to 9 after it, with a MEMORY read in the slot right after the response.
+  localparam int FOLLOW_GAPS       = 9;  // the access enters 0 to 8 ring cycles after the slot behind the response
+  localparam int FOLLOW_KINDS      = 4;
+  localparam int FOLLOW_WEIGHT     = 0;  // weight read
+  localparam int FOLLOW_MAP        = 1;  // map read
+  localparam int FOLLOW_LANE       = 2;  // write to a lane below the last
+  localparam int FOLLOW_LAST_LANE  = 3;  // write to the last lane, which writes the word
+  localparam int FOLLOW_TRIES      = 6;
+  localparam int METAL_WORD        = 32;  // gain set 2, which no other run of the list writes
+  localparam int METAL_MAP_WORD    = 120;
+  localparam int METAL_PATTERN     = 90;
+  localparam int PHASE_BINS        = 8;
+
+  bit metal_ready = 1'b0;
+  int metal_read_most = 0;
+  int metal_read_least = NEVER;
+
+  task automatic wait_memory_clear(input string label);
+    logic [31:0] value;
+    int reads;
+    reads = 0;
+    do begin
+      reg_read(ADDR_MEMORY, value);
+      reads++;
+    end while (value[1:0] != 2'b00 && reads < 2000);
+    if (value[1:0] != 2'b00)
+      fail($sformatf("%s: MEMORY still reads %0h", label, value[1:0]));
+  endtask
+
+  task automatic wait_ring_quiet();
+    while (own_slots.size() > 0 || planned_slot.num() > 0)
+      @(negedge ring_clk);
+  endtask
+
+  task automatic metal_start(input int budget);
+    eco2_start(budget);
+    if (metal_ready)
+      return;
+    wait_memory_clear("before the rmsc_metal runs");
+    for (int word = METAL_WORD; word < METAL_WORD + 8; word++)
+      write_word(1'b0, word, METAL_PATTERN + word % 8);
+    for (int word = METAL_MAP_WORD; word < METAL_MAP_WORD + 4; word++)
+      write_word(1'b1, word, METAL_PATTERN);
+    wait_memory_clear("words for the rmsc_metal runs");
+    metal_ready = 1'b1;
+  endtask
+
+  task automatic metal_finish(input string name, input int errors_before);
+    wait_outputs(20000);
+    repeat (8)
+      @(negedge ring_clk);
+    $display("test %s: %0d errors", name, errors - errors_before);
+  endtask
+
+  function automatic int phase_bin(input int number);
+    real offset;
+    offset = ring_edge_time(number) - pix_edge_time(1);
+    offset = offset - pix_period * real'($rtoi(offset / pix_period));
+    return $rtoi(offset / pix_period * real'(PHASE_BINS)) % PHASE_BINS;
+  endfunction
+
+  // Memory read on an otherwise empty ring; returns the ring cycles from its slot to its response's slot
+  task automatic metal_probe(input bit is_map, input int word, input int lane, input string label, output int offset);
+    int tag;
+    int response;
+    int first;
+    logic [31:0] value;
+    wait_ring_quiet();
+    first = ring_cycle + 3;
+    ring_plan(first, KIND_READ, lane_addr(is_map, word, lane), '0, tag);
+    ring_wait(tag, 64, response, value);
+    offset = -1;
+    if (response != int'(KIND_OK)) begin
+      fail($sformatf("%s: read of %s word %0d lane %0d: %s", label, is_map ? "map" : "weight", word, lane,
+                     kind_text(response)));
+      return;
+    end
+    mem_transfers++;
+    if (value !== lane_value(is_map, word, lane, is_map ? METAL_PATTERN : word_pattern[word]))
+      fail($sformatf("%s: %s word %0d lane %0d reads %08h", label, is_map ? "map" : "weight", word, lane, value));
+    offset = tag_answer[tag % TAGS] - first;
+    if (offset > metal_read_most)
+      metal_read_most = offset;
+    if (offset < metal_read_least)
+      metal_read_least = offset;
+    if (offset > READ_BOUND)
+      fail($sformatf("%s: read answered %0d ring cycles after the request, more than %0d", label, offset, READ_BOUND));
+  endtask
+
+  function automatic string follow_name(input int kind);
+    case (kind)
+      FOLLOW_WEIGHT: return "weight read";
+      FOLLOW_MAP:    return "map read";
+      FOLLOW_LANE:   return "lane write";
+      default:       return "last-lane write";
+    endcase
+  endfunction
+
+  // One read and an access placed gap cycles after the slot behind its response. Returns the gap achieved, or -1
+  // when the access entered before the response had left.
+  task automatic metal_follow(input int kind, input int gap, output int placed);
+    int offset;
+    int first;
+    int answer;
+    int read_tag_local;
+    int follow_tag;
+    int follow_slot;
+    int memory_tag;
+    int memory_slot;
+    int word;
+    int lane;
+    int follow_word;
+    int follow_lane;
+    int response;
+    logic [1:0] follow_kind;
+    logic [11:0] follow_addr;
+    logic [31:0] follow_data;
+    logic [31:0] value;
+    string label;
+    word = METAL_WORD + (gap + kind) % 4;
+    lane = (3 * gap + kind) % 16;
+    follow_word = METAL_WORD + 4 + gap % 4;
+    follow_lane = (5 * gap + 2) % 15;
+    label = $sformatf("%s %0d ring cycles after the read response", follow_name(kind), gap);
+    case (kind)
+      FOLLOW_WEIGHT: begin
+        follow_kind = KIND_READ;
+        follow_addr = lane_addr(1'b0, follow_word, follow_lane);
+        follow_data = '0;
+      end
+      FOLLOW_MAP: begin
+        follow_kind = KIND_READ;
+        follow_addr = lane_addr(1'b1, METAL_MAP_WORD + gap % 4, gap % 2);
+        follow_data = '0;
+      end
+      FOLLOW_LANE: begin
+        follow_kind = KIND_WRITE;
+        follow_addr = lane_addr(1'b0, follow_word, follow_lane);
+        follow_data = lane_value(1'b0, follow_word, follow_lane, word_pattern[follow_word]);
+      end
+      default: begin
+        stage_lanes(1'b0, follow_word, METAL_PATTERN + 16 + gap);
+        follow_kind = KIND_WRITE;
+        follow_addr = lane_addr(1'b0, follow_word, 15);
+        follow_data = lane_value(1'b0, follow_word, 15, METAL_PATTERN + 16 + gap);
+      end
+    endcase
+
+    metal_probe(1'b0, word, (lane + 7) % 16, label, offset);
+    placed = -1;
+    if (offset < 0)
+      return;
+    wait_ring_quiet();
+    first = ring_cycle + 3;
+    follow_slot = first + offset + 1 + gap;
+    memory_slot = first + offset + 1;
+    ring_plan(first, KIND_READ, lane_addr(1'b0, word, lane), '0, read_tag_local);
+    ring_plan(follow_slot, follow_kind, follow_addr, follow_data, follow_tag);
+    if (gap > 0)
+      ring_plan(memory_slot, KIND_READ, ADDR_MEMORY, '0, memory_tag);
+
+    // the read
+    ring_wait(read_tag_local, 64, response, value);
+    if (response != int'(KIND_OK)) begin
+      fail($sformatf("%s: the read itself: %s", label, kind_text(response)));
+      ring_wait(follow_tag, 64, response, value);
+      return;
+    end
+    mem_transfers++;
+    if (value !== lane_value(1'b0, word, lane, word_pattern[word]))
+      fail($sformatf("%s: weight word %0d lane %0d reads %08h, expected %08h", label, word, lane, value,
+                     lane_value(1'b0, word, lane, word_pattern[word])));
+    answer = tag_answer[read_tag_local % TAGS];
+    placed = follow_slot - answer - 1;
+    if (answer <= first + offset && answer - first > READ_BOUND)
+      fail($sformatf("%s: read answered %0d ring cycles after the request", label, answer - first));
+
+    // MEMORY in the slot behind the response
+    if (gap > 0) begin
+      ring_wait(memory_tag, 64, response, value);
+      if (memory_slot > answer && (response != int'(KIND_OK) || value[1:0] != 2'b00))
+        fail($sformatf("%s: MEMORY read %0d ring cycles after the read response: %s %0h, expected OK 0", label,
+                       memory_slot - answer - 1, kind_text(response), value[1:0]));
+    end
+
+    // the access behind it
+    ring_wait(follow_tag, MEMORY_LIMIT, response, value);
+    if (placed >= 0) begin
+      if (response != int'(KIND_OK)) begin
+        fail($sformatf("%s (slot %0d, response in slot %0d): %s, expected it taken", label, follow_slot, answer,
+                       kind_text(response)));
+      end else if (follow_kind == KIND_READ) begin
+        mem_transfers++;
+        if (kind == FOLLOW_MAP && value !== lane_value(1'b1, METAL_MAP_WORD + gap % 4, gap % 2, METAL_PATTERN))
+          fail($sformatf("%s: map word %0d lane %0d reads %08h", label, METAL_MAP_WORD + gap % 4, gap % 2, value));
+        if (kind == FOLLOW_WEIGHT && value !== lane_value(1'b0, follow_word, follow_lane, word_pattern[follow_word]))
+          fail($sformatf("%s: weight word %0d lane %0d reads %08h", label, follow_word, follow_lane, value));
+      end else if (kind == FOLLOW_LAST_LANE) begin
+        mem_transfers++;
+        word_pattern[follow_word] = METAL_PATTERN + 16 + gap;
+      end
+    end else if (response == int'(KIND_OK)) begin
+      fail($sformatf("%s: access in slot %0d taken before the response left in slot %0d", label, follow_slot, answer));
+    end
+    if (kind == FOLLOW_LAST_LANE)
+      wait_memory_clear(label);
+  endtask
+
+  // RUN: NEXT ACCESS AFTER A READ
+  task automatic run_metal_next_access();
+    int errors_before;
+    int placed;
+    int tries;
+    int extra;
+    bit seen [0:FOLLOW_KINDS-1][0:FOLLOW_GAPS-1];
+    errors_before = errors;
+    metal_start(100000);
+    for (int kind = 0; kind < FOLLOW_KINDS; kind++)
+      for (int gap = 0; gap < FOLLOW_GAPS; gap++)
+        seen[kind][gap] = 1'b0;
+    extra = 0;
+    for (int kind = 0; kind < FOLLOW_KINDS; kind++) begin
+      for (int gap = 0; gap < FOLLOW_GAPS; gap++) begin
+        tries = 0;
+        while (!seen[kind][gap] && tries < FOLLOW_TRIES) begin
+          metal_follow(kind, gap, placed);
+          if (placed >= 0 && placed < FOLLOW_GAPS)
+            seen[kind][placed] = 1'b1;
+          if (placed != gap)
+            extra++;
+          tries++;
+        end
+        if (!seen[kind][gap])
+          fail($sformatf("%s: no access placed %0d ring cycles after a read response in %0d tries",
+                         follow_name(kind), gap, FOLLOW_TRIES));
+      end
+    end
+    $display("accesses after a read response: %0d kinds at 0 to %0d ring cycles, %0d trials off their planned slot, reads answered in %0d to %0d ring cycles (bound %0d)",
+             FOLLOW_KINDS, FOLLOW_GAPS - 1, extra, metal_read_least, metal_read_most, READ_BOUND);
+    metal_finish("metal_next_access", errors_before);
+  endtask
+
+  // RUN: RESPONSE BOUND OVER THE CLOCK PHASES
+  // Timed weight reads, map reads and weight writes follow each other with a few idle ring cycles between them, so
+  // that the ring edge that samples each request takes many phases against the pixel edges. Each is held to the
+  // bounds of the timed accesses, and no access may be answered retry, since each starts after MEMORY reads 0.
+  localparam int PHASE_ROUNDS = 64;
+
+  task automatic run_metal_phase();
+    int errors_before;
+    int retries_before;
+    int offset;
+    int bin;
+    int word;
+    int reads [0:PHASE_BINS-1];
+    int most [0:PHASE_BINS-1];
+    int least [0:PHASE_BINS-1];
+    int bins_hit;
+    int target;
+    bit moving;
+    errors_before = errors;
+    metal_start(100000);
+    retries_before = timed_retries;
+    for (int b = 0; b < PHASE_BINS; b++) begin
+      reads[b] = 0;
+      most[b] = 0;
+      least[b] = NEVER;
+    end
+    moving = ring_period - 4.0 * pix_period > 0.002 || 4.0 * pix_period - ring_period > 0.002;
+    for (int round = 0; round < PHASE_ROUNDS; round++) begin
+      word = METAL_WORD + round % 4;
+
+      // Waits for the least used phase bin, so that every bin is met. The request goes on one of the next two
+      // ring edges, so both must lie in the bin.
+      if (moving) begin
+        target = 0;
+        for (int b = 1; b < PHASE_BINS; b++)
+          if (reads[b] < reads[target])
+            target = b;
+        for (int i = 0; i < 256 && (phase_bin(ring_cycle + 1) != target || phase_bin(ring_cycle + 2) != target); i++)
+          @(negedge ring_clk);
+      end
+      timed_read(word, (5 * round) % 16, 1'b1, $sformatf("phase round %0d: weight read", round));
+      bin = phase_bin(timed_slot);
+      reads[bin]++;
+      if (read_wait > most[bin])
+        most[bin] = read_wait;
+      if (read_wait < least[bin])
+        least[bin] = read_wait;
+      if (round % 4 == 1) begin
+        metal_probe(1'b1, METAL_MAP_WORD + round % 4, round % 2, $sformatf("phase round %0d: map read", round), offset);
+        if (offset > read_wait_most)
+          read_wait_most = offset;
+      end
+      if (round % 4 == 3) begin
+        stage_lanes(1'b0, METAL_WORD + 4 + round % 4, METAL_PATTERN + 32 + round);
+        timed_last_lane(METAL_WORD + 4 + round % 4, METAL_PATTERN + 32 + round, 1'b1, 1'b0,
+                        $sformatf("phase round %0d: weight write", round));
+      end
+      repeat (random_below(4))
+        @(negedge ring_clk);
+    end
+    if (timed_retries != retries_before)
+      fail($sformatf("%0d accesses that started after MEMORY read 0 were answered retry", timed_retries - retries_before));
+    bins_hit = 0;
+    for (int b = 0; b < PHASE_BINS; b++) begin
+      if (reads[b] > 0) begin
+        bins_hit++;
+        $display("ring edge %0.3f to %0.3f ns after a pixel edge: %0d reads answered in %0d to %0d ring cycles", b * pix_period / PHASE_BINS,
+                 (b + 1) * pix_period / PHASE_BINS, reads[b], least[b], most[b]);
+      end
+    end
+    // Only a ring period off four pixel periods moves the phase.
+    if (moving && bins_hit < PHASE_BINS)
+      fail($sformatf("the reads met only %0d of %0d phase bins", bins_hit, PHASE_BINS));
+    $display("worst: macros reached %0.3f ring cycles after the request (bound %0.3f), read answered after %0d (bound %0d), MEMORY clear after %0d (bound %0d)",
+             access_most, 1.0 + 4.0 * pix_period / ring_period, read_wait_most, READ_BOUND, write_wait_most, WRITE_BOUND);
+    metal_finish("metal_phase", errors_before);
+  endtask
+
+  // RUN: RESETS WHILE A READ WAITS FOR ITS ACKNOWLEDGE TO FALL
+  // Pixel resets enter on the 4th to 22nd pixel edge after the macros take a read, half of them with a CNN-off frame
+  // stopped in mid-frame. The read must be answered OK with the data read before the reset, and within the read bound
+  // unless the macros were read again on the sixth edge after the release. An access on the first ring edge after the
+  // pixel domain leaves reset is answered retry, and is taken once the configuration is back. Ring resets enter on
+  // the ring edge of the response's slot or up to two edges before it, while a CNN-off frame streams: the read gets
+  // no response, the macros are read once, and a read on the first accepted edge is taken at once.
+  localparam int PIX_RESET_TRIALS  = 10;
+  localparam int RING_RESET_TRIALS = 3;
+  localparam int RESET_HOLD_PIX    = 40;
+
+  function automatic int reads_of(input int word, input int first, input int last);
+    int count;
+    count = 0;
+    for (int number = first; number <= last; number++)
+      if (find_access(number, number, ACCESS_READ, word) == number)
+        count++;
+    return count;
+  endfunction
+
+  task automatic metal_pix_reset(input int trial);
+    int delay;
+    int word;
+    int lane;
+    int first;
+    int start_edge;
+    int macro_edge;
+    int tag;
+    int probe_tag;
+    int memory_tag;
+    int probe_slot;
+    int response;
+    int retries;
+    int made;
+    int second_edge;
+    bit answered;
+    string where;
+    logic [31:0] value;
+    delay = 4 + 2 * trial;
+    word = METAL_WORD + trial % 4;
+    lane = (7 * trial) % 16;
+    if (trial % 2 == 1) begin
+      fork
+        send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+        begin
+          while (source_row < 5)
+            @(negedge ring_clk);
+          stop_request = 1'b1;
+          while (source_row >= 0)
+            @(negedge pix_clk);
+        end
+      join
+      stop_request = 1'b0;
+    end
+    wait_ring_quiet();
+    first = ring_cycle + 3;
+    ring_plan(first, KIND_READ, lane_addr(1'b0, word, lane), '0, tag);
+    start_edge = pix_edge_after(ring_edge_time(first));
+    macro_edge = -1;
+    while (macro_edge < 0 && pix_cycle < start_edge + 64) begin
+      @(negedge pix_clk);
+      macro_edge = find_access(start_edge, pix_cycle - 1, ACCESS_READ, word);
+    end
+    if (macro_edge < 0) begin
+      fail($sformatf("pixel reset trial %0d: the read never reached the weight macros", trial));
+      return;
+    end
+
+    // reset logic from edge macro_edge + delay
+    while (pix_cycle < macro_edge + delay - 3)
+      @(negedge pix_clk);
+    pixel_reset_assert();
+    quiet_from = pix_fall + 3;
+    quiet_to = NEVER;
+    repeat (RESET_HOLD_PIX)
+      @(negedge pix_clk);
+    pixel_reset_release();
+    quiet_to = pix_rise + 5;
+
+    // access on the first ring edge after the pixel domain leaves reset, MEMORY in the slot behind it
+    probe_slot = ring_cycle + 2;
+    while (ring_edge_time(probe_slot) <= pix_edge_time(pix_rise + 5))
+      probe_slot++;
+    answered = tag_done[tag % TAGS];
+    ring_plan(probe_slot, KIND_READ, lane_addr(1'b0, METAL_WORD + (trial + 1) % 4, lane), '0, probe_tag);
+    ring_plan(probe_slot + 1, KIND_READ, ADDR_MEMORY, '0, memory_tag);
+    ring_wait(probe_tag, 64, response, value);
+    if (response != int'(KIND_RETRY))
+      fail($sformatf("pixel reset trial %0d: memory read on the first ring edge after the pixel domain left reset: %s, expected retry",
+                     trial, kind_text(response)));
+    ring_wait(memory_tag, 64, response, value);
+    if (answered && (response != int'(KIND_OK) || value[1:0] != 2'b00))
+      fail($sformatf("pixel reset trial %0d: MEMORY after the first access: %s %0h, expected 0", trial,
+                     kind_text(response), value[1:0]));
+
+    // the read that waited over the reset
+    ring_wait(tag, MEMORY_LIMIT, response, value);
+    if (response != int'(KIND_OK) || value !== lane_value(1'b0, word, lane, word_pattern[word])) begin
+      fail($sformatf("pixel reset trial %0d: read over the pixel reset: %s %08h, expected OK %08h", trial,
+                     kind_text(response), value, lane_value(1'b0, word, lane, word_pattern[word])));
+    end else begin
+      mem_transfers++;
+    end
+    made = reads_of(word, start_edge, pix_cycle - 1);
+    second_edge = find_access(macro_edge + 1, pix_cycle - 1, ACCESS_READ, word);
+    if (made == 1 && tag_answer[tag % TAGS] - first > READ_BOUND)
+      fail($sformatf("pixel reset trial %0d: read answered %0d ring cycles after the request", trial,
+                     tag_answer[tag % TAGS] - first));
+    if (made == 2 && second_edge != pix_rise + 6)
+      fail($sformatf("pixel reset trial %0d: read made again on pixel edge %0d, not on the sixth after the release (%0d)",
+                     trial, second_edge, pix_rise + 6));
+    if (made < 1 || made > 2)
+      fail($sformatf("pixel reset trial %0d: the macros read the word %0d times", trial, made));
+    where = (trial % 2 == 1) ? "frame stopped mid-way" : "idle";
+    $display("pixel reset %0d edges after the macro read, %s: response after %0d ring cycles, macros read %0d times",
+             delay, where, tag_answer[tag % TAGS] - first, made);
+
+    // taken once the configuration is back
+    retries = 1;
+    forever begin
+      ring_issue(KIND_READ, lane_addr(1'b0, METAL_WORD + (trial + 1) % 4, lane), '0, probe_tag);
+      ring_wait(probe_tag, MEMORY_LIMIT, response, value);
+      if (response != int'(KIND_RETRY) || retries > 100)
+        break;
+      retries++;
+    end
+    mem_transfers++;
+    if (response != int'(KIND_OK) || value !== lane_value(1'b0, METAL_WORD + (trial + 1) % 4, lane,
+                                                           word_pattern[METAL_WORD + (trial + 1) % 4]))
+      fail($sformatf("pixel reset trial %0d: read after the reset: %s %08h after %0d retries", trial,
+                     kind_text(response), value, retries));
+    quiet_from = NEVER;
+    quiet_to = -1;
+    wait_commit_done("automatic transfer after the pixel reset");
+  endtask
+
+  task automatic metal_ring_reset(input int trial);
+    int offset;
+    int word;
+    int lane;
+    int first;
+    int start_edge;
+    int entry;
+    int tag;
+    int probe_tag;
+    int probe_slot;
+    int response;
+    int made;
+    logic [31:0] value;
+    word = METAL_WORD + trial % 4;
+    lane = (5 * trial + 3) % 16;
+    fork
+      send_frame(OFF_FRAME, GAPS_NONE, 1'b1);
+      begin
+        wait_mid_frame(OFF_FRAME);
+        metal_probe(1'b0, word, (lane + 1) % 16, "before the ring reset", offset);
+        if (offset > 0) begin
+          wait_ring_quiet();
+          first = ring_cycle + 3;
+          ring_plan(first, KIND_READ, lane_addr(1'b0, word, lane), '0, tag);
+          start_edge = pix_edge_after(ring_edge_time(first));
+          entry = first + offset - 2 + trial;
+          while (ring_cycle < entry - 3)
+            @(negedge ring_clk);
+          ring_reset_now(4);
+
+          // first accepted edge
+          probe_slot = ring_rise + 5;
+          ring_plan(probe_slot, KIND_READ, lane_addr(1'b0, word, (lane + 2) % 16), '0, probe_tag);
+          ring_wait(probe_tag, 64, response, value);
+          if (response != int'(KIND_OK) || !tag_taken[probe_tag % TAGS])
+            fail($sformatf("ring reset trial %0d: read on the first accepted edge: %s, expected it taken", trial,
+                           kind_text(response)));
+          else if (value !== lane_value(1'b0, word, (lane + 2) % 16, word_pattern[word]))
+            fail($sformatf("ring reset trial %0d: read on the first accepted edge reads %08h", trial, value));
+          else if (tag_answer[probe_tag % TAGS] - probe_slot > READ_BOUND)
+            fail($sformatf("ring reset trial %0d: read on the first accepted edge answered %0d ring cycles later",
+                           trial, tag_answer[probe_tag % TAGS] - probe_slot));
+          mem_transfers++;
+          if (tag_kind[tag % TAGS] != RESPONSE_LOST)
+            fail($sformatf("ring reset trial %0d: read cut by the ring reset: %s, expected no response", trial,
+                           kind_text(tag_kind[tag % TAGS])));
+          made = reads_of(word, start_edge, pix_edge_after(ring_edge_time(probe_slot)) - 1);
+          if (made != 1)
+            fail($sformatf("ring reset trial %0d: the macros read the word %0d times for the read cut by the reset",
+                           trial, made));
+          $display("ring reset entered %0d ring edges after the read, %0d before its response's slot: no response, %0d macro read, read on the first accepted edge answered after %0d",
+                   entry - first, first + offset - entry, made, tag_answer[probe_tag % TAGS] - probe_slot);
+          expect_reg(ADDR_MEMORY, 32'h0, 32'h3, "MEMORY after the ring reset");
+        end
+      end
+    join
+    wait_outputs(20000);
+  endtask
+
+  task automatic run_metal_reset_wait();
+    int errors_before;
+    errors_before = errors;
+    metal_start(150000);
+    commit_frame(OFF_FRAME);
+    for (int trial = 0; trial < PIX_RESET_TRIALS; trial++)
+      metal_pix_reset(trial);
+    wait_outputs(20000);
+    for (int trial = 0; trial < RING_RESET_TRIALS; trial++)
+      metal_ring_reset(trial);
+    metal_finish("metal_reset_wait", errors_before);
+  endtask
+
+  task automatic run_release(input string name, output bit found);
+    found = 1'b1;
+    case (name)
+      "workload":    run_workload();
+      "gaps":        run_gaps();
+      "flags":       run_flags();
+      "pix_reset":   run_pix_reset();
+      "ring_reset":  run_ring_reset();
+      "stream_load": run_stream_load();
+      "commit":      run_commit();
+      "defaults":    run_defaults();
+      "framing":     run_framing();
+      "ring":        run_ring();
+      "random":      run_random();
+      default:       found = 1'b0;
+    endcase
+  endtask
+
+  // Runs the listed tests one after another. A release run powers the block up, so it can only come first, and the
+  // runs after it go on from the state that it leaves.
   task automatic run_eco2(input string list);
     string name;
     int start;
+    bit found;
     start = 0;
     for (int i = 0; i <= list.len(); i++) begin
       if (i == list.len() || list[i] == ",") begin
         name = list.substr(start, i - 1);
-        start = i + 1;
         $display("test %s", name);
         case (name)
-          "eco2_cnn_off":     run_eco2_cnn_off();
-          "eco2_ring_off":    run_eco2_ring_off();
-          "eco2_cnn_on_next": run_eco2_cnn_on_next();
-          "eco2_commit_wait": run_eco2_commit_wait();
-          "eco2_reset_wait":  run_eco2_reset_wait();
-          default:            fail($sformatf("unknown test %s", name));
+          "eco2_cnn_off":      run_eco2_cnn_off();
+          "eco2_ring_off":     run_eco2_ring_off();
+          "eco2_cnn_on_next":  run_eco2_cnn_on_next();
+          "eco2_commit_wait":  run_eco2_commit_wait();
+          "eco2_reset_wait":   run_eco2_reset_wait();
+          "metal_next_access": run_metal_next_access();
+          "metal_phase":       run_metal_phase();
+          "metal_reset_wait":  run_metal_reset_wait();
+          default: begin
+            found = 1'b0;
+            if (start == 0)
+              run_release(name, found);
+            if (found)
+              eco2_continue();
+            else
+              fail($sformatf("unknown test %s", name));
+          end
         endcase
+        start = i + 1;
       end
     end
   endtask
