// -----------------------------------------------------------------------------
// cfg_regs.sv
// Configuration and status registers in the core domain
// -----------------------------------------------------------------------------

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_cs_n,
  input  logic        frame_toggle,
  input  logic        overrun_toggle,
  input  logic [31:0] frame_word,
  output logic [31:0] read_word,

  output logic        acq_en,
  output logic        trig_en,
  output logic        mbist_start,
  output logic [9:0]  win_offset,
  output logic [7:0]  win_width,
  output logic [11:0] hit_limit,
  output logic [23:0] chan_en,

  input  logic        mbist_wait,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [5:0]  mbist_result,
  input  logic        queue_empty,
  input  logic        queue_full,
  input  logic        fifo_empty,
  input  logic        search_idle
);

  localparam logic [6:0]  ADDR_CTRL         = 7'h00;
  localparam logic [6:0]  ADDR_WIN_OFFSET   = 7'h01;
  localparam logic [6:0]  ADDR_WIN_WIDTH    = 7'h02;
  localparam logic [6:0]  ADDR_HIT_LIMIT    = 7'h03;
  localparam logic [6:0]  ADDR_CHAN_EN      = 7'h04;
  localparam logic [6:0]  ADDR_STATUS       = 7'h05;
  localparam logic [6:0]  ADDR_MBIST_RESULT = 7'h06;
  localparam logic [6:0]  ADDR_CHIP_ID      = 7'h07;
  localparam logic [23:0] CHIP_ID           = 24'h4B5402;   // revision 2

  // Frame crossing synchronizers
  // These run through reset, so the reference taken at reset release is the
  // settled toggle and a frame completed during reset raises no request.
  logic frame_sync;
  logic overrun_sync;
  logic cs_n_sync;

  sync_2ff u_sync_frame (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (frame_toggle),
    .q     (frame_sync)
  );

  sync_2ff u_sync_overrun (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (overrun_toggle),
    .q     (overrun_sync)
  );

  sync_2ff u_sync_cs_n (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  // Frame request tracking
  // A frame is applied once chip select is high again, so that a 33rd clock
  // edge, which arrives at least half an SPI period earlier, can cancel it.
  logic armed;
  logic frame_ref;
  logic overrun_ref;
  logic pending;
  logic frame_new;
  logic overrun_new;
  logic apply;

  assign frame_new   = armed & (frame_sync != frame_ref);
  assign overrun_new = armed & (overrun_sync != overrun_ref);
  assign apply       = pending & cs_n_sync & ~overrun_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      frame_ref   <= 1'b0;
      overrun_ref <= 1'b0;
      pending     <= 1'b0;
    end else begin
      armed       <= 1'b1;
      frame_ref   <= frame_sync;
      overrun_ref <= overrun_sync;
      if (frame_new) begin
        pending <= 1'b1;
      end else if (overrun_new || apply) begin
        pending <= 1'b0;
      end
    end
  end

  // Register writes
  logic        write;
  logic [6:0]  frame_addr;
  logic [23:0] frame_data;

  assign write      = apply & frame_word[31];
  assign frame_addr = frame_word[30:24];
  assign frame_data = frame_word[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_en      <= 1'b1;
      trig_en     <= 1'b1;
      mbist_start <= 1'b0;
      win_offset  <= 10'h0C8;
      win_width   <= 8'h32;
      hit_limit   <= 12'hFFF;
      chan_en     <= 24'hFFFFFF;
    end else begin
      mbist_start <= write & (frame_addr == ADDR_CTRL) & frame_data[2];
      if (write) begin
        case (frame_addr)
          ADDR_CTRL: begin
            acq_en  <= frame_data[0];
            trig_en <= frame_data[1];
          end
          ADDR_WIN_OFFSET: win_offset <= frame_data[9:0];
          ADDR_WIN_WIDTH:  win_width  <= frame_data[7:0];
          ADDR_HIT_LIMIT:  hit_limit  <= frame_data[11:0];
          ADDR_CHAN_EN:    chan_en    <= frame_data;
          default: ;
        endcase
      end
    end
  end

  // Read back after the write
  // The read word loads in the respond cycle, one after the frame is applied,
  // so every STATUS bit is its value in that cycle (revision 2 adds
  // QUEUE_FULL, bit 7, the trigger queue's eighth entry being valid).
  logic        respond;
  logic [6:0]  read_addr;
  logic [23:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      respond   <= 1'b0;
      read_addr <= '0;
    end else begin
      respond <= apply;
      if (apply) begin
        read_addr <= frame_addr;
      end
    end
  end

  always_comb begin
    case (read_addr)
      ADDR_CTRL:         read_data = {22'd0, trig_en, acq_en};
      ADDR_WIN_OFFSET:   read_data = {14'd0, win_offset};
      ADDR_WIN_WIDTH:    read_data = {16'd0, win_width};
      ADDR_HIT_LIMIT:    read_data = {12'd0, hit_limit};
      ADDR_CHAN_EN:      read_data = chan_en;
      ADDR_STATUS:       read_data = {16'd0, queue_full, search_idle, fifo_empty, queue_empty,
                                      mbist_fail, mbist_done, mbist_busy, mbist_wait};
      ADDR_MBIST_RESULT: read_data = {18'd0, mbist_result};
      ADDR_CHIP_ID:      read_data = CHIP_ID;
      default:           read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (respond) begin
      read_word <= {1'b0, read_addr, read_data};
    end
  end

endmodule
