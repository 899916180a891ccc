# ==============================================================================
# bench.patch         Revision A1 testbench runs and model
# ==============================================================================

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,8 +64,9 @@
       "+test=black",
       "+test=banks",
       "+test=status",
-      "+test=golden",
-      "+test=update,tags,commit,breaks"
+      "+test=golden +golden=tests/cases/golden",
+      "+test=update,tags,commit,breaks",
+      "+test=clamp,flag"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/cdfe_tb.sv b/tb/cdfe_tb.sv
--- a/tb/cdfe_tb.sv
+++ b/tb/cdfe_tb.sv
@@ -499,6 +499,8 @@
       capture_row.signal_sample[8*capture_row.beats + i] = int'(adc_signal_sample[12*i +: 12]);
     end
     capture_row.beats++;
+    if (capture_row.beats == OB_BEATS)
+      model.ob_complete(capture_ctx, capture_row);
     if (capture_row.beats == BEATS) begin
       model.complete_row(capture_ctx, capture_row, -1);
       capture_active = 0;
@@ -666,6 +668,10 @@
         model.long_missing = 0;
       if (data[STATUS_ROW_ERROR])
         model.row_error = 0;
+      if (data[STATUS_RN_SATURATED]) begin
+        model.saturated       = 0;
+        model.saturated_known = 1;
+      end
     end else if (is_coef(addr)) begin
       index = (addr - ADDR_COEF) / 4;
       if (((coef.word[index] ^ data) & 32'h0FFFBFFF) != 0 && last_row_drive + BEATS + 2 >= apb_start_cycle
@@ -798,6 +804,8 @@
   endtask
 
   task automatic status_expect(bit [31:0] mask = 32'h37);
+    if (!model.saturated_known)
+      mask[STATUS_RN_SATURATED] = 0;
     reg_expect(ADDR_PIX_STATUS, model.status_word(), mask);
   endtask
 
@@ -2016,7 +2024,7 @@
     status_expect();
     reg_write(ADDR_PIX_STATUS, 32'h3);
 
-    note("reserved A1 bit reads 0");
+    note("RN_SATURATED stays clear without a clamped row");
     reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
     status_expect(32'hFFFFFFFF);
 
@@ -2372,11 +2380,319 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // clamp: bright-edge rows around the +-256 code limit of the row noise
+  // --------------------------------------------------------------------------
+
+  // Applied reference of an exposure, which the OB levels of the edge rows
+  // are set against
+  function automatic int applied_reference(bit short_row);
+    bit [31:0] word = model.black_word(short_row, cycle);
+    return int'($signed(word[31:16]));
+  endfunction
+
+  function automatic row_plan_t edge_row(row_plan_t p, int estimate);
+    p.ob_set   = 1;
+    p.ob_level = applied_reference(p.short_row) + estimate;
+    return p;
+  endfunction
+
+  // Each row of one frame takes the next estimate of the list. Between rows
+  // the estimate and the flag are read, and the flag is cleared after two
+  // rows of every three, so that it must also hold over the third.
+  task automatic clamp_frame(int estimates [$], ref int next, ref bit saturation);
+    int        estimate [$];
+    bit [31:0] data;
+
+    planner.frames(1, 1, 3, 0, 100);
+    foreach (planner.rows[i]) begin
+      estimate.push_back(estimates[(next + i) % estimates.size()]);
+      planner.rows[i]      = edge_row(planner.rows[i], estimate[i]);
+      planner.rows[i].gap += 400;
+    end
+    send_plan();
+
+    foreach (estimate[k]) begin
+      wait_row_start(k);
+      wait_cycles(BEATS + 8);
+      saturation |= beyond_limit(estimate[k]);
+      check(model.row_noise_known && model.row_noise == estimate[k],
+            $sformatf("row %0d: the model's estimate %0d is not the planned %0d", k, model.row_noise, estimate[k]));
+      reg_expect(ADDR_ROW_NOISE, {16'b0, 16'(estimate[k])});
+      reg_read(ADDR_PIX_STATUS, data);
+      check(data[STATUS_RN_SATURATED] == saturation,
+            $sformatf("RN_SATURATED reads %0d after a row estimated at %0d", data[STATUS_RN_SATURATED], estimate[k]));
+      status_expect();
+      if ((next + k) % 3 != 2) begin
+        reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
+        saturation = 0;
+        status_expect();
+      end
+      if (k + 1 < estimate.size())
+        check(beats_popped < sent_start[k + 1], $sformatf("the reads after row %0d ran into the next row", k));
+    end
+    next += estimate.size();
+    wait_drained();
+    estimator_expect();
+  endtask
+
+  task automatic test_clamp();
+    int        estimates [$] = '{257, 255, -257, 256, -256, -255, 3000, -3000, 1000, -1000, 0, 2047, -2048};
+    int        next          = 0;
+    bit        saturation    = 0;
+    bit [31:0] data;
+
+    samples.defaults();
+    samples.pedestal = 200;
+
+    note("ROWNOISE_EN set: lanes subtract the clamped estimate");
+    configure(make_settings(5'h0C, 16, 0, 10, 300, 4095, 2, 4, 3));
+    for (int f = 0; f < 3; f++)
+      clamp_frame(estimates, next, saturation);
+
+    note("ROWNOISE_EN clear: lanes subtract nothing, the flag is still set");
+    configure(make_settings(5'h04, 16, 0, 10, 300, 4095, 2, 4, 3));
+    for (int f = 0; f < 2; f++)
+      clamp_frame(estimates, next, saturation);
+
+    note("a clip window below the limit keeps every estimate inside it");
+    reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
+    configure(make_settings(5'h0C, 16, 0, 10, 300, 200, 2, 4, 3));
+    planner.frames(1, 1, 3, 0, 100);
+    foreach (planner.rows[i])
+      planner.rows[i] = edge_row(planner.rows[i], (i % 2) ? 3000 : -3000);
+    send_plan();
+    wait_drained();
+    reg_read(ADDR_PIX_STATUS, data);
+    check(!data[STATUS_RN_SATURATED], "RN_SATURATED set with every OB column clipped at 200");
+    status_expect();
+    estimator_expect();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // flag: RN_SATURATED against its clear, and each reset alone
+  // --------------------------------------------------------------------------
+
+  // Long active rows, which give no output and are not measured
+  task automatic edge_rows(int estimates [$]);
+    row_plan_t p;
+    foreach (estimates[i]) begin
+      p     = edge_row(plan_row(planner.frame_counter, 0, 40 + i, 0, 0), estimates[i]);
+      p.gap = 100;
+      planner.rows.push_back(p);
+    end
+    send_plan();
+    wait_drained();
+  endtask
+
+  task automatic saturated_expect(bit value, string when);
+    bit [31:0] data;
+    reg_read(ADDR_PIX_STATUS, data);
+    check(data[STATUS_RN_SATURATED] == value,
+          $sformatf("RN_SATURATED reads %0d %s", data[STATUS_RN_SATURATED], when));
+    status_expect();
+  endtask
+
+  // Waits for an apb_pclk rising edge in a window of pix_clk phase as wide
+  // as the step between successive edges. The window starts past the
+  // falling edge at 0.6 of the period, where neither the first ADC beat
+  // after it nor the access request of the next few apb_pclk edges can
+  // move to another pix_clk edge, so every trial has the same timing.
+  task automatic align_to_pix();
+    realtime phase;
+    realtime step = 3.0 * pix_period - apb_period;
+    forever begin
+      @(posedge apb_pclk);
+      phase = $realtime - pix_rise_time;
+      if (phase >= 0.6 * pix_period && phase < 0.6 * pix_period + step + 0.01)
+        return;
+    end
+  endtask
+
+  // A clamped row whose first beat is driven lead cycles after an aligned
+  // apb_pclk edge, and an access posted ten apb_pclk periods after it
+  task automatic clamp_trial(int lead, int estimate, bit write, bit [15:0] address, output bit [31:0] data);
+    row_plan_t p;
+    bit        error;
+    bit        aborted;
+
+    check(adc_queue.size() == 0, "trial starts with rows still queued");
+    align_to_pix();
+    p     = edge_row(plan_row(planner.frame_counter, 0, 60, 0, 0), estimate);
+    p.gap = lead;
+    push_row(p);
+    repeat (10) @(posedge apb_pclk);
+    apb_transfer(write, address, 32'h1 << STATUS_RN_SATURATED, data, error, aborted);
+    check(!error && !aborted, $sformatf("trial at lead %0d: PSLVERR %0d, aborted %0d", lead, error, aborted));
+    wait_drained();
+  endtask
+
+  // First lead of a sweep at which the outcome differs from the first one.
+  // The outcomes must change exactly once, inside the sweep.
+  function automatic int turn(bit outcome [], int first_lead, string what);
+    int changes = 0;
+    int at      = -1;
+    for (int i = 1; i < outcome.size(); i++)
+      if (outcome[i] != outcome[i - 1]) begin
+        changes++;
+        at = first_lead + i;
+      end
+    check(changes == 1, $sformatf("%s changes %0d times over the sweep", what, changes));
+    return at;
+  endfunction
+
+  task automatic test_flag();
+    Settings   s          = make_settings(5'h0C, 16, 0, 10, 300, 4095, 2, 4, 3);
+    int        first_lead = 12;
+    int        leads      = 24;
+    bit        kept       [];
+    bit        seen       [];
+    bit        fresh      [];
+    bit [31:0] data;
+    bit        error;
+    bit        aborted;
+    int        estimate;
+    int        previous;
+    int        first_frame;
+    int        kept_from;
+    int        seen_until;
+    int        fresh_until;
+
+    samples.defaults();
+    samples.pedestal = 200;
+    configure(s);
+    planner.frames(1, 1, 1, 0, 100);
+    send_plan();
+    wait_drained();
+
+    note("set by a clamped row, kept by reads and other writes, cleared by a write of one");
+    saturated_expect(0, "before any clamped row");
+    edge_rows('{400});
+    saturated_expect(1, "after a row estimated at 400");
+    reg_write(ADDR_PIX_STATUS, 32'h0);
+    saturated_expect(1, "after a write of 0");
+    reg_write(ADDR_PIX_STATUS, 32'h3);
+    saturated_expect(1, "after a write of 0x3");
+    edge_rows('{256, -256, 0});
+    saturated_expect(1, "after rows within the limit");
+    reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
+    saturated_expect(0, "after a write of 0x4");
+    edge_rows('{-256, 255, 256});
+    saturated_expect(0, "after rows within the limit only");
+    edge_rows('{-257});
+    saturated_expect(1, "after a row estimated at -257");
+    reg_write(ADDR_PIX_STATUS, 32'hFFFFFFFF);
+    saturated_expect(0, "after a write of all ones");
+
+    // Each lead is tried three times: a write of one to RN_SATURATED, a
+    // read of PIX_STATUS and a read of ROW_NOISE, each posted at the same
+    // point against the clamped row. Estimates alternate in sign, so that
+    // each row changes ROW_NOISE.
+    note("a clamped row against a write of one, lead by lead");
+    kept     = new[leads];
+    seen     = new[leads];
+    fresh    = new[leads];
+    previous = model.row_noise;
+    for (int i = 0; i < leads; i++) begin
+      estimate = (i % 2) ? -300 : 300;
+      clamp_trial(first_lead + i, estimate, 1, ADDR_PIX_STATUS, data);
+      reg_read(ADDR_PIX_STATUS, data);
+      kept[i] = data[STATUS_RN_SATURATED];
+      reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
+      status_expect();
+
+      clamp_trial(first_lead + i, -estimate, 0, ADDR_PIX_STATUS, data);
+      seen[i] = data[STATUS_RN_SATURATED];
+      reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
+      status_expect();
+
+      previous = model.row_noise;
+      clamp_trial(first_lead + i, estimate, 0, ADDR_ROW_NOISE, data);
+      fresh[i] = (data[15:0] == 16'(estimate));
+      check(fresh[i] || data[15:0] == 16'(previous),
+            $sformatf("ROW_NOISE reads %h at lead %0d, neither %0d nor %0d", data, first_lead + i, estimate, previous));
+      row_noise_expect();
+      reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
+      status_expect();
+    end
+    kept_from   = turn(kept, first_lead, "a write's outcome");
+    seen_until  = turn(seen, first_lead, "a PIX_STATUS read");
+    fresh_until = turn(fresh, first_lead, "a ROW_NOISE read");
+    note($sformatf("leads: ROW_NOISE old from %0d, flag unseen from %0d, flag kept from %0d",
+                   fresh_until, seen_until, kept_from));
+    check(!kept[0] && seen[0] && fresh[0], "the earliest rows are not all before the access");
+
+    // The flag follows the mean by one cycle. A write's clear acts in the
+    // cycle that a read at the same lead samples, or in the next one, and a
+    // clamp in the cycle of the clear keeps the flag.
+    check(seen_until == fresh_until - 1,
+          $sformatf("the flag is seen until lead %0d and the new mean until %0d, not one cycle later",
+                    seen_until, fresh_until));
+    check(kept_from == seen_until || kept_from == seen_until + 1,
+          $sformatf("a clamp meeting its clear: the flag is kept from lead %0d, while reads miss it from %0d",
+                    kept_from, seen_until));
+
+    note("pixel reset alone with clamped rows in flight");
+    first_frame = planner.frame_counter;
+    planner.frames(2, 1, 3, 1, 0);
+    foreach (planner.rows[i])
+      planner.rows[i] = edge_row(planner.rows[i], (i % 2) ? 600 : -600);
+    send_plan();
+    wait_row_start(find_row(first_frame, 1, 1));
+    reg_read(ADDR_PIX_STATUS, data);
+    check(data[STATUS_RN_SATURATED], "RN_SATURATED clear before the pixel reset");
+    @(negedge pix_clk);
+    #(pix_period / 4.0);
+    pix_rst_n = 0;
+    wait_cycles(5);
+
+    // Access issued in the first cycle after the reset ends
+    @(negedge pix_clk);
+    #(pix_period / 4.0);
+    pix_rst_n = 1;
+    apb_transfer(0, ADDR_PIX_STATUS, 0, data, error, aborted);
+    check(!aborted, "first access after the pixel reset aborted");
+    if (!error)
+      check(data == 0, $sformatf("PIX_STATUS reads %h right after the pixel reset", data));
+    apb_status_wait(APB_PIX_READY, 1);
+    saturated_expect(0, "after the pixel reset");
+    check(beats_popped < sent_start[find_row(first_frame + 1, 0, 0)],
+          "the status read after the pixel reset ran into the reloaded frame");
+    wait_drained();
+    status_expect();
+    row_noise_expect();
+    reg_write(ADDR_PIX_STATUS, 32'hFFFFFFFF);
+    status_expect(32'hFFFFFFFF);
+
+    // Only the first three rows clamp, so the flag read after the reset
+    // was set before it.
+    note("APB reset alone with clamped rows in flight");
+    first_frame = planner.frame_counter;
+    planner.frames(1, 1, 3, 0, 100);
+    foreach (planner.rows[i])
+      planner.rows[i] = edge_row(planner.rows[i], (i >= 3) ? 0 : (i % 2) ? -700 : 700);
+    send_plan();
+    wait_row_start(find_row(first_frame, 1, 1));
+    apb_reset_pulse(3);
+
+    // Access on the third apb_pclk edge after the reset rises
+    apb_first_access_point();
+    apb_transfer(0, ADDR_PIX_STATUS, 0, data, error, aborted);
+    check(!error && !aborted && data[STATUS_RN_SATURATED],
+          $sformatf("first access after the APB reset: PIX_STATUS %h, PSLVERR %0d", data, error));
+    reg_expect(ADDR_CTRL, SETTING_RESET[0]);
+    wait_drained();
+    status_expect();
+    reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
+    saturated_expect(0, "cleared after the APB reset");
+    estimator_expect();
+  endtask
+
+  // --------------------------------------------------------------------------
   // golden: vectors written by the reference model
   // --------------------------------------------------------------------------
 
   task automatic test_golden();
-    string      folder = "tests/cases/golden";
+    string      folder;
     bit [31:0]  sizes  [3];
     bit [47:0]  config_line;
     bit [199:0] adc_line;
@@ -2385,6 +2701,8 @@
     int         count;
     adc_beat_t  b;
 
+    if (!$value$plusargs("golden=%s", folder))
+      folder = "tests/cases/golden";
     file = $fopen({folder, "/sizes.hex"}, "r");
     if (file == 0) begin
       fail("golden vectors are missing");
@@ -2542,6 +2860,8 @@
         "update":    test_update();
         "tags":      test_tags();
         "commit":    test_commit();
+        "clamp":     test_clamp();
+        "flag":      test_flag();
         default:     fail($sformatf("unknown test %s", names[i]));
       endcase
 
diff --git a/tb/cdfe_tb_pkg.sv b/tb/cdfe_tb_pkg.sv
--- a/tb/cdfe_tb_pkg.sv
+++ b/tb/cdfe_tb_pkg.sv
@@ -19,6 +19,7 @@
   localparam int GAIN_BITS     = cdfe_pkg::GAIN_WIDTH;
   localparam int LATENCY       = 20;
   localparam int LATENCY_LIMIT = 22;
+  localparam int NOISE_LIMIT   = 256;
 
   // A commit or a pixel-reset reload is taken by every long frame start that
   // comes this many pixel cycles later, and by none that comes before it
@@ -239,6 +240,17 @@
   // Lane processing of one row
   // ==========================================================================
 
+  function automatic int noise_estimate(Row row, Settings s, int reference);
+    longint sum = 0;
+    for (int o = 0; o < OB_COLUMNS; o++)
+      sum += clamp(row.signal_sample[o] - row.reset_sample[o] - reference, -s.clip(), s.clip());
+    return int'((sum + 32) >>> 6);
+  endfunction
+
+  function automatic bit beyond_limit(int estimate);
+    return estimate > NOISE_LIMIT || estimate < -NOISE_LIMIT;
+  endfunction
+
   class LaneResult;
     int     estimate;
     int     noise;
@@ -278,7 +290,7 @@
       sum += clamp(d - reference, -s.clip(), s.clip());
     end
     result.estimate = int'((sum + 32) >>> 6);
-    result.noise    = s.rownoise_en() ? result.estimate : 0;
+    result.noise    = s.rownoise_en() ? int'(clamp(result.estimate, -NOISE_LIMIT, NOISE_LIMIT)) : 0;
 
     // CDS, offset and gain
     for (int c = 0; c < COLUMNS; c++) begin
@@ -414,6 +426,8 @@
     int       output_row;
     bit       long_missing;
     bit       row_error;
+    bit       saturated;
+    bit       saturated_known;
     int       row_noise;
     bit       row_noise_known;
     int       serial;
@@ -466,6 +480,8 @@
       output_row         = 0;
       long_missing       = 0;
       row_error          = 0;
+      saturated          = 0;
+      saturated_known    = 1;
       row_noise          = 0;
       row_noise_known    = 1;
     endfunction
@@ -541,6 +557,7 @@
       bit [31:0] value = 0;
       value[STATUS_LONG_MISSING] = long_missing;
       value[STATUS_ROW_ERROR]    = row_error;
+      value[STATUS_RN_SATURATED] = saturated;
       value[STATUS_LONG_LIVE]    = live[0];
       value[STATUS_SHORT_LIVE]   = live[1];
       return value;
@@ -624,6 +641,29 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Last OB beat
+    // ------------------------------------------------------------------------
+
+    // A row that starts early may use either reference, so its flag is
+    // unknown when the two disagree.
+    function void ob_complete(RowContext ctx, Row row);
+      int  e = ctx.short_row;
+      bit  beyond;
+      bit  other;
+
+      if (!ctx.processed)
+        return;
+      beyond = beyond_limit(noise_estimate(row, ctx.settings, int'((ctx.reference_q + 8) >>> 4)));
+      if (ctx.early) begin
+        other = beyond_limit(noise_estimate(row, ctx.settings, int'((update_reference[e] + 8) >>> 4)));
+        if (other != beyond)
+          saturated_known = 0;
+      end
+      if (beyond)
+        saturated = 1;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Row end, whole or cut by a pixel reset at cycle cutoff
     // ------------------------------------------------------------------------
 
@@ -782,6 +822,8 @@
     int gap;
     int junk;
     int length;
+    bit ob_set;
+    int ob_level;
   } row_plan_t;
 
   function automatic row_plan_t plan_row(int frame, bit short_row, int index, bit ob, bit frame_start);
@@ -794,6 +836,8 @@
     p.gap         = 0;
     p.junk        = 0;
     p.length      = BEATS;
+    p.ob_set      = 0;
+    p.ob_level    = 0;
     return p;
   endfunction
 
@@ -900,6 +944,9 @@
       int  rst;
       int  sig;
       int  c;
+      int  cds;
+      int  spread  = p.ob_set ? rng.range(0, 40) : 0;
+      int  residue = p.ob_set ? rng.range(-32, 31) : 0;
 
       row.short_row   = p.short_row;
       row.ob          = p.ob;
@@ -940,6 +987,14 @@
           foreach (forced_defects[i])
             if (forced_defects[i] == c)
               sig = ((p.index + c) % 2 == 0) ? 4095 : rst;
+
+        // Pairs of +-spread around the level, and a residue in column 0 that
+        // the rounding of the mean absorbs
+        if (c < 0 && p.ob_set) begin
+          cds = p.ob_level + ((k % 2 == 0) ? spread : -spread) + ((k == 0) ? residue : 0);
+          rst = (cds >= 0) ? rng.range(0, 4095 - cds) : rng.range(-cds, 4095);
+          sig = rst + cds;
+        end
         row.reset_sample[k]  = int'(clamp(rst, 0, 4095));
         row.signal_sample[k] = int'(clamp(sig, 0, 4095));
       end
