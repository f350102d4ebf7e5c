--- a/tb/veq_tb.sv
+++ b/tb/veq_tb.sv
@@ -9,7 +9,9 @@
   localparam int LATENCY = 10;
   localparam int BIST_LATENCY = 5;
   localparam int NOTICE = 16;
-  localparam logic [31:0] ID_VALUE = 32'h5645_5100 + LINEAR_TAPS;
+  localparam int METAL_REVISION = 1;
+  localparam logic [31:0] ID_VALUE = {24'h56_4551, 4'(METAL_REVISION), 4'(LINEAR_TAPS)};
+  localparam logic [31:0] STATUS_CLIPPED = 32'h0000_2000;
 
   // Register addresses
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -151,6 +153,9 @@
   logic [3:0] waiting_profile = '0;
   int waiting_count = 0;
 
+  // STATUS.output_clipped as the east port shows it
+  bit clipped_seen = 1'b0;
+
   // Background traffic, the bist_en level of a model case, and a mark of the core reset count
   bit traffic_on = 1'b0;
   bit model_bist_level = 1'b0;
@@ -422,12 +427,21 @@
     return waiting_flag ? {12'd0, waiting_profile, 3'd0, 1'b1, 12'd0} : 32'd0;
   endfunction
 
-  // A core reset forgets the waiting flag
+  // A core reset forgets the waiting flag and clears output_clipped
   always @(negedge rst_n) begin
     waiting_flag = 1'b0;
     waiting_count = 0;
+    clipped_seen = 1'b0;
   end
 
+  function automatic bit at_rail(logic [11:0] sample);
+    return sample == 12'h800 || sample == 12'h7FF;
+  endfunction
+
+  function automatic logic [31:0] clipped_status();
+    return clipped_seen ? STATUS_CLIPPED : 32'd0;
+  endfunction
+
   // Core is out of reset and past its quiet cycles
   function automatic bit core_ready();
     return rst_n && cycle >= core_release_cycle + CORE_QUIET;
@@ -506,6 +520,10 @@
           pass();
       end
       valid_outputs++;
+
+      // Only an equalized symbol can reach a rail, since a bypassed one stays within -1024 and +1022
+      if (at_rail(out_i) || at_rail(out_q))
+        clipped_seen = 1'b1;
     end
 
     // A symbol whose output slot has passed is missing
@@ -747,6 +765,8 @@
     reg_transfer(1'b1, address, data, read_data, status);
     if (status != TRANSFER_COMPLETED)
       fail($sformatf("register write of %h to %h did not complete", data, address));
+    if (address == ADDR_STATUS && data[13])
+      clipped_seen = 1'b0;
   endtask
 
   task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
@@ -869,6 +889,17 @@
 
   // Model cases
 
+  // Cases of the tree that holds this file, which for a patched copy is not the folder that the bench runs in
+  function automatic string tree_cases();
+    string path;
+    string name;
+    path = `__FILE__;
+    name = "tb/veq_tb.sv";
+    if (path.len() < name.len() || path.substr(path.len() - name.len(), path.len() - 1) != name)
+      finish_run($sformatf("bench source %s is not tb/veq_tb.sv of a source tree", path));
+    return {path.substr(0, path.len() - name.len() - 1), "tests/cases/"};
+  endfunction
+
   // Read the case's line in the index and compare its counts
   task automatic check_index(string name, int stimulus_words, int expect_lines);
     int file;
@@ -879,9 +910,9 @@
     string index_name;
     bit found;
     found = 1'b0;
-    file = $fopen("tests/cases/index.txt", "r");
+    file = $fopen({tree_cases(), "index.txt"}, "r");
     if (file == 0) begin
-      fail("tests/cases/index.txt cannot be opened");
+      fail({tree_cases(), "index.txt cannot be opened"});
       return;
     end
     while (!$feof(file)) begin
@@ -896,7 +927,7 @@
     end
     $fclose(file);
     if (!found)
-      fail($sformatf("case %s is not in tests/cases/index.txt", name));
+      fail($sformatf("case %s is not in %sindex.txt", name, tree_cases()));
   endtask
 
   task automatic run_model_case(string name);
@@ -921,8 +952,8 @@
     int register_accesses;
 
     // Load the stimulus and the expected outputs
-    stimulus_path = {"tests/cases/", name, ".stim"};
-    expect_path = {"tests/cases/", name, ".expect"};
+    stimulus_path = {tree_cases(), name, ".stim"};
+    expect_path = {tree_cases(), name, ".expect"};
     foreach (stimulus_memory[k])
       stimulus_memory[k] = 64'hEEEE_EEEE_EEEE_EEEE;
     foreach (expect_memory[k])
@@ -963,7 +994,7 @@
       finish_run($sformatf("%s has no END word", stimulus_path));
     check_index(name, stimulus_words, model_count);
     watchdog_cycles = cycle + bound;
-    $display("veq_tb: case %s, %0d stimulus words, %0d register accesses, %0d output lines", name,
+    $display("veq_tb: case %s, %0d stimulus words, %0d register accesses, %0d output lines", stimulus_path,
              stimulus_words, register_accesses, model_count);
 
     // Play the stimulus
@@ -1103,7 +1134,7 @@
     core_hit = (reset_kind & RESET_CORE) != 0;
     ctrl_base = core_hit ? 32'h1 : ctrl_before;
     addr_base = core_hit ? 9'd0 : target;
-    status_base = (core_hit ? 32'd0 : {30'd0, error_before, 1'b0}) | waiting_status();
+    status_base = (core_hit ? 32'd0 : {30'd0, error_before, 1'b0}) | waiting_status() | clipped_status();
     ctrl_expected = ctrl_base;
     addr_expected = addr_base;
     target_expected = target_before;
@@ -1382,7 +1413,7 @@
     reg_expect(ADDR_CTRL, ctrl_shadow, $sformatf("CTRL after %s and a first access", reset_name(reset_kind)));
     reg_expect(ADDR_BANK_ADDR, 32'(bank_addr_shadow),
                $sformatf("BANK_ADDR after %s and a first access", reset_name(reset_kind)));
-    reg_expect(ADDR_STATUS, {30'd0, bank_error_shadow, 1'b0} | waiting_status(),
+    reg_expect(ADDR_STATUS, {30'd0, bank_error_shadow, 1'b0} | waiting_status() | clipped_status(),
                $sformatf("STATUS after %s and a first access", reset_name(reset_kind)));
     if (variant == 3)
       check_slots(bank_addr_shadow - 9'd1, 1, $sformatf("slot written first after %s", reset_name(reset_kind)));
@@ -1926,7 +1957,8 @@
           fail("adaptation left the written-back kernel equal to the stored one");
         else
           pass();
-        reg_expect(ADDR_STATUS, {24'd0, profile, 4'd0} | waiting_status(), "STATUS after setting bypass");
+        reg_expect(ADDR_STATUS, {24'd0, profile, 4'd0} | waiting_status() | clipped_status(),
+                   "STATUS after setting bypass");
         $display("veq_tb: write-back reference changed %0d of %0d coefficient halves; CTRL write takes %0d cycles",
                  differing, 2 * TAPS, length);
       end
@@ -2011,11 +2043,12 @@
     load_bench_kernel(profile, row0, row1);
     bypass_symbols(30);
     idle_cycles(12);
-    reg_expect(ADDR_STATUS, waiting_status(), "STATUS after flags in bypass");
+    reg_expect(ADDR_STATUS, waiting_status() | clipped_status(), "STATUS after flags in bypass");
     forced_reload(profile, 1'b0, 120, 1'b1);
-    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0101}, "STATUS after a forced reload with a short-notice frame start");
+    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0101} | clipped_status(),
+               "STATUS after a forced reload with a short-notice frame start");
     reg_write_word(ADDR_STATUS, 32'h1);
-    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0100}, "STATUS after clearing short_notice");
+    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0100} | clipped_status(), "STATUS after clearing short_notice");
 
     // Core reset in mid-traffic with adaptation on
     $display("veq_tb: phase core reset in mid-traffic");
@@ -2041,7 +2074,7 @@
     join
     idle_cycles(2 * LATENCY);
     reg_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset in mid-traffic");
-    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset in mid-traffic");
+    reg_expect(ADDR_STATUS, clipped_status(), "STATUS after a core reset in mid-traffic");
     reg_expect(ADDR_BANK_ADDR, 32'h0, "BANK_ADDR after a core reset in mid-traffic");
     ctrl_shadow = 32'h1;
     bank_addr_shadow = 9'd0;
@@ -2053,9 +2086,11 @@
       expect_equal(64'(seen[j]), 64'(row0[j]), $sformatf("row 0 slot %0d kept over a core reset", j));
     bypass_symbols(40);
     idle_cycles(12);
-    reg_expect(ADDR_STATUS, waiting_status(), "STATUS after flags in bypass that follow a core reset");
+    reg_expect(ADDR_STATUS, waiting_status() | clipped_status(),
+               "STATUS after flags in bypass that follow a core reset");
     forced_reload(profile, 1'b0, 120, 1'b1);
-    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0101}, "STATUS after the reload that follows a core reset");
+    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0101} | clipped_status(),
+               "STATUS after the reload that follows a core reset");
 
     // A waiting flag names the forced reload in place of start_profile
     $display("veq_tb: phase forced reload named by a waiting flag");
@@ -2089,7 +2124,8 @@
     repeat (5)
       drive_west(1'b1, 1'b0, 1'b0, 4'(random32()), 10'(random32()), 10'(random32()), EXPECT_BYPASS, accepted);
     idle_cycles(12);
-    reg_expect(ADDR_STATUS, {12'd0, named, 3'd0, 1'b1, 4'd0, committed, 4'b0000}, "STATUS at the clear");
+    reg_expect(ADDR_STATUS, {12'd0, named, 3'd0, 1'b1, 4'd0, committed, 4'b0000} | clipped_status(),
+               "STATUS at the clear");
     expect_equal(64'(waiting_status()), 64'({12'd0, named, 3'd0, 1'b1, 12'd0}), "bench waiting flag at the clear");
 
     // Clear bypass under full-rate traffic
@@ -2105,14 +2141,16 @@
     join
     ctrl_shadow = ctrl_written;
     idle_cycles(12);
-    reg_expect(ADDR_STATUS, {12'd0, named, 3'd0, 1'b1, named, committed, 4'b1000}, "STATUS after the clear");
+    reg_expect(ADDR_STATUS, {12'd0, named, 3'd0, 1'b1, named, committed, 4'b1000} | clipped_status(),
+               "STATUS after the clear");
 
     // Frame start at the notice, then the named kernel
     for (int k = 0; k <= NOTICE + 40; k++)
       drive_west(1'b1, k == NOTICE, 1'b0, 4'(random32()), 10'(random32()), 10'(random32()),
                  k < NOTICE ? EXPECT_BYPASS : EXPECT_KERNEL, accepted);
     idle_cycles(12);
-    reg_expect(ADDR_STATUS, {24'd0, named, 4'b0100}, "STATUS after the reload named by the waiting flag");
+    reg_expect(ADDR_STATUS, {24'd0, named, 4'b0100} | clipped_status(),
+               "STATUS after the reload named by the waiting flag");
   endtask
 
   // Cancel a BIST read by a reset with the clocks stopped, then release the core reset in test mode and drive
@@ -2184,13 +2222,386 @@
     ctrl_shadow = 32'h1;
     bank_addr_shadow = 9'd0;
     reg_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset in test mode");
-    reg_expect(ADDR_STATUS, waiting_status(), "STATUS after a core reset in test mode and flags in bypass");
+    reg_expect(ADDR_STATUS, waiting_status() | clipped_status(),
+               "STATUS after a core reset in test mode and flags in bypass");
   endtask
 
   function automatic bit core_reset_count_changed();
     return core_reset_count != reset_count_mark;
   endfunction
 
+  // Output clipping flag
+
+  // Time of the latest rising clk edge and of the one before, and of the latest falling cfg_clk edge
+  real clk_rise_time = 0.0;
+  real clk_rise_before = 0.0;
+  real cfg_fall_time = 0.0;
+
+  always @(posedge clk) begin
+    clk_rise_before = clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  always @(negedge cfg_clk)
+    cfg_fall_time = $realtime;
+
+  // Number of the first clk edge after the cfg_clk edge at which the front end takes each request
+  longint take_edge = 0;
+
+  always @(posedge reg_req) begin
+    @(posedge cfg_clk);
+    @(posedge clk);
+    @(negedge clk);
+    take_edge = cycle;
+  end
+
+  // Symbols queued for the west pins, each with the cycle whose falling clk edge drives it:
+  // {kind[1:0], profile[3:0], switch, frame start, valid, q[9:0], i[9:0]}
+  longint west_cycle [$];
+  logic [28:0] west_word [$];
+
+  // Drive the queued symbols, and idle pins between them
+  initial begin
+    logic [28:0] word;
+    bit driving;
+    bit accepted;
+    driving = 1'b0;
+    forever begin
+      @(negedge clk);
+      if (west_cycle.size() > 0 && west_cycle[0] < cycle) begin
+        fail($sformatf("west symbol for cycle %0d queued too late", west_cycle[0]));
+        void'(west_cycle.pop_front());
+        void'(west_word.pop_front());
+      end else if (west_cycle.size() > 0 && west_cycle[0] == cycle) begin
+        void'(west_cycle.pop_front());
+        word = west_word.pop_front();
+        accepted = west_apply(word[20], word[21], word[22], word[26:23], word[9:0], word[19:10], int'(word[28:27]));
+        if (accepted != word[20])
+          fail($sformatf("symbol of cycle %0d not taken", cycle));
+        driving = 1'b1;
+      end else if (driving) begin
+        void'(west_apply(1'b0, 1'b0, 1'b0, 4'd0, 10'd0, 10'd0, EXPECT_FREE));
+        driving = 1'b0;
+      end
+    end
+  end
+
+  // Queue a symbol for a given cycle, or at 0 for the cycle after the last one queued
+  function automatic void west_push(longint at, bit valid, bit frame_start, logic [9:0] sample_i, logic [9:0] sample_q,
+                                    int kind, logic [4:0] junk = 5'd0);
+    if (at == 0)
+      at = west_cycle.size() > 0 ? west_cycle[west_cycle.size() - 1] + 1 : cycle + 1;
+    west_cycle.push_back(at);
+    west_word.push_back({2'(kind), junk[4:1], junk[0], frame_start, valid, sample_q, sample_i});
+  endfunction
+
+  // Wait until the queue is empty and the pipeline has drained
+  task automatic west_settle();
+    while (west_cycle.size() > 0)
+      @(negedge clk);
+    repeat (LATENCY + 2) @(negedge clk);
+  endtask
+
+  // Tap 0 at 2047 and tap 1 at 64, adaptation off: each output is rnd(rnd(x[n] * 8188, 8) + x[n-1], 3), saturated,
+  // on each axis alone
+  localparam logic [3:0] CLIP_PROFILE = 4'd9;
+  localparam longint CLIP_ABOVE = 4096;
+  localparam longint CLIP_BELOW = -4096;
+  localparam int CLIP_OFFSETS = 8;
+
+  function automatic longint clip_product(longint sample);
+    return round_half_up(4 * sample * 2047, 8);
+  endfunction
+
+  function automatic longint clip_output(longint previous, longint sample);
+    return saturate(round_half_up(clip_product(sample) + previous, 3), 12);
+  endfunction
+
+  // Lead and shot samples of one axis whose shot output is the target, or beyond a rail for CLIP_ABOVE and CLIP_BELOW.
+  // Every lead lies within -200 and +200, so its own output stays within -1024 and +1024 after any sample.
+  function automatic void shot_pair(longint target, output logic [9:0] lead, output logic [9:0] shot);
+    longint best;
+    if (target >= CLIP_ABOVE) begin
+      lead = 10'(200);
+      shot = 10'(511);
+    end else if (target <= CLIP_BELOW) begin
+      lead = 10'(-200);
+      shot = 10'(-512);
+    end else begin
+      best = 0;
+      for (longint x = -512; x < 512; x++)
+        if ((8 * target - clip_product(x)) ** 2 < (8 * target - clip_product(best)) ** 2)
+          best = x;
+      shot = 10'(best);
+      lead = 10'(8 * target - clip_product(best));
+    end
+    if (clip_output(signed_field(64'(lead), 10), signed_field(64'(shot), 10)) != saturate(target, 12))
+      fail($sformatf("shot %0d after lead %0d misses the target %0d", signed_field(64'(shot), 10),
+                     signed_field(64'(lead), 10), target));
+  endfunction
+
+  // Queue a lead and a shot, from the given cycle or after the last symbol queued
+  function automatic void push_shot(longint at, longint target_i, longint target_q, int kind);
+    logic [9:0] lead_i;
+    logic [9:0] lead_q;
+    logic [9:0] shot_i;
+    logic [9:0] shot_q;
+    shot_pair(target_i, lead_i, shot_i);
+    shot_pair(target_q, lead_q, shot_q);
+    west_push(at, 1'b1, 1'b0, lead_i, lead_q, kind);
+    west_push(at == 0 ? 0 : at + 1, 1'b1, 1'b0, shot_i, shot_q, kind);
+  endfunction
+
+  // STATUS, and the record of output_clipped that the other tests expect, after the pipeline has drained
+  task automatic expect_clipped(logic [31:0] others, bit clipped, string what);
+    west_settle();
+    reg_expect(ADDR_STATUS, others | (clipped ? STATUS_CLIPPED : 32'd0),
+               $sformatf("STATUS (output_clipped %0d) after %s", clipped, what));
+    expect_equal(64'(clipped_seen), 64'(clipped), $sformatf("bench record of output_clipped after %s", what));
+  endtask
+
+  // Shots from a list of targets, with STATUS after each, and with a clear by a write of 1 after each that sets the bit
+  task automatic clip_shots(longint targets_i [$], longint targets_q [$], bit clipped, logic [31:0] others, int kind);
+    foreach (targets_i[k]) begin
+      push_shot(0, targets_i[k], targets_q[k], kind);
+      expect_clipped(others, clipped, $sformatf("a shot to out_i %0d and out_q %0d", targets_i[k], targets_q[k]));
+      if (clipped) begin
+        reg_write_word(ADDR_STATUS, ~STATUS_CLIPPED);
+        expect_clipped(others, 1'b1, "a STATUS write with bit 13 at 0");
+        reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
+        expect_clipped(others, 1'b0, "a STATUS write of 1 to bit 13");
+      end
+    end
+  endtask
+
+  // Clear bypass with adaptation off and take the forced reload at the frame start on symbol 16. The 16 symbols
+  // before it are bypassed, and with rails set their equalized samples would lie beyond the rails.
+  task automatic clip_reload(logic [3:0] committed, bit rails);
+    west_settle();
+    ctrl_shadow = {24'd0, CLIP_PROFILE, 4'd0};
+    reg_write_word(ADDR_CTRL, ctrl_shadow);
+    for (int k = 0; k < NOTICE / 2; k++)
+      push_shot(0, rails ? (k % 2 == 0 ? CLIP_ABOVE : CLIP_BELOW) : 0,
+                rails ? (k % 4 < 2 ? CLIP_BELOW : CLIP_ABOVE) : 0, EXPECT_BYPASS);
+    expect_clipped({20'd0, CLIP_PROFILE, committed, 4'b1000}, 1'b0, "the bypassed symbols of a forced reload");
+    west_push(0, 1'b1, 1'b1, 10'd0, 10'd0, EXPECT_KERNEL);
+    push_shot(0, 0, 0, EXPECT_KERNEL);
+    expect_clipped({24'd0, CLIP_PROFILE, 4'b0100}, 1'b0, "the forced reload of the clipping kernel");
+  endtask
+
+  // Choose a cfg_clk falling edge, after which clk edge number earliest can still be reached, whose next rising edge
+  // (where the front end takes a request) lies at least 1 ns from every rising clk edge. Returns the edge's time and
+  // the number of the first clk edge after the take. Called at a falling clk edge.
+  task automatic plan_request(longint earliest, output real launch_time, output longint first_edge);
+    real period;
+    real take_time;
+    real margin;
+    longint rises;
+    int skip;
+    period = clk_rise_time - clk_rise_before;
+    skip = random_below(4);
+    for (int m = 1; m < 40; m++) begin
+      take_time = cfg_fall_time + real'(m) * cfg_period_ns + cfg_period_ns / 2.0;
+      rises = longint'($floor((take_time - clk_rise_time) / period)) + 1;
+      margin = clk_rise_time + real'(rises) * period - take_time;
+      if (cycle + rises >= earliest && margin >= 1.0 && period - margin >= 1.0) begin
+        if (skip == 0) begin
+          launch_time = take_time - cfg_period_ns / 2.0;
+          first_edge = cycle + rises;
+          return;
+        end
+        skip--;
+      end
+    end
+    finish_run("no cfg_clk edge found to launch a request from");
+  endtask
+
+  // A STATUS read, or a write of 1 to output_clipped, with a clipped output offset clk edges after the first clk
+  // edge that follows the front end's take. Returns output_clipped as the read or a read after the write shows it.
+  task automatic clip_trial(bit write, int offset, logic [31:0] others, output bit clipped);
+    real launch_time;
+    longint first_edge;
+    logic [31:0] read_data;
+    int status;
+
+    // Plan the request, then the clipped output at its edge
+    west_settle();
+    plan_request(cycle + 13 - offset, launch_time, first_edge);
+    push_shot(first_edge + offset - LATENCY - 1, offset % 2 == 0 ? 2047 : 0, offset % 2 == 0 ? 0 : -2048,
+              EXPECT_KERNEL);
+    if (launch_time - cfg_period_ns / 2.0 > $realtime)
+      #(launch_time - cfg_period_ns / 2.0 - $realtime);
+    reg_transfer(write, ADDR_STATUS, write ? STATUS_CLIPPED : 32'd0, read_data, status);
+    if (status != TRANSFER_COMPLETED)
+      fail($sformatf("STATUS %s of the same-edge sweep did not complete", access_text(write)));
+
+    // The request must have left on the planned edge
+    if (request_time < launch_time || request_time > launch_time + cfg_period_ns / 4.0)
+      fail($sformatf("request of the same-edge sweep raised at %0.3f ns, planned after %0.3f ns", request_time,
+                     launch_time));
+    expect_equal(64'(take_edge), 64'(first_edge), "first clk edge after the take of a same-edge sweep request");
+    if (write)
+      reg_read_word(ADDR_STATUS, read_data);
+    expect_equal(64'(read_data & ~STATUS_CLIPPED), 64'(others),
+                 $sformatf("STATUS besides output_clipped after a %s", access_text(write)));
+    clipped = read_data[13];
+  endtask
+
+  // Sweep the clipped output over the edges around a STATUS access. The read shows every clipped output before the
+  // edge at which the access is performed, so its first miss gives that edge. The write must clear the clipped
+  // outputs before that edge and keep the one on it.
+  task automatic same_edge_sweep(int offsets, logic [31:0] others, output int step);
+    bit seen [CLIP_OFFSETS];
+    bit kept [CLIP_OFFSETS];
+    string place;
+    for (int offset = 0; offset < offsets; offset++) begin
+      clip_trial(1'b0, offset, others, seen[offset]);
+      expect_clipped(others, 1'b1, $sformatf("the read with a clipped output at offset %0d", offset));
+      clip_trial(1'b1, offset, others, kept[offset]);
+      reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
+      expect_clipped(others, 1'b0, "a clear after a same-edge trial");
+    end
+
+    // Edge of the access from the reads
+    step = 0;
+    while (step < offsets && seen[step])
+      step++;
+    if (step == 0 || step == offsets)
+      fail($sformatf("STATUS reads saw clipped outputs at %0d of %0d offsets, so the sweep missed the access edge",
+                     step, offsets));
+    for (int offset = step; offset < offsets; offset++)
+      if (seen[offset])
+        fail($sformatf("STATUS read saw the clipped output at offset %0d but not at offset %0d", offset, step));
+
+    // The write against the same edges
+    for (int offset = 0; offset < offsets; offset++) begin
+      if (offset == step)
+        place = "on the edge of the write, where the set must win";
+      else if (offset == step - 1)
+        place = "one edge before the write, which the write must clear";
+      else
+        place = $sformatf("%0d edges from the edge of the write", offset - step);
+      expect_equal(64'(kept[offset]), 64'(offset >= step),
+                   $sformatf("output_clipped after a write of 1 with the clipped output %s", place));
+    end
+    $display("veq_tb: a STATUS access is performed %0d clk edges after the first clk edge that follows its take", step);
+  endtask
+
+  task automatic test_clipflag();
+    logic [31:0] row0 [8];
+    logic [31:0] row1 [4];
+    logic [31:0] equalizing;
+    longint targets_i [$];
+    longint targets_q [$];
+    longint near;
+    int steps [$];
+    int step;
+    logic [63:0] bits;
+    watchdog_cycles = cycle + 100_000;
+
+    // Identity and reset value
+    $display("veq_tb: phase identity and reset value");
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
+
+    // Clipping kernel, loaded by a forced reload
+    $display("veq_tb: phase clipping kernel");
+    row0 = '{32'd32752, 32'd1024, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
+    row1 = '{{13'd0, 3'd4, 16'h1000}, 32'd0, 32'd0, 32'd0};
+    for (int j = 0; j < 8; j++)
+      bank_write({CLIP_PROFILE, 2'd0, 3'(j)}, row0[j]);
+    for (int j = 0; j < 4; j++)
+      bank_write({CLIP_PROFILE, 2'd1, 3'(j)}, row1[j]);
+    load_bench_kernel(CLIP_PROFILE, row0, row1);
+    clip_reload(4'd0, 1'b0);
+    equalizing = {24'd0, CLIP_PROFILE, 4'b0100};
+
+    // One step short of each rail, and every value that differs from a rail in one bit
+    $display("veq_tb: phase outputs next to the rails");
+    for (int k = 0; k <= 10; k++) begin
+      near = longint'(1) <<< k;
+      targets_i.push_back(2047 - near);
+      targets_q.push_back(-2048 + near);
+      targets_i.push_back(-2048 + near);
+      targets_q.push_back(2047 - near);
+    end
+    clip_shots(targets_i, targets_q, 1'b0, equalizing, EXPECT_KERNEL);
+
+    // Each rail on each axis and on both, reached exactly and by saturation
+    $display("veq_tb: phase outputs on the rails");
+    targets_i = '{2047, CLIP_ABOVE, -2048, CLIP_BELOW, 0, 0, 0, 0, 2047, -2048, CLIP_ABOVE, -2048};
+    targets_q = '{0, 0, 0, 0, 2047, CLIP_ABOVE, -2048, CLIP_BELOW, 2047, -2048, CLIP_BELOW, 2047};
+    clip_shots(targets_i, targets_q, 1'b1, equalizing, EXPECT_KERNEL);
+
+    // Empty cycles after a clipped symbol, with full-scale samples on the west pins, during and after a clear
+    $display("veq_tb: phase empty cycles after a clipped output");
+    push_shot(0, CLIP_ABOVE, CLIP_BELOW, EXPECT_KERNEL);
+    expect_clipped(equalizing, 1'b1, "a shot beyond both rails");
+    repeat (1000) begin
+      bits = random64();
+      west_push(0, 1'b0, bits[0], bits[6] ? 10'h1FF : 10'h200, bits[7] ? 10'h1FF : 10'h200, EXPECT_FREE, bits[12:8]);
+    end
+    reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
+    repeat (3)
+      reg_expect(ADDR_STATUS, equalizing, "STATUS after a clear with only empty cycles since the clipped output");
+    if (west_cycle.size() == 0)
+      fail("the empty cycles ended before the STATUS reads");
+    west_cycle.delete();
+    west_word.delete();
+
+    // Bypass keeps the bit and never sets it, also while the kernel would clip
+    $display("veq_tb: phase bypass");
+    push_shot(0, 2047, 2047, EXPECT_KERNEL);
+    expect_clipped(equalizing, 1'b1, "a shot to both high rails");
+    ctrl_shadow = {24'd0, CLIP_PROFILE, 4'b0001};
+    reg_write_word(ADDR_CTRL, ctrl_shadow);
+    targets_i = '{CLIP_ABOVE, CLIP_BELOW, 2047, -2048};
+    targets_q = '{CLIP_BELOW, CLIP_ABOVE, -2048, 2047};
+    foreach (targets_i[k])
+      push_shot(0, targets_i[k], targets_q[k], EXPECT_BYPASS);
+    expect_clipped({24'd0, CLIP_PROFILE, 4'd0}, 1'b1, "bypassed symbols");
+    reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
+    expect_clipped({24'd0, CLIP_PROFILE, 4'd0}, 1'b0, "a clear in bypass");
+    clip_shots(targets_i, targets_q, 1'b0, {24'd0, CLIP_PROFILE, 4'd0}, EXPECT_BYPASS);
+    clip_reload(CLIP_PROFILE, 1'b1);
+
+    // A config reset keeps the bit, a core reset clears it
+    $display("veq_tb: phase resets");
+    push_shot(0, CLIP_BELOW, 0, EXPECT_KERNEL);
+    expect_clipped(equalizing, 1'b1, "a shot beyond the low rail of out_i");
+    pulse_reset(RESET_CONFIG);
+    expect_clipped(equalizing, 1'b1, "a config reset");
+    reg_expect(ADDR_CTRL, ctrl_shadow, "CTRL after a config reset");
+    pulse_reset(RESET_CORE);
+    wait_core_ready();
+    ctrl_shadow = 32'h1;
+    bank_addr_shadow = 9'd0;
+    bank_error_shadow = 1'b0;
+    expect_clipped(32'd0, 1'b0, "a core reset");
+    reg_expect(ADDR_ID, ID_VALUE, "ID after a core reset");
+    clip_reload(4'd0, 1'b1);
+
+    // A clipped output on the edge of a write of 1, twice from random request phases
+    steps = '{0, 0};
+    foreach (steps[round]) begin
+      $display("veq_tb: phase clipped output and clear on one edge, round %0d", round);
+      same_edge_sweep(CLIP_OFFSETS, equalizing, step);
+      steps[round] = step;
+    end
+    expect_equal(64'(steps[1]), 64'(steps[0]), "edge of a STATUS access in the second round of the sweep");
+  endtask
+
+  // Run the clipping test in a process of its own. Verilator builds each process as one C++ function with every task
+  // call inlined, and the C++ compile time grows much faster than that function's length.
+  bit clipflag_start = 1'b0;
+  bit clipflag_done = 1'b0;
+
+  initial begin
+    wait (clipflag_start);
+    test_clipflag();
+    clipflag_done = 1'b1;
+  end
+
   // Run
 
   function automatic int unsigned name_hash(string name);
@@ -2204,6 +2615,10 @@
   initial begin
     real period;
     real phase;
+    string remaining;
+    string name;
+    int split;
+    int started;
 
     // Plusargs
     if (!$value$plusargs("test=%s", test_name))
@@ -2268,12 +2683,32 @@
     repeat (4) @(negedge cfg_clk);
     monitor_armed = 1'b1;
 
-    case (test_name)
-      "regreset": test_regreset();
-      "bistport": test_bistport();
-      "corereset": test_corereset();
-      default: run_model_case(test_name);
-    endcase
+    // Tests joined by '+' run in turn, each after the first from a reset of both domains
+    remaining = test_name;
+    started = 0;
+    while (remaining.len() > 0) begin
+      split = 0;
+      while (split < remaining.len() && remaining[split] != "+")
+        split++;
+      name = remaining.substr(0, split - 1);
+      remaining = split < remaining.len() ? remaining.substr(split + 1, remaining.len() - 1) : "";
+      if (started > 0) begin
+        $display("veq_tb: reset of both domains before test %s", name);
+        idle_cycles(2 * LATENCY);
+        reset_block();
+      end
+      case (name)
+        "regreset": test_regreset();
+        "bistport": test_bistport();
+        "corereset": test_corereset();
+        "clipflag": begin
+          clipflag_start = 1'b1;
+          wait (clipflag_done);
+        end
+        default: run_model_case(name);
+      endcase
+      started++;
+    end
 
     idle_cycles(2 * LATENCY);
     expect_equal(64'(expected_cycle.size()), 64'd0, "symbols left in flight at the end");
