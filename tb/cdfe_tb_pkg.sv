// ============================================================================
// cdfe_tb_pkg.sv      Reference model and stimulus of the CDFE testbench
// ============================================================================

`timescale 1ns/1ps

package cdfe_tb_pkg;

  // ==========================================================================
  // Geometry and timing
  // ==========================================================================

  localparam int LANES         = 8;
  localparam int BEATS         = 264;
  localparam int OB_BEATS      = 8;
  localparam int ACTIVE_BEATS  = 256;
  localparam int COLUMNS       = 2048;
  localparam int OB_COLUMNS    = 64;
  localparam int GAIN_BITS     = cdfe_pkg::GAIN_WIDTH;
  localparam int LATENCY       = 20;
  localparam int LATENCY_LIMIT = 22;

  // A commit or a pixel-reset reload is taken by every long frame start that
  // comes this many pixel cycles later, and by none that comes before it
  localparam int COMMIT_MARGIN = 64;
  localparam int RELOAD_MARGIN = 400;

  // An estimator update reaches rows that start this long after the last
  // beat of the last measured row
  localparam int UPDATE_GAP    = 32;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_CTRL        = 16'h0004;
  localparam bit [15:0] ADDR_MERGE_RATIO = 16'h0008;
  localparam bit [15:0] ADDR_MERGE       = 16'h000C;
  localparam bit [15:0] ADDR_DEFECT      = 16'h0010;
  localparam bit [15:0] ADDR_ROWNOISE    = 16'h0014;
  localparam bit [15:0] ADDR_BLACK       = 16'h0018;
  localparam bit [15:0] ADDR_FRAME       = 16'h001C;
  localparam bit [15:0] ADDR_COMMIT      = 16'h0020;
  localparam bit [15:0] ADDR_APB_STATUS  = 16'h0024;
  localparam bit [15:0] ADDR_PIX_STATUS  = 16'h0040;
  localparam bit [15:0] ADDR_BLACK_LONG  = 16'h0044;
  localparam bit [15:0] ADDR_BLACK_SHORT = 16'h0048;
  localparam bit [15:0] ADDR_ROW_NOISE   = 16'h004C;
  localparam bit [15:0] ADDR_COEF        = 16'h2000;

  localparam bit [31:0] ID_VALUE         = 32'hCDFE0001;

  // Staging registers in address order, CTRL to FRAME
  localparam int        SETTINGS         = 7;
  localparam bit [31:0] SETTING_RESET [SETTINGS] = '{32'h0000001E, 32'h00000040, 32'h00090C00,
                                                      32'h00000100, 32'h00000080, 32'h00000032,
                                                      32'h00000600};
  localparam bit [31:0] SETTING_MASK  [SETTINGS] = '{32'h0000001F, 32'h000001FF, 32'h000F0FFF,
                                                      32'h00000FFF, 32'h00000FFF, 32'h00000077,
                                                      32'h000007FF};

  localparam int CTRL_COEF_EN     = 0;
  localparam int CTRL_BADCOL_EN   = 1;
  localparam int CTRL_BLACK_EN    = 2;
  localparam int CTRL_ROWNOISE_EN = 3;
  localparam int CTRL_DEFECT_EN   = 4;

  localparam int STATUS_LONG_MISSING = 0;
  localparam int STATUS_ROW_ERROR    = 1;
  localparam int STATUS_RN_SATURATED = 2;
  localparam int STATUS_LONG_LIVE    = 4;
  localparam int STATUS_SHORT_LIVE   = 5;

  localparam int APB_TIMEOUT   = 0;
  localparam int APB_BLOCKED   = 1;
  localparam int APB_PIX_READY = 2;

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Seeded in the bench, since gate-level runs reseed $urandom
  class Prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int n);
      longint unsigned value;
      value = next() >> 16;
      return int'(value % longint'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word();
      return next() >> 32;
    endfunction
  endclass

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic longint clamp(longint value, longint lo, longint hi);
    if (value < lo)
      return lo;
    if (value > hi)
      return hi;
    return value;
  endfunction

  function automatic int left_neighbour(int c);
    return (c < 2) ? c + 2 : c - 2;
  endfunction

  function automatic int right_neighbour(int c);
    return (c > COLUMNS - 3) ? c - 2 : c + 2;
  endfunction

  // ==========================================================================
  // Settings of one shadow set
  // ==========================================================================

  class Settings;
    bit [31:0] word [SETTINGS];

    function new();
      for (int i = 0; i < SETTINGS; i++)
        word[i] = SETTING_RESET[i];
    endfunction

    function Settings copy();
      Settings other = new();
      for (int i = 0; i < SETTINGS; i++)
        other.word[i] = word[i];
      return other;
    endfunction

    function void set(int index, bit [31:0] value);
      word[index] = value & SETTING_MASK[index];
    endfunction

    function bit coef_en();     return word[0][CTRL_COEF_EN];     endfunction
    function bit badcol_en();   return word[0][CTRL_BADCOL_EN];   endfunction
    function bit black_en();    return word[0][CTRL_BLACK_EN];    endfunction
    function bit rownoise_en(); return word[0][CTRL_ROWNOISE_EN]; endfunction
    function bit defect_en();   return word[0][CTRL_DEFECT_EN];   endfunction

    function int ratio();
      int value = int'(word[1][8:0]);
      return (value > 256) ? 256 : value;
    endfunction

    function int knee();        return int'(word[2][11:0]);       endfunction

    function int blend_shift();
      int value = int'(word[2][19:16]);
      return (value > 10) ? 10 : value;
    endfunction

    function int threshold();   return int'(word[3][11:0]);       endfunction
    function int clip();        return int'(word[4][11:0]);       endfunction
    function int black_shift(); return int'(word[5][2:0]);        endfunction

    function int ob_rows_log2();
      int value = int'(word[5][6:4]);
      return (value > 4) ? 4 : value;
    endfunction

    function int active_rows(); return int'(word[6][10:0]);       endfunction

    function string describe();
      return $sformatf("ctrl=%02h ratio=%0d knee=%0d shift=%0d T=%0d W=%0d k=%0d n=%0d rows=%0d",
                       word[0], ratio(), knee(), blend_shift(), threshold(), clip(),
                       black_shift(), ob_rows_log2(), active_rows());
    endfunction
  endclass

  // ==========================================================================
  // Rows, coefficients and expected beats
  // ==========================================================================

  class Row;
    bit     short_row;
    bit     ob;
    bit     frame_start;
    longint start_cycle;
    int     beats;
    int     reset_sample  [BEATS*LANES];
    int     signal_sample [BEATS*LANES];
  endclass

  class CoefStore;
    bit [31:0] word  [COLUMNS];
    bit        known [COLUMNS];

    function new();
      for (int c = 0; c < COLUMNS; c++) begin
        word[c]  = 0;
        known[c] = 0;
      end
    endfunction
  endclass

  typedef struct {
    longint    adc_cycle;
    bit [127:0] pixel;
    bit [3:0]  markers;
    int        row;
    int        beat;
  } beat_t;

  localparam int MARK_LINE_START  = 3;
  localparam int MARK_LINE_END    = 2;
  localparam int MARK_FRAME_START = 1;
  localparam int MARK_FRAME_END   = 0;

  // ==========================================================================
  // Lane processing of one row
  // ==========================================================================

  class LaneResult;
    int     estimate;
    int     noise;
    longint ob_sum;
    longint active_sum;
    int     y_bad [COLUMNS];
    int     q_out [COLUMNS];
  endclass

  function automatic LaneResult process_lanes(Row row, Settings s, int reference, int black,
                                              CoefStore coef, output bit unknown_coef);
    LaneResult result = new();
    int        y      [COLUMNS];
    int        q      [COLUMNS];
    bit        bad    [COLUMNS];
    longint    sum;
    int        d;
    int        x;
    int        g;
    int        gain;
    int        offset;
    int        z;
    int        left;
    int        right;
    int        hi;
    int        lo;
    int        t;

    unknown_coef = 0;

    // Row noise from the OB columns
    sum = 0;
    result.ob_sum = 0;
    for (int o = 0; o < OB_COLUMNS; o++) begin
      d = row.signal_sample[o] - row.reset_sample[o];
      result.ob_sum += d;
      sum += clamp(d - reference, -s.clip(), s.clip());
    end
    result.estimate = int'((sum + 32) >>> 6);
    result.noise    = s.rownoise_en() ? result.estimate : 0;

    // CDS, offset and gain
    for (int c = 0; c < COLUMNS; c++) begin
      d = row.signal_sample[OB_COLUMNS + c] - row.reset_sample[OB_COLUMNS + c];
      gain   = 4096;
      offset = 0;
      bad[c] = 0;
      if (s.coef_en()) begin
        if (!coef.known[c])
          unknown_coef = 1;
        gain   = int'(coef.word[c][13:0]);
        offset = int'($signed(coef.word[c][27:16]));
        bad[c] = coef.word[c][15] & s.badcol_en();
      end
      x    = d - offset;
      g    = gain >> (14 - GAIN_BITS);
      y[c] = (x * g + (1 << (GAIN_BITS - 3))) >>> (GAIN_BITS - 2);
    end

    // Bad columns, subtract and clip
    result.active_sum = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      left  = left_neighbour(c);
      right = right_neighbour(c);
      result.y_bad[c] = bad[c] ? ((y[left] + y[right] + 1) >>> 1) : y[c];
      result.active_sum += result.y_bad[c] - result.noise;
      z    = result.y_bad[c] - black - result.noise;
      q[c] = int'(clamp(z, 0, 4095));
    end

    // Dynamic defects
    t = s.threshold();
    for (int c = 0; c < COLUMNS; c++) begin
      left  = q[left_neighbour(c)];
      right = q[right_neighbour(c)];
      hi    = (left > right) ? left : right;
      lo    = (left < right) ? left : right;
      if (s.defect_en() && (q[c] > hi + t || q[c] + t < lo))
        result.q_out[c] = (left + right + 1) >> 1;
      else
        result.q_out[c] = q[c];
    end
    return result;
  endfunction

  // ==========================================================================
  // Merge of one column
  // ==========================================================================

  function automatic int scale_short(int short_pixel, Settings s);
    return (short_pixel * s.ratio() + 8) >> 4;
  endfunction

  function automatic int merge_pixel(int long_pixel, int short_pixel, Settings s);
    int     scaled;
    int     weight;
    int     shift;
    int     half;
    longint blend;

    scaled = scale_short(short_pixel, s);
    shift  = s.blend_shift();
    weight = int'(clamp(long_pixel - s.knee(), 0, 1 << shift));
    blend  = longint'(scaled - long_pixel) * weight;
    half   = (shift > 0) ? (1 << (shift - 1)) : 0;
    return int'(clamp(long_pixel + ((blend + half) >>> shift), 0, 65535));
  endfunction

  // ==========================================================================
  // Per-row state captured at the first beat
  // ==========================================================================

  class RowContext;
    bit      short_row;
    bit      ob;
    bit      frame_start;
    bit      processed;
    longint  start_cycle;
    int      index;
    bit      parity;
    int      serial;
    Settings settings;
    longint  reference_q;
    longint  black_q;
    bit      early;
  endclass

  // ==========================================================================
  // Pixel-domain reference model
  // ==========================================================================

  class PixelModel;

    // Shadow sets, 0 long and 1 short
    Settings  shadow [2];
    bit       live   [2];
    Settings  pending_copy;
    bit       pending_copy_valid;

    // Commit request as the pixel side sees it
    bit       request;
    Settings  request_set;
    longint   request_issue;
    longint   request_visible;
    bit       request_cancelled;
    longint   request_cancel;
    longint   loaded_cycle;

    // Estimator
    longint   reference_q [2];
    longint   black_q     [2];
    bit       update_pending  [2];
    longint   update_reference[2];
    longint   update_black    [2];
    longint   update_last_beat[2];
    bit       measuring   [2];
    int       measured    [2];
    longint   sum_reference [2];
    longint   sum_black     [2];
    int       updates     [2];

    // Tags and banks
    bit       parity     [2];
    int       row_index  [2];
    bit       bank_valid [2];
    bit       bank_parity[2];
    int       bank_index [2];
    bit       bank_broken[2];
    int       bank_data  [2][COLUMNS];
    bit       toggle;

    // Output rows and status
    int       output_row;
    bit       long_missing;
    bit       row_error;
    int       row_noise;
    bit       row_noise_known;
    int       serial;

    // Bookkeeping for the scoreboard and reports
    CoefStore coef;
    beat_t    expected [$];
    string    issues   [$];
    int       rows_processed;
    int       rows_merged;
    int       rows_missing;
    int       rows_discarded;
    bit       trace;

    function new(CoefStore store);
      coef  = store;
      trace = 0;
      request = 0;
      request_set = new();
      pending_copy = new();
      serial = 0;
      rows_processed = 0;
      rows_merged = 0;
      rows_missing = 0;
      rows_discarded = 0;
      reset_state();
    endfunction

    function void reset_state();
      for (int e = 0; e < 2; e++) begin
        shadow[e]           = new();
        live[e]             = 0;
        reference_q[e]      = 0;
        black_q[e]          = 0;
        update_pending[e]   = 0;
        measuring[e]        = 0;
        measured[e]         = 0;
        sum_reference[e]    = 0;
        sum_black[e]        = 0;
        parity[e]           = 0;
        row_index[e]        = 0;
        bank_valid[e]       = 0;
        bank_parity[e]      = 0;
        bank_index[e]       = 0;
        bank_broken[e]      = 0;
        updates[e]          = 0;
      end
      pending_copy_valid = 0;
      toggle             = 0;
      output_row         = 0;
      long_missing       = 0;
      row_error          = 0;
      row_noise          = 0;
      row_noise_known    = 1;
    endfunction

    function void issue(string text);
      issues.push_back(text);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration events
    // ------------------------------------------------------------------------

    function void commit(Settings s, longint now);
      request           = 1;
      request_set       = s.copy();
      request_issue     = now;
      request_visible   = now + COMMIT_MARGIN;
      request_cancelled = 0;
    endfunction

    function void apb_reset(longint now);
      if (request && !request_cancelled) begin
        request_cancelled = 1;
        request_cancel    = now;
      end
    endfunction

    function void pixel_reset(longint now);
      reset_state();
      request = 0;
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].adc_cycle + LATENCY >= now)
          expected.delete(i);
    endfunction

    function void pixel_release(longint now, bit commit_valid, Settings commit_set);
      if (commit_valid) begin
        request           = 1;
        request_set       = commit_set.copy();
        request_issue     = now;
        request_visible   = now + RELOAD_MARGIN;
        request_cancelled = 0;
      end
    endfunction

    // 1 while the commit waits, 0 once taken long enough ago, 2 when unsure
    function int commit_pending(longint now);
      if (request)
        return 1;
      if (now - loaded_cycle < 100)
        return 2;
      return 0;
    endfunction

    function void settle(int e, longint now);
      if (update_pending[e] && now - update_last_beat[e] >= UPDATE_GAP) begin
        reference_q[e]    = update_reference[e];
        black_q[e]        = update_black[e];
        update_pending[e] = 0;
      end
    endfunction

    function bit [31:0] black_word(int e, longint now);
      longint r;
      longint b;
      settle(e, now);
      r = (reference_q[e] + 8) >>> 4;
      b = (black_q[e] + 8) >>> 4;
      return {r[15:0], b[15:0]};
    endfunction

    function bit [31:0] status_word();
      bit [31:0] value = 0;
      value[STATUS_LONG_MISSING] = long_missing;
      value[STATUS_ROW_ERROR]    = row_error;
      value[STATUS_LONG_LIVE]    = live[0];
      value[STATUS_SHORT_LIVE]   = live[1];
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Row start
    // ------------------------------------------------------------------------

    function RowContext start_row(bit short_row, bit ob, bit frame_start, longint now);
      RowContext ctx = new();
      int e = short_row;

      ctx.short_row   = short_row;
      ctx.ob          = ob;
      ctx.frame_start = frame_start;
      ctx.start_cycle = now;
      ctx.serial      = serial++;

      if (frame_start && !short_row && request) begin
        if (request_cancelled && now >= request_cancel) begin
          if (now < request_cancel + COMMIT_MARGIN)
            issue($sformatf("long frame start at %0d too close to the APB reset at %0d", now, request_cancel));
          request = 0;
        end else if (now < request_visible) begin
          if (now >= request_issue)
            issue($sformatf("long frame start at %0d too close to the commit at %0d", now, request_issue));
        end else begin
          shadow[0]          = request_set.copy();
          pending_copy       = request_set.copy();
          pending_copy_valid = 1;
          live[0]            = 1;
          request            = 0;
          loaded_cycle       = now;
          if (trace)
            $display("model: long set loaded at %0d: %s", now, shadow[0].describe());
        end
      end

      if (frame_start && short_row && pending_copy_valid) begin
        shadow[1]          = pending_copy.copy();
        live[1]            = 1;
        pending_copy_valid = 0;
        if (trace)
          $display("model: short set loaded at %0d", now);
      end

      if (frame_start) begin
        if (live[e])
          parity[e]      = !parity[e];
        row_index[e]     = 0;
        measuring[e]     = 1;
        measured[e]      = 0;
        sum_reference[e] = 0;
        sum_black[e]     = 0;
        if (short_row && live[1])
          output_row = 0;
      end

      ctx.index     = row_index[e];
      ctx.parity    = parity[e];
      row_index[e]  = row_index[e] + 1;
      ctx.processed = live[e];
      ctx.settings  = shadow[e].copy();

      // An OB row may start this soon when it is not measured, or when its
      // measurement has no row-noise term. It gives no output, and the
      // reference it uses shows only in its own row-noise estimate.
      if (update_pending[e] && now - update_last_beat[e] < UPDATE_GAP) begin
        if (ob && (!measuring[e] || !ctx.settings.rownoise_en()))
          ctx.early = 1;
        else
          issue($sformatf("row at %0d starts too soon after an estimator update", now));
      end
      settle(e, now);
      ctx.reference_q = reference_q[e];
      ctx.black_q     = black_q[e];
      if (!ctx.processed)
        rows_discarded++;
      return ctx;
    endfunction

    // ------------------------------------------------------------------------
    // Row end, whole or cut by a pixel reset at cycle cutoff
    // ------------------------------------------------------------------------

    function void complete_row(RowContext ctx, Row row, longint cutoff);
      LaneResult result;
      Settings   s = ctx.settings;
      int        e = ctx.short_row;
      int        reference;
      int        black;
      int        bank;
      int        n;
      int        k;
      longint    mean_reference;
      longint    mean_black;
      bit        unknown;
      bit        whole;
      beat_t     beat;
      int        value;

      if (!ctx.processed)
        return;
      whole = (cutoff < 0);
      reference = int'((ctx.reference_q + 8) >>> 4);
      black     = s.black_en() ? int'((ctx.black_q + 8) >>> 4) : 0;
      result    = process_lanes(row, s, reference, black, coef, unknown);
      if (unknown)
        issue($sformatf("row at %0d uses coefficient words never written", ctx.start_cycle));
      if (whole) begin
        rows_processed++;
        row_noise       = result.estimate;
        row_noise_known = !ctx.early;
      end

      // Estimator measurement
      if (whole && measuring[e]) begin
        n = s.ob_rows_log2();
        k = s.black_shift();
        if (ctx.ob) begin
          sum_reference[e] += result.ob_sum;
          sum_black[e]     += result.active_sum;
          measured[e]++;
          if (measured[e] == (1 << n)) begin
            settle(e, ctx.start_cycle + BEATS - 1);
            mean_reference = (sum_reference[e] + (longint'(1) << (n + 1))) >>> (n + 2);
            mean_black     = (sum_black[e] + (longint'(1) << (n + 6))) >>> (n + 7);
            update_reference[e] = reference_q[e] + ((mean_reference - reference_q[e]) >>> k);
            update_black[e]     = black_q[e] + ((mean_black - black_q[e]) >>> k);
            update_pending[e]   = 1;
            update_last_beat[e] = ctx.start_cycle + BEATS - 1;
            measuring[e]        = 0;
            updates[e]++;
            if (trace)
              $display("model: exposure %0d update Rq %0d -> %0d, Bq %0d -> %0d", e,
                       reference_q[e], update_reference[e], black_q[e], update_black[e]);
          end
        end else begin
          measuring[e] = 0;
        end
      end

      // Long rows go to a bank
      if (!ctx.short_row) begin
        if (whole) begin
          bank_valid[toggle]  = 1;
          bank_parity[toggle] = ctx.parity;
          bank_index[toggle]  = ctx.index;
          bank_broken[toggle] = 0;
          for (int c = 0; c < COLUMNS; c++)
            bank_data[toggle][c] = result.q_out[c];
          toggle = !toggle;
        end
        return;
      end
      if (ctx.ob)
        return;

      // Short rows are merged and sent out
      bank = -1;
      for (int i = 0; i < 2; i++)
        if (bank_valid[i] && bank_parity[i] == ctx.parity && bank_index[i] == ctx.index)
          bank = i;

      // The output of a short row whose long row broke is undefined
      if (bank >= 0 && bank_broken[bank]) begin
        if (whole)
          output_row++;
        return;
      end

      if (whole) begin
        if (bank < 0) begin
          long_missing = 1;
          rows_missing++;
        end else begin
          rows_merged++;
        end
      end
      for (int a = 0; a < ACTIVE_BEATS; a++) begin
        beat.adc_cycle = ctx.start_cycle + OB_BEATS + a;
        if (!whole && beat.adc_cycle + LATENCY >= cutoff)
          break;
        beat.row  = ctx.serial;
        beat.beat = a;
        for (int i = 0; i < LANES; i++) begin
          if (bank < 0)
            value = scale_short(result.q_out[8*a + i], s);
          else
            value = merge_pixel(bank_data[bank][8*a + i], result.q_out[8*a + i], s);
          beat.pixel[16*i +: 16] = value[15:0];
        end
        beat.markers = 0;
        beat.markers[MARK_LINE_START]  = (a == 0);
        beat.markers[MARK_LINE_END]    = (a == ACTIVE_BEATS - 1);
        beat.markers[MARK_FRAME_START] = (a == 0) && (output_row == 0);
        beat.markers[MARK_FRAME_END]   = (a == ACTIVE_BEATS - 1) && (output_row == s.active_rows() - 1);
        expected.push_back(beat);
      end
      if (whole)
        output_row++;
    endfunction

    // A row cut by a row start or by adc_valid low. A measured OB row that
    // breaks cancels its exposure's update for the frame. A broken long row
    // still takes its bank, and a broken short row still counts as an
    // output row.
    function void break_row(RowContext ctx);
      if (!ctx.processed)
        return;
      row_error       = 1;
      row_noise_known = 0;
      if (ctx.ob && measuring[ctx.short_row])
        measuring[ctx.short_row] = 0;
      if (!ctx.short_row) begin
        bank_valid[toggle]  = 1;
        bank_parity[toggle] = ctx.parity;
        bank_index[toggle]  = ctx.index;
        bank_broken[toggle] = 1;
        toggle = !toggle;
      end else if (!ctx.ob) begin
        output_row++;
      end
    endfunction

  endclass

  // ==========================================================================
  // Row plans in sensor slot order
  // ==========================================================================

  typedef struct {
    int frame;
    bit short_row;
    int index;
    bit ob;
    bit frame_start;
    int gap;
    int junk;
    int length;
  } row_plan_t;

  function automatic row_plan_t plan_row(int frame, bit short_row, int index, bit ob, bit frame_start);
    row_plan_t p;
    p.frame       = frame;
    p.short_row   = short_row;
    p.index       = index;
    p.ob          = ob;
    p.frame_start = frame_start;
    p.gap         = 0;
    p.junk        = 0;
    p.length      = BEATS;
    return p;
  endfunction

  class Planner;
    row_plan_t rows [$];
    int        frame_counter;

    function new();
      frame_counter = 0;
    endfunction

    // Long row r in slot 2r and short row r in slot 2r+3 of its frame.
    // Overlapping frames start 2R slots apart, so the interleave runs on
    // across the boundary. Empty slots stay idle for a row time.
    function void frames(int count, int ob_rows, int active_rows, bit overlap, int blank,
                         int extra_short = 0, int short_delay = 0);
      row_plan_t slot [int];
      int        blank_before [int];
      int        total = ob_rows + active_rows;
      int        base  = 0;
      int        last  = 0;
      int        gap   = 0;
      int        frame;

      for (int f = 0; f < count; f++) begin
        frame = frame_counter++;
        for (int r = 0; r < total; r++) begin
          slot[base + 2*r]                     = plan_row(frame, 0, r, r < ob_rows, r == 0);
          slot[base + 2*r + 3 + 2*short_delay] = plan_row(frame, 1, r, r < ob_rows, r == 0);
        end
        for (int r = total; r < total + extra_short; r++)
          slot[base + 2*r + 3 + 2*short_delay] = plan_row(frame, 1, r, 0, 0);
        last = base + 2*(total + extra_short - 1) + 3 + 2*short_delay;
        if (overlap && extra_short == 0 && short_delay == 0) begin
          base = base + 2*total;
        end else begin
          base = last + 1;
          blank_before[base] = blank;
        end
      end

      for (int s = 0; s <= last; s++) begin
        if (blank_before.exists(s))
          gap += blank_before[s];
        if (slot.exists(s)) begin
          slot[s].gap = gap;
          rows.push_back(slot[s]);
          gap = 0;
        end else begin
          gap += BEATS;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Sample data of the rows
  // ==========================================================================

  localparam int DATA_RANDOM  = 0;
  localparam int DATA_SCENE   = 1;
  localparam int DATA_EXTREME = 2;
  localparam int DATA_DARK    = 3;
  localparam int DATA_FLAT    = 4;

  class SampleSource;
    Prng             rng;
    longint unsigned seed;
    int              mode;
    int              pedestal;
    int              offset_span;
    int              fixed_offset;
    bit              use_fixed_offset;
    int              defect_permille;
    int              forced_defects [$];
    int              short_divider;
    int              flat_extra;

    function new(longint unsigned run_seed);
      seed = run_seed;
      rng  = new(run_seed ^ 64'h00C0FFEE);
      defaults();
    endfunction

    function void defaults();
      mode             = DATA_SCENE;
      pedestal         = 64;
      offset_span      = 12;
      use_fixed_offset = 0;
      fixed_offset     = 0;
      defect_permille  = 4;
      short_divider    = 4;
      flat_extra       = 0;
      forced_defects.delete();
    endfunction

    // The scene of a row is seeded by frame and row, so that the long and
    // short reads of one row see the same scene
    function Row make(row_plan_t p);
      Row  row   = new();
      Prng scene = new(seed ^ (longint'(p.frame) << 24) ^ (longint'(p.index) << 8) ^ 64'h5A5A);
      int  offset;
      int  level;
      int  rst;
      int  sig;
      int  c;

      row.short_row   = p.short_row;
      row.ob          = p.ob;
      row.frame_start = p.frame_start;
      offset = use_fixed_offset ? fixed_offset : rng.range(-offset_span, offset_span);

      for (int k = 0; k < BEATS * LANES; k++) begin
        c     = k - OB_COLUMNS;
        level = scene.range(0, 4095);
        if (scene.chance(15))
          level = scene.range(3600, 4095);
        if (p.short_row)
          level = level / short_divider + rng.range(-2, 2);
        case (mode)
          DATA_RANDOM: begin
            rst = rng.range(0, 4095);
            sig = rng.range(0, 4095);
          end
          DATA_EXTREME: begin
            rst = rng.chance(45) ? 0 : (rng.chance(80) ? 4095 : rng.range(0, 4095));
            sig = rng.chance(45) ? 4095 : (rng.chance(80) ? 0 : rng.range(0, 4095));
          end
          // Exact CDS values: the pedestal, plus 1 in the first OB columns
          DATA_FLAT: begin
            rst = rng.range(150, 450);
            sig = rst + pedestal + ((c < 0 && k < flat_extra) ? 1 : 0);
          end
          default: begin
            rst = rng.range(150, 450);
            sig = rst + pedestal + offset + rng.range(-3, 3);
            if (mode == DATA_SCENE && !p.ob && c >= 0)
              sig = sig + level;
          end
        endcase
        if (c >= 0 && !p.ob && mode != DATA_FLAT && rng.below(1000) < defect_permille)
          sig = rng.chance(50) ? 4095 : rst;
        if (c >= 0 && !p.ob && mode != DATA_RANDOM)
          foreach (forced_defects[i])
            if (forced_defects[i] == c)
              sig = ((p.index + c) % 2 == 0) ? 4095 : rst;
        row.reset_sample[k]  = int'(clamp(rst, 0, 4095));
        row.signal_sample[k] = int'(clamp(sig, 0, 4095));
      end
      return row;
    endfunction
  endclass

endpackage
