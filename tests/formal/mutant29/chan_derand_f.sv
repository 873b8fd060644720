// -----------------------------------------------------------------------------
// chan_derand.sv
// Edge derandomizer FIFO of one channel
// -----------------------------------------------------------------------------

module chan_derand_f #(
  parameter int DERAND_DEPTH = 4,
  parameter int MUT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [16:0] in_data,
  output logic        out_valid,
  output logic [16:0] out_data,
  output logic        out_mark,
  input  logic        out_ready,
  output logic        lost,
  output logic        empty
);

  localparam int PTR_BITS   = $clog2(DERAND_DEPTH);
  localparam int COUNT_BITS = $clog2(DERAND_DEPTH + 1);
  localparam logic [PTR_BITS-1:0]   LAST_ENTRY = PTR_BITS'(DERAND_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DERAND_DEPTH);

  logic [PTR_BITS-1:0]     write_ptr;
  logic [PTR_BITS-1:0]     read_ptr;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    push;
  logic                    pop;
  logic                    drop;
  logic [DERAND_DEPTH-1:0] entry_write;
  logic [DERAND_DEPTH-1:0][17:0] storage;

  assign full      = count == FULL_COUNT;
  assign empty     = count == '0;
  assign out_valid = !empty;
  assign push      = in_valid && !full;
  assign drop      = in_valid && full;
  assign pop       = out_valid && out_ready;

  // Pointers and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == LAST_ENTRY) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == LAST_ENTRY) ? '0 : read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // Dropped edge, marked on the next stored edge
  // The mark tells the pairing that an edge is missing just before the
  // marked one, so the hit formed across the gap gets EDGE_LOST. A drop and
  // a store never fall in the same cycle.
  // MUT 2 drops the reset of the drop flag, a visible change for a sanity run
  if (MUT == 2) begin : g_lost_mutant
    always_ff @(posedge clk) begin
      if (drop)
        lost <= 1'b1;
      else if (push)
        lost <= 1'b0;
    end
  end else begin : g_lost
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        lost <= 1'b0;
      else if (drop)
        lost <= 1'b1;
      else if (push)
        lost <= 1'b0;
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DERAND_DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = push && (write_ptr == PTR_BITS'(entry));

    // The cell latches its enable while the clock is low, so the gated flop
    // loads exactly at the rising edges at which enable or test enable is high.
    logic [17:0] value;

    if (MUT == 1 && entry == 5) begin : g_mutant
      always_ff @(posedge clk)
        if (entry_write[entry] || scan_en)
          value <= {lost, in_data};
    end else begin : g_orig
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          value <= 18'd0;
        else if (entry_write[entry] || scan_en)
          value <= {lost, in_data};
    end

    assign storage[entry] = value;
  end

  assign out_data = storage[read_ptr][16:0];
  assign out_mark = storage[read_ptr][17];

endmodule
