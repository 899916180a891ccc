// ============================================================================
// cdfe_tb.sv      Self-checking top-level testbench of the CDFE
// ============================================================================

`timescale 1ns/1ps

module cdfe_tb;
  import cdfe_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         pix_clk;
  logic         pix_rst_n;
  logic         adc_valid;
  logic         adc_row_start;
  logic         adc_frame_start;
  logic         adc_short;
  logic         adc_ob_row;
  logic [95:0]  adc_reset_sample;
  logic [95:0]  adc_signal_sample;
  logic         fmt_valid;
  logic         fmt_line_start;
  logic         fmt_line_end;
  logic         fmt_frame_start;
  logic         fmt_frame_end;
  logic [127:0] fmt_pixel;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  cdfe dut (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_n),
    .adc_valid         (adc_valid),
    .adc_row_start     (adc_row_start),
    .adc_frame_start   (adc_frame_start),
    .adc_short         (adc_short),
    .adc_ob_row        (adc_ob_row),
    .adc_reset_sample  (adc_reset_sample),
    .adc_signal_sample (adc_signal_sample),
    .fmt_valid         (fmt_valid),
    .fmt_line_start    (fmt_line_start),
    .fmt_line_end      (fmt_line_end),
    .fmt_frame_start   (fmt_frame_start),
    .fmt_frame_end     (fmt_frame_end),
    .fmt_pixel         (fmt_pixel),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================

  string           test_name;
  longint unsigned seed;
  real             pix_period   = 7.142;
  real             apb_period   = 20.0;
  real             apb_phase    = 1.0;
  bit              setup_done   = 0;
  Prng             rng;
  Prng             noise;
  int              errors       = 0;
  int              error_prints = 0;
  int              checks       = 0;
  longint          cycle        = 0;

  function automatic void fail(string text);
    errors++;
    if (error_prints < 60) begin
      error_prints++;
      $display("ERROR [%0d] %s", cycle, text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  [%0d] %s", cycle, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit pix_clock_run = 1;

  initial begin
    pix_clk = 0;
    wait (setup_done);
    forever begin
      #(pix_period / 2.0);
      if (pix_clock_run || pix_clk)
        pix_clk = !pix_clk;
    end
  end

  initial begin
    apb_pclk = 0;
    wait (setup_done);
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      apb_pclk = !apb_pclk;
    end
  end

  // Last rising edge of each clock, to place pulses between edges
  realtime pix_rise_time = 0;
  realtime apb_rise_time = 0;

  always @(posedge pix_clk)
    pix_rise_time = $realtime;

  always @(posedge apb_pclk)
    apb_rise_time = $realtime;

  function automatic realtime next_pix_rise(realtime after);
    realtime edge_time = pix_rise_time;
    while (edge_time <= after)
      edge_time += pix_period;
    return edge_time;
  endfunction

  // Rising edges of pix_clk since pix_rst_n rose, to find the first beat
  // that the port may accept
  int pix_edges;

  always @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      pix_edges <= 0;
    else if (pix_edges < 3)
      pix_edges <= pix_edges + 1;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  CoefStore  coef;
  PixelModel model;

  // APB-side view
  bit [31:0] staging [SETTINGS];
  Settings   commit_set;
  bit        commit_valid;

  // ==========================================================================
  // ADC driver
  // ==========================================================================

  typedef struct {
    bit        valid;
    bit        row_start;
    bit        frame_start;
    bit        short_row;
    bit        ob;
    bit [95:0] reset_bus;
    bit [95:0] signal_bus;
  } adc_beat_t;

  adc_beat_t   adc_queue [$];
  Planner      planner;
  SampleSource samples;
  longint      last_row_drive;
  realtime     last_row_drive_time;

  function automatic adc_beat_t idle_beat();
    adc_beat_t b;
    b.valid       = 0;
    b.row_start   = 0;
    b.frame_start = noise.chance(50);
    b.short_row   = noise.chance(50);
    b.ob          = noise.chance(50);
    b.reset_bus   = {noise.word(), noise.word(), noise.word()};
    b.signal_bus  = {noise.word(), noise.word(), noise.word()};
    return b;
  endfunction

  function automatic void push_row(row_plan_t p);
    Row        row = samples.make(p);
    adc_beat_t b;

    for (int g = 0; g < p.gap; g++) begin
      b = idle_beat();
      if (g < p.junk)
        b.valid = 1;
      adc_queue.push_back(b);
    end
    for (int k = 0; k < p.length; k++) begin
      b = idle_beat();
      b.valid     = 1;
      b.row_start = (k == 0);
      if (k == 0) begin
        b.frame_start = p.frame_start;
        b.short_row   = p.short_row;
        b.ob          = p.ob;
      end
      for (int i = 0; i < LANES; i++) begin
        b.reset_bus[12*i +: 12]  = row.reset_sample[8*k + i][11:0];
        b.signal_bus[12*i +: 12] = row.signal_sample[8*k + i][11:0];
      end
      adc_queue.push_back(b);
    end
  endfunction

  // Rows of the last plan sent, with the beat count at which each starts
  row_plan_t sent_plan    [$];
  longint    sent_start   [$];
  longint    beats_popped = 0;

  int send_serial = 0;
  int sent_serial = 0;

  initial begin : row_feeder
    longint position;
    wait (setup_done);
    forever begin
      wait (send_serial != sent_serial);
      position = beats_popped + adc_queue.size();
      sent_plan.delete();
      sent_start.delete();
      foreach (planner.rows[i]) begin
        sent_plan.push_back(planner.rows[i]);
        sent_start.push_back(position + planner.rows[i].gap);
        position += planner.rows[i].gap + planner.rows[i].length;
        push_row(planner.rows[i]);
      end
      planner.rows.delete();
      sent_serial = send_serial;
    end
  end

  task automatic send_plan();
    send_serial = send_serial + 1;
    wait (sent_serial == send_serial);
  endtask

  function automatic int find_row(int frame, bit short_row, int index);
    foreach (sent_plan[i])
      if (sent_plan[i].frame == frame && sent_plan[i].short_row == short_row && sent_plan[i].index == index)
        return i;
    $display("ERROR bench: row %0d/%0d/%0d is not in the plan", frame, short_row, index);
    $finish;
    return 0;
  endfunction

  // Returns in the cycle after the row's first beat was driven
  task automatic wait_row_start(int k);
    while (beats_popped <= sent_start[k])
      @(negedge pix_clk);
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    longint     cycle;
    bit [127:0] pixel;
    bit [3:0]   markers;
  } seen_t;

  seen_t      observed [$];
  longint     window_from [$];
  longint     window_to   [$];
  bit [127:0] last_pixel;
  int         latency_reference;
  int         latency_min;
  int         latency_max;
  int         beats_checked;
  int         beat_errors;
  longint     last_line_start;
  bit         rate_enable;
  int         rate_min;
  int         rate_max;
  int         rate_count;

  // Golden vectors
  bit         golden_mode;
  bit [131:0] golden_expected [$];
  int         golden_checked;

  Row         capture_row;
  RowContext  capture_ctx;
  bit         capture_active;
  bit         model_in_reset;

  function automatic bit in_window(longint c);
    foreach (window_from[i])
      if (c >= window_from[i] && c < window_to[i])
        return 1;
    return 0;
  endfunction

  function automatic void open_window(longint from);
    window_from.push_back(from);
    window_to.push_back(64'h7FFFFFFFFFFFFFFF);
    for (int i = observed.size() - 1; i >= 0; i--)
      if (observed[i].cycle >= from)
        observed.delete(i);
  endfunction

  function automatic void close_windows(longint to);
    foreach (window_to[i])
      if (window_to[i] == 64'h7FFFFFFFFFFFFFFF)
        window_to[i] = to;
    for (int i = window_to.size() - 1; i >= 0; i--)
      if (window_to[i] < cycle - 4 * BEATS) begin
        window_from.delete(i);
        window_to.delete(i);
      end
  endfunction

  // ==========================================================================
  // Formatter monitor
  // ==========================================================================

  // A reset pulse shorter than a clock period still clears the design
  bit pix_reset_seen = 0;

  always @(negedge pix_rst_n)
    pix_reset_seen = 1;

  function automatic void monitor_output();
    seen_t s;
    bit [3:0] markers;

    markers = {fmt_line_start, fmt_line_end, fmt_frame_start, fmt_frame_end};
    if (!pix_rst_n) begin
      // The reset held from time 0 has no falling edge, so it acts on the
      // first clock edge only
      if (cycle > 1 && (fmt_valid !== 1'b0 || markers !== 4'b0 || fmt_pixel !== 128'b0))
        fail("formatter outputs are not 0 in pixel reset");
      last_pixel      = 0;
      last_line_start = -1;
      return;
    end

    if (pix_reset_seen) begin
      last_pixel      = 0;
      last_line_start = -1;
    end

    if (fmt_valid !== 1'b1) begin
      if (fmt_valid !== 1'b0)
        fail("fmt_valid is unknown");
      if (markers !== 4'b0)
        fail($sformatf("markers %b while fmt_valid is 0", markers));
      if (fmt_pixel !== last_pixel)
        fail("fmt_pixel changed while fmt_valid is 0");
      return;
    end

    last_pixel = fmt_pixel;
    if (fmt_line_start) begin
      if (rate_enable && !fmt_frame_start && last_line_start >= 0) begin
        int interval = int'(cycle - last_line_start);
        rate_count++;
        if (interval > rate_max)
          rate_max = interval;
        if (interval < rate_min)
          rate_min = interval;
      end
      last_line_start = cycle;
    end
    if (in_window(cycle))
      return;
    s.cycle   = cycle;
    s.pixel   = fmt_pixel;
    s.markers = markers;
    observed.push_back(s);
  endfunction

  function automatic string beat_text(bit [127:0] pixel);
    string text = "";
    for (int i = LANES - 1; i >= 0; i--)
      text = {text, $sformatf(" %5d", pixel[16*i +: 16])};
    return text;
  endfunction

  function automatic void compare_beat(seen_t o, beat_t e);
    bit [131:0] golden;
    beats_checked++;
    if (o.pixel !== e.pixel || o.markers !== e.markers) begin
      beat_errors++;
      if (beat_errors <= 12) begin
        for (int i = 0; i < LANES; i++)
          if (o.pixel[16*i +: 16] !== e.pixel[16*i +: 16]) begin
            fail($sformatf("row %0d beat %0d column %0d: expected %0d, got %0d (ADC cycle %0d)",
                           e.row, e.beat, 8*e.beat + i, e.pixel[16*i +: 16], o.pixel[16*i +: 16],
                           e.adc_cycle));
            break;
          end
        if (o.markers !== e.markers)
          fail($sformatf("row %0d beat %0d: markers expected %b, got %b", e.row, e.beat,
                         e.markers, o.markers));
        $display("       expected%s", beat_text(e.pixel));
        $display("       got     %s", beat_text(o.pixel));
      end else begin
        errors++;
      end
    end
    if (golden_mode) begin
      if (golden_expected.size() == 0) begin
        fail("output beat beyond the golden vectors");
      end else begin
        golden = golden_expected.pop_front();
        golden_checked++;
        if (golden !== {o.markers, o.pixel})
          fail($sformatf("golden beat %0d: expected %h, got %h", golden_checked - 1, golden,
                         {o.markers, o.pixel}));
      end
    end
  endfunction

  function automatic void match_beats();
    seen_t o;
    beat_t e;
    int    latency;
    int    reference;

    while (observed.size() > 0 && model.expected.size() > 0) begin
      o = observed[0];
      e = model.expected[0];
      latency = int'(o.cycle - e.adc_cycle);
      if (latency_reference < 0 && latency >= 0 && latency <= 2 * LATENCY) begin
        latency_reference = latency;
        if (latency != LATENCY)
          fail($sformatf("latency is %0d cycles, specified %0d", latency, LATENCY));
      end
      reference = (latency_reference < 0) ? LATENCY : latency_reference;
      if (latency == reference) begin
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        compare_beat(o, e);
        void'(observed.pop_front());
        void'(model.expected.pop_front());
      end else if (latency < reference) begin
        fail($sformatf("unexpected output beat at cycle %0d%s", o.cycle, beat_text(o.pixel)));
        void'(observed.pop_front());
      end else begin
        fail($sformatf("row %0d beat %0d missing at cycle %0d (got a beat %0d cycles later)",
                       e.row, e.beat, e.adc_cycle + reference, latency - reference));
        void'(model.expected.pop_front());
      end
    end

    reference = (latency_reference < 0) ? LATENCY : latency_reference;
    while (observed.size() == 0 && model.expected.size() > 0 &&
           model.expected[0].adc_cycle + reference < cycle) begin
      e = model.expected.pop_front();
      fail($sformatf("row %0d beat %0d missing at cycle %0d", e.row, e.beat, e.adc_cycle + reference));
    end
    while (observed.size() > 0 && model.expected.size() == 0 && observed[0].cycle + 2 * BEATS < cycle) begin
      o = observed.pop_front();
      fail($sformatf("unexpected output beat at cycle %0d%s", o.cycle, beat_text(o.pixel)));
    end
  endfunction

  // ==========================================================================
  // ADC capture into the model
  // ==========================================================================


  function automatic void store_beat();
    for (int i = 0; i < LANES; i++) begin
      capture_row.reset_sample[8*capture_row.beats + i]  = int'(adc_reset_sample[12*i +: 12]);
      capture_row.signal_sample[8*capture_row.beats + i] = int'(adc_signal_sample[12*i +: 12]);
    end
    capture_row.beats++;
    if (capture_row.beats == BEATS) begin
      model.complete_row(capture_ctx, capture_row, -1);
      capture_active = 0;
    end
  endfunction

  function automatic void break_capture();
    model.break_row(capture_ctx);
    if (capture_ctx.processed)
      open_window(capture_ctx.start_cycle + LATENCY);
    capture_active = 0;
  endfunction

  function automatic void capture_adc();
    if (!pix_rst_n || pix_reset_seen) begin
      pix_reset_seen = 0;
      if (!model_in_reset) begin
        if (capture_active)
          model.complete_row(capture_ctx, capture_row, cycle);
        model.pixel_reset(cycle);
        capture_active = 0;
        model_in_reset = 1;
      end
      if (!pix_rst_n)
        return;
    end
    if (model_in_reset) begin
      model_in_reset = 0;
      model.pixel_release(cycle, commit_valid, commit_set);
    end
    if (pix_edges < 2)
      return;

    if (adc_valid === 1'b1 && adc_row_start === 1'b1) begin
      if (capture_active)
        break_capture();
      close_windows(cycle + LATENCY);
      capture_row             = new();
      capture_row.short_row   = adc_short;
      capture_row.ob          = adc_ob_row;
      capture_row.frame_start = adc_frame_start;
      capture_row.start_cycle = cycle;
      capture_row.beats       = 0;
      capture_ctx    = model.start_row(adc_short, adc_ob_row, adc_frame_start, cycle);
      capture_active = 1;
      store_beat();
    end else if (capture_active) begin
      if (adc_valid !== 1'b1)
        break_capture();
      else
        store_beat();
    end
  endfunction

  // ==========================================================================
  // Pixel cycle: sample, drive, capture, compare
  // ==========================================================================

  function automatic void drive_adc();
    adc_beat_t b;
    if (adc_queue.size() > 0) begin
      b = adc_queue.pop_front();
      beats_popped++;
    end else begin
      b = idle_beat();
    end
    if (b.valid && b.row_start) begin
      last_row_drive      = cycle;
      last_row_drive_time = $realtime;
    end
    adc_valid         = b.valid;
    adc_row_start     = b.row_start;
    adc_frame_start   = b.frame_start;
    adc_short         = b.short_row;
    adc_ob_row        = b.ob;
    adc_reset_sample  = b.reset_bus;
    adc_signal_sample = b.signal_bus;
  endfunction

  always @(negedge pix_clk) begin
    if (setup_done) begin
      cycle = cycle + 1;
      monitor_output();
      drive_adc();
      capture_adc();
      match_beats();
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(negedge pix_clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge pix_clk);
  endtask

  // Until the queued rows have left the port and the pipeline has drained
  task automatic wait_drained(int extra = 3 * LATENCY);
    while (adc_queue.size() > 0)
      @(negedge pix_clk);
    wait_cycles(extra);
  endtask

  task automatic wait_queue_below(int beats);
    while (adc_queue.size() > beats)
      @(negedge pix_clk);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  longint apb_start_cycle;
  longint apb_done_cycle;
  int     apb_last_waits;
  bit     stop_pix_on_ready = 0;

  // APB outputs are 0 in APB reset
  always @(negedge apb_pclk)
    if (setup_done && !apb_presetn && $realtime > apb_phase + apb_period)
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'b0)
        fail("APB outputs are not 0 in APB reset");

  // One master process performs every transfer, so that the transfer code
  // is not copied into each caller by Verilator's task inlining
  bit        request_write;
  bit [15:0] request_addr;
  bit [31:0] request_data;
  bit        request_checked;
  bit        request_expect_error;
  bit        request_compare;
  bit [31:0] request_expected;
  bit [31:0] request_mask;
  int        request_serial = 0;
  int        done_serial    = 0;
  bit [31:0] result_data;
  bit        result_error;
  bit        result_aborted;

  function automatic bit is_coef(bit [15:0] addr);
    return addr >= ADDR_COEF && addr < ADDR_COEF + 4 * COLUMNS;
  endfunction

  function automatic bit coef_in_use();
    return (model.live[0] && model.shadow[0].coef_en()) || (model.live[1] && model.shadow[1].coef_en())
           || (model.request && model.request_set.coef_en());
  endfunction

  // Model effect of a completed write
  function automatic void apply_write(bit [15:0] addr, bit [31:0] data);
    int index;
    if (addr >= ADDR_CTRL && addr <= ADDR_FRAME) begin
      index = (addr - ADDR_CTRL) / 4;
      staging[index] = data & SETTING_MASK[index];
    end else if (addr == ADDR_COMMIT && data[0]) begin
      commit_set = new();
      for (int i = 0; i < SETTINGS; i++)
        commit_set.word[i] = staging[i];
      commit_valid = 1;
      model.commit(commit_set, apb_done_cycle);
    end else if (addr == ADDR_PIX_STATUS) begin
      if (data[STATUS_LONG_MISSING])
        model.long_missing = 0;
      if (data[STATUS_ROW_ERROR])
        model.row_error = 0;
    end else if (is_coef(addr)) begin
      index = (addr - ADDR_COEF) / 4;
      if (((coef.word[index] ^ data) & 32'h0FFFBFFF) != 0 && last_row_drive + BEATS + 2 >= apb_start_cycle
          && last_row_drive > 0 && coef_in_use())
        model.issue($sformatf("coefficient %0d changed while a row streams", index));
      coef.word[index]  = data;
      coef.known[index] = 1;
    end
  endfunction

  function automatic void check_result();
    string kind = request_write ? "write to" : "read of";
    check(!result_aborted, $sformatf("%s %h aborted", kind, request_addr));
    check(result_error == request_expect_error,
          $sformatf("%s %h: PSLVERR %0d, expected %0d", kind, request_addr, result_error, request_expect_error));
    if (result_error && !request_write)
      check(result_data == 0, $sformatf("read of %h with PSLVERR returns %h", request_addr, result_data));
    if (request_write && !result_error && !result_aborted)
      apply_write(request_addr, request_data);
    if (request_compare && !result_error)
      check((result_data & request_mask) == (request_expected & request_mask),
            $sformatf("register %h reads %h, expected %h (mask %h)", request_addr, result_data,
                      request_expected, request_mask));
  endfunction

  initial begin : apb_master
    int waits;
    wait (setup_done);
    forever begin
      @(negedge apb_pclk);
      if (request_serial == done_serial) begin
        apb_psel    = 0;
        apb_penable = 0;
        apb_pwrite  = noise.chance(50);
        apb_paddr   = noise.word();
        apb_pwdata  = noise.word();
        continue;
      end
      waits          = 0;
      result_data    = 0;
      result_error   = 0;
      result_aborted = 0;
      apb_start_cycle = cycle;
      apb_psel    = 1;
      apb_penable = 0;
      apb_pwrite  = request_write;
      apb_paddr   = {request_addr[15:2], 2'(noise.below(4))};
      apb_pwdata  = request_write ? request_data : noise.word();
      @(negedge apb_pclk);
      apb_penable = 1;
      forever begin
        #(apb_period / 2.0 - 0.05);
        if (!apb_presetn) begin
          result_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          result_data  = apb_prdata;
          result_error = apb_pslverr;
          if (stop_pix_on_ready)
            pix_clock_run = 0;
          break;
        end
        if (apb_pready !== 1'b0)
          fail("apb_pready is unknown");
        waits++;
        if (waits > 600) begin
          fail($sformatf("APB access to %h never completes", request_addr));
          result_aborted = 1;
          break;
        end
        @(negedge apb_pclk);
      end
      apb_done_cycle = cycle;
      apb_last_waits = waits;
      if (request_checked)
        check_result();

      // The caller goes on just before the completing edge, so that its next
      // transfer can follow without an idle cycle
      done_serial = request_serial;
    end
  end

  task automatic apb_call(bit write, bit [15:0] addr, bit [31:0] data, bit checked, bit expect_error,
                          bit compare, bit [31:0] expected, bit [31:0] mask);
    request_write        = write;
    request_addr         = addr;
    request_data         = data;
    request_checked      = checked;
    request_expect_error = expect_error;
    request_compare      = compare;
    request_expected     = expected;
    request_mask         = mask;
    request_serial       = request_serial + 1;
    wait (done_serial == request_serial);
  endtask

  // Unchecked transfer, for tests that judge the outcome themselves
  task automatic apb_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit aborted);
    apb_call(write, addr, wdata, 0, 0, 0, 0, 0);
    rdata   = result_data;
    error   = result_error;
    aborted = result_aborted;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit expect_error = 0);
    apb_call(1, addr, data, 1, expect_error, 0, 0, 0);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data, input bit expect_error = 0);
    apb_call(0, addr, 0, 1, expect_error, 0, 0, 0);
    data = result_data;
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
    apb_call(0, addr, 0, 1, 0, 1, expected, mask);
  endtask

  task automatic coef_write(int c, bit [31:0] data);
    reg_write(ADDR_COEF + 16'(4 * c), data);
  endtask

  task automatic coef_expect(int c);
    bit [31:0] data;
    reg_read(ADDR_COEF + 16'(4 * c), data);
    check(!coef.known[c] || data == coef.word[c],
          $sformatf("coefficient %0d reads %h, expected %h", c, data, coef.word[c]));
  endtask

  task automatic status_expect(bit [31:0] mask = 32'h37);
    reg_expect(ADDR_PIX_STATUS, model.status_word(), mask);
  endtask

  // Both registers show the states whatever BLACK_EN and ROWNOISE_EN are
  task automatic black_expect(int e);
    reg_expect(e ? ADDR_BLACK_SHORT : ADDR_BLACK_LONG, model.black_word(e, cycle));
  endtask

  task automatic row_noise_expect();
    if (model.row_noise_known)
      reg_expect(ADDR_ROW_NOISE, {16'b0, 16'(model.row_noise)});
  endtask

  task automatic apb_status_wait(int bit_index, bit value, int limit = 400);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDR_APB_STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail($sformatf("APB_STATUS bit %0d never reads %0d", bit_index, value));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic Settings make_settings(bit [4:0] ctrl, int ratio, int knee, int blend, int threshold,
                                            int clip, int shift, int ob_log2, int active_rows);
    Settings s = new();
    s.set(0, ctrl);
    s.set(1, ratio);
    s.set(2, (blend << 16) | knee);
    s.set(3, threshold);
    s.set(4, clip);
    s.set(5, (ob_log2 << 4) | shift);
    s.set(6, active_rows);
    return s;
  endfunction

  task automatic stage(Settings s);
    for (int i = 0; i < SETTINGS; i++)
      reg_write(ADDR_CTRL + 16'(4 * i), s.word[i]);
  endtask

  task automatic commit(bit expect_error = 0);
    reg_write(ADDR_COMMIT, 32'h1, expect_error);
  endtask

  task automatic configure(Settings s, int settle = COMMIT_MARGIN + 16);
    stage(s);
    commit();
    wait_cycles(settle);
  endtask

  task automatic estimator_expect();
    black_expect(0);
    black_expect(1);
    row_noise_expect();
  endtask

  task automatic commit_expect();
    int state = model.commit_pending(cycle);
    if (state != 2)
      reg_expect(ADDR_COMMIT, {30'b0, commit_valid, state[0]});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pixel_reset_pulse(int low_cycles);
    @(negedge pix_clk);
    #(pix_period / 4.0);
    pix_rst_n = 0;
    wait_cycles(low_cycles);
    #(pix_period / 4.0);
    pix_rst_n = 1;
  endtask

  function automatic void apb_reset_model();
    model.apb_reset(cycle);
    for (int i = 0; i < SETTINGS; i++)
      staging[i] = SETTING_RESET[i];
    commit_valid = 0;
  endfunction

  // Asserted at once, released a quarter period after a falling edge
  task automatic apb_reset_now(int low_cycles);
    apb_presetn = 0;
    apb_reset_model();
    repeat (low_cycles) @(negedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1;
  endtask

  task automatic apb_reset_pulse(int low_cycles);
    @(negedge apb_pclk);
    #(apb_period / 4.0);
    apb_reset_now(low_cycles);
  endtask

  // A transfer posted just after the reset rises has its setup phase
  // sampled on the second rising edge, still in reset, and its access
  // phase on the third. One posted after this task has its setup phase
  // sampled on the third edge and completes on the fourth with no wait.
  // Requests are posted off the falling edge to keep them clear of the
  // master's own wake-up.
  task automatic apb_first_access_point();
    @(negedge apb_pclk);
    #(apb_period / 4.0);
  endtask

  task automatic initial_resets();
    pix_rst_n   = 0;
    apb_presetn = 0;
    wait_cycles(8);
    #(pix_period / 4.0);
    pix_rst_n = 1;
    @(negedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1;
    apb_first_access_point();
    apb_status_wait(APB_PIX_READY, 1);
  endtask

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  function automatic bit [31:0] random_coef(int c);
    int gain   = rng.range(3400, 4800);
    int offset = rng.range(-160, 160);
    bit bad    = rng.chance(2);
    case (rng.below(40))
      0: gain = 16383;
      1: gain = 16380;
      2: gain = 0;
      3: gain = rng.range(0, 16383);
      4: offset = -2048;
      5: offset = 2047;
      default: ;
    endcase
    if (c == 0 || c == 1 || c == 2046 || c == 2047 || c == 1000 || c == 1001)
      bad = 1;
    return {4'(rng.below(16)), 12'(offset), bad, 1'(rng.below(2)), 14'(gain)};
  endfunction

  task automatic load_all_coefficients();
    for (int c = 0; c < COLUMNS; c++)
      coef_write(c, random_coef(c));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: sustained full rate
  // --------------------------------------------------------------------------

  task automatic test_workload();
    Settings s = make_settings(5'h1E, 64, 3000, 8, 300, 200, 2, 1, 8);
    configure(s);
    rate_enable = 1;
    planner.frames(5, 2, 8, 1, 0);
    send_plan();
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    wait_drained();
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    status_expect();
    estimator_expect();
    check(rate_count >= 20, $sformatf("only %0d output row intervals measured", rate_count));
    check(rate_min == rate_max, $sformatf("output row intervals vary from %0d to %0d", rate_min, rate_max));
  endtask

  // --------------------------------------------------------------------------
  // coef: coefficient store, prefetch against APB accesses
  // --------------------------------------------------------------------------

  task automatic test_coef();
    Settings   s = make_settings(5'h1F, 64, 3000, 8, 300, 200, 2, 1, 6);
    bit [31:0] data;
    int        position;
    int        stride;
    int        c;
    int        touched [$];
    int        first_frame;
    int        split;
    row_plan_t rest [$];

    if (!$value$plusargs("stride=%d", stride))
      stride = 1;

    // Load and read back every word in blanking
    load_all_coefficients();
    for (c = 0; c < COLUMNS; c++)
      coef_expect(c);
    configure(s);

    // One access a row at full rate, arriving at every cycle position
    planner.frames(2 + BEATS / (14 * stride), 2, 6, 1, 0);
    send_plan();
    wait_cycles(3 * BEATS);
    $display("FIGURE coef_power_from_ns %0d", longint'($realtime));
    position = 0;
    while (position < BEATS) begin
      if (cycle - last_row_drive >= position)
        wait_cycle(last_row_drive + BEATS + position);
      else
        wait_cycle(last_row_drive + position);
      if (adc_queue.size() == 0)
        model.issue("the coefficient sweep outran its rows");
      c = rng.below(COLUMNS);
      if (position % 2 == 0) begin
        coef_expect(c);
      end else begin
        // Reserved bits only, so that the pixels do not depend on when it lands
        data = coef.word[c] ^ {4'(rng.range(1, 15)), 13'b0, 1'b1, 14'b0};
        coef_write(c, data);
        touched.push_back(c);
      end
      check(apb_done_cycle - apb_start_cycle <= BEATS + 40,
            $sformatf("coefficient access took %0d cycles at full rate", apb_done_cycle - apb_start_cycle));
      position += stride;
    end
    $display("FIGURE coef_power_to_ns %0d", longint'($realtime));
    wait_drained();

    // Accesses landing around row starts that follow blanking
    planner.frames(1, 2, 18, 0, 0);
    foreach (planner.rows[i])
      planner.rows[i].gap = 60;
    send_plan();
    for (int k = 1; k < sent_plan.size(); k++) begin
      while (beats_popped < sent_start[k] - 26 + k)
        @(negedge pix_clk);
      c = rng.below(COLUMNS);
      if (k % 2 == 0) begin
        coef_expect(c);
      end else begin
        coef_write(c, coef.word[c] ^ 32'h80004000);
        touched.push_back(c);
      end
    end
    wait_drained();

    // A write between a row's long and short reads
    first_frame = planner.frame_counter;
    planner.frames(1, 2, 4, 0, 300);
    split = 0;
    foreach (planner.rows[i])
      if (planner.rows[i].short_row && planner.rows[i].index == 3 && split == 0)
        split = i;
    for (int j = split; j < planner.rows.size(); j++)
      rest.push_back(planner.rows[j]);
    while (planner.rows.size() > split)
      void'(planner.rows.pop_back());
    send_plan();
    wait_drained(40);
    for (int k = 0; k < 24; k++) begin
      c = (k < 4) ? k : ((k < 8) ? COLUMNS - 8 + k : rng.below(COLUMNS));
      coef_write(c, random_coef(c));
      touched.push_back(c);
    end
    wait_cycles(10);
    planner.rows = rest;
    send_plan();
    wait_drained();

    foreach (touched[i])
      coef_expect(touched[i]);
    for (int k = 0; k < 32; k++)
      coef_expect(rng.below(COLUMNS));
    status_expect();
  endtask

  // --------------------------------------------------------------------------
  // resets: each reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_resets();
    Settings   first  = make_settings(5'h1E, 48, 2000, 6, 200, 100, 1, 1, 4);
    Settings   second = make_settings(5'h1C, 160, 2600, 4, 90, 300, 0, 1, 4);
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        first_frame;

    samples.defaults();
    configure(first);
    first_frame = planner.frame_counter;
    planner.frames(3, 2, 4, 1, 0);
    send_plan();

    // Pixel reset with a coefficient read waiting for its SRAM cycle. The
    // read arrives just after a row start, so it waits most of a row.
    wait_row_start(find_row(first_frame + 2, 1, 2));
    wait_cycles(8);
    fork
      begin
        apb_transfer(0, ADDR_COEF + 16'h0040, 0, data, error, aborted);
        check(!aborted && error, "an access outstanding at a pixel reset does not end with PSLVERR");
      end
      begin
        wait_cycles(60);
        @(negedge pix_clk);
        #(pix_period / 4.0);
        pix_rst_n = 0;
      end
    join

    // Access while the pixel domain is in reset
    repeat (6) @(negedge apb_pclk);
    apb_transfer(0, ADDR_PIX_STATUS, 0, data, error, aborted);
    check(error && apb_last_waits <= 2,
          $sformatf("access in pixel reset: PSLVERR %0d after %0d waits", error, apb_last_waits));
    reg_expect(ADDR_APB_STATUS, 0, 32'h4);

    // Access issued in the first cycle after the pixel reset ends
    @(negedge pix_clk);
    #(pix_period / 4.0);
    pix_rst_n = 1;
    apb_transfer(0, ADDR_PIX_STATUS, 0, data, error, aborted);
    check(!aborted, "first access after the pixel reset aborted");
    if (!error)
      check(data == 0, $sformatf("PIX_STATUS reads %h right after the pixel reset", data));
    apb_status_wait(APB_PIX_READY, 1);
    status_expect();
    commit_expect();
    commit(1);
    wait_drained();

    // The next frames reload the committed set
    first_frame = planner.frame_counter;
    planner.frames(2, 2, 4, 1, 0);
    send_plan();

    // APB reset alone in mid-traffic, then an access on the third edge
    wait_row_start(find_row(first_frame + 1, 1, 1));
    apb_reset_pulse(3);
    apb_first_access_point();
    apb_transfer(0, ADDR_CTRL, 0, data, error, aborted);
    check(!error && !aborted && apb_last_waits == 0 && data == SETTING_RESET[0],
          $sformatf("first access after the APB reset: data %h, PSLVERR %0d, waits %0d", data, error,
                    apb_last_waits));
    for (int i = 1; i < SETTINGS; i++)
      reg_expect(ADDR_CTRL + 16'(4 * i), SETTING_RESET[i]);
    reg_expect(ADDR_COMMIT, 0);
    reg_expect(ADDR_APB_STATUS, 0, 32'h3);
    apb_status_wait(APB_PIX_READY, 1);
    wait_drained();
    status_expect();

    // Setup phase sampled in reset, access phase on the third edge. Each
    // must complete, an APB register and a pixel-domain one alike.
    note("accesses with the setup phase sampled in APB reset");
    apb_reset_pulse(2);
    reg_expect(ADDR_ID, ID_VALUE);
    note($sformatf("access phase on the third edge after the APB reset: %0d wait states", apb_last_waits));
    apb_reset_pulse(1);
    reg_write(ADDR_MERGE, 32'h00050ABC);
    reg_expect(ADDR_MERGE, 32'h00050ABC);
    apb_reset_pulse(3);
    status_expect();
    note($sformatf("pixel-domain access phase on the third edge: %0d wait states", apb_last_waits));
    apb_reset_pulse(2);
    coef_write(300, 32'h5A5A4321);
    coef_expect(300);
    reg_expect(ADDR_APB_STATUS, 32'h4, 32'h7);

    // The pixel domain keeps its sets through the APB reset
    planner.frames(1, 2, 4, 0, 0);
    send_plan();
    wait_drained();
    status_expect();

    // Pixel reset after the APB reset: nothing to reload, so no output
    pixel_reset_pulse(20);
    apb_status_wait(APB_PIX_READY, 1);
    wait_cycles(RELOAD_MARGIN);
    planner.frames(2, 2, 4, 1, 0);
    send_plan();
    wait_drained();
    status_expect();
    reg_expect(ADDR_PIX_STATUS, 0, 32'h30);

    // A new commit brings the output back
    configure(second);
    planner.frames(2, 2, 4, 1, 0);
    send_plan();
    wait_drained();
    status_expect();
    black_expect(0);
    black_expect(1);

    // A pixel reset pulse too short for the APB side to see still reloads
    @(negedge pix_clk);
    #(pix_period / 8.0);
    pix_rst_n = 0;
    #(pix_period / 4.0);
    pix_rst_n = 1;
    apb_status_wait(APB_PIX_READY, 1);
    wait_cycles(RELOAD_MARGIN);
    status_expect();
    planner.frames(2, 2, 4, 1, 0);
    send_plan();
    wait_drained();
    status_expect();

    // Pulses that the APB side's reset synchroniser misses, from a fraction
    // of a cycle to one whole pix_clk cycle. Only the serving flag tells the
    // APB side to flush, and the accesses after each must complete.
    note("pixel reset pulses that the APB side's reset synchroniser misses");
    coef_write(17, 32'h3C0F1234);
    coef_write(1800, 32'hC3F04DCB);
    pixel_reset_between_apb_edges(0.4, 0);
    missed_reset_accesses('{17, 1800});
    pixel_reset_between_apb_edges(pix_period / 2.0, 0);
    missed_reset_accesses('{1800, 17});
    pixel_reset_between_apb_edges(pix_period - 0.6, 1);
    missed_reset_accesses('{17, 1800});
    wait_cycles(RELOAD_MARGIN);
    planner.frames(2, 2, 4, 1, 0);
    send_plan();
    wait_drained();
    status_expect();
    estimator_expect();

    // With test_mode set the reset inputs act directly, and both domains
    // work as soon as they rise
    note("test_mode set");
    pix_rst_n   = 0;
    apb_presetn = 0;
    apb_reset_model();
    wait_cycles(4);
    test_mode = 1;
    wait_cycles(4);
    #(pix_period / 4.0);
    pix_rst_n = 1;
    @(negedge apb_pclk);
    #(apb_period / 4.0);
    apb_presetn = 1;
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h3);
    apb_status_wait(APB_PIX_READY, 1);
    coef_write(5, 32'h1234ABCD);
    coef_expect(5);
    coef_expect(1800);
    status_expect(32'hFFFFFFFF);
    reg_expect(ADDR_APB_STATUS, 32'h4, 32'h7);

    // Back to functional mode through both resets
    pix_rst_n   = 0;
    apb_presetn = 0;
    apb_reset_model();
    wait_cycles(4);
    test_mode = 0;
    initial_resets();
    reg_expect(ADDR_COMMIT, 0);
    coef_expect(5);
  endtask

  // The pulse starts just after a rising edge of apb_pclk, or with align
  // just after the next pix_clk edge, and is placed only where the pixel
  // domain leaves reset (second pix_clk edge after the pulse) before the
  // next apb_pclk edge.
  task automatic pixel_reset_between_apb_edges(realtime width, bit align);
    realtime apb_edge;
    realtime fall;
    realtime release_time;

    for (int attempt = 0; attempt < 200; attempt++) begin
      @(posedge apb_pclk);
      apb_edge = $realtime;
      fall     = align ? next_pix_rise(apb_edge) + 0.3 : apb_edge + 0.3;
      release_time = next_pix_rise(fall + width) + pix_period;
      if (release_time < apb_edge + apb_period - 0.3) begin
        #(fall - $realtime);
        pix_rst_n = 0;
        #(width);
        pix_rst_n = 1;
        return;
      end
    end
    fail($sformatf("no place for a pixel reset pulse of %0.2f ns between apb_pclk edges", width));
  endtask

  task automatic missed_reset_accesses(int columns [2]);
    repeat (4) @(negedge apb_pclk);
    coef_expect(columns[0]);
    status_expect(32'hFFFFFFFF);
    coef_expect(columns[1]);
    black_expect(0);
    black_expect(1);
    reg_expect(ADDR_APB_STATUS, 32'h4, 32'h7);
  endtask

  // --------------------------------------------------------------------------
  // handshake: one-sided resets and timeouts on the access handshake
  // --------------------------------------------------------------------------

  task automatic cancelled_write(int delay, int low_cycles, int address_a, int address_b);
    bit [31:0] data;
    bit [31:0] old_a;
    bit [31:0] new_a;
    bit [31:0] new_b;
    bit        error;
    bit        aborted;
    longint    row_seen;

    old_a = coef.word[address_a];
    new_a = old_a ^ 32'hF0004000;
    new_b = coef.word[address_b] ^ 32'h0ABC5A5A;

    // Write A right after a row start, so it waits for the row's free cycles
    row_seen = last_row_drive;
    while (last_row_drive == row_seen)
      @(negedge pix_clk);
    wait_cycles(4);
    fork
      begin
        apb_transfer(1, ADDR_COEF + 16'(4 * address_a), new_a, data, error, aborted);
        check(aborted, $sformatf("write of coefficient %0d completed before the APB reset", address_a));
      end
      begin
        repeat (delay) @(negedge apb_pclk);
        apb_reset_pulse(low_cycles);
      end
    join

    // B waits for the flush, then for a free cycle
    apb_first_access_point();
    reg_write(ADDR_COEF + 16'(4 * address_b), new_b);

    // The write reached the pixel side after the row's free cycles, and its
    // request fell long before the next ones, so it was never performed
    reg_read(ADDR_COEF + 16'(4 * address_a), data);
    check(data == old_a, $sformatf("coefficient %0d reads %h after a cancelled write, expected %h",
                                   address_a, data, old_a));
    coef_expect(address_b);
  endtask

  // The write's request rises on an apb_pclk edge that is followed by
  // exactly one pix_clk edge before the APB reset clears it. The pixel side
  // sees the request for one cycle and its fall in the next, before any SRAM
  // edge of the write, so the write is never performed. The pix_clk edge is
  // the first of the given ones that an apb_pclk edge can be placed against.
  task automatic cut_request(int c, realtime first_edge, int edges, string where, output int placed);
    realtime   sample_edge;
    realtime   apb_edge;
    bit [31:0] old_word = coef.word[c];
    bit [31:0] new_word = old_word ^ 32'hF0004000;
    bit [31:0] data;
    bit        error;
    bit        aborted;

    placed = 0;
    for (int k = 0; k < edges && placed == 0; k++) begin
      sample_edge = first_edge + k * pix_period;
      apb_edge    = apb_rise_time;
      while (apb_edge <= sample_edge - pix_period + 0.3)
        apb_edge += apb_period;
      if (apb_edge < sample_edge - 0.3 && apb_edge - 45.0 > $realtime)
        placed = 1;
    end
    if (placed == 0)
      return;

    // Posted between the falling edges 50 and 30 ns ahead, so the setup
    // phase is sampled one period before apb_edge
    #(apb_edge - 45.0 - $realtime);
    fork
      begin
        apb_transfer(1, ADDR_COEF + 16'(4 * c), new_word, data, error, aborted);
        check(aborted, $sformatf("write of coefficient %0d completed before the APB reset", c));
      end
      begin
        #(sample_edge + 0.5 - $realtime);
        apb_reset_now(2);
      end
    join
    apb_first_access_point();
    reg_read(ADDR_COEF + 16'(4 * c), data);
    check(data == old_word, $sformatf("coefficient %0d reads %h after a write cut %s, expected %h",
                                      c, data, where, old_word));
  endtask

  // At a row's end the pix_clk edge is C0 + 258 or C0 + 259 of the row in
  // flight, so the pixel side sees the request fall by C0 + 262 at the
  // latest, while every SRAM cycle still carries a prefetch read, although
  // free cycles follow at once.
  task automatic cut_request_at_row_end(int c, output int placed);
    cut_request(c, last_row_drive_time + pix_period / 2.0 + 258 * pix_period, 2, "at a row's end", placed);
  endtask

  // In blanking the write would be granted at once
  task automatic cut_request_in_blanking(int c, output int placed);
    cut_request(c, pix_rise_time + 10 * pix_period, 30, "in blanking", placed);
  endtask

  // pix_clk stops at some point of a coefficient read's handshake. The read
  // completes with its word or times out, and the read right after it can
  // only end with PSLVERR, since the pixel domain cannot answer it.
  task automatic stopped_handshake(int c, realtime delay, output bit answered);
    bit [31:0] data;
    bit        error;
    bit        aborted;

    fork
      apb_transfer(0, ADDR_COEF + 16'(4 * c), 0, data, error, aborted);
      begin
        @(posedge apb_penable);
        #(delay);
        pix_clock_run = 0;
      end
    join
    answered = !error;
    check(!aborted && ((!error && data == coef.word[c]) || (error && apb_last_waits == 127)),
          $sformatf("coefficient %0d read, pix_clk stopped after %0.1f ns: data %h, PSLVERR %0d after %0d waits",
                    c, delay, data, error, apb_last_waits));
    apb_transfer(0, ADDR_BLACK_SHORT, 0, data, error, aborted);
    check(!aborted && error,
          $sformatf("read with pix_clk stopped %0.1f ns into the read before: data %h, PSLVERR %0d",
                    delay, data, error));
    pix_clock_run = 1;
    apb_status_wait(APB_BLOCKED, 0);
    reg_write(ADDR_APB_STATUS, 32'h1 << APB_TIMEOUT);
    reg_expect(ADDR_APB_STATUS, 32'h4, 32'h7);
  endtask

  task automatic test_handshake();
    Settings   s = make_settings(5'h1E, 64, 3000, 8, 300, 200, 2, 1, 4);
    bit [31:0] data;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit        error;
    bit        aborted;
    bit        answered;
    int        watch [$];
    int        c;
    int        cut;
    int        placed;
    int        answers;

    // Known words where a stray access would land
    samples.defaults();
    watch = '{0, 1, 2, 3, 5, 7, 100, 101, 777, 1024, 2046, 2047};
    foreach (watch[i])
      coef_write(watch[i], random_coef(watch[i]));
    configure(s);

    note("APB reset while a coefficient write waits for its SRAM cycle");
    planner.frames(3, 2, 4, 1, 0);
    send_plan();
    wait_cycles(3 * BEATS);
    cancelled_write(2, 1, 5, 7);
    cancelled_write(5, 1, 100, 101);
    cancelled_write(9, 1, 777, 3);

    // The request falls just before the row's free cycles and the flush
    // comes only after them, so only the fall of the request can cancel it
    cancelled_write(int'(200.0 * pix_period / apb_period), int'(120.0 * pix_period / apb_period) + 2, 1, 2);
    foreach (watch[i])
      coef_expect(watch[i]);
    wait_drained();
    configure(s);

    note("APB reset cuts a write's request right after one pix_clk edge has sampled it, at a row's end");
    planner.frames(2, 2, 4, 1, 0);
    send_plan();
    cut = 0;
    for (int k = 2; k < sent_plan.size() - 1 && cut < 4; k++) begin
      wait_row_start(k);
      if (beats_popped < sent_start[k] + 8) begin
        cut_request_at_row_end(watch[cut % 4 + 2], placed);
        cut += placed;
      end
    end
    note($sformatf("%0d requests cut at a row's end", cut));
    check(cut >= 2, $sformatf("only %0d requests cut at a row's end", cut));
    wait_drained();
    foreach (watch[i])
      coef_expect(watch[i]);
    configure(s);

    note("APB reset cuts a write's request right after one pix_clk edge has sampled it, in blanking");
    for (int k = 0; k < 4; k++) begin
      cut_request_in_blanking(watch[k + 6], placed);
      check(placed == 1, $sformatf("write %0d could not be placed against a pix_clk edge", k));
    end
    foreach (watch[i])
      coef_expect(watch[i]);
    configure(s);

    note("APB reset with the acknowledge up and pix_clk stopped");
    stop_pix_on_ready = 1;
    coef_expect(1024);
    stop_pix_on_ready = 0;
    check(!pix_clock_run, "pix_clk did not stop");
    apb_reset_pulse(2);
    apb_first_access_point();
    apb_transfer(0, ADDR_COEF + 16'(4 * 2046), 0, data, error, aborted);
    check(error && apb_last_waits == 127,
          $sformatf("access with pix_clk stopped after an APB reset: PSLVERR %0d after %0d waits, data %h",
                    error, apb_last_waits, data));
    reg_expect(ADDR_APB_STATUS, 32'h3, 32'h7);
    apb_transfer(0, ADDR_PIX_STATUS, 0, data, error, aborted);
    check(error && apb_last_waits <= 2,
          $sformatf("access while BLOCKED: PSLVERR %0d after %0d waits", error, apb_last_waits));
    reg_expect(ADDR_CTRL, SETTING_RESET[0]);
    pix_clock_run = 1;
    apb_status_wait(APB_BLOCKED, 0);
    apb_status_wait(APB_PIX_READY, 1);
    reg_expect(ADDR_APB_STATUS, 32'h5, 32'h7);
    reg_write(ADDR_APB_STATUS, 32'h1 << APB_TIMEOUT);
    reg_expect(ADDR_APB_STATUS, 32'h4, 32'h7);
    coef_expect(1024);
    coef_expect(2046);
    configure(s);

    note("timeout with pix_clk stopped; the write may still be performed");
    c = 2047;
    old_word = coef.word[c];
    new_word = old_word ^ 32'h00FF00FF;
    pix_clock_run = 0;
    #(pix_period);
    apb_transfer(1, ADDR_COEF + 16'(4 * c), new_word, data, error, aborted);
    check(error && apb_last_waits == 127,
          $sformatf("write with pix_clk stopped: PSLVERR %0d after %0d waits", error, apb_last_waits));
    reg_expect(ADDR_APB_STATUS, 32'h7, 32'h7);
    apb_transfer(0, ADDR_COEF, 0, data, error, aborted);
    check(error && apb_last_waits <= 2,
          $sformatf("access while BLOCKED: PSLVERR %0d after %0d waits", error, apb_last_waits));
    reg_write(ADDR_APB_STATUS, 32'h1 << APB_TIMEOUT);
    reg_expect(ADDR_APB_STATUS, 32'h6, 32'h7);
    pix_clock_run = 1;
    apb_status_wait(APB_BLOCKED, 0);
    reg_expect(ADDR_APB_STATUS, 32'h4, 32'h7);
    reg_read(ADDR_COEF + 16'(4 * c), data);
    check(data == old_word || data == new_word,
          $sformatf("coefficient %0d reads %h after a timed-out write, expected %h or %h", c, data, old_word,
                    new_word));
    if (data == new_word)
      note("the timed-out write was performed once pix_clk ran");
    coef.word[c] = data;

    note("pix_clk stopped at each point of a read's handshake");
    answers = 0;
    for (int step = 0; step < 20; step++) begin
      stopped_handshake(watch[step % watch.size()], 40.0 + 6.0 * step, answered);
      answers += answered;
    end
    note($sformatf("%0d of 20 reads answered before pix_clk stopped", answers));

    note("timeout, then a pixel reset clears BLOCKED");
    pix_clock_run = 0;
    #(pix_period);
    apb_transfer(0, ADDR_BLACK_LONG, 0, data, error, aborted);
    check(error, "read with pix_clk stopped does not end with PSLVERR");
    reg_expect(ADDR_APB_STATUS, 32'h7, 32'h7);
    pix_rst_n = 0;
    repeat (8) @(negedge apb_pclk);
    reg_expect(ADDR_APB_STATUS, 32'h1, 32'h7);
    pix_clock_run = 1;
    pixel_reset_pulse(4);
    apb_status_wait(APB_PIX_READY, 1);
    reg_write(ADDR_APB_STATUS, 32'h1 << APB_TIMEOUT);
    reg_expect(ADDR_APB_STATUS, 32'h4, 32'h7);
    foreach (watch[i])
      coef_expect(watch[i]);

    note("the reload after the pixel reset gives output again");
    wait_cycles(RELOAD_MARGIN);
    planner.frames(2, 2, 4, 1, 0);
    send_plan();
    wait_drained();
    status_expect();
  endtask

  // --------------------------------------------------------------------------
  // config: registers, commit and settings per frame
  // --------------------------------------------------------------------------

  task automatic test_config();
    Settings   first  = make_settings(5'h1E, 64, 2500, 7, 250, 150, 2, 1, 4);
    Settings   second = make_settings(5'h0C, 256, 1200, 3, 40, 60, 1, 0, 3);
    Settings   third  = make_settings(5'h10, 300, 100, 0, 9, 9, 3, 1, 5);
    Settings   fourth = make_settings(5'h1A, 32, 3900, 11, 4095, 4095, 7, 1, 4);
    bit [31:0] data;
    bit [15:0] undefined [$];
    int        first_frame;

    samples.defaults();

    // Reset values, masks and undefined addresses
    reg_expect(ADDR_ID, ID_VALUE);
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(ADDR_CTRL + 16'(4 * i), SETTING_RESET[i]);
    reg_expect(ADDR_COMMIT, 0);
    reg_expect(ADDR_APB_STATUS, 32'h4);
    reg_expect(ADDR_PIX_STATUS, 0);
    reg_expect(ADDR_BLACK_LONG, 0);
    reg_expect(ADDR_BLACK_SHORT, 0);
    reg_expect(ADDR_ROW_NOISE, 0);
    for (int i = 0; i < SETTINGS; i++) begin
      reg_write(ADDR_CTRL + 16'(4 * i), 32'hFFFFFFFF);
      reg_expect(ADDR_CTRL + 16'(4 * i), SETTING_MASK[i]);
      reg_write(ADDR_CTRL + 16'(4 * i), 32'h0);
      reg_expect(ADDR_CTRL + 16'(4 * i), 32'h0);
    end
    undefined = '{16'h0028, 16'h003C, 16'h0050, 16'h0100, 16'h1FFC, 16'h4000, 16'hFFFC};
    foreach (undefined[i]) begin
      reg_write(undefined[i], 32'hFFFFFFFF, 1);
      reg_read(undefined[i], data, 1);
    end
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(ADDR_CTRL + 16'(4 * i), 32'h0);
    reg_write(ADDR_ID, 32'h12345678);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write(ADDR_BLACK_LONG, 32'hFFFFFFFF);
    reg_write(ADDR_ROW_NOISE, 32'hFFFFFFFF);
    reg_expect(ADDR_BLACK_LONG, 0);
    reg_expect(ADDR_ROW_NOISE, 0);
    reg_write(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_COMMIT, 0);

    // Nothing comes out before the first commit
    planner.frames(1, 1, 2, 0, 100);
    send_plan();
    wait_drained();
    status_expect();

    // First commit; a second one while it is pending is refused
    stage(first);
    commit();
    reg_expect(ADDR_COMMIT, 32'h3);
    stage(fourth);
    commit(1);
    reg_expect(ADDR_COMMIT, 32'h3);
    wait_cycles(COMMIT_MARGIN);

    // Ratio 4 to 16 for frame 1, committed while frame 0 streams. Frame 0's
    // short row 3 runs back-to-back into frame 1's long frame start, and
    // its short row 4 comes after it.
    first_frame = planner.frame_counter;
    planner.frames(4, 2, 3, 1, 0);
    send_plan();
    wait_row_start(find_row(first_frame, 0, 2));
    commit_expect();
    status_expect();
    stage(second);
    commit();
    commit_expect();
    stage(fourth);
    commit(1);
    wait_row_start(find_row(first_frame + 1, 1, 1));
    commit_expect();
    stage(third);
    wait_row_start(find_row(first_frame + 2, 0, 1));
    commit();
    wait_drained();
    commit_expect();
    status_expect();
    estimator_expect();

    // APB reset with a commit pending: the old set stays
    stage(fourth);
    commit();
    wait_cycles(COMMIT_MARGIN);
    apb_reset_pulse(2);
    apb_first_access_point();
    apb_status_wait(APB_PIX_READY, 1);
    reg_expect(ADDR_COMMIT, 0);
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(ADDR_CTRL + 16'(4 * i), SETTING_RESET[i]);
    wait_cycles(COMMIT_MARGIN);
    planner.frames(2, 2, 3, 0, 200);
    send_plan();
    wait_drained();
    status_expect();

    // Commit again after the APB reset
    configure(fourth);
    planner.frames(2, 2, 3, 0, 150);
    send_plan();
    wait_drained();
    commit_expect();
    status_expect();
    estimator_expect();
  endtask

  // --------------------------------------------------------------------------
  // edges: extremes, row edges, last beats before blanking
  // --------------------------------------------------------------------------

  task automatic edge_frame(Settings s, int mode, bit blank_rows);
    samples.mode = mode;
    configure(s);
    planner.frames(1, 1, 3, 0, 200);
    if (blank_rows)
      foreach (planner.rows[i]) begin
        planner.rows[i].gap  = planner.rows[i].gap + 40 + rng.below(40);
        planner.rows[i].junk = rng.below(12);
      end
    send_plan();
    wait_drained();
    estimator_expect();
  endtask

  task automatic test_edges();
    samples.defaults();
    samples.forced_defects  = '{0, 1, 2, 3, 4, 5, 1022, 1023, 1024, 1025, 2042, 2043, 2044, 2045, 2046, 2047};
    samples.defect_permille = 20;

    edge_frame(make_settings(5'h1E, 64, 3000, 8, 300, 200, 2, 0, 3), DATA_SCENE, 1);
    edge_frame(make_settings(5'h1C, 511, 0, 0, 0, 4095, 0, 0, 2), DATA_EXTREME, 1);
    edge_frame(make_settings(5'h10, 257, 4095, 15, 4095, 0, 7, 7, 3), DATA_EXTREME, 0);
    edge_frame(make_settings(5'h1C, 16, 4000, 10, 1, 1, 1, 0, 1), DATA_RANDOM, 1);
    edge_frame(make_settings(5'h18, 200, 1000, 1, 50, 2048, 3, 0, 0), DATA_RANDOM, 0);
    edge_frame(make_settings(5'h14, 1, 2048, 12, 2000, 7, 4, 0, 2047), DATA_SCENE, 1);
    status_expect();
    estimator_expect();

    // Every long pixel at the knee and one code above it
    samples.mode     = DATA_FLAT;
    samples.pedestal = 1000;
    edge_frame(make_settings(5'h00, 256, 1000, 0, 0, 0, 0, 0, 3), DATA_FLAT, 0);
    edge_frame(make_settings(5'h00, 256, 999, 0, 0, 0, 0, 0, 3), DATA_FLAT, 0);
    edge_frame(make_settings(5'h00, 256, 999, 3, 0, 0, 0, 0, 3), DATA_FLAT, 0);
    status_expect();
  endtask

  // --------------------------------------------------------------------------
  // black: pedestal, row offsets and the frame update
  // --------------------------------------------------------------------------

  task automatic black_frame(int ob_rows, int active_rows);
    planner.frames(1, ob_rows, active_rows, 0, 100);
    send_plan();
    wait_drained();
    black_expect(0);
    black_expect(1);
    row_noise_expect();
  endtask

  task automatic test_black();
    bit [31:0] data;
    int        level;
    int        reference;
    row_plan_t p;

    samples.defaults();
    samples.mode            = DATA_DARK;
    samples.pedestal        = 120;
    samples.offset_span     = 6;
    samples.defect_permille = 0;

    configure(make_settings(5'h1C, 64, 3000, 8, 300, 64, 0, 1, 3));
    for (int f = 0; f < 3; f++)
      black_frame(2, 3);
    configure(make_settings(5'h1C, 64, 3000, 8, 300, 64, 1, 1, 3));
    for (int f = 0; f < 2; f++)
      black_frame(2, 3);

    // Converged on the pedestal
    for (int e = 0; e < 2; e++) begin
      reg_read(e ? ADDR_BLACK_SHORT : ADDR_BLACK_LONG, data);
      level     = int'($signed(data[15:0]));
      reference = int'($signed(data[31:16]));
      check(reference >= samples.pedestal - 4 && reference <= samples.pedestal + 4,
            $sformatf("exposure %0d reference %0d after five frames, pedestal %0d", e, reference, samples.pedestal));
      check(level >= samples.pedestal - 4 && level <= samples.pedestal + 4,
            $sformatf("exposure %0d black level %0d after five frames, pedestal %0d", e, level, samples.pedestal));
    end

    // Known row offsets, one beyond the clip window
    samples.use_fixed_offset = 1;
    samples.fixed_offset     = 40;
    black_frame(2, 2);
    samples.fixed_offset     = -90;
    black_frame(2, 2);
    samples.use_fixed_offset = 0;

    // A brighter scene, sixteen measured rows, then too few OB rows
    samples.mode     = DATA_SCENE;
    samples.pedestal = 300;
    configure(make_settings(5'h1C, 64, 3000, 8, 300, 400, 0, 7, 2));
    black_frame(16, 2);
    black_frame(3, 2);

    // A long row 32 cycles after the last measured one uses the new values
    configure(make_settings(5'h1C, 64, 3000, 8, 300, 400, 0, 0, 2));
    samples.pedestal = 40;
    planner.frames(1, 1, 2, 0, 100);
    foreach (planner.rows[i])
      if (!planner.rows[i].short_row && planner.rows[i].index == 1)
        planner.rows[i].gap = UPDATE_GAP - 1;
    send_plan();
    wait_drained();
    black_expect(0);
    black_expect(1);

    // The remaining update steps and eight measured rows
    configure(make_settings(5'h1C, 64, 3000, 5, 300, 400, 5, 3, 2));
    samples.pedestal = 500;
    black_frame(8, 1);
    configure(make_settings(5'h0C, 64, 3000, 9, 300, 400, 6, 0, 2));
    samples.pedestal = 20;
    black_frame(1, 2);
    black_frame(1, 2);

    // One OB row where two are measured, in a frame of four rows
    configure(make_settings(5'h1C, 64, 3000, 8, 300, 400, 0, 1, 3));
    black_frame(1, 3);

    // Pixel resets just after the last measured row, while its update is
    // being formed
    for (int delay = 1; delay <= 13; delay += 4) begin
      int first_frame = planner.frame_counter;
      planner.frames(1, 2, 2, 0, 0);
      send_plan();
      wait_row_start(find_row(first_frame, 1, 0));
      wait_cycles(delay);
      pixel_reset_pulse(3);
      wait_drained();
      apb_status_wait(APB_PIX_READY, 1);
      wait_cycles(RELOAD_MARGIN);
      black_frame(2, 2);
    end

    // The states move with BLACK_EN and ROWNOISE_EN clear
    configure(make_settings(5'h10, 64, 3000, 8, 300, 400, 2, 2, 2));
    black_frame(4, 2);
    configure(make_settings(5'h1C, 64, 3000, 8, 300, 400, 2, 2, 2));
    black_frame(4, 2);
    black_frame(4, 2);

    // An OB sum of 64 m + 30 with one measured row and k = 0 gives
    // Mr = 16 m + 8, which rounds up to R = m + 1 on its last bit
    samples.mode       = DATA_FLAT;
    samples.pedestal   = 37;
    samples.flat_extra = 30;
    configure(make_settings(5'h1C, 64, 3000, 8, 300, 64, 0, 0, 2));
    black_frame(1, 2);
    for (int e = 0; e < 2; e++) begin
      reg_read(e ? ADDR_BLACK_SHORT : ADDR_BLACK_LONG, data);
      check(int'($signed(data[31:16])) == samples.pedestal + 1,
            $sformatf("exposure %0d reference %0d from a mean of %0d and 8/16", e, $signed(data[31:16]),
                      samples.pedestal));
    end

    // A negative reference, used by the row-noise clip of every lane
    samples.mode     = DATA_DARK;
    samples.pedestal = -40;
    black_frame(1, 2);
    black_frame(1, 2);
    black_frame(2, 2);

    // The short OB row after the last measured one starts with no gap, and
    // must not reach the update
    configure(make_settings(5'h1C, 64, 3000, 8, 300, 64, 0, 1, 2));
    planner.frames(1, 3, 2, 0, 100);
    foreach (planner.rows[i])
      if (planner.rows[i].short_row && planner.rows[i].index == 2) begin
        p                   = planner.rows[i];
        planner.rows[i]     = planner.rows[i - 1];
        planner.rows[i - 1] = p;
        break;
      end
    samples.pedestal = 30;
    send_plan();
    wait_drained();
    estimator_expect();

    // A measured short OB row broken by adc_valid low cancels that
    // exposure's update for the frame, but not the other one's
    samples.pedestal = 90;
    planner.frames(1, 2, 2, 0, 100);
    foreach (planner.rows[i])
      if (planner.rows[i].short_row && planner.rows[i].index == 0)
        planner.rows[i].length = 150;
    send_plan();
    wait_drained();
    estimator_expect();
    reg_write(ADDR_PIX_STATUS, 32'h2);
    black_frame(2, 2);
  endtask

  // --------------------------------------------------------------------------
  // banks: pairing across frame boundaries, missing long rows
  // --------------------------------------------------------------------------

  task automatic test_banks();
    Settings s = make_settings(5'h1E, 80, 2000, 6, 300, 200, 2, 1, 5);
    int      last_long;

    samples.defaults();
    configure(s);

    note("back-to-back frames, the interleave running across each boundary");
    planner.frames(3, 2, 5, 1, 0);
    send_plan();
    wait_drained();
    status_expect();

    note("vertical blanking after the last long row, then between the last two short rows");
    planner.frames(1, 2, 4, 0, 400);
    last_long = -1;
    foreach (planner.rows[i])
      if (!planner.rows[i].short_row)
        last_long = i;
    planner.rows[last_long + 1].gap = planner.rows[last_long + 1].gap + 1500;
    send_plan();
    planner.frames(1, 2, 4, 0, 400);
    planner.rows[planner.rows.size() - 1].gap = planner.rows[planner.rows.size() - 1].gap + 2000;
    send_plan();
    wait_drained();
    status_expect();

    note("last two short rows back-to-back, with no empty slot between them");
    planner.frames(1, 2, 4, 0, 400);
    planner.rows[planner.rows.size() - 1].gap = 0;
    send_plan();
    wait_drained();
    status_expect();

    note("overlapping frames after the blanked ones");
    planner.frames(3, 1, 3, 1, 0);
    send_plan();
    wait_drained();
    status_expect();

    note("a short row with no long row");
    planner.frames(1, 2, 3, 0, 300, 1);
    send_plan();
    wait_drained();
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h1);
    status_expect();

    note("long rows running two slots ahead overwrite the banks first");
    planner.frames(1, 2, 3, 0, 300, 0, 2);
    send_plan();
    wait_drained();
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h1);
    planner.frames(2, 2, 3, 1, 0);
    send_plan();
    wait_drained();
    status_expect();
    estimator_expect();
  endtask

  // --------------------------------------------------------------------------
  // status: sticky bits, broken rows and recovery
  // --------------------------------------------------------------------------

  task automatic test_status();
    Settings   s = make_settings(5'h1E, 64, 3000, 8, 300, 200, 2, 1, 3);
    row_plan_t p;
    bit [31:0] data;

    samples.defaults();

    note("rows before the first commit set nothing");
    planner.frames(1, 1, 2, 0, 100, 1);
    planner.rows[planner.rows.size() - 1].length = 100;
    send_plan();
    wait_drained();
    reg_expect(ADDR_PIX_STATUS, 0);

    configure(s);
    planner.frames(1, 1, 3, 0, 100);
    send_plan();
    wait_drained();
    reg_expect(ADDR_PIX_STATUS, 32'h30);

    note("adc_valid low within the last short row");
    planner.frames(1, 1, 3, 0, 100);
    planner.rows[planner.rows.size() - 1].length = 150;
    send_plan();
    wait_drained();
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h0);
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h2);
    status_expect();

    note("a row start before the row's 264 beats");
    planner.frames(1, 1, 3, 0, 100);
    p = plan_row(planner.frame_counter, 1, 9, 1, 0);
    p.length = 200;
    planner.rows.push_back(p);
    p.length = BEATS;
    planner.rows.push_back(p);
    send_plan();
    wait_drained();
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h2);
    status_expect();

    note("a clear served while row starts arrive on every cycle");
    p = plan_row(planner.frame_counter, 1, 20, 1, 0);
    p.length = 1;
    p.gap    = 0;
    for (int i = 0; i < 700; i++)
      planner.rows.push_back(p);
    send_plan();
    wait_cycles(100);
    reg_write(ADDR_PIX_STATUS, 32'h2);
    reg_read(ADDR_PIX_STATUS, data);
    check(data[STATUS_ROW_ERROR], "ROW_ERROR clear wins against row errors on every cycle");
    wait_drained();
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h3);

    note("reserved A1 bit reads 0");
    reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_RN_SATURATED);
    status_expect(32'hFFFFFFFF);

    note("LONG_MISSING, kept by a write of 0 and cleared by a write of 1");
    planner.frames(1, 1, 3, 0, 100, 1);
    send_plan();
    wait_drained();
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h2);
    status_expect();
    reg_write(ADDR_PIX_STATUS, 32'h1);
    status_expect(32'hFFFFFFFF);

    note("recovery: clean frames leave both bits clear");
    planner.frames(2, 1, 3, 1, 0);
    send_plan();
    wait_drained();
    status_expect(32'hFFFFFFFF);
    estimator_expect();
  endtask

  // --------------------------------------------------------------------------
  // Row-boundary helpers
  // --------------------------------------------------------------------------

  function automatic void split_names(string text, ref string names [$]);
    int from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Both domains reset together, so that a test starts from reset values
  // whatever ran before it in the same run. The reset falls a quarter period
  // after the falling edge, clear of the monitor's sampling.
  task automatic restart();
    wait_drained();
    #(pix_period / 4.0);
    pix_rst_n   = 0;
    apb_presetn = 0;
    apb_reset_model();
    wait_cycles(4);
    initial_resets();
  endtask

  // One row with the same reset and signal sample in every column, queued
  // after gap idle cycles. Returns the beat count of its first beat.
  function automatic longint push_flat_row(bit short_row, bit ob, bit frame_start, int gap, int length,
                                           int reset_value, int signal_value);
    longint    start = beats_popped + adc_queue.size() + gap;
    adc_beat_t b;

    for (int g = 0; g < gap; g++)
      adc_queue.push_back(idle_beat());
    for (int k = 0; k < length; k++) begin
      b = idle_beat();
      b.valid     = 1;
      b.row_start = (k == 0);
      if (k == 0) begin
        b.frame_start = frame_start;
        b.short_row   = short_row;
        b.ob          = ob;
      end
      for (int i = 0; i < LANES; i++) begin
        b.reset_bus[12*i +: 12]  = 12'(reset_value);
        b.signal_bus[12*i +: 12] = 12'(signal_value);
      end
      adc_queue.push_back(b);
    end
    return start;
  endfunction

  // Returns in the cycle after the beat was driven
  task automatic wait_beat(longint position);
    while (beats_popped <= position)
      @(negedge pix_clk);
  endtask

  // Every pixel of the next output row on the formatter port is value
  task automatic expect_line(int value, string what);
    int    limit = 2 * BEATS;
    int    wrong = 0;
    string first = "";

    while (!(fmt_valid === 1'b1 && fmt_line_start === 1'b1) && limit > 0) begin
      @(negedge pix_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("%s: no output row", what));
      return;
    end

    for (int a = 0; a < ACTIVE_BEATS; a++) begin
      for (int i = 0; i < LANES; i++)
        if (fmt_valid !== 1'b1 || fmt_pixel[16*i +: 16] !== 16'(value)) begin
          if (wrong == 0)
            first = $sformatf("beat %0d:%s", a, beat_text(fmt_pixel));
          wrong++;
        end
      @(negedge pix_clk);
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d pixels differ from %0d, first at %s", what, wrong,
                                COLUMNS, value, first));
  endtask

  // --------------------------------------------------------------------------
  // breaks: short row cut just before the next long row
  // --------------------------------------------------------------------------

  // Short row 1 of a frame of one OB row and three active rows is cut after
  // 13 to 19 beats, by adc_valid at 0 with long row 3 one cycle later, or by
  // long row 3's own row start. Short rows 2 and 3 must still be merged with
  // long rows 2 and 3, and find both.
  task automatic test_breaks();
    Settings s = make_settings(5'h1F, 64, 3000, 8, 300, 200, 2, 0, 3);
    int      length;
    bit      by_start;
    int      checked;

    restart();
    samples.defaults();
    load_all_coefficients();
    configure(s);

    note("one clean frame");
    planner.frames(1, 1, 3, 0, 100);
    send_plan();
    wait_drained();
    status_expect();

    for (int trial = 0; trial < 14; trial++) begin
      length   = 13 + (trial / 2 + 2) % 7;
      by_start = trial % 2;
      if (by_start)
        note($sformatf("short row 1 cut after %0d beats by long row 3's start", length));
      else
        note($sformatf("short row 1 cut after %0d beats by adc_valid at 0", length));
      planner.frames(1, 1, 3, 0, 100);
      foreach (planner.rows[i])
        if (planner.rows[i].short_row && planner.rows[i].index == 1) begin
          check(!planner.rows[i + 1].short_row && planner.rows[i + 1].index == 3,
                "long row 3 does not follow short row 1");
          planner.rows[i].length  = length;
          planner.rows[i + 1].gap = by_start ? 0 : 1;
        end
      checked = beats_checked;
      send_plan();
      wait_drained();
      check(beats_checked - checked == 2 * ACTIVE_BEATS,
            $sformatf("%0d beats of short rows 2 and 3 checked after short row 1 cut at %0d beats, expected %0d",
                      beats_checked - checked, length, 2 * ACTIVE_BEATS));
      status_expect();
      reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_ROW_ERROR);
    end
    status_expect();
    estimator_expect();
  endtask

  // --------------------------------------------------------------------------
  // update: frame update against the next frame's rows
  // --------------------------------------------------------------------------

  // Frame f has two long and two short OB rows, frame f+1 its long frame
  // start and two short OB rows, all in slot order with no idle cycle. Short
  // row 0 of f+1 therefore starts in the cycle after the last beat of short
  // row 1 of f, the last measured short row of f.
  function automatic void push_update_rows(int signal_this, int signal_next, ref longint start [$]);
    start.delete();

    // Long 0 and 1 of f, short 0 of f
    start.push_back(push_flat_row(0, 1, 1, 20, BEATS, 100, signal_this));
    start.push_back(push_flat_row(0, 1, 0, 0, BEATS, 100, signal_this));
    start.push_back(push_flat_row(1, 1, 1, 0, BEATS, 100, signal_this));

    // Long 0 of f+1, short 1 of f
    start.push_back(push_flat_row(0, 1, 1, 0, BEATS, 100, signal_next));
    start.push_back(push_flat_row(1, 1, 0, 0, BEATS, 100, signal_this));

    // Short 0 and 1 of f+1
    start.push_back(push_flat_row(1, 1, 1, 0, BEATS, 100, signal_next));
    start.push_back(push_flat_row(1, 1, 0, 0, BEATS, 100, signal_next));
  endfunction

  task automatic test_update();
    longint    start [$];
    bit [31:0] data;

    // CDS 1494 in f and 308 in f+1, n = 1 and k = 3. From Rq = Bq = 0,
    // f gives 2988 (187) and f+1 moves by (4928 - 2988) >>> 3 to 3230 (202).
    note("BLACK 0x13, the short frame start of f+1 right after f's last measured row");
    restart();
    configure(make_settings(5'h00, 16, 4095, 0, 0, 4095, 3, 1, 2));
    push_update_rows(1594, 408, start);
    wait_beat(start[5]);
    wait_cycles(2 * UPDATE_GAP);
    reg_read(ADDR_BLACK_SHORT, data);
    check(data == {16'd187, 16'd187},
          $sformatf("BLACK_SHORT reads %h after frame f, expected R 187 and B 187", data));
    wait_drained();
    reg_read(ADDR_BLACK_SHORT, data);
    check(data == {16'd202, 16'd202},
          $sformatf("BLACK_SHORT reads %h after frame f+1, expected R 202 and B 202", data));
    estimator_expect();

    // CDS 500 in f with n = 1 and k = 0 gives R = B = 500. The set committed
    // during short row 0 of f (n = 4, k = 4) loads at the frame starts of
    // f+1, and f+1 has too few OB rows for an update.
    note("BLACK 0x10, then BLACK 0x44 committed during short row 0 of f");
    restart();
    configure(make_settings(5'h00, 16, 4095, 0, 0, 4095, 0, 1, 2));
    reg_write(ADDR_BLACK, 32'h44);
    push_update_rows(600, 408, start);
    wait_beat(start[2]);
    commit();
    wait_drained();
    reg_read(ADDR_BLACK_SHORT, data);
    check(data == {16'd500, 16'd500},
          $sformatf("BLACK_SHORT reads %h after frame f+1, expected frame f's R 500 and B 500", data));
    reg_read(ADDR_BLACK_LONG, data);
    check(data == {16'd500, 16'd500},
          $sformatf("BLACK_LONG reads %h after frame f+1, expected frame f's R 500 and B 500", data));
    estimator_expect();

    note("a frame with output rows under the new set");
    samples.defaults();
    planner.frames(1, 1, 2, 0, 100);
    send_plan();
    wait_drained();
    status_expect();
    estimator_expect();
  endtask

  // --------------------------------------------------------------------------
  // tags: short row whose long row is in neither bank
  // --------------------------------------------------------------------------

  // Frame P has long and short rows 0 to 2, frame Q a long frame start cut
  // before its first active beat and its short frame start, frame R a long
  // frame start and short rows 0 to 2. P and R have the same frame parity,
  // so short row 1 of R carries the tag of P's long row 1, which a bank
  // must no longer match. With ratio 1.0 and knee 4095 a merged pixel is
  // the long pixel, and a short row with no long row gives its own pixel.
  task automatic test_tags();
    Settings   s            = make_settings(5'h00, 16, 4095, 0, 0, 4095, 0, 0, 3);
    int        cut      [3] = '{5, 15, 5};
    bit        by_start [3] = '{1, 1, 0};
    longint    short_start;
    longint    long_start;
    bit [31:0] data;

    restart();
    configure(s);

    for (int trial = 0; trial < 3; trial++) begin
      if (by_start[trial])
        note($sformatf("long frame start of Q cut after %0d beats by Q's short frame start", cut[trial]));
      else
        note($sformatf("long frame start of Q cut after %0d beats by adc_valid at 0", cut[trial]));

      // Frame P
      void'(push_flat_row(0, 0, 1, 20, BEATS, 0, 3000));
      void'(push_flat_row(0, 0, 0, 20, BEATS, 0, 3001));
      void'(push_flat_row(1, 0, 1, 20, BEATS, 0, 100));
      void'(push_flat_row(0, 0, 0, 20, BEATS, 0, 3002));
      void'(push_flat_row(1, 0, 0, 20, BEATS, 0, 100));
      void'(push_flat_row(1, 0, 0, 20, BEATS, 0, 100));

      // Frame Q
      void'(push_flat_row(0, 0, 1, 20, cut[trial], 0, 2000));
      short_start = push_flat_row(1, 0, 1, by_start[trial] ? 0 : 20, BEATS, 0, 200);

      // Frame R. Short row 2 comes later, so that PIX_STATUS can be read
      // between short rows 1 and 2.
      long_start = push_flat_row(0, 0, 1, 20, BEATS, 0, 1000);
      void'(push_flat_row(1, 0, 1, 20, BEATS, 0, 300));
      void'(push_flat_row(1, 0, 0, 20, BEATS, 0, 301));
      void'(push_flat_row(1, 0, 0, 300, BEATS, 0, 302));

      // The output of Q's short row, whose long row broke, is undefined, and
      // so is whether it sets LONG_MISSING
      wait_beat(short_start);
      open_window(last_row_drive + LATENCY);
      wait_beat(long_start);
      reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_LONG_MISSING);

      expect_line(1000, "short row 0 of R");
      expect_line(301, "short row 1 of R");
      reg_read(ADDR_PIX_STATUS, data);
      check(data[STATUS_LONG_MISSING],
            $sformatf("PIX_STATUS reads %h after short row 1 of R, LONG_MISSING clear", data));
      status_expect();
      reg_write(ADDR_PIX_STATUS, 32'h1 << STATUS_LONG_MISSING);

      expect_line(302, "short row 2 of R");
      wait_drained();
      status_expect();
      reg_write(ADDR_PIX_STATUS, 32'h3);
    end
    estimator_expect();
  endtask

  // --------------------------------------------------------------------------
  // commit: commit seen between a long frame start and a one-beat short one
  // --------------------------------------------------------------------------

  // Frames of one OB row and one active row overlap, so the long frame
  // start of frame 1 follows the short frame start of frame 0. That short
  // row is cut after one beat by the long frame start. The second set,
  // committed about 60 cycles after frame 0's long frame start, must load
  // at frame 1's long frame start.
  task automatic test_commit();
    Settings   first  = make_settings(5'h1E, 64, 3000, 8, 300, 200, 2, 0, 1);
    Settings   second = make_settings(5'h1E, 160, 1800, 5, 300, 200, 2, 0, 1);
    bit [31:0] data;
    longint    long_start;
    int        first_frame;

    restart();
    samples.defaults();
    configure(first);
    stage(second);

    first_frame = planner.frame_counter;
    planner.frames(3, 1, 1, 1, 0);
    foreach (planner.rows[i])
      if (planner.rows[i].frame == first_frame && planner.rows[i].short_row && planner.rows[i].index == 0) begin
        check(!planner.rows[i + 1].short_row && planner.rows[i + 1].frame_start && planner.rows[i + 1].gap == 0,
              "frame 1's long frame start does not follow frame 0's short frame start");
        planner.rows[i].length = 1;
      end
    send_plan();

    wait_row_start(find_row(first_frame, 0, 0));
    long_start = last_row_drive;
    wait_cycle(long_start + 56);
    commit();
    note($sformatf("second set committed %0d cycles after frame 0's long frame start",
                   apb_done_cycle - long_start));

    wait_row_start(find_row(first_frame + 1, 0, 0));
    long_start = last_row_drive;
    wait_cycle(long_start + 60);
    reg_read(ADDR_COMMIT, data);
    check(data == 32'h2, $sformatf("COMMIT reads %h 60 cycles after frame 1's long frame start, expected 2", data));

    wait_drained();
    status_expect();
    estimator_expect();
    commit_expect();
  endtask

  // --------------------------------------------------------------------------
  // golden: vectors written by the reference model
  // --------------------------------------------------------------------------

  task automatic test_golden();
    string      folder = "tests/cases/golden";
    bit [31:0]  sizes  [3];
    bit [47:0]  config_line;
    bit [199:0] adc_line;
    bit [131:0] expected_line;
    int         file;
    int         count;
    adc_beat_t  b;

    file = $fopen({folder, "/sizes.hex"}, "r");
    if (file == 0) begin
      fail("golden vectors are missing");
      return;
    end
    for (int i = 0; i < 3; i++)
      if ($fscanf(file, "%h", sizes[i]) != 1)
        fail("sizes.hex is short");
    $fclose(file);
    note($sformatf("golden: %0d writes, %0d ADC cycles, %0d beats", sizes[0], sizes[1], sizes[2]));

    file = $fopen({folder, "/config.hex"}, "r");
    for (int i = 0; i < sizes[0]; i++) begin
      count = $fscanf(file, "%h", config_line);
      reg_write(config_line[47:32], config_line[31:0]);
    end
    $fclose(file);
    wait_cycles(200);

    file = $fopen({folder, "/expected.hex"}, "r");
    for (int i = 0; i < sizes[2]; i++) begin
      count = $fscanf(file, "%h", expected_line);
      golden_expected.push_back(expected_line);
    end
    $fclose(file);
    golden_mode = 1;

    file = $fopen({folder, "/adc.hex"}, "r");
    for (int i = 0; i < sizes[1]; i++) begin
      count = $fscanf(file, "%h", adc_line);
      b.valid       = adc_line[196];
      b.row_start   = adc_line[195];
      b.frame_start = adc_line[194];
      b.short_row   = adc_line[193];
      b.ob          = adc_line[192];
      b.reset_bus   = adc_line[191:96];
      b.signal_bus  = adc_line[95:0];
      adc_queue.push_back(b);
      if (adc_queue.size() > 4096)
        wait_queue_below(2048);
    end
    $fclose(file);
    wait_drained(200);
    check(golden_expected.size() == 0, $sformatf("%0d golden beats never came out", golden_expected.size()));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    real limit_us;
    wait (setup_done);
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 4000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run exceeds %0.0f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    bit [63:0] seed_arg;
    real       period;
    string     names [$];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed_arg))
      seed = seed_arg;
    else
      seed = 64'd20250 + test_name.len() * 7919 + test_name[0];
    if ($value$plusargs("period_ns=%f", period))
      pix_period = period;
    else
      pix_period = 7.142;
    apb_period = 20.0;
    rng        = new(seed);
    noise      = new(seed ^ 64'h0123456789ABCDEF);
    apb_phase  = 1.0 + rng.below(17000) / 1000.0;

    coef           = new();
    planner        = new();
    samples        = new(seed);
    send_serial    = 0;
    sent_serial    = 0;
    model          = new(coef);
    model.trace    = $test$plusargs("trace");
    commit_set     = new();
    commit_valid   = 0;
    for (int i = 0; i < SETTINGS; i++)
      staging[i] = SETTING_RESET[i];
    cycle              = 0;
    errors             = 0;
    error_prints       = 0;
    checks             = 0;
    latency_reference  = -1;
    latency_min        = 1000;
    latency_max        = -1;
    beats_checked      = 0;
    beat_errors        = 0;
    last_line_start    = -1;
    rate_enable        = 0;
    rate_min           = 1 << 30;
    rate_max           = 0;
    rate_count         = 0;
    golden_mode        = 0;
    golden_checked     = 0;
    capture_active     = 0;
    model_in_reset     = 1;
    last_row_drive     = 0;
    beats_popped       = 0;
    pix_clock_run      = 1;
    stop_pix_on_ready  = 0;
    request_serial     = 0;
    done_serial        = 0;

    test_mode   = 0;
    scan_en     = 0;
    scan_in     = 0;
    pix_rst_n   = 0;
    apb_presetn = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
    adc_valid         = 0;
    adc_row_start     = 0;
    adc_frame_start   = 0;
    adc_short         = 0;
    adc_ob_row        = 0;
    adc_reset_sample  = 0;
    adc_signal_sample = 0;

    $display("NOTE  test %s, seed %0d, pix_clk %0.3f ns", test_name, seed, pix_period);
    setup_done = 1;
    initial_resets();

    // A run may name several tests, separated by commas
    split_names(test_name, names);
    foreach (names[i])
      case (names[i])
        "workload":  test_workload();
        "coef":      test_coef();
        "resets":    test_resets();
        "handshake": test_handshake();
        "config":    test_config();
        "edges":     test_edges();
        "black":     test_black();
        "banks":     test_banks();
        "status":    test_status();
        "golden":    test_golden();
        "breaks":    test_breaks();
        "update":    test_update();
        "tags":      test_tags();
        "commit":    test_commit();
        default:     fail($sformatf("unknown test %s", names[i]));
      endcase

    wait_drained(4 * BEATS);
    finish_run();
  end

  task automatic finish_run();
    foreach (model.issues[i])
      fail({"bench: ", model.issues[i]});
    if (observed.size() > 0)
      fail($sformatf("%0d output beats never matched", observed.size()));
    if (model.expected.size() > 0)
      fail($sformatf("%0d expected beats never came out", model.expected.size()));
    if (beats_checked == 0)
      fail("no output beat was checked");

    $display("NOTE  rows processed %0d, merged %0d, without long row %0d, discarded %0d",
             model.rows_processed, model.rows_merged, model.rows_missing, model.rows_discarded);
    $display("NOTE  beats checked %0d, beat mismatches %0d, checks %0d, errors %0d, cycles %0d",
             beats_checked, beat_errors, checks, errors, cycle);
    if (test_name == "workload" && rate_count > 0)
      $display("FIGURE row_cycles %0d", rate_max / 2);
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max != latency_min && latency_max >= 0)
      fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d above %0d", latency_max, LATENCY_LIMIT));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
