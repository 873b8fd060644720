// ============================================================================
// trig_queue.sv
// Eight-entry trigger queue with eligibility tracking
// ============================================================================

module trig_queue #(
  parameter int GUARD = 184
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,

  input  logic [12:0] coarse,
  input  logic        in_valid,
  input  logic [11:0] in_event,
  input  logic [9:0]  win_offset,
  input  logic [7:0]  win_width,
  input  logic        drop_triggers,

  input  logic [10:0] wr_ptr,
  input  logic        wr_strobe,

  output logic        head_valid,
  output logic        head_eligible,
  output logic        head_late,
  output logic        head_lost,
  output logic [11:0] head_event,
  output logic [12:0] head_time,
  output logic [9:0]  head_offset,
  output logic [7:0]  head_width,
  output logic [10:0] head_pointer,
  output logic [11:0] head_writes,
  input  logic        pop,

  output logic        empty,
  output logic        full
);

  localparam int          DEPTH     = 8;
  localparam logic [10:0] G         = 11'(GUARD);
  localparam logic [11:0] AGE_MAX   = 12'd4095;
  localparam logic [11:0] LATE_AGE  = 12'd2048;
  localparam logic [11:0] WRITE_MAX = 12'd2048;

  typedef struct packed {
    logic        valid;
    logic [11:0] event_id;
    logic [12:0] time_stamp;
    logic [9:0]  offset;
    logic [7:0]  width;
    logic [8:0]  wait_age;
    logic        lost;
    logic [11:0] age;
    logic        eligible;
    logic [10:0] pointer;
    logic [11:0] writes;
  } entry_t;

  entry_t entry   [DEPTH];
  entry_t aged    [DEPTH];
  entry_t next_entry [DEPTH];
  entry_t arrival;
  logic   lost_pending;
  logic   accept;
  logic   drop;

  // --------------------------------------------------------------------------
  // Arrival
  // --------------------------------------------------------------------------

  // Eligibility comes at age width + G - offset, or on arrival when that is
  // not positive.
  logic signed [11:0] wait_signed;

  assign wait_signed = $signed({3'd0, win_width}) + $signed({1'b0, G}) - $signed({2'd0, win_offset});

  assign drop   = in_valid && (drop_triggers || (entry[DEPTH - 1].valid && !pop));
  assign accept = in_valid && !drop;

  always_comb begin
    arrival            = '0;
    arrival.valid      = 1'b1;
    arrival.event_id   = in_event;
    arrival.time_stamp = coarse;
    arrival.offset     = win_offset;
    arrival.width      = win_width;
    arrival.wait_age   = (wait_signed > 0) ? wait_signed[8:0] : 9'd0;
    arrival.lost       = lost_pending;
    arrival.age        = 12'd1;
    arrival.eligible   = (wait_signed <= 0);
    arrival.pointer    = wr_ptr;
    arrival.writes     = {11'd0, wr_strobe};
  end

  // --------------------------------------------------------------------------
  // Age, eligibility and write counts
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      aged[i] = entry[i];
      if (entry[i].age != AGE_MAX) begin
        aged[i].age = entry[i].age + 12'd1;
      end
      if (!entry[i].eligible) begin
        if (entry[i].age >= {3'd0, entry[i].wait_age}) begin
          aged[i].eligible = 1'b1;
          aged[i].pointer  = wr_ptr;
          aged[i].writes   = {11'd0, wr_strobe};
        end
      end else if (wr_strobe && entry[i].writes != WRITE_MAX) begin
        aged[i].writes = entry[i].writes + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift queue, head at entry 0
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_t upper;
      logic   upper_valid;
      logic   lower_valid;

      upper       = (i == DEPTH - 1) ? entry_t'('0) : aged[(i + 1) % DEPTH];
      upper_valid = (i == DEPTH - 1) ? 1'b0 : entry[(i + 1) % DEPTH].valid;
      lower_valid = (i == 0) ? 1'b1 : entry[(i + DEPTH - 1) % DEPTH].valid;

      if (pop) begin
        if (upper_valid) begin
          next_entry[i] = upper;
        end else if (accept && entry[i].valid) begin
          next_entry[i] = arrival;
        end else begin
          next_entry[i] = '0;
        end
      end else if (entry[i].valid) begin
        next_entry[i] = aged[i];
      end else if (accept && lower_valid) begin
        next_entry[i] = arrival;
      end else begin
        next_entry[i] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (!clear_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= next_entry[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
    end else if (!clear_n) begin
      lost_pending <= 1'b0;
    end else if (drop) begin
      lost_pending <= 1'b1;
    end else if (accept) begin
      lost_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign head_valid    = entry[0].valid;
  assign head_eligible = entry[0].eligible;
  assign head_late     = entry[0].age > LATE_AGE;
  assign head_lost     = entry[0].lost;
  assign head_event    = entry[0].event_id;
  assign head_time     = entry[0].time_stamp;
  assign head_offset   = entry[0].offset;
  assign head_width    = entry[0].width;
  assign head_pointer  = entry[0].pointer;
  assign head_writes   = entry[0].writes;
  assign empty         = !entry[0].valid;
  assign full          = entry[DEPTH - 1].valid;   // the next trigger would be dropped

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!clear_n) !pop || entry[0].valid);

  for (genvar i = 1; i < DEPTH; i++) begin : g_packed_check
    assert property (@(posedge clk) disable iff (!clear_n) !entry[i].valid || entry[i - 1].valid);
  end

endmodule
