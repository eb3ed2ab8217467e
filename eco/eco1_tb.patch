--- a/tb/tumaco_lin_tb.sv
+++ b/tb/tumaco_lin_tb.sv
@@ -2766,11 +2766,11 @@
   endtask
 
   // A write of 1 to PROFILE_DONE served in the ck_d4 cycle in which the bit
-  // sets. PROFILE_BUSY clears in that cycle, so the first DELAY_LOAD that is
-  // accepted when written a fixed time after a PROFILE_LOAD is served there,
-  // and a STATUS write issued at the same time meets the set. One issued a
-  // cycle later clears the bit. A broken copy in which the clear wins fails
-  // here, which shows that the two meet.
+  // sets. The load stops refusing commands in that cycle, so the first
+  // DELAY_LOAD that is accepted when written a fixed time after a PROFILE_LOAD
+  // is served there, and a STATUS write issued at the same time meets the set.
+  // One issued a cycle later clears the bit. A broken copy in which the clear
+  // wins fails here, which shows that the two meet.
   task automatic status_write_meets_done();
     logic [31:0] status;
     logic [31:0] data;
@@ -2820,14 +2820,14 @@
     progress($sformatf("STATUS write against PROFILE_DONE: the set wins in its own cycle (%0d hclk after PROFILE_LOAD)",
                        offset));
 
-    // a STATUS read served in that cycle sees PROFILE_BUSY clear and PROFILE_DONE not yet set
+    // a STATUS read served in that cycle still sees PROFILE_BUSY, and PROFILE_DONE not yet set
     wait_hclk_phase();
     issue = hclk_count;
     command(CMD_PROFILE_LOAD);
     while (hclk_count < issue + offset)
       @(posedge hclk);
     reg_read(REG_STATUS, status);
-    if (status[ST_PROFILE_BUSY] || status[ST_PROFILE_DONE] != wrong("status_read"))
+    if (!status[ST_PROFILE_BUSY] || status[ST_PROFILE_DONE] != wrong("status_read"))
       bench_error($sformatf("STATUS read in the cycle of the PROFILE_DONE set: PROFILE_BUSY %0d PROFILE_DONE %0d",
                             status[ST_PROFILE_BUSY], status[ST_PROFILE_DONE]));
     wait_status(ST_PROFILE_DONE, 10.0, status);
@@ -3164,11 +3164,296 @@
     progress("training: commands and its SRAMs refused in the window and the step; ABORT in the step and in the window; hresetn in a training; rst_n in a step");
   endtask
 
