// -----------------------------------------------------------------------------
// mbist_tb.sv
// Memory test over SPI on a netlist
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module tb;

  localparam logic [6:0] CTRL         = 7'h00;
  localparam logic [6:0] STATUS       = 7'h05;
  localparam logic [6:0] MBIST_RESULT = 7'h06;
  localparam logic [6:0] CHIP_ID      = 7'h07;

  localparam int STATUS_WAIT = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_FAIL = 3;

  localparam int POLL_LIMIT = 60;

  logic [23:0] hit_in     = '0;
  logic        core_clk   = 1'b0;
  logic        ro_clk     = 1'b0;
  logic        spi_sck    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ro_rst_n   = 1'b0;
  logic        trig       = 1'b0;
  logic        ro_ready   = 1'b1;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [2:0]  scan_in    = '0;
  wire  [15:0] ro_data;
  wire         ro_valid;
  wire         spi_miso;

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

  always #4.25 core_clk = ~core_clk;
  always #12.5 ro_clk   = ~ro_clk;

  // ---------------------------------------------------------------------------
  // SPI frames, mode 0 at 10 MHz
  // ---------------------------------------------------------------------------
  // MISO is read just before each rising edge, where the chip has held it
  // since the previous edge.
  task automatic frame(input logic [31:0] mosi_word, output logic [31:0] miso_word);
    spi_cs_n = 1'b0;
    #50;
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = mosi_word[i];
      #50;
      miso_word[i] = spi_miso;
      spi_sck = 1'b1;
      #50;
      spi_sck = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #300;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [23:0] data);
    logic [31:0] ignored;
    frame({1'b1, address, data}, ignored);
  endtask

  // The answer to a read arrives in the frame after it
  logic [31:0] answer;
  task automatic read_register(input logic [6:0] address, output logic [23:0] data);
    frame({1'b0, address, 24'h0}, answer);
    frame({1'b0, address, 24'h0}, answer);
    if (answer[30:24] !== address) begin
      $display("error: read of 0x%02h answered for 0x%02h (%h)", address, answer[30:24], answer);
    end
    data = answer[23:0];
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  logic [23:0] status;
  logic [23:0] result;
  logic [23:0] chip_id;
  logic [5:0]  expected;
  int          polls;
  bit          ok;

  initial begin
    if (!$value$plusargs("expect=%h", expected)) begin
      expected = '0;
    end

    #200;
    core_rst_n = 1'b1;
    ro_rst_n   = 1'b1;
    #500;

    read_register(CHIP_ID, chip_id);
    $display("check: CHIP_ID 0x%06h", chip_id);

    // Acquisition and triggers off, then the test request
    write_register(CTRL, 24'h000000);
    write_register(CTRL, 24'h000004);

    polls = 0;
    do begin
      frame({1'b0, STATUS, 24'h0}, answer);
      status = answer[23:0];
      polls++;
    end while (!(answer[30:24] === STATUS && status[STATUS_DONE] === 1'b1) && polls < POLL_LIMIT);

    read_register(MBIST_RESULT, result);
    $display("check: STATUS 0x%06h after %0d polls (%0.1f us), MBIST_RESULT 0x%06h, expected 0x%02h",
             status, polls, $realtime / 1000.0, result, expected);

    ok = 1'b1;
    if (chip_id !== 24'h4B5402) begin
      $display("error: CHIP_ID 0x%06h, not 0x4B5402", chip_id);
      ok = 1'b0;
    end
    if (status[STATUS_DONE] !== 1'b1) begin
      $display("error: MBIST_DONE not set after %0d polls", polls);
      ok = 1'b0;
    end
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_WAIT] !== 1'b0) begin
      $display("error: MBIST still waiting or busy at DONE (STATUS 0x%06h)", status);
      ok = 1'b0;
    end
    if (status[STATUS_FAIL] !== (expected != 0)) begin
      $display("error: MBIST_FAIL is %b, expected %b", status[STATUS_FAIL], expected != 0);
      ok = 1'b0;
    end
    if (result !== {18'h0, expected}) begin
      $display("error: MBIST_RESULT 0x%06h, expected 0x%06h", result, {18'h0, expected});
      ok = 1'b0;
    end

    if (ok) begin
      $display("result: PASS memory test reports MBIST_RESULT 0x%02h", result[5:0]);
    end else begin
      $display("result: FAIL memory test report wrong");
    end
    $finish;
  end

endmodule
