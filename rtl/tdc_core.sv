// -----------------------------------------------------------------------------
// tdc_core.sv
// TDC core: channels, buffer, search, readout, configuration
// -----------------------------------------------------------------------------

module tdc_core #(
  parameter int DERAND_DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ro_clk,
  input  logic        ro_rst_n,

  input  logic [23:0] interp_edge,
  input  logic [23:0] interp_pol,
  input  logic [71:0] interp_fine,

  input  logic        trig,
  output logic [15:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in
);

  localparam int CHANNELS = 24;
  localparam int GROUPS   = 4;
  localparam int GROUP    = 6;

  // Search guard G = W + L: 33 cycles of saturated width and the longest
  // wait from trailing edge to buffer write with full derandomizers
  localparam int SEARCH_GUARD = 33 + 24 * DERAND_DEPTH + 7;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Scan shifts every domain from the core clock pad
  logic clk;
  logic ro_domain_clk;
  logic spi_domain_clk;

  assign clk = core_clk;

  clock_mux u_ro_clock_mux (
    .clk_func (ro_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (ro_domain_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk_func (spi_sck),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (spi_domain_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_n;
  logic ro_domain_rst_n;
  logic ro_clear_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Either pin clears the readout side at once, so ro_valid falls with the
  // reset. The readout side has no macro input that must be kept stable.
  logic ro_reset_pins_n;

  assign ro_reset_pins_n = ro_rst_n & core_rst_n;

  reset_sync u_ro_reset_sync (
    .clk       (ro_domain_clk),
    .rst_in_n  (ro_reset_pins_n),
    .test_mode (test_mode),
    .rst_out_n (ro_domain_rst_n)
  );

  // ro_rst_n clears the core side of the trigger and readout path through a
  // synchronizer, so that no hit-buffer or FIFO macro input moves between
  // clock edges
  sync_2ff u_ro_reset_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ro_rst_n),
    .q     (ro_clear_n)
  );

  // ---------------------------------------------------------------------------
  // Coarse time
  // ---------------------------------------------------------------------------

  logic [12:0] coarse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse <= '0;
    end else begin
      coarse <= coarse + 13'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [31:0] frame_word;
  logic        frame_toggle;
  logic        overrun_toggle;
  logic [31:0] read_word;
  logic        acq_en;
  logic        trig_en;
  logic        mbist_start;
  logic [9:0]  win_offset;
  logic [7:0]  win_width;
  logic [11:0] hit_limit;
  logic [23:0] chan_en;

  logic        mbist_wait;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [5:0]  mbist_result;
  logic        queue_empty;
  logic        queue_full;
  logic        fifo_empty;
  logic        search_idle;

  spi_slave u_spi_slave (
    .spi_sck        (spi_domain_clk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .rst_n          (rst_n),
    .read_word      (read_word),
    .frame_word     (frame_word),
    .frame_toggle   (frame_toggle),
    .overrun_toggle (overrun_toggle)
  );

  cfg_regs u_cfg_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .spi_cs_n       (spi_cs_n),
    .frame_toggle   (frame_toggle),
    .overrun_toggle (overrun_toggle),
    .frame_word     (frame_word),
    .read_word      (read_word),
    .acq_en         (acq_en),
    .trig_en        (trig_en),
    .mbist_start    (mbist_start),
    .win_offset     (win_offset),
    .win_width      (win_width),
    .hit_limit      (hit_limit),
    .chan_en        (chan_en),
    .mbist_wait     (mbist_wait),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_result   (mbist_result),
    .queue_empty    (queue_empty),
    .queue_full     (queue_full),
    .fifo_empty     (fifo_empty),
    .search_idle    (search_idle)
  );

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0]       chan_enable;
  logic [CHANNELS-1:0]       chan_hit_valid;
  logic [CHANNELS-1:0][31:0] chan_hit_data;
  logic [CHANNELS-1:0]       chan_hit_contended;
  logic [CHANNELS-1:0]       chan_hit_ready;
  logic [CHANNELS-1:0]       chan_idle;

  // No edge is recorded while the memory test holds the writer, even if
  // ACQ_EN is set during the test, so that no hit waits past the write-time
  // bound (review row T5).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_enable <= '0;
    end else begin
      chan_enable <= chan_en & {CHANNELS{acq_en && !mbist_busy}};
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    chan_unit #(
      .CHANNEL      (c),
      .DERAND_DEPTH (DERAND_DEPTH)
    ) u_chan (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (chan_enable[c]),
      .coarse        (coarse),
      .interp_edge   (interp_edge[c]),
      .interp_pol    (interp_pol[c]),
      .interp_fine   (interp_fine[3*c +: 3]),
      .hit_valid     (chan_hit_valid[c]),
      .hit_data      (chan_hit_data[c]),
      .hit_ready     (chan_hit_ready[c]),
      .hit_contended (chan_hit_contended[c]),
      .idle          (chan_idle[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][31:0] group_data;
  logic [GROUPS-1:0]       group_contended;
  logic [GROUPS-1:0]       group_ready;
  logic [GROUPS-1:0]       group_idle;
  logic                    merged_valid;
  logic [31:0]             merged_data;
  logic                    merged_contended;
  logic                    merge_idle;
  logic                    write_stop;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    merge_group #(
      .BASE (GROUP * g)
    ) u_group (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (chan_hit_valid[GROUP*g +: GROUP]),
      .in_data       (chan_hit_data[GROUP*g +: GROUP]),
      .in_contended  (chan_hit_contended[GROUP*g +: GROUP]),
      .in_ready      (chan_hit_ready[GROUP*g +: GROUP]),
      .out_valid     (group_valid[g]),
      .out_data      (group_data[g]),
      .out_contended (group_contended[g]),
      .out_ready     (group_ready[g]),
      .idle          (group_idle[g])
    );
  end

  merge_top u_merge_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (write_stop),
    .in_valid      (group_valid),
    .in_data       (group_data),
    .in_contended  (group_contended),
    .in_ready      (group_ready),
    .hit_valid     (merged_valid),
    .hit_data      (merged_data),
    .hit_contended (merged_contended),
    .idle          (merge_idle)
  );

  // ---------------------------------------------------------------------------
  // Hit buffer
  // ---------------------------------------------------------------------------

  logic [10:0]  wr_ptr;
  logic         wr_strobe;
  logic [11:0]  written;
  logic         buffer_idle;
  logic         clear_written;
  logic         rd_en;
  logic [8:0]   rd_row;
  logic         rd_hold;
  logic [127:0] rd_data;

  logic         bist_en;
  logic         hb_bist_a_men;
  logic         hb_bist_a_wen;
  logic [8:0]   hb_bist_a_addr;
  logic [31:0]  hb_bist_a_din;
  logic         hb_bist_b_men;
  logic         hb_bist_b_ren;
  logic [8:0]   hb_bist_b_addr;

  hit_buffer #(
    .DERAND_DEPTH (DERAND_DEPTH)
  ) u_hit_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .coarse        (coarse),
    .hit_valid     (merged_valid),
    .hit_data      (merged_data),
    .hit_contended (merged_contended),
    .write_stop    (write_stop),
    .clear_written (clear_written),
    .wr_ptr        (wr_ptr),
    .wr_strobe     (wr_strobe),
    .written       (written),
    .idle          (buffer_idle),
    .rd_en         (rd_en),
    .rd_row        (rd_row),
    .rd_hold       (rd_hold),
    .rd_data       (rd_data),
    .bist_en       (bist_en),
    .bist_a_men    (hb_bist_a_men),
    .bist_a_wen    (hb_bist_a_wen),
    .bist_a_ren    (1'b0),
    .bist_a_addr   (hb_bist_a_addr),
    .bist_a_din    (hb_bist_a_din),
    .bist_b_men    (hb_bist_b_men),
    .bist_b_ren    (hb_bist_b_ren),
    .bist_b_addr   (hb_bist_b_addr)
  );

  // ---------------------------------------------------------------------------
  // Triggers
  // ---------------------------------------------------------------------------

  logic        trig_push;
  logic [11:0] trig_event;
  logic        arrival_valid;
  logic [11:0] arrival_event;
  logic        drop_all;

  logic        head_valid;
  logic        head_eligible;
  logic        head_late;
  logic        head_lost;
  logic [11:0] head_event;
  logic [12:0] head_time;
  logic [9:0]  head_offset;
  logic [7:0]  head_width;
  logic [10:0] head_pointer;
  logic [11:0] head_writes;
  logic        head_pop;

  trig_rx u_trig_rx (
    .clk      (ro_domain_clk),
    .rst_n    (ro_domain_rst_n),
    .clear_n  (1'b1),
    .trig     (trig),
    .trig_en  (trig_en),
    .push     (trig_push),
    .event_id (trig_event)
  );

  trig_cdc u_trig_cdc (
    .wr_clk     (ro_domain_clk),
    .wr_rst_n   (ro_domain_rst_n),
    .wr_clear_n (1'b1),
    .wr_push    (trig_push),
    .wr_data    (trig_event),
    .rd_clk     (clk),
    .rd_rst_n   (rst_n),
    .rd_clear_n (ro_clear_n),
    .rd_valid   (arrival_valid),
    .rd_data    (arrival_event)
  );

  trig_queue #(
    .GUARD (SEARCH_GUARD)
  ) u_trig_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_n       (ro_clear_n),
    .coarse        (coarse),
    .in_valid      (arrival_valid),
    .in_event      (arrival_event),
    .win_offset    (win_offset),
    .win_width     (win_width),
    .drop_triggers (drop_all),
    .wr_ptr        (wr_ptr),
    .wr_strobe     (wr_strobe),
    .head_valid    (head_valid),
    .head_eligible (head_eligible),
    .head_late     (head_late),
    .head_lost     (head_lost),
    .head_event    (head_event),
    .head_time     (head_time),
    .head_offset   (head_offset),
    .head_width    (head_width),
    .head_pointer  (head_pointer),
    .head_writes   (head_writes),
    .pop           (head_pop),
    .empty         (queue_empty),
    .full          (queue_full)
  );

  // ---------------------------------------------------------------------------
  // Search and readout
  // ---------------------------------------------------------------------------

  logic [10:0] fifo_free;
  logic [1:0]  push_valid;
  logic [31:0] push_data0;
  logic [31:0] push_data1;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_ready;
  logic [15:0] port_data;

  logic        rf_bist_a_men;
  logic        rf_bist_a_wen;
  logic        rf_bist_a_ren;
  logic [8:0]  rf_bist_a_addr;
  logic [31:0] rf_bist_a_din;
  logic [63:0] rf_bist_dout;

  win_search #(
    .GUARD (SEARCH_GUARD)
  ) u_win_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_n       (ro_clear_n),
    .head_valid    (head_valid),
    .head_eligible (head_eligible),
    .head_late     (head_late),
    .head_lost     (head_lost),
    .head_event    (head_event),
    .head_time     (head_time),
    .head_offset   (head_offset),
    .head_width    (head_width),
    .head_pointer  (head_pointer),
    .head_writes   (head_writes),
    .pop           (head_pop),
    .hit_limit     (hit_limit),
    .written       (written),
    .rd_en         (rd_en),
    .rd_row        (rd_row),
    .rd_hold       (rd_hold),
    .rd_data       (rd_data),
    .fifo_free     (fifo_free),
    .push_valid    (push_valid),
    .push_data0    (push_data0),
    .push_data1    (push_data1),
    .idle          (search_idle)
  );

  ro_fifo u_ro_fifo (
    .wr_clk      (clk),
    .wr_rst_n    (rst_n),
    .wr_clear_n  (ro_clear_n),
    .wr_valid    (push_valid),
    .wr_data0    (push_data0),
    .wr_data1    (push_data1),
    .wr_free     (fifo_free),
    .wr_empty    (fifo_empty),
    .rd_clk      (ro_domain_clk),
    .rd_rst_n    (ro_domain_rst_n),
    .rd_clear_n  (1'b1),
    .rd_valid    (word_valid),
    .rd_data     (word_data),
    .rd_ready    (word_ready),
    .test_enable (scan_en),
    .bist_en     (bist_en),
    .bist_a_men  (rf_bist_a_men),
    .bist_a_wen  (rf_bist_a_wen),
    .bist_a_ren  (rf_bist_a_ren),
    .bist_a_addr (rf_bist_a_addr),
    .bist_a_din  (rf_bist_a_din),
    .bist_dout   (rf_bist_dout)
  );

  ro_port u_ro_port (
    .clk      (ro_domain_clk),
    .rst_n    (ro_domain_rst_n),
    .clear_n  (1'b1),
    .in_valid (word_valid),
    .in_data  (word_data),
    .in_ready (word_ready),
    .ro_data  (port_data),
    .ro_valid (ro_valid),
    .ro_ready (ro_ready)
  );

  // Scan outputs share the low readout bits
  for (genvar i = 0; i < 3; i++) begin : g_scan_out
    scan_out_mux u_scan_out (
      .func_out  (port_data[i]),
      .test_mode (test_mode),
      .pad_out   (ro_data[i])
    );
  end

  assign ro_data[15:3] = port_data[15:3];

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  logic hit_path_idle;

  assign hit_path_idle = (&chan_idle) && (&group_idle) && merge_idle && buffer_idle;

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .acq_en        (acq_en),
    .hit_path_idle (hit_path_idle),
    .queue_empty   (queue_empty),
    .search_idle   (search_idle),
    .fifo_empty    (fifo_empty),
    .waiting       (mbist_wait),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .result        (mbist_result),
    .drop_all      (drop_all),
    .write_stop    (write_stop),
    .clear_written (clear_written),
    .bist_en       (bist_en),
    .hb_a_men      (hb_bist_a_men),
    .hb_a_wen      (hb_bist_a_wen),
    .hb_a_addr     (hb_bist_a_addr),
    .hb_a_din      (hb_bist_a_din),
    .hb_b_men      (hb_bist_b_men),
    .hb_b_ren      (hb_bist_b_ren),
    .hb_b_addr     (hb_bist_b_addr),
    .hb_read_data  (rd_data),
    .rf_a_men      (rf_bist_a_men),
    .rf_a_wen      (rf_bist_a_wen),
    .rf_a_ren      (rf_bist_a_ren),
    .rf_a_addr     (rf_bist_a_addr),
    .rf_a_din      (rf_bist_a_din),
    .rf_read_data  (rf_bist_dout)
  );

endmodule