+  // SATS counters past 8,192, so that bit 13 reads 1. On a full-scale
+  // constant input every valid cycle saturates in every lane, and with
+  // adc_valid low none does, so each count equals the saturated outputs of
+  // the port trace.
+  task automatic counters_past_8192();
+    localparam int CYCLES = 8400;
+    longint from_edge;
+    longint to_edge;
+    int apply_m;
+    int load_m;
+    int skips [4];
+    int holds [4];
+    int sats [4];
+    int want;
+
+    // clear the counters with no valid input
+    apply_profile(0, apply_m, load_m);
+    valid_on = 1'b0;
+    stream_constant({4{12'h7ff}}, edge_count + 4);
+    wait_edges(48);
+    command(CMD_COUNTER_CLEAR);
+    wait_edges(16);
+
+    // saturate every lane
+    from_edge = edge_count;
+    valid_on = 1'b1;
+    wait_edges(CYCLES);
+    valid_on = 1'b0;
+    wait_edges(48);
+    to_edge = edge_count;
+    if (to_edge >= TRACE_SIZE)
+      bench_error($sformatf("SATS past 8,192: edge %0d lies beyond the port trace", to_edge));
+    read_counters(skips, holds, sats);
+    for (int l = 0; l < 4; l++) begin
+      want = saturated_frames(l, from_edge, to_edge + 1);
+      if (sats[l] != want + wrong("long_count") || want < 8192)
+        bench_error($sformatf("SATS_%0d reads %0d after %0d saturated outputs, expected as many and at least 8192",
+                              l, sats[l], want));
+      if (skips[l] != 0 || holds[l] != 0)
+        bench_error($sformatf("lane %0d counted %0d skips and %0d holds at drift 0", l, skips[l], holds[l]));
+    end
+    valid_on = 1'b1;
+    progress($sformatf("SATS after %0d cycles of saturation: %0d %0d %0d %0d", CYCLES, sats[0], sats[1], sats[2],
+                       sats[3]));
+  endtask
+
+  // Cancel the reads still to come once one shows the done bit. The port has
+  // taken the next address by then, so two more reads follow it.
+  task automatic cancel_after_done(AhbBeat beats[$], int done_bit);
+    int next = 0;
+    while (next < beats.size()) begin
+      @(posedge hclk);
+      while (next < beats.size() && (beats[next].done || beats[next].cancelled)) begin
+        if (beats[next].done && beats[next].resp == OKAY && beats[next].rdata[done_bit]) begin
+          for (int k = next + 1; k < beats.size(); k++)
+            beats[k].cancelled = 1'b1;
+          return;
+        end
+        next++;
+      end
+    end
+  endtask
+
+  // Write CMD at an hclk edge a given time after a capture edge and read
+  // STATUS on every transfer behind it until the done bit shows. Once the busy
+  // bit has been seen, every read must show the busy bit or the done bit.
+  task automatic poll_command(string what, int command_bit, int busy_bit, int done_bit, real phase,
+                              int max_reads, output int reads, output logic [31:0] last_status);
+    AhbBeat beat;
+    AhbBeat beats[$];
+    logic [31:0] status;
+    bit busy_seen;
+    bit done_seen;
+
+    // clear the done bits
+    reg_write(REG_STATUS, 32'hffff_ffff);
+
+    // send the CMD write and the reads in one burst
+    beat = new(REG_CMD, 1'b1, HSIZE_WORD);
+    beat.wdata = 32'(1) << command_bit;
+    beats.push_back(beat);
+    for (int r = 0; r < max_reads; r++) begin
+      beat = new(REG_STATUS, 1'b0, HSIZE_WORD);
+      beats.push_back(beat);
+    end
+    wait_hclk_phase(phase);
+    fork
+      master.run(beats);
+      cancel_after_done(beats, done_bit);
+    join
+    if (beats[0].resp != OKAY)
+      bench_error($sformatf("%s: the CMD write got ERROR", what));
+
+    // judge the reads up to the done bit
+    reads = 0;
+    busy_seen = 1'b0;
+    done_seen = 1'b0;
+    for (int r = 1; r < beats.size(); r++) begin
+      if (done_seen || !beats[r].done)
+        continue;
+      reads++;
+      status = beats[r].rdata;
+      last_status = status;
+      if (beats[r].resp != OKAY) begin
+        bench_error($sformatf("%s: STATUS read %0d got ERROR", what, reads));
+      end else if (status[done_bit]) begin
+        done_seen = 1'b1;
+        if (busy_bit >= 0 && status[busy_bit])
+          bench_error($sformatf("%s: STATUS read %0d shows 0x%08h, busy and done together", what, reads, status));
+      end else if (busy_bit >= 0 && status[busy_bit] != wrong("busy_until_done")) begin
+        busy_seen = 1'b1;
+      end else if (busy_seen) begin
+        bench_error($sformatf("%s: STATUS read %0d shows 0x%08h, neither busy nor done", what, reads, status));
+      end
+    end
+    if (!done_seen)
+      bench_error($sformatf("%s: no done bit in %0d STATUS reads (STATUS 0x%08h)", what, reads, last_status));
+    if (busy_bit >= 0 && !busy_seen)
+      bench_error($sformatf("%s: the busy bit was never seen, so the poll checked nothing", what));
+  endtask
+
+  // The busy bit of CAPTURE, TRAIN and PROFILE_LOAD reads 1 up to the read
+  // that shows its done bit. Without that a read can land in the one ck_d4
+  // period between the two and see neither. Reads come about ten periods
+  // apart, so each command is polled many times with its end moved against
+  // the reads. PROFILE_LOAD runs for a fixed time, and its CMD write is
+  // placed at 16 phases across a ck_d4 period.
+  task automatic status_polls();
+    localparam int PHASES = 16;
+    localparam int STEPS = 24;
+    localparam longint SLOW_DRIFT = 64'sd1048576;
+    localparam int SKIP_FRAMES = 256;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] load_value;
+    int reads;
+    int total;
+    int apply_m;
+    int load_m;
+    int window_frames [STEPS];
+
+    // poll PROFILE_LOAD at every phase
+    reg_write(REG_PROFILE, 0);
+    total = 0;
+    for (int k = 0; k < PHASES; k++) begin
+      poll_command($sformatf("PROFILE_LOAD at phase %0d", k), CMD_PROFILE_LOAD, ST_PROFILE_BUSY, ST_PROFILE_DONE,
+                   3.75 * k / PHASES, 8, reads, status);
+      total += reads;
+    end
+    progress($sformatf("STATUS polls of PROFILE_LOAD: %0d phases, %0d reads", PHASES, total));
+
+    // DELAY_LOAD has no busy bit to check, so the poll only waits for DELAY_DONE
+    set_delay(ONE, 0);
+    total = 0;
+    for (int k = 0; k < 4; k++) begin
+      poll_command($sformatf("DELAY_LOAD at phase %0d", k), CMD_DELAY_LOAD, -1, ST_DELAY_DONE, 0.9 * k, 8,
+                   reads, status);
+      total += reads;
+    end
+    progress($sformatf("STATUS polls of DELAY_LOAD: 4 phases, %0d reads", total));
+
+    // CAPTURE and TRAIN wait for a window past a skip. Each step loads a delay
+    // that puts the skip 4 frames later, which moves the window start and the
+    // end of the command by one ck_d4 period against the same reads.
+    for (int c = 0; c < 2; c++) begin
+      string name;
+      name = (c == 0) ? "CAPTURE" : "TRAIN";
+      total = 0;
+
+      // Train on a profile and stimulus that converge, so that each TRAIN
+      // ends with CORRECTED.
+      if (c == 1) begin
+        apply_profile(3, apply_m, load_m);
+        stream_periodic("train_pairs_in.hex", aligned_edge(edge_count + 8));
+      end
+
+      for (int step = 0; step < STEPS; step++) begin
+        // load the delay, then poll the command
+        set_delay(4 * ONE - 4 * SLOW_DRIFT * (SKIP_FRAMES + 4 * step), SLOW_DRIFT);
+        wait_hclk_phase();
+        command(CMD_DELAY_LOAD);
+        reg_read(REG_LOAD_M, load_value);
+        if (c == 0) begin
+          poll_command($sformatf("CAPTURE at step %0d", step), CMD_CAPTURE, ST_CAPTURE_BUSY, ST_CAPTURE_DONE, 1.0, 60,
+                       reads, status);
+          reg_read(REG_CAPTURE_M0, value);
+        end else begin
+          poll_command($sformatf("TRAIN at step %0d", step), CMD_TRAIN, ST_TRAIN_BUSY, ST_TRAIN_DONE, 1.0, 100,
+                       reads, status);
+          if (!status[ST_CORRECTED] || status[ST_SINGULAR] || status[ST_DRIFT_REFUSED])
+            bench_error($sformatf("TRAIN at step %0d: STATUS 0x%08h at TRAIN_DONE, expected CORRECTED", step, status));
+          reg_read(REG_TRAIN_M0, value);
+        end
+        window_frames[step] = int'(value[15:0] - load_value[15:0]);
+        total += reads;
+      end
+      progress($sformatf("STATUS polls of %s: %0d steps, %0d reads, windows from %0d to %0d frames after the delay load",
+                         name, STEPS, total, window_frames[0], window_frames[STEPS - 1]));
+    end
+    load_delay(ONE, 0, load_m);
+    reg_write(REG_STATUS, 32'hffff_ffff);
+  endtask
+
+  // One absolute load at a falling drift whose first hold comes a given
+  // number of frames after the load frame, and a HOLDS read issued a fixed
+  // time after the CMD write. Return whether that read counts the hold.
+  task automatic hold_trial(int lane_index, int frames, output int seen);
+    localparam longint DRIFT_DOWN = -64'sd2097152;
+    localparam int READ_AFTER = 16;
+    logic [15:0] address;
+    longint issue;
+    int count_before;
+    int count_read;
+    int count_after;
+
+    // place the first hold at the given frame
+    address = REG_HOLDS + 16'(lane_index) * LANE_REG_STEP;
+    set_delay(-4 * DRIFT_DOWN * (frames - 1) - 2 * DRIFT_DOWN, DRIFT_DOWN);
+    read_register(address, count_before);
+    wait_hclk_phase();
+    issue = hclk_count;
+    command(CMD_DELAY_LOAD);
+    while (hclk_count < issue + READ_AFTER)
+      @(posedge hclk);
+    read_register(address, count_read);
+
+    // check for exactly one hold
+    wait_hclk(24);
+    read_register(address, count_after);
+    seen = count_read - count_before;
+    if (count_after != count_before + 1)
+      bench_error($sformatf("hold %0d frames after a load: HOLDS_%0d went from %0d to %0d", frames, lane_index,
+                            count_before, count_after));
+  endtask
+
+  // Every lane holds in the same cycles, so HOLDS reads served at the same
+  // capture edge agree in every lane. The counters hand their copies to ck_d4
+  // at the edge before each capture edge, and a copy taken at another edge
+  // moves the last hold that a read counts by one frame. The first hold
+  // frame that a read at a fixed time misses is found in lane 0, and every
+  // lane must count a hold one frame earlier and miss one at that frame.
+  task automatic hold_meets_read();
+    int low;
+    int high;
+    int middle;
+    int seen;
+    int seen_early;
+    int seen_late;
+    int load_m;
+
+    // bracket the first missed hold frame in lane 0
+    low = 4;
+    high = 76;
+    hold_trial(0, low, seen_early);
+    hold_trial(0, high, seen_late);
+    if (seen_early != 1 || seen_late != 0) begin
+      bench_error($sformatf("HOLDS_0 read after holds %0d and %0d frames after a load: %0d and %0d holds seen, expected 1 and 0",
+                            low, high, seen_early, seen_late));
+      load_delay(ONE, 0, load_m);
+      return;
+    end
+
+    // halve the bracket down to one frame
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      hold_trial(0, middle, seen);
+      if (seen != 0)
+        low = middle;
+      else
+        high = middle;
+    end
+
+    // check both frames in every lane
+    for (int l = 0; l < 4; l++) begin
+      hold_trial(l, low, seen_early);
+      hold_trial(l, high, seen_late);
+      if (seen_early != 1 || seen_late != wrong("hold_read"))
+        bench_error($sformatf("HOLDS_%0d read at a fixed time after the load: holds %0d and %0d frames after it seen %0d and %0d times, lane 0 saw 1 and 0",
+                              l, low, high, seen_early, seen_late));
+    end
+    load_delay(ONE, 0, load_m);
+    progress($sformatf("HOLDS read at a fixed time after a load: lane 0 first misses a hold %0d frames after it, every lane checked at %0d and %0d",
+                       high, low, high));
+  endtask
+
   task automatic test_ordering();
     int apply_m;
     int load_m;
 
-    watchdog_us = 300.0;
+    watchdog_us = 400.0;
     keep_going = 1'b1;
     saturating_profile(0, '0);
     saturating_profile(5, delay_word(ONE, 1000));
@@ -3196,6 +3481,9 @@
     cmd_meets_hresetn();
     resets_meet_commands();
     training_meets();
+    counters_past_8192();
+    status_polls();
+    hold_meets_read();
   endtask
 
   // test selection
