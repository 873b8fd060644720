// =============================================================================
// review_cases.svh
// Directed cases for the write-time bound and memory test
// =============================================================================

  // ---------------------------------------------------------------------------
  // Event capture at the port
  // ---------------------------------------------------------------------------

  // Kept apart from the model, so that a case can judge words that the model
  // has no rule for
  logic [31:0] port_headers [int];
  logic [31:0] port_events  [int][$];
  bit          port_closed  [int];

  task automatic capture_events();
    logic [15:0] upper;
    logic [31:0] w;
    bit          have_upper;
    int          number;

    have_upper = 1'b0;
    number     = -1;
    forever begin
      // ro_ready moves 4 ns after a rising edge, so the falling edge shows
      // what the next rising edge transfers
      @(negedge ro_clk);
      if (ro_valid === 1'b1 && ro_ready === 1'b1 && !model.in_reset()) begin
        if (!have_upper) begin
          upper      = ro_data;
          have_upper = 1'b1;
        end else begin
          have_upper = 1'b0;
          w          = {upper, ro_data};
          if (w[31:27] == 5'd28) begin
            number = int'(w[24:13]);
            port_headers[number] = w;
            port_events[number]  = {};
          end else if (w[31:27] == 5'd29) begin
            if (number >= 0) begin
              port_closed[number] = 1'b1;
            end
            number = -1;
          end else if (number >= 0) begin
            port_events[number].push_back(w);
          end
        end
      end
    end
  endtask

  function automatic logic [15:0] relative_time(longint stamp);
    return 16'((stamp - model.r2_cycle * 8) % 65536);
  endfunction

  // Index of the accepted trigger sampled at the given ro_clk edge, or -1
  function automatic int trigger_at(real sample_time);
    for (int i = model.triggers.size() - 1; i >= 0; i--) begin
      if (model.triggers[i].sample_time > sample_time - 1.0 && model.triggers[i].sample_time < sample_time + 1.0) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Write-time bound behind a full derandomizer
  // ---------------------------------------------------------------------------

  // Core cycles from the trigger sample to its arrival, keyed by the phase of
  // the sampling ro_clk edge against core_clk in steps of 0.05 ns
  int arrival_delay [int];

  function automatic int edge_phase(real t);
    real phase;
    phase = (t - core_edge0) - $floor((t - core_edge0) / core_period) * core_period;
    return int'(phase * 20.0) % int'(core_period * 20.0);
  endfunction

  function automatic real ro_edge_time(longint index);
    return ro_edge0 + real'(index) * RO_PERIOD;
  endfunction

  // Channels 1 to 23 carry a 20 ns pulse every 100 ns, so each always has a hit
  // waiting and the merge serves channel 0 once in 24 cycles
  function automatic void busy_channels(longint first_cycle, longint cycles);
    real    bin;
    longint lead;
    bin = core_period / 8.0;
    for (int c = 1; c < CHANNELS; c++) begin
      for (real offset = real'(c) * 4.3; offset < real'(cycles) * core_period; offset += 100.0) begin
        lead = first_cycle * 8 + longint'($floor(offset / bin));
        add_pulse(c, lead, longint'($floor(20.0 / bin)));
      end
      model.mark_lossy(c, first_cycle - 2, first_cycle + cycles + 200);
    end
  endfunction

  task automatic run_derand_bound();
    localparam int ROUNDS        = 48;
    localparam int ROUND_EDGES   = 136;
    localparam int WINDOW        = 48;
    localparam int SHORT_PULSES  = 8;
    localparam int SHORT_SPACING = 2;
    localparam int GUARD         = 33 + 24 * 6 + 7;
    localparam int TRAIL_LIMIT   = 24 * 6 + 7;

    longint first_edge;
    longint busy_start;
    int     found_exact;
    int     found_flagged;
    int     tight_probes;
    int     longest_bound;
    int     longest_trail;

    // Round plan
    longint round_edge  [ROUNDS];
    longint round_lead  [ROUNDS];
    int     round_width [ROUNDS];
    int     round_phase [ROUNDS];

    startup();
    fork
      capture_events();
    join_none

    // Arrival delay of each sampling phase, on a quiet chip
    set_window(WINDOW, WINDOW);
    first_edge = next_ro_edge() + 4;
    for (int k = 0; k < 17; k++) begin
      trig_edges[first_edge + 18 * k] = 1'b1;
    end
    wait_until(ro_edge_time(first_edge + 18 * 16) + 10.0);
    wait_events(20000.0);
    foreach (model.triggers[i]) begin
      arrival_delay[edge_phase(model.triggers[i].sample_time)] =
        int'(model.triggers[i].arrival_cycle - model.triggers[i].sample_cycle);
    end

    // Busy traffic over every round
    busy_start = now_cycle() + 20;
    first_edge = next_ro_edge() + 30;
    busy_channels(busy_start, model.cycle_at(ro_edge_time(first_edge + ROUNDS * ROUND_EDGES)) - busy_start);

    // Eight leading edges, then a pulse whose lead lies one cycle before the
    // trigger's arrival. The window [T - 48, T) then ends just after that lead,
    // so the trigger is eligible exactly G + 1 cycles after it.
    for (int r = 0; r < ROUNDS; r++) begin
      longint edge_index;
      longint sample_cycle;
      int     delay;
      longint lead;
      longint first_short;

      edge_index   = first_edge + longint'(r) * ROUND_EDGES;
      sample_cycle = model.cycle_at(ro_edge_time(edge_index));
      delay        = arrival_delay.exists(edge_phase(ro_edge_time(edge_index))) ?
                     arrival_delay[edge_phase(ro_edge_time(edge_index))] : 2;
      lead         = sample_cycle + delay - 1;
      first_short  = lead - SHORT_PULSES * SHORT_SPACING - (r % 24);

      round_edge[r]  = edge_index;
      round_lead[r]  = lead * 8 + 7;
      round_phase[r] = r % 24;
      // A 40 ns pulse, then one of 200 bins whose trailing edge comes a whole
      // grant period after its lead, which gives the longest lead-to-write time
      round_width[r] = (r < 24) ? 38 : 200;

      for (int k = 0; k < SHORT_PULSES; k++) begin
        add_pulse(0, (first_short + k * SHORT_SPACING) * 8 + 1, 2);
      end
      add_pulse(0, round_lead[r], round_width[r]);
      model.mark_lossy(0, first_short, lead);
      trig_edges[edge_index] = 1'b1;
    end
    wait_traffic_idle();
    wait_events(60000.0);

    // Each long pulse is in its event. Otherwise the nearest earlier hit of
    // channel 0 must carry EDGE_LOST and not be UNPAIRED, since an UNPAIRED
    // hit shows that the next lead, the long pulse's own, was stored.
    found_exact   = 0;
    found_flagged = 0;
    tight_probes  = 0;
    longest_bound = 0;
    longest_trail = 0;
    for (int r = 0; r < ROUNDS; r++) begin
      int          index;
      int          number;
      int          margin;
      logic [31:0] exact;
      logic [15:0] nearest;
      bit          seen_exact;
      bit          seen_flag;
      longint      eligible;

      index = trigger_at(ro_edge_time(round_edge[r]));
      if (index < 0) begin
        bench_error($sformatf("round %0d: trigger not accepted", r));
        continue;
      end
      number = index % EVENT_NUMBERS;
      if (!port_closed.exists(number)) begin
        bench_error($sformatf("round %0d: event %0d not read out", r, number));
        continue;
      end

      eligible = model.triggers[index].arrival_cycle + GUARD;
      margin   = int'(eligible - round_lead[r] / 8);
      exact    = {5'd0, 3'b000, 8'(round_width[r]), relative_time(round_lead[r])};
      seen_exact = 1'b0;
      seen_flag  = 1'b0;
      nearest    = 16'h8000;
      foreach (port_events[number][k]) begin
        logic [31:0] w;
        logic [15:0] behind;
        w      = port_events[number][k];
        behind = relative_time(round_lead[r]) - w[15:0];
        if (w == exact) begin
          seen_exact = 1'b1;
        end
        if (w[31:27] == 5'd0 && behind < nearest) begin
          nearest   = behind;
          seen_flag = w[26] && !w[24];
        end
      end

      // The search bounds a found hit by its eligibility, and the buffer's
      // assertion, which stops the run, bounds it by L after the trailing edge
      if (seen_exact) begin
        found_exact++;
        if (margin == GUARD + 1) begin
          tight_probes++;
        end
        if (margin - 1 > longest_bound) begin
          longest_bound = margin - 1;
        end
        if (int'((round_lead[r] + round_width[r]) / 8 - round_lead[r] / 8) + TRAIL_LIMIT > longest_trail) begin
          longest_trail = int'((round_lead[r] + round_width[r]) / 8 - round_lead[r] / 8) + TRAIL_LIMIT;
        end
      end else if (seen_flag) begin
        found_flagged++;
      end else begin
        bench_error($sformatf("round %0d (phase %0d, width %0d): hit of lead %0d missing from event %0d, eligible %0d cycles after the lead, no EDGE_LOST",
                              r, round_phase[r], round_width[r], round_lead[r] / 8 - model.r2_cycle, number, margin));
      end
      $display("ROUND %2d phase %2d width %3d lead %6d T %4d eligible +%0d %s", r, round_phase[r], round_width[r],
               round_lead[r] / 8 - model.r2_cycle, port_headers[number][12:0], margin,
               seen_exact ? "written" : (seen_flag ? "dropped, EDGE_LOST" : "MISSING"));
    end
    $display("SUMMARY derand_bound G %0d: %0d of %0d long hits found, %0d at eligibility G + 1, %0d dropped with EDGE_LOST",
             GUARD, found_exact, ROUNDS, tight_probes, found_flagged);
    $display("SUMMARY derand_bound largest write latency of a found long hit at most %0d cycles by the search, at most %0d by L, G %0d",
             longest_bound, longest_trail, GUARD);
    expect_at_least("long hits found at eligibility G + 1", tight_probes, ROUNDS / 4);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Acquisition enabled while the memory test runs
  // ---------------------------------------------------------------------------

  task automatic run_mbist_acq();
    int     value;
    longint busy_cycle;
    longint acq_cycle;
    longint done_cycle;
    longint start;
    longint first_edge;
    int     accepted;
    int     checked;

    startup();
    model.allow_lost  = 1'b1;
    model.allow_trunc = 1'b1;
    fork
      capture_events();
    join_none
    set_window(1000, 255);

    // Request with ACQ_EN low, then ACQ_EN set while the test runs
    spi_write(ADDR_CTRL, 24'h000006);
    for (int k = 0; k < 20; k++) begin
      spi_read(ADDR_STATUS, value);
      if ((value & 2) != 0) begin
        break;
      end
    end
    if ((value & 2) == 0) begin
      bench_error("memory test not started");
    end
    busy_cycle = now_cycle();
    spi_write(ADDR_CTRL, 24'h000003);
    acq_cycle = now_cycle();

    // Full rate on every channel through the end of the test, then half rate
    // so that the backlog left by the test drains. Edges from ACQ_EN until the
    // backlog has drained may be kept or dropped, so their hits are optional.
    start = acq_cycle + 30;
    for (int c = 0; c < CHANNELS; c++) begin
      model.mark_lossy(c, acq_cycle, busy_cycle + 6400);
    end
    traffic(24'hFFFFFF, start, busy_cycle + 5400 - start, 24, 2, 5, 150);
    traffic(24'hFFFFFF, busy_cycle + 5440, 3560, 48, 2, 5, 150);

    // Triggers every 100 cycles across the end of the test, the first few
    // dropped by the test
    first_edge = next_ro_edge() + longint'(real'(4000 - (now_cycle() - busy_cycle)) * core_period / RO_PERIOD);
    for (int k = 0; k < 16; k++) begin
      trig_edges[first_edge + 34 * k] = 1'b1;
    end

    // Result
    for (int k = 0; k < 40; k++) begin
      spi_read(ADDR_STATUS, value);
      if ((value & 4) != 0) begin
        break;
      end
    end
    done_cycle = now_cycle();
    spi_read(ADDR_STATUS, value, 24'h000004, 24'h00000E);
    spi_read(ADDR_MBIST, value, 24'h000000);
    spi_read(ADDR_CTRL, value, 24'h000003);
    $display("MBIST busy at cycle %0d, ACQ_EN written at %0d, done seen at %0d", busy_cycle, acq_cycle, done_cycle);

    // One later trigger whose window lies wholly after the drained backlog
    wait_until_cycle(busy_cycle + 6400 + 1000 + 20);
    send_triggers(1);
    wait_traffic_idle();
    wait_events(80000.0);

    // No pattern word, and no word twice in one event
    accepted = 0;
    checked  = 0;
    foreach (port_events[number]) begin
      int count [logic [31:0]];
      accepted++;
      foreach (port_events[number][k]) begin
        logic [31:0] w;
        w = port_events[number][k];
        checked++;
        if (w == 32'h00000000 || w == 32'hFFFFFFFF || w == 32'h55555555 || w == 32'hAAAAAAAA) begin
          bench_error($sformatf("event %0d carries the pattern word %08h", number, w));
        end
        if (count.exists(w)) begin
          bench_error($sformatf("event %0d carries hit %08h twice", number, w));
          count[w]++;
        end else begin
          count[w] = 1;
        end
      end
      $display("EVENT %0d T %0d hits %0d%s", number, port_headers[number][12:0], port_events[number].size(),
               port_headers[number][26] ? " HDR_LOST" : "");
    end
    $display("SUMMARY mbist_acq %0d events after the test, %0d hit words checked", accepted, checked);
    expect_at_least("events after the test", accepted, 2);
    finish_run();
  endtask
