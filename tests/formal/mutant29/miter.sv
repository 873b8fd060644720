module miter #(
  parameter int MUT = 1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        enable,
  input logic [12:0] coarse,
  input logic        interp_edge,
  input logic        interp_pol,
  input logic [2:0]  interp_fine,
  input logic        hit_ready
);
  logic        valid_a, valid_b, cont_a, cont_b, idle_a, idle_b;
  logic [31:0] data_a, data_b;

  chan_unit_f #(.CHANNEL(0), .DERAND_DEPTH(6), .MUT(0)) u_orig (
    .clk, .rst_n, .scan_en, .enable, .coarse, .interp_edge, .interp_pol, .interp_fine,
    .hit_valid(valid_a), .hit_data(data_a), .hit_ready, .hit_contended(cont_a), .idle(idle_a));
  chan_unit_f #(.CHANNEL(0), .DERAND_DEPTH(6), .MUT(MUT)) u_mut (
    .clk, .rst_n, .scan_en, .enable, .coarse, .interp_edge, .interp_pol, .interp_fine,
    .hit_valid(valid_b), .hit_data(data_b), .hit_ready, .hit_contended(cont_b), .idle(idle_b));

  always_comb begin
    assert (valid_a == valid_b);
    assert (data_a == data_b);
    assert (cont_a == cont_b);
    assert (idle_a == idle_b);
  end
endmodule
