// =============================================================================
// kivu_tdc_tb.sv
// Self-checking chip testbench against the reference model
// =============================================================================

`timescale 1ns/1ps

module kivu_tdc_tb;

  import kivu_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------

  logic [23:0] hit_in;
  logic        core_clk;
  logic        core_rst_n;
  logic        ro_clk;
  logic        ro_rst_n;
  logic        trig;
  logic [15:0] ro_data;
  logic        ro_valid;
  logic        ro_ready;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        test_mode;
  logic        scan_en;
  logic [2:0]  scan_in;

  kivu_tdc dut (
    .hit_in     (hit_in),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ro_clk     (ro_clk),
    .ro_rst_n   (ro_rst_n),
    .trig       (trig),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_ready   (ro_ready),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in)
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam real RO_PERIOD  = 25.0;
  localparam real SPI_PERIOD = 100.0;
  localparam real RESET_NS   = 200.0;

  real       core_period;
  real       core_edge0;
  real       ro_edge0;
  string     test;
  int        seed;
  kivu_model model;

  typedef struct {
    real rise;
    real fall;
  } pulse_t;

  // Pulses waiting per channel, keyed by channel and sequence number
  pulse_t pulse_store [longint];
  longint pulse_head  [CHANNELS];
  longint pulse_tail  [CHANNELS];
  logic   hit_line    [CHANNELS];
  real    last_fall   [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hit
    assign hit_in[c] = hit_line[c];
  end

  // Readout and trigger drive
  int      ready_percent;
  int      trig_pending;
  int      trig_gap;
  longint  trig_next_edge;
  bit      trig_continuous;
  bit      trig_edges[longint];
  longint  ro_edge_count;
  longint  transfers;
  real     core_fall_time;
  bit      prev_valid;
  bit      prev_transfer;
  logic [15:0] prev_data;
  bit      reset_since_sample;
  bit      spi_busy;
  bit      spi_prev_known;
  int      spi_prev_addr;
  int      spi_prev_value;
  bit      spi_prev_value_known;
  bit      spi_first_due;
  int      core_resets;
  int      bench_errors;

  // ---------------------------------------------------------------------------
  // Time helpers
  // ---------------------------------------------------------------------------

  function automatic real stamp_time(longint stamp);
    return core_edge0 + real'(stamp / 8) * core_period + (real'(stamp % 8) + 0.5) * core_period / 8.0;
  endfunction

  function automatic longint now_cycle();
    return model.cycle_at($realtime);
  endfunction

  function automatic longint epoch_cycle();
    return now_cycle() - model.r2_cycle;
  endfunction

  task automatic wait_ns(real delay);
    if (delay > 0.0) begin
      #(delay);
    end
  endtask

  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  task automatic wait_cycles(longint n);
    wait_ns(real'(n) * core_period);
  endtask

  task automatic wait_until_cycle(longint n);
    wait_until(model.cycle_time(n) + 0.3 * core_period);
  endtask

  // Moves a control change away from both clocks' edges and the sample point.
  function automatic real clear_of_edges(real t);
    real   core_phase;
    real   ro_phase;
    for (int k = 0; k < 40; k++) begin
      core_phase = (t - core_edge0) - $floor((t - core_edge0) / core_period) * core_period;
      ro_phase   = (t - ro_edge0) - $floor((t - ro_edge0) / RO_PERIOD) * RO_PERIOD;
      if (core_phase > 0.4 && core_phase < core_period - 0.4 && ro_phase > 0.4 && ro_phase < RO_PERIOD - 1.5) begin
        return t;
      end
      t += 0.35;
    end
    return t;
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin : core_clock
    longint n;
    core_clk = 1'b0;
    n = 0;
    wait (model != null);
    forever begin
      wait_until(core_edge0 + real'(n) * core_period);
      core_clk = 1'b1;
      wait_until(core_edge0 + (real'(n) + 0.5) * core_period);
      core_clk = 1'b0;
      n++;
    end
  end

  // ---------------------------------------------------------------------------
  // Hit inputs
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    initial begin
      pulse_t pulse;
      hit_line[c] = 1'b0;
      wait (model != null);
      forever begin
        while (pulse_head[c] == pulse_tail[c]) begin
          #(50.0);
        end
        pulse = pulse_store[longint'(c) * 64'h1_0000_0000 + pulse_head[c]];
        pulse_store.delete(longint'(c) * 64'h1_0000_0000 + pulse_head[c]);
        pulse_head[c]++;
        if (pulse.rise < $realtime) begin
          bench_error($sformatf("pulse of channel %0d scheduled in the past", c));
        end
        wait_until(pulse.rise);
        hit_line[c] = 1'b1;
        model.hit_edge(c, 1'b1, $realtime);
        wait_until(pulse.fall);
        hit_line[c] = 1'b0;
        model.hit_edge(c, 1'b0, $realtime);
      end
    end
  end

  // One pulse from a leading stamp and a width, both in fine bins
  function automatic void add_pulse(int channel, longint lead, longint width);
    pulse_t pulse;
    pulse.rise = stamp_time(lead);
    pulse.fall = stamp_time(lead + width);
    if (pulse.rise <= last_fall[channel] + 1.0) begin
      bench_error($sformatf("pulses of channel %0d overlap", channel));
    end
    last_fall[channel] = pulse.fall;
    pulse_store[longint'(channel) * 64'h1_0000_0000 + pulse_tail[channel]] = pulse;
    pulse_tail[channel]++;
  endfunction

  // Pulses with leading and trailing edges in distinct cycles.
  // phase_mode 0 puts every channel in the same cycle, 1 staggers them, 2 is random.
  function automatic void traffic(logic [23:0] mask, longint first_cycle, longint cycles, int period,
                                  int phase_mode, int min_bins, int max_bins);
    int     phase;
    longint lead;
    int     width;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        case (phase_mode)
          0:       phase = 0;
          1:       phase = c % period;
          default: phase = int'($urandom % period);
        endcase
        for (longint n = first_cycle + phase; n < first_cycle + cycles; n += period) begin
          lead  = n * 8 + longint'($urandom % 8);
          width = min_bins + int'($urandom % (max_bins - min_bins + 1));
          if ((lead + width) / 8 == lead / 8) begin
            width = 8 - int'(lead % 8);
          end
          add_pulse(c, lead, width);
        end
      end
    end
  endfunction

  function automatic real traffic_end();
    real last;
    last = $realtime;
    for (int c = 0; c < CHANNELS; c++) begin
      if (last_fall[c] > last) begin
        last = last_fall[c];
      end
    end
    return last;
  endfunction

  task automatic wait_traffic_idle();
    wait_until(traffic_end() + 80.0 * core_period);
  endtask

  // ---------------------------------------------------------------------------
  // Readout and trigger clock
  // ---------------------------------------------------------------------------

  initial begin : ro_clock
    real  edge_time;
    bit   sample_valid;
    bit   sample_ready;
    bit   sample_trig;
    bit   transfer;
    logic [15:0] sample_data;
    bit   drive;

    ro_clk = 1'b0;
    wait (model != null);
    forever begin
      edge_time = ro_edge0 + real'(ro_edge_count) * RO_PERIOD;
      wait_until(edge_time - 1.0);
      sample_valid = (ro_valid === 1'b1);
      sample_ready = (ro_ready === 1'b1);
      sample_trig  = (trig === 1'b1);
      sample_data  = ro_data;
      wait_until(edge_time);
      ro_clk = 1'b1;

      // Port rules around resets
      if (ro_rst_n === 1'b0 && sample_valid) begin
        bench_error("ro_valid high during ro_rst_n");
      end
      if (core_rst_n === 1'b0 && sample_valid && edge_time - core_fall_time > 2.0 * RO_PERIOD + 1.0) begin
        bench_error("ro_valid high during core_rst_n");
      end
      if (prev_valid && !prev_transfer && !reset_since_sample && !model.in_reset()) begin
        if (!sample_valid || sample_data !== prev_data) begin
          bench_error($sformatf("ro_valid or ro_data changed before the transfer (%04h to %04h)", prev_data, sample_data));
        end
      end
      transfer = sample_valid && sample_ready;
      if (transfer) begin
        transfers++;
        model.half_word(sample_data, edge_time);
      end
      prev_valid         = sample_valid;
      prev_transfer      = transfer;
      prev_data          = sample_data;
      reset_since_sample = 1'b0;

      void'(model.ro_edge(edge_time, sample_trig));
      ro_edge_count++;

      // Drive for the next edge
      wait_until(edge_time + 4.0);
      drive = trig_continuous;
      if (trig_edges.exists(ro_edge_count)) begin
        drive = 1'b1;
        trig_edges.delete(ro_edge_count);
      end
      if (trig_pending > 0 && ro_edge_count >= trig_next_edge) begin
        drive = 1'b1;
        trig_pending--;
        trig_next_edge = ro_edge_count + trig_gap;
      end
      trig     = drive;
      ro_ready = (int'($urandom % 100) < ready_percent);
      wait_until(edge_time + RO_PERIOD / 2.0);
      ro_clk = 1'b0;
    end
  end

  task automatic send_triggers(int count, int gap = 1);
    trig_gap     = gap;
    trig_pending += count;
    while (trig_pending > 0) begin
      #(RO_PERIOD);
    end
  endtask

  function automatic void queue_triggers(int count, int gap = 1);
    trig_gap     = gap;
    trig_pending += count;
  endfunction

  // Index of the first ro_clk edge after the present time
  function automatic longint next_ro_edge();
    return longint'($floor(($realtime - ro_edge0) / RO_PERIOD)) + 1;
  endfunction

  // Drives trig for the given edges counted from the first edge after now.
  task automatic trig_after(int first, int last);
    longint e1;
    e1 = next_ro_edge();
    for (int k = first; k <= last; k++) begin
      trig_edges[e1 + k - 1] = 1'b1;
    end
    if (first == 1 && e1 == ro_edge_count && $realtime > ro_edge0 + real'(e1 - 1) * RO_PERIOD + 4.0) begin
      trig = 1'b1;
    end
    if (first > 1 && $realtime > ro_edge0 + real'(e1 - 1) * RO_PERIOD + 4.0) begin
      trig = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic set_core_reset(bit level);
    wait_until(clear_of_edges($realtime));
    if (level && spi_cs_n !== 1'b1) begin
      bench_error("core reset released inside an SPI frame");
    end
    core_rst_n = level;
    if (!level) begin
      core_fall_time = $realtime;
      spi_prev_known = 1'b0;
      spi_first_due  = 1'b1;
      core_resets++;
    end
    reset_since_sample = 1'b1;
    model.core_reset(level, $realtime);
  endtask

  task automatic set_ro_reset(bit level);
    wait_until(clear_of_edges($realtime));
    ro_rst_n = level;
    reset_since_sample = 1'b1;
    model.ro_reset(level, $realtime);
  endtask

  // which: 1 core, 2 readout, 3 both
  task automatic reset_pulse(int which, real length);
    real start;
    wait_until(clear_of_edges($realtime));
    start = $realtime;
    if (which == 3) begin
      core_rst_n = 1'b0;
      ro_rst_n   = 1'b0;
      core_fall_time = $realtime;
      spi_prev_known = 1'b0;
      spi_first_due  = 1'b1;
      core_resets++;
      reset_since_sample = 1'b1;
      model.core_reset(1'b0, $realtime);
      model.ro_reset(1'b0, $realtime);
    end else if (which == 1) begin
      set_core_reset(1'b0);
    end else begin
      set_ro_reset(1'b0);
    end
    wait_until(clear_of_edges(start + length));
    if (which == 3) begin
      core_rst_n = 1'b1;
      ro_rst_n   = 1'b1;
      reset_since_sample = 1'b1;
      model.core_reset(1'b1, $realtime);
      model.ro_reset(1'b1, $realtime);
    end else if (which == 1) begin
      set_core_reset(1'b1);
    end else begin
      set_ro_reset(1'b1);
    end
  endtask

  // Core reset with pulses placed around its release, in cycles counted from R2.
  // Group 0 leads in R1..R2, group 1 in R2..R3 (coarse 0), group 2 in R0..R1 and
  // group 3 in R1..R2 with its trailing edge in R2..R3. Only group 1 and the
  // later pulses of every channel may give hits.
  task automatic reset_release_edges(logic [23:0] mask, real length, int shift = 0);
    real    release_time;
    longint r2;
    longint lead;
    int     fine;
    set_core_reset(1'b0);
    release_time = clear_of_edges($realtime + length + 100.0);
    r2 = model.cycle_at(release_time) + 2;
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        fine = (c * 3) % 8;
        case ((c + shift) % 4)
          0:       begin lead = (r2 - 1) * 8 + fine; add_pulse(c, lead, (r2 + 1) * 8 + 3 - lead); end
          1:       add_pulse(c, r2 * 8 + fine, 10 + c);
          2:       begin lead = (r2 - 2) * 8 + fine; add_pulse(c, lead, (r2 + 1) * 8 + 5 - lead); end
          default: begin lead = (r2 - 1) * 8 + fine; add_pulse(c, lead, r2 * 8 + 7 - lead); end
        endcase
        add_pulse(c, (r2 + 5 + c % 5) * 8 + 7 - fine, 9 + c);
      end
    end
    wait_until(release_time);
    set_core_reset(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // SPI
  // ---------------------------------------------------------------------------

  // One process shifts every frame, so the frame code is not repeated at each call.
  logic [31:0] spi_request_word;
  int          spi_request_length;
  bit          spi_request_check;
  real         spi_request_hold;
  bit          spi_request;
  logic [31:0] spi_result;

  initial begin : spi_agent
    logic [31:0] miso_word;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          known;
    bit          first_frame;
    bit          started_out_of_reset;
    int          resets_at_start;

    spi_request = 1'b0;
    wait (model != null);
    forever begin
      while (!spi_request) begin
        #(SPI_PERIOD / 4.0);
      end
      spi_busy  = 1'b1;
      miso_word = '0;
      wait_until(clear_of_edges($realtime));
      started_out_of_reset = (core_rst_n === 1'b1);
      first_frame          = spi_first_due && started_out_of_reset;
      resets_at_start      = core_resets;
      spi_cs_n = 1'b0;
      for (int i = 0; i < spi_request_length; i++) begin
        spi_mosi = (i < 32) ? spi_request_word[31 - i] : 1'b0;
        wait_ns(SPI_PERIOD / 2.0);
        miso_word = {miso_word[30:0], spi_miso};
        spi_sck = 1'b1;
        if (i == 31 && spi_request_length == 32 && spi_request_word[31]) begin
          model.reg_write(int'(spi_request_word[30:24]), int'(spi_request_word[23:0]), $realtime);
        end
        wait_ns(SPI_PERIOD / 2.0);
        spi_sck = 1'b0;
      end
      wait_ns(SPI_PERIOD / 2.0 + spi_request_hold);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;

      // The first frame after a core reset shifts out zero
      if (first_frame && spi_request_length == 32 && miso_word !== '0) begin
        bench_error($sformatf("first SPI frame after core reset reads %08h, expected 0", miso_word));
      end
      if (started_out_of_reset && core_resets == resets_at_start) begin
        spi_first_due = 1'b0;
      end

      // Read data of the previous frame
      if (spi_request_length == 32 && spi_request_check && spi_prev_known) begin
        expected = {1'b0, 7'(spi_prev_addr), 24'(spi_prev_value)};
        mask     = spi_prev_value_known ? 32'hFFFFFFFF : 32'hFF000000;
        if ((miso_word & mask) !== (expected & mask)) begin
          bench_error($sformatf("SPI read %08h, expected %08h (mask %08h)", miso_word, expected, mask));
        end
      end
      if (spi_request_length == 32 && !model.core_rst_low) begin
        spi_prev_known       = 1'b1;
        spi_prev_addr        = int'(spi_request_word[30:24]);
        spi_prev_value       = model.reg_value(spi_prev_addr, known);
        spi_prev_value_known = known;
      end else begin
        spi_prev_known = 1'b0;
      end
      wait_ns(300.0);
      spi_result  = miso_word;
      spi_busy    = 1'b0;
      spi_request = 1'b0;
    end
  end

  task automatic spi_frame(input logic [31:0] mosi_word, input int length, output logic [31:0] miso_word,
                           input bit check_miso = 1'b1, input real hold_ns = 0.0);
    spi_request_word   = mosi_word;
    spi_request_length = length;
    spi_request_check  = check_miso;
    spi_request_hold   = hold_ns;
    spi_request        = 1'b1;
    while (spi_request) begin
      #(SPI_PERIOD / 4.0);
    end
    miso_word = spi_result;
  endtask

  task automatic spi_write(int addr, int data);
    logic [31:0] miso;
    spi_frame({1'b1, 7'(addr), 24'(data)}, 32, miso);
  endtask

  // Reads a register with two frames and checks it against the model or the given value.
  task automatic spi_read(input int addr, output int value, input int expect_value = -1,
                          input int expect_mask = 24'hFFFFFF);
    logic [31:0] miso;
    bit          known;
    int          model_value;
    spi_frame({1'b0, 7'(addr), 24'h0}, 32, miso);
    spi_frame({1'b0, 7'(addr), 24'h0}, 32, miso);
    value = int'(miso[23:0]);
    if (expect_value >= 0 && ((value & expect_mask) != (expect_value & expect_mask))) begin
      bench_error($sformatf("register %02h reads %06h, expected %06h (mask %06h)", addr, value, expect_value, expect_mask));
    end
    model_value = model.reg_value(addr, known);
    if (expect_value < 0 && known && value != model_value) begin
      bench_error($sformatf("register %02h reads %06h, expected %06h", addr, value, model_value));
    end
  endtask

  task automatic set_window(int offset, int width);
    spi_write(ADDR_WIN_OFFSET, offset);
    spi_write(ADDR_WIN_WIDTH, width);
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // Dropped triggers show only in a later header, so runs with drops end on a quiet readout.
  task automatic wait_events(real timeout_ns);
    real    limit;
    real    quiet_since;
    longint seen;
    wait_ns(3.0 * RO_PERIOD);
    limit = $realtime + timeout_ns;
    seen = transfers;
    quiet_since = $realtime;
    while ((model.outstanding() > 0 || model.in_event) && $realtime < limit) begin
      #(500.0);
      if (transfers != seen) begin
        seen = transfers;
        quiet_since = $realtime;
      end
      if (model.allow_lost && !model.in_event && $realtime - quiet_since > 20000.0) begin
        break;
      end
    end
    if ((!model.allow_lost && model.outstanding() > 0) || model.in_event) begin
      bench_error($sformatf("%0d events not read out within %0.0f ns", model.outstanding(), timeout_ns));
    end
  endtask

  // Waits until the readout is quiet, then checks that one more trigger gives the next event.
  task automatic drain(real timeout_ns);
    real limit;
    real quiet_since;
    longint seen;
    limit = $realtime + timeout_ns;
    seen = transfers;
    quiet_since = $realtime;
    while ($realtime < limit && $realtime - quiet_since < 20000.0) begin
      #(1000.0);
      if (transfers != seen || model.in_event) begin
        seen = transfers;
        quiet_since = $realtime;
      end
    end
    ready_percent = 100;
    send_triggers(1);
    wait_events(30000.0);
  endtask

  task automatic finish_run();
    longint rate;
    trig_continuous = 1'b0;
    trig_pending    = 0;
    drain(400000.0);
    model.final_check($realtime);
    $display("SUMMARY model hits %0d", model.hits.size());
    $display("SUMMARY events %0d hits %0d late %0d truncated %0d lost %0d dropped %0d edge_lost %0d",
             model.events, model.hits_checked, model.late_events, model.trunc_events,
             model.lost_headers, model.dropped_triggers, model.edge_lost_hits);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERRORS model %0d bench %0d", model.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void expect_at_least(string what, int seen, int least);
    if (seen < least) begin
      bench_error($sformatf("%s: %0d seen, at least %0d expected", what, seen, least));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  task automatic startup();
    real release_time;
    hit_in_init();
    wait_ns(300.0 + real'($urandom % 100));
    if ($urandom % 2 == 0) begin
      set_ro_reset(1'b1);
      wait_ns(real'($urandom % 60));
      set_core_reset(1'b1);
    end else begin
      set_core_reset(1'b1);
      wait_ns(real'($urandom % 60));
      set_ro_reset(1'b1);
    end
    wait_ns(200.0);
  endtask

  function automatic void hit_in_init();
    for (int c = 0; c < CHANNELS; c++) begin
      last_fall[c] = 0.0;
    end
  endfunction

  // In test mode core_clk shifts the SPI domain, so a frame clocked by core_clk
  // returns the read word of the last frame. Both resets follow, because the
  // readout domain also runs on core_clk meanwhile.
  task automatic test_mode_miso();
    int          value;
    real         edge_time;
    logic [31:0] miso_word;
    logic [31:0] expected;

    spi_read(ADDR_CHIP_ID, value, CHIP_ID_VALUE);
    expected = {1'b0, 7'(ADDR_CHIP_ID), 24'(CHIP_ID_VALUE)};
    set_ro_reset(1'b0);
    wait_ns(100.0);
    wait_until(clear_of_edges($realtime));
    test_mode = 1'b1;
    wait_cycles(4);
    wait_until(clear_of_edges($realtime));
    spi_cs_n  = 1'b0;
    miso_word = '0;
    for (int i = 0; i < 32; i++) begin
      edge_time = core_edge0 + $ceil(($realtime - core_edge0) / core_period + 0.01) * core_period;
      wait_until(edge_time - 0.5);
      miso_word = {miso_word[30:0], spi_miso};
      wait_until(edge_time + 0.5);
    end
    wait_ns(core_period / 2.0);
    spi_cs_n = 1'b1;
    wait_cycles(4);
    wait_until(clear_of_edges($realtime));
    test_mode = 1'b0;
    if (miso_word !== expected) begin
      bench_error($sformatf("test-mode SPI frame returns %08h, expected %08h", miso_word, expected));
    end

    wait_cycles(2);
    set_core_reset(1'b0);
    wait_ns(RESET_NS);
    reset_pulse(3, RESET_NS);
    wait_ns(200.0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Registers, one hit, windows, limits and enables
  task automatic run_basic();
    int     value;
    longint n;
    longint lead;
    logic [31:0] miso;

    startup();

    // Reset values and read-only registers
    spi_read(ADDR_CTRL, value, 24'h000003);
    spi_read(ADDR_WIN_OFFSET, value, 24'h0000C8);
    spi_read(ADDR_WIN_WIDTH, value, 24'h000032);
    spi_read(ADDR_HIT_LIMIT, value, 24'h000FFF);
    spi_read(ADDR_CHAN_EN, value, 24'hFFFFFF);
    spi_read(ADDR_STATUS, value, 24'h000070);
    spi_read(ADDR_MBIST, value, 24'h000000);
    spi_read(ADDR_CHIP_ID, value, CHIP_ID_VALUE);
    spi_read(7'h08, value, 0);
    spi_read(7'h7F, value, 0);

    // Write and read back
    spi_write(ADDR_WIN_OFFSET, 24'h0002A5);
    spi_write(ADDR_WIN_WIDTH, 24'h00005A);
    spi_write(ADDR_HIT_LIMIT, 24'h000A5A);
    spi_write(ADDR_CHAN_EN, 24'h5A5A5A);
    spi_read(ADDR_WIN_OFFSET, value);
    spi_read(ADDR_WIN_WIDTH, value);
    spi_read(ADDR_HIT_LIMIT, value);
    spi_read(ADDR_CHAN_EN, value);
    spi_write(ADDR_WIN_OFFSET, 24'h00015A);
    spi_write(ADDR_WIN_WIDTH, 24'h0000A5);
    spi_write(ADDR_HIT_LIMIT, 24'h0005A5);
    spi_write(ADDR_CHAN_EN, 24'hA5A5A5);
    spi_read(ADDR_CHAN_EN, value);
    spi_read(ADDR_HIT_LIMIT, value);
    spi_read(ADDR_WIN_WIDTH, value);
    spi_read(ADDR_WIN_OFFSET, value);

    // Read-only and unmapped writes change nothing
    spi_write(ADDR_STATUS, 24'hFFFFFF);
    spi_write(ADDR_MBIST, 24'hFFFFFF);
    spi_write(ADDR_CHIP_ID, 24'h000000);
    spi_write(7'h09, 24'h123456);
    spi_write(7'h7F, 24'hFFFFFF);
    spi_read(ADDR_CHIP_ID, value, CHIP_ID_VALUE);
    spi_read(ADDR_STATUS, value, 24'h000070);
    spi_read(ADDR_MBIST, value, 24'h000000);
    spi_read(7'h09, value, 0);

    // Frames of the wrong length are discarded
    spi_frame({1'b1, 7'(ADDR_WIN_OFFSET), 24'h000333}, 31, miso, 1'b0);
    spi_frame({1'b1, 7'(ADDR_WIN_OFFSET), 24'h000333}, 33, miso, 1'b0);
    spi_frame({1'b1, 7'(ADDR_WIN_OFFSET), 24'h000333}, 40, miso, 1'b0);
    spi_prev_known = 1'b0;
    spi_read(ADDR_WIN_OFFSET, value, 24'h00015A);

    spi_write(ADDR_CHAN_EN, 24'hFFFFFF);
    spi_write(ADDR_HIT_LIMIT, 24'h000FFF);
    set_window(100, 60);

    // A single hit
    n = now_cycle() + 40;
    lead = n * 8 + 3;
    add_pulse(7, lead, 37);
    wait_until_cycle(n + 90);
    send_triggers(1);
    wait_events(20000.0);
    expect_at_least("hits of the single-hit event", model.hits_checked, 1);

    // Sparse traffic, a three-cycle trigger and an empty window
    n = now_cycle() + 20;
    traffic(24'hFFFFFF, n, 600, 48, 2, 3, 200);
    wait_until_cycle(n + 300);
    trig_edges[next_ro_edge() + 1] = 1'b1;
    trig_edges[next_ro_edge() + 2] = 1'b1;
    trig_edges[next_ro_edge() + 3] = 1'b1;
    wait_cycles(100);
    send_triggers(2, 7);
    wait_traffic_idle();
    wait_events(40000.0);
    spi_write(ADDR_WIN_WIDTH, 0);
    wait_ns(500.0);
    send_triggers(1);
    wait_events(20000.0);

    // Hit limit
    set_window(200, 100);
    spi_write(ADDR_HIT_LIMIT, 5);
    n = now_cycle() + 20;
    traffic(24'hFFFFFF, n, 480, 24, 1, 9, 60);
    wait_until_cycle(n + 250);
    send_triggers(1);
    wait_until_cycle(n + 500);
    send_triggers(1);
    wait_traffic_idle();
    wait_events(20000.0);
    expect_at_least("truncated events at HIT_LIMIT", model.trunc_events, 2);
    spi_write(ADDR_HIT_LIMIT, 0);
    send_triggers(1);
    wait_events(20000.0);
    spi_write(ADDR_HIT_LIMIT, 24'h000FFF);

    // Channel enables and acquisition enable, written while the inputs are quiet
    spi_write(ADDR_CHAN_EN, 24'h0F0F0F);
    n = now_cycle() + 20;
    traffic(24'hFFFFFF, n, 240, 24, 1, 9, 60);
    wait_until_cycle(n + 250);
    send_triggers(1);
    wait_traffic_idle();
    spi_write(ADDR_CTRL, 24'h000002);
    spi_read(ADDR_CTRL, value, 24'h000002);
    n = now_cycle() + 20;
    traffic(24'hFFFFFF, n, 240, 24, 1, 9, 60);
    wait_until_cycle(n + 250);
    send_triggers(1);
    wait_traffic_idle();
    spi_write(ADDR_CTRL, 24'h000003);
    spi_write(ADDR_CHAN_EN, 24'hFFFFFF);

    // Triggers disabled
    spi_write(ADDR_CTRL, 24'h000001);
    wait_ns(400.0);
    send_triggers(3, 2);
    wait_ns(2000.0);
    if (model.outstanding() != 0 || model.triggers.size() != model.last_index + 1) begin
      bench_error("trigger accepted while TRIG_EN is low");
    end
    spi_write(ADDR_CTRL, 24'h000003);
    wait_ns(400.0);

    // Readout under random backpressure
    ready_percent = 40;
    n = now_cycle() + 20;
    traffic(24'hFFFFFF, n, 1500, 24, 2, 5, 150);
    for (int k = 0; k < 6; k++) begin
      wait_until_cycle(n + 250 + k * 200);
      send_triggers(1);
    end
    wait_traffic_idle();
    wait_events(150000.0);
    expect_at_least("events", model.events, 17);
    ready_percent = 100;
    test_mode_miso();
    finish_run();
  endtask

  // Saturated, unpaired and lost edges
  task automatic run_pulses();
    longint n;
    longint base;
    startup();

    // Edges around a core reset release, read through the reset window
    // [T - 200, T - 150), which covers coarse 8191 and 0 for T near 190
    reset_release_edges(24'hFFFFFF, RESET_NS);
    wait_until_cycle(model.r2_cycle + 183);
    send_triggers(1);
    wait_events(20000.0);
    expect_at_least("hits after the reset release", model.hits_checked, 24 + 6);

    set_window(400, 255);
    base = now_cycle() + 20;

    // Widths around saturation, each on its own channel
    add_pulse(0, base * 8 + 2, 254);
    add_pulse(1, base * 8 + 5, 255);
    add_pulse(2, base * 8 + 1, 256);
    add_pulse(3, base * 8 + 7, 257);
    add_pulse(4, base * 8 + 0, 300);
    add_pulse(5, base * 8 + 4, 1000);
    add_pulse(0, (base + 40) * 8 + 1, 12);
    add_pulse(2, (base + 40) * 8 + 3, 20);
    add_pulse(5, (base + 140) * 8 + 6, 30);

    // Short edges: a pulse inside one cycle loses its trailing edge
    add_pulse(6, base * 8 + 1, 4);
    add_pulse(6, (base + 10) * 8 + 3, 40);
    add_pulse(7, base * 8 + 2, 3);
    add_pulse(7, (base + 5) * 8 + 0, 5);
    add_pulse(7, (base + 9) * 8 + 6, 10);

    // Edges one cycle apart and across one cycle boundary
    add_pulse(8, base * 8 + 7, 1);
    add_pulse(8, (base + 2) * 8 + 0, 8);
    add_pulse(8, (base + 4) * 8 + 0, 8);
    add_pulse(8, (base + 30) * 8 + 5, 4000);
    add_pulse(9, base * 8 + 0, 8);
    add_pulse(9, (base + 2) * 8 + 4, 15);

    // A low glitch inside one cycle keeps the trailing edge and loses the leading one
    add_pulse(10, base * 8 + 2, 14);
    add_pulse(10, (base + 2) * 8 + 5, 20);
    add_pulse(11, base * 8 + 6, 60);
    add_pulse(11, (base + 8) * 8 + 7, 40);

    // Leading edge still pending when the next one comes after saturation
    add_pulse(12, base * 8 + 3, 2);
    add_pulse(12, (base + 20) * 8 + 3, 7);
    add_pulse(12, (base + 21) * 8 + 3, 16);

    // Every fine code on one channel
    for (int k = 0; k < 8; k++) begin
      add_pulse(13, (base + 3 * k) * 8 + k, 9 + k);
      add_pulse(14, (base + 3 * k) * 8 + 7 - k, 255 - k);
      base += 32;
    end
    base = now_cycle() + 20;
    for (int c = 15; c < CHANNELS; c++) begin
      add_pulse(c, (base + c) * 8 + (c % 8), 30 + 20 * (c - 15));
      add_pulse(c, (base + c + 70) * 8 + ((c + 3) % 8), 255 + (c - 15));
    end

    wait_until_cycle(base + 380);
    send_triggers(1);
    wait_until_cycle(base + 640);
    send_triggers(1);
    wait_traffic_idle();
    wait_until_cycle(now_cycle() + 200);
    send_triggers(1);
    wait_events(40000.0);

    // Random pulses with long widths at a moderate rate
    n = now_cycle() + 20;
    traffic(24'hFFFFFF, n, 2000, 100, 2, 1, 600);
    for (int k = 0; k < 8; k++) begin
      wait_until_cycle(n + 350 + k * 250);
      send_triggers(1);
    end
    wait_traffic_idle();
    wait_events(40000.0);
    expect_at_least("hits", model.hits_checked, 300);
    congested_channels();
    finish_run();
  endtask

  // Two channels of each group send unpaired edges every other cycle, so
  // their derandomizers stay full and their last hits are written about 150
  // cycles after their leading edges, behind in-window hits of the other
  // channels. The window floor is placed just below those leading edges, and
  // bit 6 of their coarse times is set.
  task automatic congested_channels();
    longint      base;
    int          hits_before;
    int          burst_end;
    logic [23:0] burst_mask;
    burst_end  = 60;
    burst_mask = 24'h0C30C3;
    set_window(200, 100);
    base = now_cycle() + 300;
    while (model.coarse_of(base + burst_end - 5) % 128 != 96) begin
      base++;
    end
    traffic(~burst_mask, base - 200, 600, 24, 1, 9, 60);
    for (int c = 0; c < CHANNELS; c++) begin
      if (burst_mask[c]) begin
        for (longint n = base; n <= base + burst_end; n += 2) begin
          add_pulse(c, n * 8 + 1, 3);
        end
        model.mark_lossy(c, base - 2, base + burst_end + 2);
      end
    end

    // Window floor T - 200 - 184 one cycle above the first unpaired edge
    hits_before = model.hits_checked;
    wait_until_cycle(base + 1 + 200 + 184 - 8);
    send_triggers(1);
    wait_traffic_idle();
    wait_events(40000.0);
    expect_at_least("hits behind the congested channels", model.hits_checked - hits_before, 50);
  endtask

  // Largest window at full rate through a coarse-count rollover
  task automatic run_maxwindow();
    longint start;
    longint epoch;
    startup();
    set_window(1023, 255);
    start = now_cycle() + 10;
    epoch = model.r2_cycle;
    traffic(24'hFFFFFF, start, 9500 + epoch - start, 24, 0, 4, 150);
    for (longint at = 1500; at < 9400; at += 1600) begin
      wait_until_cycle(epoch + at);
      send_triggers(1);
    end
    wait_until_cycle(epoch + 8192 + 2);
    send_triggers(1);
    wait_until_cycle(epoch + 8192 + 900);
    send_triggers(1);
    wait_traffic_idle();
    wait_events(80000.0);
    expect_at_least("events", model.events, 7);
    expect_at_least("hits", model.hits_checked, 6 * 250);
    finish_run();
  endtask

  // Full rate on every channel, back-to-back triggers, readout saturated
  task automatic run_workload();
    longint start;
    longint span;
    startup();
    set_window(200, 48);
    model.allow_trunc = 1'b1;
    model.allow_late  = 1'b1;
    model.allow_lost  = 1'b1;
    start = now_cycle() + 10;
    span  = 14000;
    traffic(24'hFFFFFF, start, span, 24, 2, 5, 150);
    model.set_figure_span(start + 24, start + span - 24);
    wait_until_cycle(start + 300);
    trig_continuous = 1'b1;
    wait_until_cycle(start + span - 50);
    trig_continuous = 1'b0;
    wait_traffic_idle();
    expect_at_least("complete windows", int'(model.figure_window_cycles), 48);
    $display("FIGURE channel_khits_per_s %0d", model.lowest_rate_khz());
    if (model.lowest_rate_khz() < 4900) begin
      bench_error("channel rate below 4,900 kHz");
    end
    finish_run();
  endtask

  // Derandomizer, trigger queue and readout FIFO overflow
  task automatic run_overflow();
    longint start;
    longint burst;
    startup();
    model.allow_trunc = 1'b1;
    model.allow_late  = 1'b1;
    model.allow_lost  = 1'b1;
    set_window(300, 255);

    // One channel far above its share while all others run at full rate
    start = now_cycle() + 10;
    burst = start + 300;
    traffic(24'hFFFEDF, start, 1200, 24, 2, 5, 120);
    traffic(24'h000120, start, 270, 24, 2, 5, 120);
    for (longint n = burst; n < burst + 300; n += 3) begin
      add_pulse(5, n * 8 + longint'($urandom % 4), 9 + $urandom % 4);
      add_pulse(8, (n + 1) * 8 + 4 + longint'($urandom % 4), 9 + $urandom % 4);
    end
    traffic(24'h000120, burst + 310, 590, 24, 2, 5, 120);
    model.mark_lossy(5, burst - 2, start + 1300);
    model.mark_lossy(8, burst - 2, start + 1300);
    wait_until_cycle(burst + 350);
    send_triggers(1);
    wait_until_cycle(burst + 700);
    send_triggers(1);
    wait_traffic_idle();
    wait_events(40000.0);
    expect_at_least("hits with EDGE_LOST", model.edge_lost_hits, 1);

    // Trigger queue: long walks at the largest offset
    set_window(1000, 20);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 3000, 24, 2, 5, 120);
    wait_until_cycle(start + 1200);
    send_triggers(20);
    wait_traffic_idle();
    wait_events(80000.0);

    // Readout FIFO: held full while the writer laps the search
    set_window(300, 255);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 4500, 24, 2, 5, 120);
    wait_until_cycle(start + 600);
    ready_percent = 0;
    for (int k = 0; k < 24; k++) begin
      send_triggers(1);
      wait_ns(1000.0);
    end
    ready_percent = 100;
    wait_traffic_idle();
    wait_events(120000.0);
    expect_at_least("events with TRL_TRUNC", model.trunc_events, 1);
    expect_at_least("headers with HDR_LOST", model.lost_headers, 1);
    finish_run();
  endtask

  // Readout stalls of 40 us and 80 us
  task automatic run_stall();
    longint start;
    startup();
    model.allow_trunc = 1'b1;
    model.allow_late  = 1'b1;
    model.allow_lost  = 1'b1;
    set_window(300, 255);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 26000, 24, 2, 5, 150);
    wait_until_cycle(start + 700);

    // 40 us
    for (int k = 0; k < 3; k++) begin
      send_triggers(1);
      wait_ns(1000.0);
    end
    ready_percent = 0;
    for (int k = 0; k < 30; k++) begin
      send_triggers(1);
      wait_ns(1000.0);
    end
    wait_ns(10000.0);
    ready_percent = 100;
    wait_events(400000.0);
    expect_at_least("late events after 40 us", model.late_events, 1);

    // 80 us, longer than a coarse period, with a walk stalled inside the window
    for (int k = 0; k < 3; k++) begin
      send_triggers(1);
      wait_ns(1000.0);
    end
    ready_percent = 0;
    for (int k = 0; k < 12; k++) begin
      send_triggers(1);
      wait_ns(1000.0);
    end
    wait_ns(68000.0);
    ready_percent = 100;
    wait_events(400000.0);
    expect_at_least("truncated events after 80 us", model.trunc_events, 1);
    wait_traffic_idle();
    finish_run();
  endtask

  // Trigger bursts at full rate and window writes while triggers wait
  task automatic run_burst();
    longint start;
    int     value;
    int     hits_before;
    startup();

    // Back-to-back pairs after single triggers, so that the second trigger
    // of a pair meets every slot of the crossing FIFO with one still in flight
    while (model.triggers.size() % 2 == 0) begin
      send_triggers(1);
      wait_ns(400.0);
    end
    for (int k = 0; k < 9; k++) begin
      send_triggers(2);
      wait_ns(400.0);
    end
    send_triggers(1);
    wait_ns(400.0);
    for (int k = 0; k < 9; k++) begin
      send_triggers(2);
      wait_ns(400.0);
    end
    wait_events(20000.0);
    expect_at_least("events of the trigger pairs", model.events, 38);

    // Eight triggers inside the burst limit, every event complete
    set_window(300, 50);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 1800, 24, 2, 5, 150);
    wait_until_cycle(start + 700);
    hits_before = model.hits_checked;
    send_triggers(8);
    wait_traffic_idle();
    wait_events(60000.0);
    expect_at_least("events of the burst at offset 300", model.events, 38 + 8);
    expect_at_least("hits of the burst at offset 300", model.hits_checked - hits_before, 8 * 40);

    // Eight triggers that wait for a wide window, every event complete. The
    // width is kept to 100 so that the eight events fit the readout FIFO and
    // the readout never holds the search.
    set_window(0, 100);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 2400, 24, 2, 5, 150);
    wait_until_cycle(start + 500);
    hits_before = model.hits_checked;
    send_triggers(8);
    wait_traffic_idle();
    wait_events(80000.0);
    expect_at_least("events of the burst at offset 0", model.events, 38 + 16);
    expect_at_least("hits of the burst at offset 0", model.hits_checked - hits_before, 8 * 85);

    // Two triggers at offset 1,000, both complete
    set_window(1000, 50);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 2000, 24, 2, 5, 150);
    wait_until_cycle(start + 1300);
    hits_before = model.hits_checked;
    send_triggers(2);
    wait_traffic_idle();
    wait_events(60000.0);
    expect_at_least("events of the pair at offset 1,000", model.events, 38 + 18);
    expect_at_least("hits of the pair at offset 1,000", model.hits_checked - hits_before, 2 * 40);

    // Eight triggers at offset 1,000: the later events can be truncated or late
    model.allow_trunc = 1'b1;
    model.allow_late  = 1'b1;
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 3800, 24, 2, 5, 150);
    wait_until_cycle(start + 1300);
    send_triggers(8);
    wait_traffic_idle();
    wait_events(80000.0);
    expect_at_least("events of the burst at offset 1,000", model.events, 38 + 26);
    expect_at_least("truncated or late events of the burst at offset 1,000",
                    model.trunc_events + model.late_events, 1);
    model.allow_trunc = 1'b0;
    model.allow_late  = 1'b0;

    // The window stored with each trigger applies, whatever is written later
    set_window(10, 255);
    start = now_cycle() + 10;
    traffic(24'h00F00F, start, 4000, 24, 2, 5, 150);
    wait_until_cycle(start + 600);
    fork
      spi_write(ADDR_WIN_OFFSET, 600);
      begin
        wait_ns(300.0);
        send_triggers(1);
        wait_ns(500.0);
        send_triggers(1);
        wait_ns(500.0);
        send_triggers(1);
      end
    join
    wait_ns(300.0);
    send_triggers(3, 8);
    fork
      spi_write(ADDR_WIN_WIDTH, 100);
      begin
        wait_ns(300.0);
        send_triggers(2, 20);
      end
    join
    wait_ns(300.0);
    send_triggers(2, 20);
    spi_read(ADDR_WIN_OFFSET, value, 600);
    wait_traffic_idle();
    wait_events(60000.0);
    expect_at_least("events", model.events, 38 + 36);
    finish_run();
  endtask

  // Rows of four matches under backpressure
  task automatic run_dense();
    longint start;
    startup();
    model.allow_trunc = 1'b1;
    model.allow_late  = 1'b1;
    model.allow_lost  = 1'b1;
    set_window(100, 48);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 9000, 24, 0, 9, 9);
    wait_until_cycle(start + 300);
    for (int k = 0; k < 6; k++) begin
      send_triggers(1);
      wait_ns(3000.0);
    end
    if (model.trunc_events != 0) begin
      bench_error("events truncated without backpressure");
    end
    ready_percent = 0;
    set_window(100, 255);
    for (int k = 0; k < 6; k++) begin
      send_triggers(1);
      wait_ns(800.0);
    end
    set_window(100, 48);
    ready_percent = 35;
    for (int k = 0; k < 14; k++) begin
      send_triggers(1);
      wait_ns(2500.0);
    end
    ready_percent = 100;
    wait_traffic_idle();
    wait_events(80000.0);
    finish_run();
  endtask

  // Memory test behind a full readout FIFO
  task automatic run_mbist();
    longint start;
    longint zero;
    int     request_lead;
    int     value;
    startup();
    model.allow_lost = 1'b1;
    set_window(200, 100);
    start = now_cycle() + 10;
    traffic(24'hFFFFFF, start, 1400, 24, 2, 5, 150);
    ready_percent = 0;
    for (int k = 0; k < 4; k++) begin
      wait_until_cycle(start + 400 + k * 250);
      send_triggers(1);
    end
    wait_traffic_idle();

    // Request while events wait in the FIFO
    spi_write(ADDR_CTRL, 24'h000006);
    spi_read(ADDR_STATUS, value, 24'h000001, 24'h00002F);
    wait_ns(1000.0);
    send_triggers(1);
    wait_ns(1000.0);
    spi_read(ADDR_STATUS, value, 24'h000001, 24'h00000F);
    ready_percent = 100;
    spi_write(ADDR_CTRL, 24'h000006);
    for (int k = 0; k < 200; k++) begin
      spi_read(ADDR_STATUS, value);
      if ((value & 4) != 0) begin
        break;
      end
    end
    model.mbist_finished($realtime);
    spi_read(ADDR_STATUS, value, 24'h000074);
    spi_read(ADDR_MBIST, value, 24'h000000);
    spi_read(ADDR_CTRL, value, 24'h000002);

    // A window over coarse time 0 finds no pattern words
    spi_write(ADDR_WIN_OFFSET, 1023);
    spi_write(ADDR_WIN_WIDTH, 255);
    wait_until_cycle(model.r2_cycle + ((epoch_cycle() - 880 + 8191) / 8192) * 8192 + 880);
    send_triggers(1);
    wait_events(20000.0);

    // Acquisition after the test
    spi_write(ADDR_CTRL, 24'h000003);
    set_window(200, 100);
    start = now_cycle() + 20;
    traffic(24'hFFFFFF, start, 600, 24, 2, 5, 150);
    wait_until_cycle(start + 400);
    send_triggers(1);
    wait_traffic_idle();
    wait_events(20000.0);

    // A second request clears the result. It is timed to end shortly before
    // coarse count 0, and acquisition is enabled again while it runs. Hits
    // at one in four cycles follow, and eight triggers with a window over
    // coarse count 0 wait behind one another. Every walk must stop at the
    // oldest entry written since the test, ahead of the zero words that the
    // test leaves in the banks.
    set_window(1023, 255);

    // The test ends 5,522 cycles after the request frame is started, which
    // covers the frame, the 5,120-cycle march and entry and exit
    request_lead = 5522;
    zero = model.r2_cycle + ((epoch_cycle() + request_lead + 200) / 8192 + 1) * 8192;
    wait_until_cycle(zero - 25 - request_lead);
    spi_write(ADDR_CTRL, 24'h000006);
    spi_read(ADDR_STATUS, value, 24'h000000, 24'h00000C);
    spi_write(ADDR_CTRL, 24'h000003);
    for (int c = 0; c < CHANNELS; c++) begin
      traffic(24'(1) << c, zero + 150 + 4 * c, 1000 - 4 * c, 96, 0, 9, 60);
    end

    // Eight triggers, the last queued one waiting eligible behind the first walk
    wait_until_cycle(zero + 50);
    model.mbist_finished($realtime);
    wait_until_cycle(zero + 1000 - 8);
    send_triggers(8);
    wait_traffic_idle();
    wait_events(40000.0);
    for (int k = 0; k < 200; k++) begin
      spi_read(ADDR_STATUS, value);
      if ((value & 4) != 0) begin
        break;
      end
    end
    spi_read(ADDR_STATUS, value, 24'h000074);
    spi_read(ADDR_MBIST, value, 24'h000000);
    expect_at_least("headers with HDR_LOST", model.lost_headers, 1);
    finish_run();
  endtask

  // Resets in mid-traffic, swept over a trigger crossing and a half-word transfer
  task automatic run_reset(int which);
    longint start;
    real    sample;
    real    delay;
    int     value;
    int     sweep;
    longint n;
    logic [31:0] miso;

    startup();
    set_window(100, 60);
    ready_percent = 70;
    start = now_cycle() + 10;
    // Channel 0 stays free in the core reset run for a burst of its own
    traffic((which == 1) ? 24'hFFFFFE : 24'hFFFFFF, start, 60000, 24, 2, 5, 150);
    wait_ns(real'($urandom % 5000) + 2000.0);

    if (which == 1) begin
      // A frame that completes inside core reset is discarded, one right after release applies
      fork
        spi_write(ADDR_WIN_OFFSET, 24'h000123);
        begin
          wait_ns(3050.0);
          reset_pulse(1, 500.0);
        end
      join
      wait_ns(200.0);
      fork
        spi_write(ADDR_WIN_WIDTH, 24'h000044);
        begin
          wait_ns(100.0);
          send_triggers(1);
        end
      join
      spi_read(ADDR_WIN_OFFSET, value, 24'h0000C8);
      spi_read(ADDR_WIN_WIDTH, value, 24'h000044);
      set_window(100, 60);
      wait_events(20000.0);

      // A frame that completes just before the reset is lost with the registers,
      // swept over the cycles in which the core applies it
      for (int step = 0; step < 16; step++) begin
        fork
          if (step % 2 == 0) begin
            spi_write(ADDR_CTRL, 24'h000007);
          end else begin
            spi_write(ADDR_WIN_OFFSET, 24'h000155);
          end
          begin
            repeat (32) @(posedge spi_sck);
            wait_ns(real'(step / 2) * core_period * 0.75 + 0.3);
            reset_pulse(1, RESET_NS);
          end
        join
        wait_ns(200.0);
        if (step % 2 == 0) begin
          spi_read(ADDR_STATUS, value, 24'h000000, 24'h00000F);
        end else begin
          spi_read(ADDR_WIN_OFFSET, value, 24'h0000C8);
        end
      end

      // Chip select held low through the reset and raised just before the
      // release, so the frame completes inside the reset and is discarded
      for (int step = 0; step < 8; step++) begin
        fork
          case (step % 4)
            0:       spi_frame({1'b1, 7'(ADDR_CTRL), 24'h000007}, 32, miso, 1'b1, 260.0 + real'(step) * 1.3);
            1:       spi_frame({1'b1, 7'(ADDR_WIN_OFFSET), 24'h000155}, 32, miso, 1'b1, 260.0 + real'(step) * 1.3);
            2:       spi_frame({1'b1, 7'(ADDR_WIN_WIDTH), 24'h0000AA}, 32, miso, 1'b1, 260.0 + real'(step) * 1.3);
            default: spi_frame({1'b1, 7'(ADDR_HIT_LIMIT), 24'h000123}, 32, miso, 1'b1, 260.0 + real'(step) * 1.3);
          endcase
          begin
            repeat (32) @(posedge spi_sck);
            wait_ns(60.0);
            set_core_reset(1'b0);
            wait (spi_cs_n === 1'b1);
            wait_ns(0.5);
            set_core_reset(1'b1);
          end
        join
        wait_ns(200.0);
        case (step % 4)
          0:       spi_read(ADDR_STATUS, value, 24'h000000, 24'h00000F);
          1:       spi_read(ADDR_WIN_OFFSET, value, 24'h0000C8);
          2:       spi_read(ADDR_WIN_WIDTH, value, 24'h000032);
          default: spi_read(ADDR_HIT_LIMIT, value, 24'h000FFF);
        endcase
        spi_read(ADDR_CTRL, value, 24'h000003);
      end

      // A memory test request that waits for ACQ_EN is cleared by the reset
      spi_write(ADDR_CTRL, 24'h000007);
      spi_read(ADDR_STATUS, value, 24'h000001, 24'h00000F);
      reset_pulse(1, RESET_NS);
      wait_ns(200.0);
      spi_read(ADDR_STATUS, value, 24'h000000, 24'h00000F);
      spi_read(ADDR_CTRL, value, 24'h000003);
      set_window(100, 60);
      send_triggers(1);
      wait_events(20000.0);

      // Channel 0 fills its derandomizer behind the traffic, then the reset
      // must leave none of its edges behind
      n = now_cycle() + 40;
      for (int k = 0; k < 5; k++) begin
        add_pulse(0, (n + 2 * k) * 8 + 2, 8);
      end
      wait_until_cycle(n + 10);
      reset_pulse(1, RESET_NS);
      wait_ns(200.0);
      set_window(100, 60);
      wait_ns(2000.0);
      send_triggers(1);
      wait_events(20000.0);

      // Channel 0 edges around the release of a reset in mid-traffic
      for (int shift = 0; shift < 4; shift++) begin
        reset_release_edges(24'h000001, RESET_NS, shift);
        wait_until_cycle(model.r2_cycle + 183);
        send_triggers(1);
        wait_events(20000.0);
      end
    end

    for (sweep = 0; sweep < 24; sweep++) begin
      send_triggers(1);
      sample = ro_edge0 + real'(ro_edge_count - 1) * RO_PERIOD;
      if (sweep < 14) begin
        // Trigger crossing, in half core cycles from the sample
        delay = real'(sweep - 1) * core_period / 2.0;
        wait_until(sample + 1.0 + delay);
      end else begin
        // Half-word transfer, in quarter ro_clk cycles after an upper half
        ready_percent = 100;
        wait (model.upper_seen == 1'b1);
        wait_until(ro_edge0 + real'(ro_edge_count - 1) * RO_PERIOD + real'(sweep - 14) * RO_PERIOD / 4.0 + 0.5);
        ready_percent = 70;
      end
      reset_pulse(which, RESET_NS);
      case (sweep % 3)
        0:       trig_after(1, 1);
        1:       trig_after(2, 2);
        default: trig_after(1, 3);
      endcase
      if (which != 2 && sweep == 5) begin
        spi_write(ADDR_WIN_OFFSET, 100);
        spi_write(ADDR_WIN_WIDTH, 60);
      end
      wait_ns(1500.0 + real'($urandom % 1000));
      send_triggers(1);
      wait_ns(1200.0);
      send_triggers(2, 5);
      wait_events(20000.0);
    end
    wait_ns(2000.0);
    finish_run();
  endtask

  `include "review_cases.svh"

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    real limit;
    limit = 4.0e6;
    wait_ns(limit);
    $display("ERROR watchdog expired at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;

    // Pins held from time 0, resets asserted with every clock running
    core_rst_n = 1'b0;
    ro_rst_n   = 1'b0;
    trig       = 1'b0;
    ro_ready   = 1'b1;
    spi_sck    = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 3'b000;

    ready_percent      = 100;
    trig_pending       = 0;
    trig_gap           = 1;
    trig_next_edge     = 0;
    trig_continuous    = 1'b0;
    ro_edge_count      = 0;
    transfers          = 0;
    core_fall_time     = 0.0;
    prev_valid         = 1'b0;
    prev_transfer      = 1'b0;
    prev_data          = '0;
    reset_since_sample = 1'b0;
    spi_busy           = 1'b0;
    spi_prev_known     = 1'b0;
    spi_prev_addr      = 0;
    spi_prev_value     = 0;
    spi_prev_value_known = 1'b0;
    spi_first_due      = 1'b1;
    core_resets        = 0;
    bench_errors       = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.5;
    end
    core_period = period;
    void'($urandom(seed));

    // ro_clk edges sit a quarter nanosecond off the core grid at every phase
    core_edge0 = 2.0;
    ro_edge0   = 3.25 + 0.5 * real'($urandom % 50);
    for (int c = 0; c < CHANNELS; c++) begin
      pulse_head[c] = 0;
      pulse_tail[c] = 0;
      last_fall[c]  = 0.0;
    end
    model = new(core_period, core_edge0, RO_PERIOD, ro_edge0);
    $display("RUN %s seed %0d core period %0.3f ns ro phase %0.2f ns", test, seed, core_period, ro_edge0);

    case (test)
      "basic":      run_basic();
      "pulses":     run_pulses();
      "maxwindow":  run_maxwindow();
      "workload":   run_workload();
      "overflow":   run_overflow();
      "stall":      run_stall();
      "burst":      run_burst();
      "dense":      run_dense();
      "mbist":      run_mbist();
      "reset_core": run_reset(1);
      "reset_ro":   run_reset(2);
      "reset_both": run_reset(3);
      "derand_bound": run_derand_bound();
      "mbist_acq":  run_mbist_acq();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
