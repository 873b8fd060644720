// =============================================================================
// kivu_model.sv
// Reference model of hits, triggers and events
// =============================================================================

`timescale 1ns/1ps

package kivu_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes from the interface
  // ---------------------------------------------------------------------------

  localparam int CHANNELS      = 24;
  localparam int COARSE_CYCLES = 8192;
  localparam int SEARCH_GUARD  = 184;
  localparam int WRITE_LATENCY = 151;
  localparam int LATE_AGE      = 2048;
  localparam int BUFFER_WORDS  = 2048;
  localparam int FIFO_WORDS    = 1024;
  localparam int QUEUE_DEPTH   = 8;
  localparam int EVENT_NUMBERS = 4096;
  localparam int WIDTH_LIMIT   = 255;
  localparam int MARKER_GAP    = 1024;

  localparam int ADDR_CTRL       = 7'h00;
  localparam int ADDR_WIN_OFFSET = 7'h01;
  localparam int ADDR_WIN_WIDTH  = 7'h02;
  localparam int ADDR_HIT_LIMIT  = 7'h03;
  localparam int ADDR_CHAN_EN    = 7'h04;
  localparam int ADDR_STATUS     = 7'h05;
  localparam int ADDR_MBIST      = 7'h06;
  localparam int ADDR_CHIP_ID    = 7'h07;

  localparam int CHIP_ID_VALUE = 24'h4B5402;   // revision 2

  // Margins around events whose exact cycle the interface leaves open.
  // A register write is applied a few core cycles after its frame ends, and an
  // enable change acts two cycles after that.
  localparam int WRITE_SETTLE_CYCLES  = 12;
  localparam int ENABLE_SETTLE_CYCLES = 16;
  localparam int TRIG_EN_SETTLE_NS    = 200;
  localparam int LATE_MARGIN          = 4;
  localparam int LAP_MARGIN           = 16;
  localparam int FIFO_SLACK_WORDS     = 8;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct {
    int          channel;
    longint      lead;
    longint      done_cycle;
    int          buffer_epoch;
    logic [31:0] word;
  } hit_t;

  typedef struct {
    real    sample_time;
    longint sample_cycle;
    longint arrival_cycle;
    int     buffer_epoch;
    int     offset;
    int     width;
    int     hit_limit;
    bit     seen;
    bit     complete;
    real    trailer_time;
  } trigger_t;

  typedef struct {
    int     channel;
    longint first_cycle;
    longint last_cycle;
  } lossy_t;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class kivu_model;

    // Time base
    real    core_period;
    real    core_edge0;
    real    ro_period;
    real    ro_edge0;

    // Run policy
    bit     allow_trunc;
    bit     allow_late;
    bit     allow_lost;

    // Results
    int     errors;
    int     printed;
    int     events;
    int     late_events;
    int     trunc_events;
    int     lost_headers;
    int     edge_lost_hits;
    int     hits_checked;
    int     hits_expected_total;
    int     dropped_triggers;

    // Resets
    bit     core_rst_low;
    bit     ro_rst_low;
    real    core_fall_time;
    longint r2_cycle;
    int     ro_edges_since_release;

    // Registers
    int     ctrl;
    int     win_offset;
    int     win_width;
    int     hit_limit;
    int     chan_en;
    real    window_write_time;
    real    trig_en_write_time;
    real    enable_write_time [CHANNELS];
    real    last_trigger_time;
    real    mbist_request_time;
    real    mbist_done_time;
    bit     mbist_pending;
    int     buffer_epoch;

    // Channels
    bit     pending      [CHANNELS];
    longint pending_lead [CHANNELS];
    bit     discard_trail[CHANNELS];
    longint last_cycle   [CHANNELS];
    real    last_edge_time[CHANNELS];
    lossy_t lossy[$];

    // Hits
    hit_t   hits[$];
    int     by_cycle[longint][$];
    int     done_count[longint];
    bit     lead_stamps[longint];
    bit     trail_stamps[longint];

    // Triggers and readout
    trigger_t triggers[$];
    int     last_index;
    bit     upper_seen;
    logic [15:0] upper_half;
    longint word_index;
    real    word_times[$];
    bit     in_event;
    logic [31:0] header;
    real    header_time;
    longint header_index;
    int     event_trigger;
    logic [31:0] event_hits[$];

    // Throughput figure
    longint figure_first_cycle;
    longint figure_last_cycle;
    longint figure_window_cycles;
    longint figure_hits[CHANNELS];

    function new(real core_period_ns, real core_edge0_ns, real ro_period_ns, real ro_edge0_ns);
      core_period          = core_period_ns;
      core_edge0           = core_edge0_ns;
      ro_period            = ro_period_ns;
      ro_edge0             = ro_edge0_ns;
      allow_trunc          = 1'b0;
      allow_late           = 1'b0;
      allow_lost           = 1'b0;
      errors               = 0;
      printed              = 0;
      events               = 0;
      late_events          = 0;
      trunc_events         = 0;
      lost_headers         = 0;
      edge_lost_hits       = 0;
      hits_checked         = 0;
      hits_expected_total  = 0;
      dropped_triggers     = 0;
      core_rst_low         = 1'b1;
      ro_rst_low           = 1'b1;
      core_fall_time       = 0.0;
      r2_cycle             = 64'sh3fff_ffff_ffff_ffff;
      ro_edges_since_release = 0;
      last_trigger_time    = -1.0e9;
      mbist_request_time   = -1.0e9;
      mbist_done_time      = -1.0e9;
      mbist_pending        = 1'b0;
      buffer_epoch         = 0;
      figure_first_cycle   = 0;
      figure_last_cycle    = -1;
      figure_window_cycles = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        figure_hits[c] = 0;
      end
      reset_registers();
      clear_channels();
      clear_hits();
      clear_stream();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void error(real t, string text);
      errors++;
      if (printed < 40) begin
        printed++;
        $display("ERROR at %0.3f ns: %s", t, text);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Time base
    // -------------------------------------------------------------------------

    function longint cycle_at(real t);
      return longint'($floor((t - core_edge0) / core_period));
    endfunction

    function real cycle_time(longint n);
      return core_edge0 + real'(n) * core_period;
    endfunction

    function longint stamp_at(real t);
      longint n;
      int     fine;
      n    = cycle_at(t);
      fine = int'($floor((t - cycle_time(n)) * 8.0 / core_period));
      if (fine > 7) begin
        fine = 7;
      end
      return n * 8 + fine;
    endfunction

    function int coarse_of(longint n);
      longint c;
      c = (n - r2_cycle) % COARSE_CYCLES;
      if (c < 0) begin
        c += COARSE_CYCLES;
      end
      return int'(c);
    endfunction

    function int current_coarse(real t);
      return coarse_of(cycle_at(t));
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void reset_registers();
      ctrl       = 24'h000003;
      win_offset = 24'h0000C8;
      win_width  = 24'h000032;
      hit_limit  = 24'h000FFF;
      chan_en    = 24'hFFFFFF;
      window_write_time  = -1.0e9;
      trig_en_write_time = -1.0e9;
      for (int c = 0; c < CHANNELS; c++) begin
        enable_write_time[c] = -1.0e9;
      end
    endfunction

    function void clear_channels();
      for (int c = 0; c < CHANNELS; c++) begin
        pending[c]        = 1'b0;
        pending_lead[c]   = 0;
        discard_trail[c]  = 1'b0;
        last_cycle[c]     = -64'sd100;
        last_edge_time[c] = -1.0e9;
      end
    endfunction

    function void clear_hits();
      hits.delete();
      by_cycle.delete();
      done_count.delete();
      lead_stamps.delete();
      trail_stamps.delete();
    endfunction

    function void clear_stream();
      triggers.delete();
      last_index   = -1;
      upper_seen   = 1'b0;
      upper_half   = '0;
      word_index   = 0;
      word_times.delete();
      in_event     = 1'b0;
      header       = '0;
      header_time  = 0.0;
      header_index = 0;
      event_trigger = -1;
      event_hits.delete();
    endfunction

    // An event cut off by a reset is checked for wrong hits only.
    function void abandon_event(real t);
      if (in_event && event_trigger >= 0) begin
        check_hits(t, 1'b1, 1'b0);
      end
      in_event   = 1'b0;
      upper_seen = 1'b0;
      event_hits.delete();
    endfunction

    function void core_reset(bit level, real t);
      if (!level) begin
        core_rst_low   = 1'b1;
        core_fall_time = t;
        reset_registers();
        clear_channels();
        mbist_pending = 1'b0;
      end else begin
        core_rst_low = 1'b0;
        abandon_event(t);
        // R1 is the first core edge after the release, and the coarse count is 0 from R2
        r2_cycle = cycle_at(t) + 2;
        clear_hits();
        clear_channels();
        buffer_epoch++;
      end
      if (level && !ro_rst_low) begin
        release_stream(t);
      end
    endfunction

    function void ro_reset(bit level, real t);
      if (!level) begin
        ro_rst_low = 1'b1;
      end else begin
        ro_rst_low = 1'b0;
        abandon_event(t);
      end
      if (level && !core_rst_low) begin
        release_stream(t);
      end
    endfunction

    function void release_stream(real t);
      abandon_event(t);
      clear_stream();
      ro_edges_since_release = 0;
    endfunction

    function bit in_reset();
      return core_rst_low || ro_rst_low;
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    function int reg_value(int addr, output bit known);
      known = 1'b1;
      case (addr)
        ADDR_CTRL:       return ctrl & 3;
        ADDR_WIN_OFFSET: return win_offset;
        ADDR_WIN_WIDTH:  return win_width;
        ADDR_HIT_LIMIT:  return hit_limit;
        ADDR_CHAN_EN:    return chan_en;
        ADDR_STATUS:     begin known = 1'b0; return 0; end
        ADDR_MBIST:      begin known = 1'b0; return 0; end
        ADDR_CHIP_ID:    return CHIP_ID_VALUE;
        default:         return 0;
      endcase
    endfunction

    // Called at the 32nd rising spi_sck edge of a frame.
    function void reg_write(int addr, int data, real t);
      int old_enable;
      int new_enable;
      if (core_rst_low) begin
        return;
      end
      old_enable = (ctrl & 1) ? chan_en : 0;
      case (addr)
        ADDR_CTRL: begin
          if (((ctrl >> 1) & 1) != ((data >> 1) & 1)) begin
            trig_en_write_time = t;
          end
          if ((data & 4) != 0 && !mbist_pending) begin
            mbist_pending      = 1'b1;
            mbist_request_time = t;
          end
          ctrl = data & 3;
        end
        ADDR_WIN_OFFSET: begin
          win_offset = data & 24'h3FF;
          window_write_time = t;
        end
        ADDR_WIN_WIDTH: begin
          win_width = data & 24'hFF;
          window_write_time = t;
        end
        ADDR_HIT_LIMIT: hit_limit = data & 24'hFFF;
        ADDR_CHAN_EN:   chan_en = data & 24'hFFFFFF;
        default: ;
      endcase
      if (addr == ADDR_WIN_OFFSET || addr == ADDR_WIN_WIDTH) begin
        if (t - last_trigger_time < core_period * 6) begin
          error(t, "bench: window written while a trigger was crossing");
        end
      end
      new_enable = (ctrl & 1) ? chan_en : 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (((old_enable >> c) & 1) != ((new_enable >> c) & 1)) begin
          enable_write_time[c] = t;
          if (t - last_edge_time[c] < core_period * 2) begin
            error(t, $sformatf("bench: enable of channel %0d changed at an edge", c));
          end
        end
      end
    endfunction

    function void mbist_finished(real t);
      flush(t);
      mbist_pending   = 1'b0;
      mbist_done_time = t;
      buffer_epoch++;
    endfunction

    // -------------------------------------------------------------------------
    // Channels and pairing
    // -------------------------------------------------------------------------

    function void mark_lossy(int channel, longint first_cycle, longint last_cycle);
      lossy_t entry;
      entry.channel     = channel;
      entry.first_cycle = first_cycle;
      entry.last_cycle  = last_cycle;
      lossy.push_back(entry);
    endfunction

    function bit is_lossy(int channel, longint cycle);
      foreach (lossy[i]) begin
        if (lossy[i].channel == channel && cycle >= lossy[i].first_cycle && cycle <= lossy[i].last_cycle) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void emit(int channel, longint lead, int width, bit saturated, bit unpaired, longint done_cycle);
      hit_t   hit;
      longint relative;
      relative = (lead - r2_cycle * 8) % 65536;
      hit.channel      = channel;
      hit.lead         = lead;
      hit.done_cycle   = done_cycle;
      hit.buffer_epoch = buffer_epoch;
      hit.word         = {5'(channel), 1'b0, saturated, unpaired, 8'(width), 16'(relative)};
      hits.push_back(hit);
      by_cycle[lead / 8].push_back(hits.size() - 1);
      if (done_count.exists(done_cycle)) begin
        done_count[done_cycle]++;
      end else begin
        done_count[done_cycle] = 1;
      end
    endfunction

    function void saturate_if_due(int channel, longint stamp);
      if (pending[channel] && stamp - pending_lead[channel] > WIDTH_LIMIT) begin
        emit(channel, pending_lead[channel], WIDTH_LIMIT, 1'b1, 1'b0,
             (pending_lead[channel] + WIDTH_LIMIT + 1) / 8);
        pending[channel]       = 1'b0;
        discard_trail[channel] = 1'b1;
      end
    endfunction

    function void flush(real t);
      longint stamp;
      stamp = stamp_at(t);
      for (int c = 0; c < CHANNELS; c++) begin
        saturate_if_due(c, stamp);
      end
    endfunction

    // Called at the time the bench changes hit_in[channel].
    function void hit_edge(int channel, bit level, real t);
      longint n;
      longint stamp;
      real    settle;
      n      = cycle_at(t);
      stamp  = stamp_at(t);
      settle = core_period * ENABLE_SETTLE_CYCLES;
      last_edge_time[channel] = t;
      if (t - enable_write_time[channel] < settle) begin
        error(t, $sformatf("bench: edge of channel %0d while its enable changes", channel));
      end
      if (core_rst_low || n < r2_cycle) begin
        return;
      end
      if (((ctrl & 1) == 0) || (((chan_en >> channel) & 1) == 0)) begin
        return;
      end
      if (n == last_cycle[channel]) begin
        return;
      end
      last_cycle[channel] = n;
      saturate_if_due(channel, stamp);
      if (level) begin
        lead_stamps[stamp * 32 + channel] = 1'b1;
        if (discard_trail[channel]) begin
          error(t, $sformatf("bench: lead on channel %0d before the discarded trailing edge", channel));
          discard_trail[channel] = 1'b0;
        end
        if (pending[channel]) begin
          emit(channel, pending_lead[channel], 0, 1'b0, 1'b1, n);
        end
        pending[channel]      = 1'b1;
        pending_lead[channel] = stamp;
      end else begin
        trail_stamps[stamp * 32 + channel] = 1'b1;
        if (discard_trail[channel]) begin
          discard_trail[channel] = 1'b0;
        end else if (pending[channel]) begin
          emit(channel, pending_lead[channel], int'(stamp - pending_lead[channel]), 1'b0, 1'b0, n);
          pending[channel] = 1'b0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Triggers
    // -------------------------------------------------------------------------

    // Called at every ro_clk rising edge with the sampled trig; returns acceptance.
    function bit ro_edge(real t, bit trig);
      trigger_t entry;
      if (in_reset()) begin
        return 1'b0;
      end
      ro_edges_since_release++;
      if (!trig) begin
        return 1'b0;
      end
      last_trigger_time = t;
      if (ro_edges_since_release < 3) begin
        return 1'b0;
      end
      if (t - trig_en_write_time < TRIG_EN_SETTLE_NS) begin
        error(t, "bench: trigger sampled while TRIG_EN changes");
      end
      if (((ctrl >> 1) & 1) == 0) begin
        return 1'b0;
      end
      if (t - window_write_time < core_period * WRITE_SETTLE_CYCLES) begin
        error(t, "bench: trigger sampled while the window changes");
      end
      entry.sample_time   = t;
      entry.sample_cycle  = cycle_at(t);
      entry.arrival_cycle = entry.sample_cycle + 3;
      entry.buffer_epoch  = buffer_epoch;
      entry.offset        = win_offset;
      entry.width         = win_width;
      entry.hit_limit     = hit_limit;
      entry.seen          = 1'b0;
      entry.complete      = 1'b0;
      entry.trailer_time  = 0.0;
      triggers.push_back(entry);
      return 1'b1;
    endfunction

    function int outstanding();
      return triggers.size() - 1 - last_index;
    endfunction

    function bit drop_allowed(int j);
      int queued;
      if (triggers[j].sample_time >= mbist_request_time - core_period &&
          (mbist_pending || triggers[j].sample_time <= mbist_done_time)) begin
        return 1'b1;
      end
      queued = 0;
      for (int k = 0; k < j; k++) begin
        if (triggers[k].seen && (!triggers[k].complete || triggers[k].trailer_time > triggers[j].sample_time)) begin
          queued++;
        end
      end
      return queued >= QUEUE_DEPTH;
    endfunction

    // -------------------------------------------------------------------------
    // Readout stream
    // -------------------------------------------------------------------------

    function void half_word(logic [15:0] data, real t);
      if (!upper_seen) begin
        upper_half = data;
        upper_seen = 1'b1;
      end else begin
        upper_seen = 1'b0;
        word({upper_half, data}, t);
      end
    endfunction

    function void word(logic [31:0] w, real t);
      int kind;
      kind = int'(w[31:27]);
      word_times.push_back(t);
      word_index++;
      if (!in_event) begin
        if (kind != 28) begin
          error(t, $sformatf("word %08h where a header was due", w));
          return;
        end
        start_event(w, t);
      end else if (kind == 29) begin
        end_event(w, t);
      end else if (kind > 23) begin
        error(t, $sformatf("word %08h inside event %0d is neither hit nor trailer", w, header[24:13]));
      end else begin
        event_hits.push_back(w);
      end
    endfunction

    function void start_event(logic [31:0] w, real t);
      int     evno;
      int     i;
      int     coarse;
      bit     found;
      longint lower;
      real    lower_time;
      longint age_low;
      longint age_high;
      longint eligible;

      in_event     = 1'b1;
      header       = w;
      header_time  = t;
      header_index = word_index - 1;
      event_hits.delete();
      event_trigger = -1;
      events++;

      evno = int'(w[24:13]);
      i = last_index + 1 + ((evno - (last_index + 1)) % EVENT_NUMBERS + EVENT_NUMBERS) % EVENT_NUMBERS;
      if (i >= triggers.size()) begin
        error(t, $sformatf("header %08h: event %0d was never triggered (%0d accepted)", w, evno, triggers.size()));
        return;
      end
      event_trigger = i;

      // Dropped triggers
      if (w[26] != (i > last_index + 1)) begin
        error(t, $sformatf("header %08h: HDR_LOST is %0d, previous event %0d", w, w[26], last_index));
      end
      if (w[26]) begin
        lost_headers++;
      end
      for (int j = last_index + 1; j < i; j++) begin
        dropped_triggers++;
        if (!allow_lost) begin
          error(t, $sformatf("trigger %0d sampled at %0.1f ns dropped in a run without queue pressure",
                             j, triggers[j].sample_time));
        end else if (!drop_allowed(j)) begin
          error(t, $sformatf("trigger %0d sampled at %0.1f ns dropped with fewer than %0d queued",
                             j, triggers[j].sample_time, QUEUE_DEPTH));
        end
      end
      last_index = i;
      triggers[i].seen = 1'b1;

      // T lies two to four core cycles after the sample
      found = 1'b0;
      for (int d = 2; d <= 4; d++) begin
        if (coarse_of(triggers[i].sample_cycle + d) == int'(w[12:0])) begin
          found = 1'b1;
          triggers[i].arrival_cycle = triggers[i].sample_cycle + d;
        end
      end
      if (!found) begin
        coarse = coarse_of(triggers[i].sample_cycle);
        error(t, $sformatf("header %08h: T %0d outside %0d+2..4 of the trigger sampled at %0.1f ns",
                           w, w[12:0], coarse, triggers[i].sample_time));
      end

      // Lateness, bounded by when the search can have started
      eligible = triggers[i].arrival_cycle - triggers[i].offset + triggers[i].width + SEARCH_GUARD;
      if (eligible < triggers[i].arrival_cycle) begin
        eligible = triggers[i].arrival_cycle;
      end
      lower = eligible;
      if (header_index - 1 - FIFO_WORDS - FIFO_SLACK_WORDS >= 0) begin
        lower_time = word_times[header_index - 1 - FIFO_WORDS - FIFO_SLACK_WORDS];
        if (cycle_at(lower_time) > lower) begin
          lower = cycle_at(lower_time);
        end
      end
      age_low  = lower - triggers[i].arrival_cycle;
      age_high = cycle_at(t) - triggers[i].arrival_cycle;
      if (w[25]) begin
        late_events++;
        if (!allow_late) begin
          error(t, $sformatf("header %08h: HDR_LATE in a run without stalls", w));
        end else if (age_high <= LATE_AGE - LATE_MARGIN) begin
          error(t, $sformatf("header %08h: HDR_LATE at most %0d cycles after arrival", w, age_high));
        end
      end else if (age_low > LATE_AGE + LATE_MARGIN) begin
        error(t, $sformatf("header %08h: no HDR_LATE although at least %0d cycles old", w, age_low));
      end
    endfunction

    function void end_event(logic [31:0] w, real t);
      in_event = 1'b0;
      if (event_trigger < 0) begin
        event_hits.delete();
        return;
      end
      triggers[event_trigger].complete     = 1'b1;
      triggers[event_trigger].trailer_time = t;
      if (w[24:13] != header[24:13]) begin
        error(t, $sformatf("trailer %08h after header %08h", w, header));
      end
      if (int'(w[12:0]) != event_hits.size()) begin
        error(t, $sformatf("trailer %08h counts %0d hits, %0d received", w, w[12:0], event_hits.size()));
      end
      if (w[25] != header[25]) begin
        error(t, $sformatf("trailer %08h TRL_LATE differs from header %08h", w, header));
      end
      if (w[26]) begin
        trunc_events++;
      end
      if (header[25]) begin
        if (event_hits.size() != 0) begin
          error(t, $sformatf("late event %0d carries %0d hits", header[24:13], event_hits.size()));
        end
      end else begin
        check_hits(t, 1'b0, w[26]);
      end
      event_hits.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Event contents
    // -------------------------------------------------------------------------

    function longint writes_between(longint first_cycle, longint last_cycle);
      longint total;
      total = 0;
      for (longint n = first_cycle; n <= last_cycle; n++) begin
        if (done_count.exists(n)) begin
          total += done_count[n];
        end
      end
      return total + (last_cycle - first_cycle) / MARKER_GAP + 2;
    endfunction

    function bit plausible_lossy(logic [31:0] w);
      longint stamp;
      int     channel;
      longint lead;
      channel = int'(w[31:27]);
      if (!w[26]) begin
        return 1'b0;
      end
      // Lead times are unique within a 2^16-bin span of the current epoch
      lead = -1;
      foreach (lead_stamps[key]) begin
        if (int'(key % 32) == channel && ((key / 32 - r2_cycle * 8) % 65536) == longint'(w[15:0])) begin
          lead = key / 32;
        end
      end
      if (lead < 0) begin
        return 1'b0;
      end
      if (w[25]) begin
        return w[23:16] == 8'd255 && !w[24];
      end
      if (w[24]) begin
        return w[23:16] == 8'd0;
      end
      stamp = lead + longint'(w[23:16]);
      return trail_stamps.exists(stamp * 32 + channel);
    endfunction

    function void check_hits(real t, bit partial, bit truncated);
      trigger_t    trig;
      int          expected[logic [31:0]];
      int          lossy_words[logic [31:0]];
      int          expected_count;
      int          missing;
      int          channel;
      longint      first;
      longint      window_start;
      longint      bound;
      bit          complete_event;
      logic [31:0] w;

      trig = triggers[event_trigger];
      flush(t);
      window_start   = trig.arrival_cycle - trig.offset;
      expected_count = 0;
      for (longint n = window_start; n < window_start + trig.width; n++) begin
        if (by_cycle.exists(n)) begin
          foreach (by_cycle[n][k]) begin
            if (hits[by_cycle[n][k]].buffer_epoch == trig.buffer_epoch) begin
              w = hits[by_cycle[n][k]].word;
              if (is_lossy(hits[by_cycle[n][k]].channel, n)) begin
                lossy_words[w] = 1;
              end else begin
                expected_count++;
              end
              if (expected.exists(w)) begin
                expected[w]++;
              end else begin
                expected[w] = 1;
              end
            end
          end
        end
      end

      // Every received hit must be expected
      foreach (event_hits[k]) begin
        w = event_hits[k];
        channel = int'(w[31:27]);
        hits_checked++;
        if (w[26]) begin
          edge_lost_hits++;
        end
        if (expected.exists(w) && expected[w] > 0) begin
          expected[w]--;
        end else if (is_lossy(channel, window_start + (longint'(w[15:3]) - coarse_of(window_start) + COARSE_CYCLES) % COARSE_CYCLES)) begin
          if (!plausible_lossy(w)) begin
            error(t, $sformatf("event %0d: hit %08h matches no edges of channel %0d", header[24:13], w, channel));
          end
        end else begin
          error(t, $sformatf("event %0d (T %0d, window %0d+%0d): unexpected hit %08h",
                             header[24:13], header[12:0], coarse_of(window_start), trig.width, w));
        end
      end
      if (partial) begin
        return;
      end

      // Missing hits need TRL_TRUNC
      missing = 0;
      foreach (expected[key]) begin
        if (expected[key] > 0 && !lossy_words.exists(key)) begin
          missing += expected[key];
          if (!truncated && missing <= 4) begin
            error(t, $sformatf("event %0d (T %0d): hit %08h missing without TRL_TRUNC",
                               header[24:13], header[12:0], key));
          end
        end
      end
      hits_expected_total += expected_count;
      if (event_hits.size() > trig.hit_limit) begin
        error(t, $sformatf("event %0d: %0d hits above HIT_LIMIT %0d", header[24:13], event_hits.size(), trig.hit_limit));
      end
      if (truncated && expected_count <= trig.hit_limit) begin
        // A walked entry leads by at most the guard and was written at most L cycles after its trailing edge
        first = window_start - SEARCH_GUARD - WRITE_LATENCY;
        bound = writes_between(first, cycle_at(t));
        if (!allow_trunc) begin
          error(t, $sformatf("event %0d: TRL_TRUNC in a run without stalls (%0d of %0d hits)",
                             header[24:13], event_hits.size(), expected_count));
        end else if (bound < BUFFER_WORDS - LAP_MARGIN) begin
          error(t, $sformatf("event %0d: TRL_TRUNC but at most %0d writes since the window", header[24:13], bound));
        end
      end
      if (expected_count > trig.hit_limit && !truncated) begin
        error(t, $sformatf("event %0d: %0d matches above HIT_LIMIT %0d without TRL_TRUNC",
                           header[24:13], expected_count, trig.hit_limit));
      end
      if (expected_count > trig.hit_limit && !allow_trunc && event_hits.size() != trig.hit_limit) begin
        error(t, $sformatf("event %0d: %0d hits, HIT_LIMIT %0d", header[24:13], event_hits.size(), trig.hit_limit));
      end

      // Throughput over windows that the traffic covers entirely
      complete_event = !truncated && missing == 0 && lossy_words.size() == 0;
      if (complete_event && window_start >= figure_first_cycle &&
          window_start + trig.width - 1 <= figure_last_cycle) begin
        figure_window_cycles += trig.width;
        foreach (event_hits[k]) begin
          figure_hits[int'(event_hits[k][31:27])]++;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Summary
    // -------------------------------------------------------------------------

    function void set_figure_span(longint first_cycle, longint last_cycle);
      figure_first_cycle = first_cycle;
      figure_last_cycle  = last_cycle;
    endfunction

    function longint lowest_rate_khz();
      longint lowest;
      longint rate;
      if (figure_window_cycles == 0) begin
        return 0;
      end
      lowest = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        rate = longint'($floor(real'(figure_hits[c]) * 1.0e6 / (real'(figure_window_cycles) * core_period)));
        if (lowest < 0 || rate < lowest) begin
          lowest = rate;
        end
      end
      return lowest;
    endfunction

    function void final_check(real t);
      if (in_event) begin
        error(t, $sformatf("event %0d still open at the end", header[24:13]));
      end
      if (outstanding() > 0) begin
        error(t, $sformatf("%0d accepted triggers gave no event", outstanding()));
      end
    endfunction

  endclass

endpackage
