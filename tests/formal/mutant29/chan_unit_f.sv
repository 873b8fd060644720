// -----------------------------------------------------------------------------
// chan_unit.sv
// Capture, derandomizer and pairing of one channel
// -----------------------------------------------------------------------------

module chan_unit_f #(
  parameter int CHANNEL      = 0,
  parameter int DERAND_DEPTH = 4,
  parameter int MUT          = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [12:0] coarse,
  input  logic        interp_edge,
  input  logic        interp_pol,
  input  logic [2:0]  interp_fine,
  output logic        hit_valid,
  output logic [31:0] hit_data,
  input  logic        hit_ready,
  output logic        hit_contended,
  output logic        idle
);

  // An edge reaches the pairing four cycles after its own cycle, so no edge
  // still in flight carries a stamp below coarse - 3.
  localparam logic [12:0] NOW_OFFSET = 13'd3;

  logic        stamped_valid;
  logic [16:0] stamped_data;
  logic        capture_idle;
  logic        queued_valid;
  logic [16:0] queued_data;
  logic        queued_ready;
  logic        lost;
  logic        queued_mark;
  logic        derand_empty;
  logic        pair_idle;
  logic [12:0] now_coarse;

  assign now_coarse = coarse - NOW_OFFSET;

  chan_capture #(
    .CHANNEL (CHANNEL)
  ) u_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .coarse      (coarse),
    .interp_edge (interp_edge),
    .interp_pol  (interp_pol),
    .interp_fine (interp_fine),
    .edge_valid  (stamped_valid),
    .edge_data   (stamped_data),
    .idle        (capture_idle)
  );

  chan_derand_f #(
    .DERAND_DEPTH (DERAND_DEPTH),
    .MUT          (MUT)
  ) u_derand (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (stamped_valid),
    .in_data    (stamped_data),
    .out_valid  (queued_valid),
    .out_data   (queued_data),
    .out_mark   (queued_mark),
    .out_ready  (queued_ready),
    .lost       (lost),
    .empty      (derand_empty)
  );

  chan_pair #(
    .CHANNEL (CHANNEL)
  ) u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .now_time      ({now_coarse, 3'b000}),
    .edge_valid    (queued_valid),
    .edge_data     (queued_data),
    .edge_mark     (queued_mark),
    .edge_ready    (queued_ready),
    .lost          (lost),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .hit_contended (hit_contended),
    .idle          (pair_idle)
  );

  assign idle = capture_idle && derand_empty && pair_idle;

endmodule
