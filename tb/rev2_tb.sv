// =============================================================================
// rev2_tb.sv
// Revision 2 of the part: STATUS.QUEUE_FULL (bit 7) and CHIP_ID 0x4B5402
// =============================================================================
//
// Written from Kivu-TDC Ports, Registers and Formats (sections 5.1, 7, 8 and
// 10) and the specification (sections 5, 6, 7 and 14), at the chip's pins
// only: the bench reaches into no instance of the chip.
//
// Each case, chosen with +test=NAME, fails on revision 1 (release 1.2),
// which reads 0 from STATUS bit 7 and 0x4B5401 from CHIP_ID:
//
//   reset_clear  STATUS reads 0x000070 after power-up, after core_rst_n and
//                after ro_rst_n, each reset taken with the queue full
//   full_eight   seven waiting triggers read 0x000060, eight 0x0000E0, and a
//                ninth then is dropped (HDR_LOST on the next event)
//   leave_one    eight waiting read 0x0000E0; once the first trigger has left
//                the queue, bit 7 reads 0 again with seven waiting
//   edge_enter   the eighth trigger enters around the read: it shows when it
//                enters in the apply cycle or earlier, not in the respond
//                cycle
//   edge_leave   the first of eight leaves around the read: bit 7 reads 0
//                when it leaves in the apply cycle or earlier, 1 when it
//                leaves in the respond cycle
//   ro_reset     full queue, then ro_rst_n: bit 7 reads 0 during and after
//                the reset, triggers in reset are not taken, and the queue
//                fills again after it
//   chip_id      CHIP_ID reads 0x4B5402, also after a write to it and after
//                core_rst_n
//
// Timing of a read. STATUS is sampled in the respond cycle, the core cycle
// that loads the read word, one cycle after the apply cycle in which the
// frame is applied. The frame is applied once the rise of spi_cs_n has passed
// its two-stage synchronizer, so with spi_cs_n rising in the middle of core
// cycle n the apply cycle is n + 2 and the respond cycle R = n + 3. The bench
// checks this against the older STATUS bit 4 (QUEUE_EMPTY), which is sampled
// in the same cycle, before it relies on it for bit 7.
//
// A trigger enters the queue in the core cycle whose coarse count T its
// header reports. Entering in cycle X, it is in the queue from cycle X + 1,
// so a read with respond cycle R shows it when X <= R - 1, the apply cycle.
// When a trigger leaves is not reported at the pins; edge_leave finds the
// read that first shows a lone trigger gone through QUEUE_EMPTY and expects
// QUEUE_FULL of a full queue to fall at the same read, the first trigger of
// the full queue having the same timeline.
//
// Every trial that needs a cycle-exact timeline starts with core_rst_n at a
// core cycle that is a multiple of 50 (425 ns, 17 ro_clk periods), so that
// both clocks stand in the same phase and each trial repeats the last one
// except where the bench changes it.
// =============================================================================

