// =============================================================================
// review_extra_tb.sv
// Readout reset in a memory test, mixed queued windows
// =============================================================================

`timescale 1ns/1ps

module review_extra_tb;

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

  // Cycles from the start of a memory test request frame to the end of the
  // test: the frame, the 5,120-cycle march, and entry and exit
  localparam int MBIST_SPAN = 5522;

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

  int      ready_percent;
  bit      trig_edges [longint];
  longint  ro_edge_count;
  real     core_fall_time;
  bit      prev_valid;
  bit      prev_transfer;
  logic [15:0] prev_data;
  bit      reset_since_sample;
  int      bench_errors;

  // Headers and trailers as they leave the port, for flags the model accepts
  // either way
  logic [31:0] port_headers  [$];
  logic [31:0] port_trailers [$];

  // ---------------------------------------------------------------------------
  // Time helpers
  // ---------------------------------------------------------------------------

  function automatic real stamp_time(longint stamp);
    return core_edge0 + real'(stamp / 8) * core_period + (real'(stamp % 8) + 0.5) * core_period / 8.0;
  endfunction

  function automatic longint now_cycle();
    return model.cycle_at($realtime);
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

  task automatic wait_until_cycle(longint n);
    wait_until(model.cycle_time(n) + 0.3 * core_period);
  endtask

  // Keeps a control change away from both clocks' edges
  function automatic real clear_of_edges(real t);
    real core_phase;
    real ro_phase;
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

  function automatic void expect_at_least(string what, int seen, int least);
    if (seen < least) begin
      bench_error($sformatf("%s: %0d seen, at least %0d expected", what, seen, least));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock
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

  // One pulse per channel every 24 cycles, the channels one cycle apart, so
  // the merge writes one hit in every cycle
  function automatic void full_rate(longint first_cycle, longint cycles);
    longint lead;
    int     width;
    for (int c = 0; c < CHANNELS; c++) begin
      for (longint n = first_cycle + c; n < first_cycle + cycles; n += 24) begin
        lead  = n * 8 + longint'($urandom % 8);
        width = 9 + int'($urandom % 100);
        add_pulse(c, lead, width);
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

  // ---------------------------------------------------------------------------
  // Readout and trigger clock
  // ---------------------------------------------------------------------------

  initial begin : ro_clock
    real  edge_time;
    bit   sample_valid;
    bit   sample_ready;
    bit   sample_trig;
    bit   transfer;
    bit   upper_held;
    logic [15:0] sample_data;
    logic [15:0] upper;
    logic [31:0] w;

    ro_clk     = 1'b0;
    upper_held = 1'b0;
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
      if (reset_since_sample) begin
        upper_held = 1'b0;
      end

      transfer = sample_valid && sample_ready;
      if (transfer) begin
        model.half_word(sample_data, edge_time);
        if (!upper_held) begin
          upper      = sample_data;
          upper_held = 1'b1;
        end else begin
          upper_held = 1'b0;
          w          = {upper, sample_data};
          if (w[31:27] == 5'd28) begin
            port_headers.push_back(w);
          end else if (w[31:27] == 5'd29) begin
            port_trailers.push_back(w);
          end
        end
      end
      prev_valid         = sample_valid;
      prev_transfer      = transfer;
      prev_data          = sample_data;
      reset_since_sample = 1'b0;

      void'(model.ro_edge(edge_time, sample_trig));
      ro_edge_count++;

      // Drive for the next edge
      wait_until(edge_time + 4.0);
      trig = trig_edges.exists(ro_edge_count);
      trig_edges.delete(ro_edge_count);
      ro_ready = (int'($urandom % 100) < ready_percent);
      wait_until(edge_time + RO_PERIOD / 2.0);
      ro_clk = 1'b0;
    end
  end

  // Trigger at the first ro_clk edge after now
  task automatic trigger_next();
    longint next_edge;
    next_edge = longint'($floor(($realtime - ro_edge0) / RO_PERIOD)) + 1;
    trig_edges[next_edge] = 1'b1;
    if (next_edge == ro_edge_count && $realtime > ro_edge0 + real'(next_edge - 1) * RO_PERIOD + 4.0) begin
      trig = 1'b1;
    end
  endtask

  task automatic send_triggers(int count, int gap);
    longint first_edge;
    first_edge = longint'($floor(($realtime - ro_edge0) / RO_PERIOD)) + 2;
    for (int k = 0; k < count; k++) begin
      trig_edges[first_edge + k * gap] = 1'b1;
    end
    wait_until(ro_edge0 + real'(first_edge + (count - 1) * gap) * RO_PERIOD + 5.0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic set_core_reset(bit level);
    wait_until(clear_of_edges($realtime));
    core_rst_n = level;
    if (!level) begin
      core_fall_time = $realtime;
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

  task automatic startup();
    wait_ns(300.0 + real'($urandom % 100));
    set_ro_reset(1'b1);
    wait_ns(real'($urandom % 60));
    set_core_reset(1'b1);
    wait_ns(200.0);
  endtask

  // ---------------------------------------------------------------------------
  // SPI
  // ---------------------------------------------------------------------------

  task automatic spi_frame(input logic [31:0] mosi_word, output logic [31:0] miso_word);
    miso_word = '0;
    wait_until(clear_of_edges($realtime));
    spi_cs_n = 1'b0;
    for (int i = 0; i < 32; i++) begin
      spi_mosi = mosi_word[31 - i];
      wait_ns(SPI_PERIOD / 2.0);
      miso_word = {miso_word[30:0], spi_miso};
      spi_sck = 1'b1;
      if (i == 31 && mosi_word[31]) begin
        model.reg_write(int'(mosi_word[30:24]), int'(mosi_word[23:0]), $realtime);
      end
      wait_ns(SPI_PERIOD / 2.0);
      spi_sck = 1'b0;
    end
    wait_ns(SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    wait_ns(300.0);
  endtask

  task automatic spi_write(int addr, int data);
    logic [31:0] miso;
    spi_frame({1'b1, 7'(addr), 24'(data)}, miso);
  endtask

  // Two frames; the second returns the register. A negative expectation
  // compares with the model where it knows the value.
  task automatic spi_read(input int addr, output int value, input int expect_value = -1,
                          input int expect_mask = 24'hFFFFFF);
    logic [31:0] miso;
    bit          known;
    int          model_value;
    spi_frame({1'b0, 7'(addr), 24'h0}, miso);
    spi_frame({1'b0, 7'(addr), 24'h0}, miso);
    value = int'(miso[23:0]);
    if (miso[31:24] !== {1'b0, 7'(addr)}) begin
      bench_error($sformatf("SPI read of %02h returns the frame %08h", addr, miso));
    end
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

  task automatic wait_events(real timeout_ns);
    real limit;
    wait_ns(3.0 * RO_PERIOD);
    limit = $realtime + timeout_ns;
    while ((model.outstanding() > 0 || model.in_event) && $realtime < limit) begin
      #(500.0);
    end
    if (model.outstanding() > 0 || model.in_event) begin
      bench_error($sformatf("%0d events not read out within %0.0f ns", model.outstanding(), timeout_ns));
    end
  endtask

  task automatic finish_run();
    wait_until(traffic_end() + 80.0 * core_period);
    wait_events(40000.0);
    model.final_check($realtime);
    $display("SUMMARY events %0d hits %0d late %0d truncated %0d lost %0d dropped %0d",
             model.events, model.hits_checked, model.late_events, model.trunc_events,
             model.lost_headers, model.dropped_triggers);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERRORS model %0d bench %0d", model.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // ro_rst_n during the memory test
  // ---------------------------------------------------------------------------

  // Polls STATUS until MBIST_DONE and returns the core cycle at which it was seen
  task automatic wait_mbist_done(output longint done_cycle);
    int value;
    value = 0;
    for (int k = 0; k < 40 && (value & 4) == 0; k++) begin
      spi_read(ADDR_STATUS, value);
    end
    done_cycle = now_cycle();
    if ((value & 4) == 0) begin
      bench_error("memory test did not finish");
    end
  endtask

  // The reset that the run applies in mid-test: the readout reset, or the
  // core reset with +pulse=core, which must fail the run
  task automatic test_reset(real length);
    string which;
    if (!$value$plusargs("pulse=%s", which)) begin
      which = "ro";
    end
    if (which == "core") begin
      set_core_reset(1'b0);
      wait_ns(length);
      set_core_reset(1'b1);
    end else begin
      set_ro_reset(1'b0);
      wait_ns(length);
      set_ro_reset(1'b1);
    end
  endtask

  task automatic run_mbist_ro_reset();
    int     value;
    longint start;
    longint request;
    longint done_cycle;

    startup();
    model.allow_lost = 1'b1;
    set_window(200, 100);

    // An event before the test, left in the readout FIFO
    start = now_cycle() + 20;
    full_rate(start, 600);
    wait_until_cycle(start + 400);
    ready_percent = 0;
    send_triggers(1, 1);
    wait_until(traffic_end() + 80.0 * core_period);

    // The request waits for the FIFO, and ro_rst_n empties it
    spi_write(ADDR_CTRL, 24'h000006);
    spi_read(ADDR_STATUS, value, 24'h000001, 24'h00002F);
    ready_percent = 100;
    set_ro_reset(1'b0);
    wait_ns(RESET_NS);
    set_ro_reset(1'b1);
    spi_read(ADDR_STATUS, value, 24'h000002, 24'h00000F);

    // ro_rst_n in mid-march, then triggers that the test drops
    wait_ns(15000.0);
    test_reset(RESET_NS);
    wait_ns(500.0);
    send_triggers(3, 12);
    wait_mbist_done(done_cycle);
    model.mbist_finished($realtime);
    spi_read(ADDR_STATUS, value, 24'h000074);
    spi_read(ADDR_MBIST, value, 24'h000000);
    spi_read(ADDR_CTRL, value, 24'h000002);
    spi_read(ADDR_WIN_OFFSET, value, 200);

    // Events after the test: the first carries HDR_LOST for the dropped triggers
    spi_write(ADDR_CTRL, 24'h000003);
    start = now_cycle() + 20;
    full_rate(start, 800);
    wait_until_cycle(start + 400);
    send_triggers(2, 40);
    wait_events(30000.0);
    expect_at_least("headers with HDR_LOST after the first test", model.lost_headers, 1);

    // A second test with ro_rst_n held across its end, so the written count is
    // cleared in reset and the trigger path restarts at event 0
    wait_until(traffic_end() + 80.0 * core_period);
    spi_write(ADDR_CTRL, 24'h000002);
    wait_ns(2000.0);
    request = now_cycle();
    spi_write(ADDR_CTRL, 24'h000006);
    wait_until_cycle(request + MBIST_SPAN - 150);
    test_reset(300.0 * core_period);
    wait_mbist_done(done_cycle);
    if (done_cycle - request > MBIST_SPAN + 2000) begin
      bench_error($sformatf("memory test done %0d cycles after the request", done_cycle - request));
    end
    model.mbist_finished($realtime);
    spi_read(ADDR_STATUS, value, 24'h000074);
    spi_read(ADDR_MBIST, value, 24'h000000);

    // Events after the second test, numbered from 0 with no HDR_LOST
    spi_write(ADDR_CTRL, 24'h000003);
    start = now_cycle() + 20;
    full_rate(start, 800);
    wait_until_cycle(start + 400);
    port_headers.delete();
    send_triggers(2, 40);
    wait_events(30000.0);
    if (port_headers.size() == 0 || port_headers[0][24:13] != 12'd0 || port_headers[0][26]) begin
      bench_error("first event after the second test is not event 0 without HDR_LOST");
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Queued triggers with different windows
  // ---------------------------------------------------------------------------

  // A trigger with the present window, then the offset written and a second
  // trigger as soon as the write has been applied. The first trigger is
  // sampled ahead of the frame's last bit, so both are queued together.
  task automatic trigger_pair(int offset);
    fork
      spi_write(ADDR_WIN_OFFSET, offset);
      begin
        repeat (31) @(posedge spi_sck);
        trigger_next();
      end
    join
    trigger_next();
  endtask

  // Events of one phase, from its first header
  task automatic check_phase(string name, int first, int events, int truncated_last);
    wait_events(60000.0);
    if (port_trailers.size() != first + events) begin
      bench_error($sformatf("%s: %0d events, %0d expected", name, port_trailers.size() - first, events));
      return;
    end
    for (int k = first; k < first + events; k++) begin
      bit expect_trunc;
      expect_trunc = (k >= first + events - truncated_last);
      $display("PHASE %s event %0d T %0d hits %0d%s", name, port_trailers[k][24:13], port_headers[k][12:0],
               port_trailers[k][12:0], port_trailers[k][26] ? " TRL_TRUNC" : "");
      if (port_trailers[k][26] != expect_trunc) begin
        bench_error($sformatf("%s: event %0d has TRL_TRUNC %0d, expected %0d", name, port_trailers[k][24:13],
                              port_trailers[k][26], expect_trunc));
      end
    end
  endtask

  task automatic run_queue_windows();
    longint start;
    int     offset;
    int     first;

    startup();
    set_window(0, 255);
    start = now_cycle() + 20;
    full_rate(start, 16000);

    // Behind a trigger at offset 0 that waits 439 cycles to become eligible,
    // a trigger at offset 600 still has margin and is complete
    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 600;
    end
    wait_until_cycle(start + 2400);
    first = port_trailers.size();
    trigger_pair(offset);
    check_phase("mixed", first, 2, 0);

    // Two triggers at offset 1,023 and width 100, the second waiting for the
    // first walk alone
    set_window(1023, 100);
    wait_ns(200.0);
    first = port_trailers.size();
    send_triggers(2, 1);
    check_phase("same", first, 2, 0);

    // At offset 1,023 behind offset 0, both at width 255, the wait exceeds the
    // margin. The second event must end with TRL_TRUNC, which the model
    // checks against the writer's lap.
    model.allow_trunc = 1'b1;
    set_window(0, 255);
    wait_ns(200.0);
    first = port_trailers.size();
    trigger_pair(1023);
    check_phase("beyond", first, 2, 1);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    wait_ns(2.0e6);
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
    ro_edge_count      = 0;
    core_fall_time     = 0.0;
    prev_valid         = 1'b0;
    prev_transfer      = 1'b0;
    prev_data          = '0;
    reset_since_sample = 1'b0;
    bench_errors       = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "queue_windows";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.5;
    end
    core_period = period;
    void'($urandom(seed));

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
      "mbist_ro_reset": run_mbist_ro_reset();
      "queue_windows":  run_queue_windows();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
