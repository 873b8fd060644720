// -----------------------------------------------------------------------------
// scan_tb.sv
// Scan shift through the three chains of a kivu_tdc netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int  CHAINS       = 3;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int  FLUSH_BITS   = 64;

  logic        core_clk = 1'b0;
  logic [2:0]  scan_in  = '0;
  logic [15:0] ro_data;
  logic        ro_valid;
  logic        spi_miso;

  int length [CHAINS];
  int compare_bits;

  // Test mode, shift enabled, both resets released and the SPI chip select
  // held low, because a high chip select clears the SPI shift flops
  kivu_tdc dut (
    .hit_in     (24'd0),
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .ro_clk     (1'b0),
    .ro_rst_n   (1'b1),
    .trig       (1'b0),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_ready   (1'b0),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b0),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in)
  );

  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // A flush pattern (0011 repeated) for the first FLUSH_BITS bits, then a
  // maximal-length 32-bit Galois LFSR, seeded differently for each chain
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Bit t is applied at the falling edge of cycle t and must leave the chain
  // in cycle t + length, sampled at that cycle's falling edge.
  initial begin
    int longest;
    int errors [CHAINS];
    int cycles;
    logic expected;
    logic [CHAINS-1:0] stream [];

    compare_bits = FLUSH_BITS + 256;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_tb: FAIL, no +length%0d", chain);
        $fatal(1);
      end
      errors[chain] = 0;
    end
    void'($value$plusargs("compare_bits=%d", compare_bits));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + compare_bits;

    stream = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      stream[t] = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h1 + 32'h9E3779B9 * (chain + 1);
      for (int t = 0; t < cycles; t++) begin
        state = lfsr_step(state);
        stream[t][chain] = (t < FLUSH_BITS) ? t[1] : state[0];
      end
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain] && t < length[chain] + compare_bits) begin
          expected = stream[t - length[chain]][chain];
          if (ro_data[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("scan_tb: chain %0d, bit %0d: ro_data[%0d] = %b, expected %b (cycle %0d)",
                       chain, t - length[chain], chain, ro_data[chain], expected, t);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = stream[t];
    end

    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_tb: chain %0d, length %0d, %0d of %0d bits wrong", chain, length[chain],
               errors[chain], compare_bits);
    end
    if (errors[0] + errors[1] + errors[2] > 0) begin
      $display("scan_tb: FAIL");
      $fatal(1);
    end
    $display("scan_tb: PASS, %0d shift cycles at %0.1f ns", cycles, SHIFT_PERIOD);
    $finish;
  end

endmodule