`timescale 1ns/1ps

module rev2_tb;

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
  localparam real RESET_NS   = 250.0;

  // Chip select rise to the respond cycle: two synchronizer stages, then the
  // apply cycle
  localparam int  READ_CYCLES = 3;

  // Chip select rises of consecutive frames, in core cycles: 32 bits and the
  // last half period (3,250 ns) and the 200 ns gap, rounded up
  localparam int  FRAME_STEP = 410;

  // Trials restart at multiples of this many core cycles
  localparam int  ALIGN = 50;

  // Trial timeline in core cycles from the trial's core reset: the window
  // writes, the first trigger and the read of a full queue
  localparam int  T_RELEASE  = 30;
  localparam int  T_WRITE1   = 440;
  localparam int  T_WRITE2   = T_WRITE1 + FRAME_STEP;
  localparam int  T_TRIGGER  = 890;
  localparam int  T_READ     = 1260;

  // Triggers wait in the queue at least WIN_WIDTH + 184 - WIN_OFFSET cycles
  // after they enter (interface, section 5.3); the trials use offset 0 and
  // width 255
  localparam int  HOLD = 255 + SEARCH_GUARD;

  // Expected STATUS words (interface, section 8.2)
  localparam int  ST_RESET  = 24'h000070;   // queue and FIFO empty, search idle
  localparam int  ST_SEVEN  = 24'h000060;   // 1 to 7 waiting, FIFO empty, search idle
  localparam int  ST_EIGHT  = 24'h0000E0;   // 8 waiting, FIFO empty, search idle
  localparam int  CHIP_ID_REV2 = 24'h4B5402;

  localparam int  BIT_FULL  = 24'h000080;
  localparam int  BIT_EMPTY = 24'h000010;

  real       core_period;
  real       core_edge0;
  real       ro_edge0;
  string     test;
  kivu_model model;

  bit      trig_edges [longint];
  longint  ro_edge_count;
  real     core_fall_time;
  bit      prev_valid;
  bit      prev_transfer;
  logic [15:0] prev_data;
  bit      reset_since_sample;
  bit      ready_level;
  int      bench_errors;
  int      mismatches;
  int      checks;
  real     last_cs_rise;

  // Headers as they leave the port since the last trial start or reset
  logic [31:0] port_headers [$];

  // Trial state: its first core cycle and the sample cycles of the triggers
  // taken since its reset, in the order of their event numbers
  longint  trial_c0;
  longint  trial_samples [$];

  // ---------------------------------------------------------------------------
  // Time helpers
  // ---------------------------------------------------------------------------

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

  // Middle of core cycle n, away from both clocks' edges
  function automatic real mid_cycle(longint n);
    return model.cycle_time(n) + 0.5 * core_period;
  endfunction

  task automatic wait_mid_cycle(longint n);
    if (mid_cycle(n) < $realtime) begin
      bench_error($sformatf("bench: core cycle %0d already passed", n));
    end
    wait_until(mid_cycle(n));
  endtask

  function automatic real ro_edge_time(longint e);
    return ro_edge0 + real'(e) * RO_PERIOD;
  endfunction

  // Core cycle in which ro_clk edge e samples trig
  function automatic longint sample_cycle(longint e);
    return model.cycle_at(ro_edge_time(e));
  endfunction

  // First ro_clk edge that samples in core cycle n or later
  function automatic longint edge_from_cycle(longint n);
    longint e;
    e = longint'($ceil((model.cycle_time(n) - ro_edge0) / RO_PERIOD));
    while (sample_cycle(e) < n) begin
      e++;
    end
    while (e > 0 && sample_cycle(e - 1) >= n) begin
      e--;
    end
    return e;
  endfunction

  // Keeps a reset change away from both clocks' edges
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

  function automatic string rel_str(longint d);
    return (d < 0) ? $sformatf("%0d", d) : $sformatf("+%0d", d);
  endfunction

  // The read's view of a change in cycle C, its respond cycle being C + d
  function automatic string edge_note(longint d);
    if (d == 0) begin
      return " (change in the respond cycle: old state)";
    end else if (d == 1) begin
      return " (change in the apply cycle: new state)";
    end
    return "";
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // A register value read through SPI against its expectation
  function automatic void check_value(string what, int value, int expected, int mask = 24'hFFFFFF);
    checks++;
    if ((value & mask) != (expected & mask)) begin
      mismatches++;
      $display("MISMATCH at %0.3f ns: %s reads %06h, expected %06h (mask %06h, differs in %06h)",
               $realtime, what, value, expected, mask, (value ^ expected) & mask);
    end else begin
      $display("CHECK ok at %0.3f ns: %s reads %06h (mask %06h)", $realtime, what, value & mask, mask);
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
      edge_time = ro_edge_time(ro_edge_count);
      wait_until(edge_time - 1.0);
      sample_valid = (ro_valid === 1'b1);
      sample_ready = (ro_ready === 1'b1);
      sample_trig  = (trig === 1'b1);
      sample_data  = ro_data;
      wait_until(edge_time);
      ro_clk = 1'b1;

      // Port rules around resets (interface, sections 6 and 7.1)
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
      ro_ready = ready_level;
      wait_until(edge_time + RO_PERIOD / 2.0);
      ro_clk = 1'b0;
    end
  end

  // A trigger at ro_clk edge e, taken as the next event of the trial
  task automatic trigger_at_edge(longint e, bit taken = 1'b1);
    if (ro_edge_time(e) - 21.0 < $realtime) begin
      bench_error($sformatf("bench: trigger edge %0d scheduled too late", e));
    end
    trig_edges[e] = 1'b1;
    if (taken) begin
      trial_samples.push_back(sample_cycle(e));
    end
  endtask

  // Count triggers at consecutive ro_clk edges from the first that samples in
  // core cycle n or later; returns the first edge
  task automatic triggers_from_cycle(longint n, int count, output longint first_edge);
    first_edge = edge_from_cycle(n);
    for (int k = 0; k < count; k++) begin
      trigger_at_edge(first_edge + k);
    end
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
    wait_ns(300.0);
    set_ro_reset(1'b1);
    wait_ns(30.0);
    set_core_reset(1'b1);
    wait_ns(200.0);
  endtask

  // ---------------------------------------------------------------------------
  // SPI
  // ---------------------------------------------------------------------------

  // One frame whose spi_cs_n rises at cs_rise; it starts 32.5 SPI periods
  // earlier
  task automatic spi_frame_at(input logic [31:0] mosi_word, input real cs_rise, output logic [31:0] miso_word);
    real start;
    start     = cs_rise - 32.5 * SPI_PERIOD;
    miso_word = '0;
    if (start < $realtime) begin
      bench_error($sformatf("bench: frame %08h starts %0.1f ns late", mosi_word, $realtime - start));
    end
    if (start < last_cs_rise + 200.0) begin
      bench_error($sformatf("bench: frame %08h less than 200 ns after the previous one", mosi_word));
    end
    wait_until(start);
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
    wait_until(cs_rise);
    spi_cs_n     = 1'b1;
    spi_mosi     = 1'b0;
    last_cs_rise = $realtime;
  endtask

  // Earliest respond cycle of a frame started now
  function automatic longint next_read_cycle();
    real earliest;
    earliest = $realtime;
    if (earliest < last_cs_rise + 200.0) begin
      earliest = last_cs_rise + 200.0;
    end
    return model.cycle_at(earliest + 32.5 * SPI_PERIOD) + 1 + READ_CYCLES;
  endfunction

  // A frame whose read (or write) has its respond cycle at R
  task automatic frame_for_cycle(input logic [31:0] mosi_word, input longint r, output logic [31:0] miso_word);
    spi_frame_at(mosi_word, mid_cycle(r - READ_CYCLES), miso_word);
  endtask

  // Samples register addr in respond cycle R; read_fetch shifts it out
  task automatic read_sample(int addr, longint r);
    logic [31:0] miso;
    frame_for_cycle({1'b0, 7'(addr), 24'h0}, r, miso);
  endtask

  // The next frame, a read of addr whose own sample is taken FRAME_STEP
  // cycles after the previous; returns the word sampled by the previous frame
  task automatic read_fetch(int addr, int prev_addr, output int value);
    logic [31:0] miso;
    longint      r;
    r = next_read_cycle();
    frame_for_cycle({1'b0, 7'(addr), 24'h0}, r, miso);
    if (miso[31:24] !== {1'b0, 7'(prev_addr)}) begin
      bench_error($sformatf("SPI frame returns %08h, not the word of register %02h", miso, prev_addr));
    end
    value = int'(miso[23:0]);
  endtask

  // Register addr sampled in respond cycle R and read out by the next frame
  task automatic read_at(int addr, longint r, output int value);
    read_sample(addr, r);
    read_fetch(addr, addr, value);
  endtask

  task automatic read_now(int addr, output int value);
    read_at(addr, next_read_cycle(), value);
  endtask

  task automatic write_at(int addr, int data, longint r);
    logic [31:0] miso;
    frame_for_cycle({1'b1, 7'(addr), 24'(data)}, r, miso);
  endtask

  task automatic write_now(int addr, int data);
    write_at(addr, data, next_read_cycle());
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------

  // core_rst_n at a multiple of ALIGN core cycles, then WIN_OFFSET 0 and
  // WIN_WIDTH 255, with ro_ready low
  task automatic trial_begin(string name);
    trial_c0 = ((now_cycle() + 20) / ALIGN + 1) * ALIGN;
    wait_mid_cycle(trial_c0);
    ready_level = 1'b0;
    set_core_reset(1'b0);
    wait_mid_cycle(trial_c0 + T_RELEASE);
    set_core_reset(1'b1);
    port_headers.delete();
    trial_samples.delete();
    $display("TRIAL %s from core cycle %0d", name, trial_c0);
    write_at(ADDR_WIN_OFFSET, 0, trial_c0 + T_WRITE1);
    write_at(ADDR_WIN_WIDTH, 255, trial_c0 + T_WRITE2);
  endtask

  // Reads out every event of the trial and waits until all are seen
  task automatic trial_drain(int dropped = 0);
    longint last;
    real    limit;
    last = trial_c0;
    foreach (trial_samples[k]) begin
      if (trial_samples[k] > last) begin
        last = trial_samples[k];
      end
    end
    ready_level = 1'b1;
    wait_until(mid_cycle(last + 4 + HOLD + 60));
    wait_ns(3.0 * RO_PERIOD);
    limit = $realtime + 20000.0;
    while ((model.outstanding() > dropped || model.in_event) && $realtime < limit) begin
      #(250.0);
    end
    if (model.outstanding() > dropped || model.in_event) begin
      bench_error($sformatf("%0d events not read out", model.outstanding() - dropped));
    end
  endtask

  // Cycle in which the trigger of event k entered the queue, from its
  // header's T; -1 when the header is missing
  function automatic longint entry_cycle(int k);
    logic [31:0] w;
    bit          found;
    found = 1'b0;
    foreach (port_headers[i]) begin
      if (int'(port_headers[i][24:13]) == k) begin
        w     = port_headers[i];
        found = 1'b1;
      end
    end
    if (!found || k >= trial_samples.size()) begin
      bench_error($sformatf("no header of event %0d", k));
      return -1;
    end
    for (longint n = trial_samples[k] + 1; n <= trial_samples[k] + 6; n++) begin
      if (model.coarse_of(n) == int'(w[12:0])) begin
        return n;
      end
    end
    bench_error($sformatf("header %08h: T is not 1 to 6 cycles after the sample", w));
    return -1;
  endfunction

  // Bench assumption about a trial's timeline, checked after the fact
  function automatic void expect_order(string what, longint early, longint late);
    if (!(early < late)) begin
      bench_error($sformatf("bench: %s (%0d is not before %0d)", what, early, late));
    end
  endfunction

  // Eight triggers from T_TRIGGER and a STATUS read at T_READ: the queue is
  // full in cycle trial_c0 + T_READ. Checks the read and that the triggers
  // entered in time.
  task automatic trial_full(string name, output longint r);
    longint e;
    int     value;
    trial_begin(name);
    triggers_from_cycle(trial_c0 + T_TRIGGER, 8, e);
    r = trial_c0 + T_READ;
    read_at(ADDR_STATUS, r, value);
    check_value($sformatf("%s: STATUS with eight triggers waiting", name), value, ST_EIGHT);
  endtask

  // ---------------------------------------------------------------------------
  // Case reset_clear
  // ---------------------------------------------------------------------------

  task automatic run_reset_clear();
    int     value;
    longint r;
    longint e;

    startup();
    read_now(ADDR_STATUS, value);
    check_value("STATUS after power-up resets", value, ST_RESET);

    // The timeline of the core reset trial, read
    trial_full("full", r);
    trial_drain();
    expect_order("eighth trigger enters before the read", entry_cycle(7), r);
    expect_order("first trigger waits past the read", r, entry_cycle(0) + HOLD);

    // The same timeline, core_rst_n in the read's cycle instead
    trial_begin("core reset while full");
    triggers_from_cycle(trial_c0 + T_TRIGGER, 8, e);
    wait_mid_cycle(trial_c0 + T_READ);
    set_core_reset(1'b0);
    wait_ns(RESET_NS);
    set_core_reset(1'b1);
    read_now(ADDR_STATUS, value);
    check_value("STATUS after core_rst_n with the queue full", value, ST_RESET);
    read_now(ADDR_WIN_WIDTH, value);
    check_value("WIN_WIDTH after core_rst_n", value, 24'h000032);

    // Full again, ro_rst_n right after the read's cycle
    trial_begin("ro reset while full");
    triggers_from_cycle(trial_c0 + T_TRIGGER, 8, e);
    r = trial_c0 + T_READ;
    read_sample(ADDR_STATUS, r);
    wait_mid_cycle(r + 2);
    set_ro_reset(1'b0);
    fork
      read_fetch(ADDR_STATUS, ADDR_STATUS, value);
      begin
        wait_ns(RESET_NS);
        set_ro_reset(1'b1);
      end
    join
    check_value("STATUS with eight triggers waiting, read before ro_rst_n", value, ST_EIGHT);
    port_headers.delete();
    trial_samples.delete();
    read_now(ADDR_STATUS, value);
    check_value("STATUS after ro_rst_n with the queue full", value, ST_RESET);
    read_now(ADDR_WIN_WIDTH, value);
    check_value("WIN_WIDTH kept through ro_rst_n", value, 24'd255);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Case full_eight
  // ---------------------------------------------------------------------------

  task automatic run_full_eight();
    int     value;
    longint r;
    longint e;

    startup();
    model.allow_lost = 1'b1;

    // Seven waiting
    trial_begin("seven");
    triggers_from_cycle(trial_c0 + T_TRIGGER, 7, e);
    r = trial_c0 + T_READ;
    read_at(ADDR_STATUS, r, value);
    check_value("STATUS with seven triggers waiting", value, ST_SEVEN);
    trial_drain();
    expect_order("seventh trigger enters before the read", entry_cycle(6), r);
    expect_order("first trigger waits past the read", r, entry_cycle(0) + HOLD);

    // Eight waiting, and a ninth while they wait, which is dropped
    trial_begin("eight");
    triggers_from_cycle(trial_c0 + T_TRIGGER, 8, e);
    r = trial_c0 + T_READ;
    trigger_at_edge(edge_from_cycle(r + 5));
    read_at(ADDR_STATUS, r, value);
    check_value("STATUS with eight triggers waiting", value, ST_EIGHT);
    trial_drain(1);
    expect_order("eighth trigger enters before the read", entry_cycle(7), r);
    expect_order("ninth trigger comes while the first waits",
                 trial_samples[8] + 6, entry_cycle(0) + HOLD);

    // The next trigger is event 9 with HDR_LOST
    trigger_at_edge(edge_from_cycle(now_cycle() + 20));
    trial_drain();
    if (port_headers.size() != 9) begin
      bench_error($sformatf("%0d events after nine triggers with the queue full, 8 + 1 expected",
                            port_headers.size()));
    end else if (port_headers[8][24:13] != 12'd9 || !port_headers[8][26]) begin
      bench_error($sformatf("header %08h after the dropped trigger: event 9 with HDR_LOST expected",
                            port_headers[8]));
    end
    if (model.dropped_triggers != 1 || model.lost_headers != 1) begin
      bench_error($sformatf("%0d dropped triggers and %0d HDR_LOST headers, 1 and 1 expected",
                            model.dropped_triggers, model.lost_headers));
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Case leave_one
  // ---------------------------------------------------------------------------

  // The first trigger at T_TRIGGER, sampled in cycle s1, and count - 1 more
  // from LEAVE_GAP ro_clk periods later, so that seven stay queued for a while
  // after the first has left. STATUS is read in respond cycle s1 + rel.
  localparam int LEAVE_GAP = 50;

  task automatic trial_leave(string name, int count, longint rel, output int value, output longint s1);
    longint e;
    trial_begin(name);
    triggers_from_cycle(trial_c0 + T_TRIGGER, 1, e);
    for (int k = 1; k < count; k++) begin
      trigger_at_edge(e + LEAVE_GAP + k - 1);
    end
    s1 = sample_cycle(e);
    read_at(ADDR_STATUS, s1 + rel, value);
  endtask

  // Read HOLD + 80 cycles after the first trigger's sample: it has left then,
  // and the second waits until HOLD after it enters, LEAVE_GAP periods later
  localparam int LEFT_READ = HOLD + 80;

  task automatic run_leave_one();
    int     value;
    longint s1;

    startup();

    // All eight waiting
    trial_leave("eight waiting", 8, T_READ - T_TRIGGER, value, s1);
    check_value("STATUS with eight triggers waiting", value, ST_EIGHT);
    trial_drain();
    expect_order("eighth trigger enters before the read", entry_cycle(7), s1 + T_READ - T_TRIGGER);
    expect_order("first trigger waits past the read", s1 + T_READ - T_TRIGGER, entry_cycle(0) + HOLD);

    // The first of them alone has left the queue by the later read
    trial_leave("lone, later read", 1, LEFT_READ, value, s1);
    check_value("STATUS once a lone trigger has left (QUEUE_EMPTY)", value, BIT_EMPTY, BIT_EMPTY | BIT_FULL | 24'h00000F);
    trial_drain();

    // The same with seven behind it: bit 7 reads 0 again
    trial_leave("eight, later read", 8, LEFT_READ, value, s1);
    check_value("STATUS after the first of eight has left", value, 24'h000040, 24'hFFFFDF);
    trial_drain();
    expect_order("second trigger still waits at the later read", s1 + LEFT_READ, entry_cycle(1) + HOLD);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Case edge_enter
  // ---------------------------------------------------------------------------

  // The eighth trigger (or a lone one) at edge ENTER_CYCLE from the trial
  // start, the seven others 20 to 26 ro_clk periods before it
  localparam int ENTER_CYCLE = 1275;

  task automatic trial_enter(string name, bit eight, longint rel_read, output int value,
                             output longint x, output longint r);
    longint e8;
    trial_begin(name);
    e8 = edge_from_cycle(trial_c0 + ENTER_CYCLE);
    if (eight) begin
      for (int k = 27; k > 20; k--) begin
        trigger_at_edge(e8 - k);
      end
    end
    trigger_at_edge(e8);
    r = sample_cycle(e8) + rel_read;
    read_at(ADDR_STATUS, r, value);
    trial_drain();
    x = entry_cycle(eight ? 7 : 0);
    if (eight) begin
      expect_order("first trigger waits past the read", r, entry_cycle(0) + HOLD);
    end
  endtask

  task automatic run_edge_enter();
    int     value;
    longint x;
    longint r;
    longint first_x;
    longint rel;
    int     expected;
    bit     seen_apply;
    bit     seen_respond;

    startup();

    // A lone trigger, to learn where it enters
    trial_enter("lone, probe", 1'b0, 4, value, first_x, r);
    rel = first_x - sample_cycle(edge_from_cycle(trial_c0 + ENTER_CYCLE));
    $display("NOTE trigger sampled in cycle s enters the queue in cycle s + %0d", rel);

    seen_apply   = 1'b0;
    seen_respond = 1'b0;
    for (int d = -1; d <= 2; d++) begin
      // Respond cycle R = X + d: the trigger enters in the respond cycle for
      // d = 0, in the apply cycle for d = 1
      trial_enter({"lone, read at X", rel_str(d)}, 1'b0, rel + d, value, x, r);
      expected = (x <= r - 1) ? ST_SEVEN : ST_RESET;
      check_value({"STATUS, lone trigger entering in cycle X, respond cycle X", rel_str(r - x), edge_note(r - x)},
                  value, expected);

      trial_enter({"eighth, read at X", rel_str(d)}, 1'b1, rel + d, value, x, r);
      expected = (x <= r - 1) ? ST_EIGHT : ST_SEVEN;
      check_value({"STATUS, eighth trigger entering in cycle X, respond cycle X", rel_str(r - x), edge_note(r - x)},
                  value, expected);
      if (r == x + 1) begin
        seen_apply = 1'b1;
      end
      if (r == x) begin
        seen_respond = 1'b1;
      end
    end
    if (!seen_apply || !seen_respond) begin
      bench_error("bench: the sweep missed the apply or the respond cycle of the entering trigger");
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Case edge_leave
  // ---------------------------------------------------------------------------

  // STATUS of a lone trigger read at s1 + rel, judged by QUEUE_EMPTY
  task automatic lone_left(longint rel, output bit left);
    int     value;
    longint s1;
    trial_leave($sformatf("lone, read at s1+%0d", rel), 1, rel, value, s1);
    trial_drain();
    left = value[4];
    check_value($sformatf("STATUS of a lone trigger at s1+%0d, bits 7 and 3:0", rel), value, 0, BIT_FULL | 24'h00000F);
    $display("NOTE lone trigger read at s1+%0d: QUEUE_EMPTY %0d", rel, left);
  endtask

  task automatic run_edge_leave();
    int     value;
    longint lo;
    longint hi;
    longint mid;
    longint s1;
    longint rt;
    bit     left;

    startup();
    if (core_period * ALIGN < RO_PERIOD * 17.0 - 0.01 || core_period * ALIGN > RO_PERIOD * 17.0 + 0.01) begin
      bench_error("bench: edge_leave needs a core period of 8.5 ns for repeatable trials");
    end

    // A lone trigger has not left before its hold ends, and has left
    // HOLD + 120 cycles after its sample
    lo = HOLD - 10;
    hi = HOLD + 120;
    lone_left(lo, left);
    if (left) begin
      bench_error("bench: lone trigger gone before its hold ended");
    end
    lone_left(hi, left);
    if (!left) begin
      bench_error("bench: lone trigger still queued HOLD + 120 cycles after it came");
    end
    while (hi - lo > 1) begin
      mid = (lo + hi) / 2;
      lone_left(mid, left);
      if (left) begin
        hi = mid;
      end else begin
        lo = mid;
      end
    end

    // The first read that shows it gone has respond cycle s1 + rt, so it
    // left in cycle s1 + rt - 1, that read's apply cycle
    rt = hi;
    $display("NOTE lone trigger leaves the queue in cycle s1+%0d", rt - 1);

    // The first of eight leaves in the same cycle
    for (longint rel = rt - 2; rel <= rt + 1; rel++) begin
      trial_leave($sformatf("eight, read at s1+%0d", rel), 8, rel, value, s1);
      check_value($sformatf("STATUS, first of eight leaving in cycle L, respond cycle L%s%s (bits 7 and 4:0)",
                            rel_str(rel - (rt - 1)), edge_note(rel - (rt - 1))),
                  value, (rel < rt) ? BIT_FULL : 0, BIT_FULL | BIT_EMPTY | 24'h00000F);
      trial_drain();
      expect_order("eighth trigger enters before the read", entry_cycle(7), s1 + rel - 1);
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Case ro_reset
  // ---------------------------------------------------------------------------

  task automatic run_ro_reset();
    int     value;
    longint r;
    longint e;

    startup();

    // Eight waiting, read, and ro_rst_n two cycles after the read's sample,
    // held across the next read's sample, with eight triggers in it
    trial_begin("ro reset");
    triggers_from_cycle(trial_c0 + T_TRIGGER, 8, e);
    r = trial_c0 + T_READ;
    read_sample(ADDR_STATUS, r);
    wait_mid_cycle(r + 2);
    set_ro_reset(1'b0);
    for (int k = 0; k < 8; k++) begin
      trigger_at_edge(edge_from_cycle(r + 30) + 2 * k, 1'b0);
    end
    fork
      read_fetch(ADDR_STATUS, ADDR_STATUS, value);
      begin
        wait_mid_cycle(r + FRAME_STEP + 20);
        set_ro_reset(1'b1);
      end
    join
    check_value("STATUS with eight triggers waiting, before ro_rst_n", value, ST_EIGHT);
    read_fetch(ADDR_STATUS, ADDR_STATUS, value);
    check_value("STATUS during ro_rst_n, eight triggers sent in it", value, ST_RESET);
    read_fetch(ADDR_STATUS, ADDR_STATUS, value);
    check_value("STATUS after ro_rst_n", value, ST_RESET);

    // Full again after the reset, from event 0
    port_headers.delete();
    trial_samples.delete();
    r = next_read_cycle();
    triggers_from_cycle(r - (T_READ - T_TRIGGER), 8, e);
    read_at(ADDR_STATUS, r, value);
    check_value("STATUS with eight triggers waiting after ro_rst_n", value, ST_EIGHT);
    trial_drain();
    expect_order("eighth trigger enters before the read", entry_cycle(7), r);
    if (port_headers.size() != 8 || port_headers[0][26:13] != 14'd0) begin
      bench_error("events after ro_rst_n do not start at event 0 without HDR_LOST");
    end
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Case chip_id
  // ---------------------------------------------------------------------------

  task automatic run_chip_id();
    int value;

    startup();
    read_now(ADDR_CHIP_ID, value);
    check_value("CHIP_ID after power-up", value, CHIP_ID_REV2);

    // Read-only: a write changes nothing
    write_now(ADDR_CHIP_ID, 24'h000000);
    read_now(ADDR_CHIP_ID, value);
    check_value("CHIP_ID after a write of 0", value, CHIP_ID_REV2);
    write_now(ADDR_CHIP_ID, 24'hFFFFFF);
    read_now(ADDR_CHIP_ID, value);
    check_value("CHIP_ID after a write of FFFFFF", value, CHIP_ID_REV2);

    // Its neighbours keep their values
    read_now(ADDR_MBIST, value);
    check_value("MBIST_RESULT", value, 24'h000000);
    read_now(7'h08, value);
    check_value("unmapped address 08", value, 24'h000000);
    read_now(ADDR_STATUS, value);
    check_value("STATUS", value, ST_RESET);

    // After core_rst_n
    wait_ns(500.0);
    set_core_reset(1'b0);
    wait_ns(RESET_NS);
    set_core_reset(1'b1);
    wait_ns(200.0);
    read_now(ADDR_CHIP_ID, value);
    check_value("CHIP_ID after core_rst_n", value, CHIP_ID_REV2);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    ready_level = 1'b1;
    wait_ns(2000.0);
    model.final_check($realtime);
    $display("SUMMARY %s: %0d register checks, %0d mismatches, %0d events, %0d dropped triggers",
             test, checks, mismatches, model.events, model.dropped_triggers);
    $display("RUN COMPLETE %s", test);
    if (model.errors == 0 && bench_errors == 0 && mismatches == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERRORS model %0d bench %0d mismatches %0d", model.errors, bench_errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait_ns(1.5e6);
    $display("ERROR watchdog expired at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;

    // Pins held from time 0, resets asserted with every clock running
    hit_in     = '0;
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

    ready_level        = 1'b1;
    ro_edge_count      = 0;
    core_fall_time     = 0.0;
    prev_valid         = 1'b0;
    prev_transfer      = 1'b0;
    prev_data          = '0;
    reset_since_sample = 1'b0;
    bench_errors       = 0;
    mismatches         = 0;
    checks             = 0;
    last_cs_rise       = -1.0e9;

    if (!$value$plusargs("test=%s", test)) begin
      test = "chip_id";
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.5;
    end
    core_period = period;

    // Edges of the two clocks never meet: core edges fall on whole and half
    // nanoseconds, ro_clk edges 0.1 ns past, SPI edges a quarter past
    core_edge0 = 2.0;
    ro_edge0   = 5.1;
    model = new(core_period, core_edge0, RO_PERIOD, ro_edge0);
    $display("RUN %s core period %0.3f ns", test, core_period);

    case (test)
      "reset_clear": run_reset_clear();
      "full_eight":  run_full_eight();
      "leave_one":   run_leave_one();
      "edge_enter":  run_edge_enter();
      "edge_leave":  run_edge_leave();
      "ro_reset":    run_ro_reset();
      "chip_id":     run_chip_id();
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
