// ============================================================================
// config_regs.sv: register map, range shadow and commit
// ============================================================================

module config_regs
  import dte_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Register access
  input  logic                          write_enable,
  input  logic [5:0]                    write_address,
  input  logic [31:0]                   write_data,
  input  logic [3:0]                    write_strobe,
  input  logic [5:0]                    read_address,
  output logic [31:0]                   read_data,

  // Settings to the core domain
  output logic [HARTS-1:0]              hart_enable,
  output logic [RANGES*ADDR_BITS-1:0]   range_low,
  output logic [RANGES*ADDR_BITS-1:0]   range_high,
  output logic [RANGES*4-1:0]           range_config,
  output logic [ATB_ID_BITS-1:0]        trace_id,
  output logic [15:0]                   idle_flush,
  output logic                          sync_request,

  // Status from the core domain
  input  logic [HARTS*32-1:0]           drop_count,
  input  logic                          stopped,
  input  logic                          overflow,
  input  logic                          fifo_empty,
  input  logic                          marked
);

  // ----------------------------------------------------------------------------
  // Word addresses
  // ----------------------------------------------------------------------------

  localparam logic [5:0] WORD_CTRL       = 6'h00;
  localparam logic [5:0] WORD_STATUS     = 6'h01;
  localparam logic [5:0] WORD_ATB_ID     = 6'h02;
  localparam logic [5:0] WORD_IDLE_FLUSH = 6'h03;
  localparam logic [5:0] WORD_DROPS      = 6'h04;
  localparam logic [5:0] WORD_RANGE      = 6'h08;
  localparam logic [5:0] WORD_CONFIG     = 6'h18;

  localparam logic [ATB_ID_BITS-1:0] TRACE_ID_RESET   = 7'h10;
  localparam logic [15:0]            IDLE_FLUSH_RESET = 16'h0100;

  logic [HARTS-1:0]     hart_enable_q;
  logic [ADDR_BITS-1:0] shadow_low    [RANGES];
  logic [ADDR_BITS-1:0] shadow_high   [RANGES];
  logic [3:0]           shadow_config [RANGES];
  logic [ADDR_BITS-1:0] live_low      [RANGES];
  logic [ADDR_BITS-1:0] live_high     [RANGES];
  logic [3:0]           live_config   [RANGES];

  logic                 ctrl_write;
  logic                 atb_id_write;
  logic                 idle_flush_write;
  logic                 commit;

  // ----------------------------------------------------------------------------
  // Control and stream settings
  // ----------------------------------------------------------------------------

  assign ctrl_write       = write_enable && write_address == WORD_CTRL;
  assign atb_id_write     = write_enable && write_address == WORD_ATB_ID;
  assign idle_flush_write = write_enable && write_address == WORD_IDLE_FLUSH;

  assign commit = ctrl_write & write_strobe[1] & write_data[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hart_enable_q <= '0;
      sync_request  <= 1'b0;
      trace_id      <= TRACE_ID_RESET;
      idle_flush    <= IDLE_FLUSH_RESET;
    end else begin
      sync_request <= ctrl_write & write_strobe[1] & write_data[8];

      if (ctrl_write && write_strobe[0]) begin
        hart_enable_q <= write_data[HARTS-1:0];
      end

      if (atb_id_write && write_strobe[0]) begin
        trace_id <= write_data[ATB_ID_BITS-1:0];
      end

      for (int b = 0; b < 2; b++) begin
        if (idle_flush_write && write_strobe[b]) begin
          idle_flush[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // Harts and ranges read as disabled from the first cycle of the internal
  // reset, one edge before the flops clear.
  assign hart_enable = hart_enable_q & {HARTS{rst_n}};

  // ----------------------------------------------------------------------------
  // Ranges
  // ----------------------------------------------------------------------------

  for (genvar r = 0; r < RANGES; r++) begin : g_range
    localparam logic [5:0] WORD_LOW_LO  = WORD_RANGE + 6'(4 * r);
    localparam logic [5:0] WORD_LOW_HI  = WORD_RANGE + 6'(4 * r + 1);
    localparam logic [5:0] WORD_HIGH_LO = WORD_RANGE + 6'(4 * r + 2);
    localparam logic [5:0] WORD_HIGH_HI = WORD_RANGE + 6'(4 * r + 3);
    localparam logic [5:0] WORD_CFG     = WORD_CONFIG + 6'(r);

    logic low_lo_write;
    logic low_hi_write;
    logic high_lo_write;
    logic high_hi_write;
    logic config_write;

    assign low_lo_write  = write_enable && write_address == WORD_LOW_LO;
    assign low_hi_write  = write_enable && write_address == WORD_LOW_HI;
    assign high_lo_write = write_enable && write_address == WORD_HIGH_LO;
    assign high_hi_write = write_enable && write_address == WORD_HIGH_HI;
    assign config_write  = write_enable && write_address == WORD_CFG;

    // Shadow copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_low[r]    <= '0;
        shadow_high[r]   <= '0;
        shadow_config[r] <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (low_lo_write && write_strobe[b]) begin
            shadow_low[r][8*b +: 8] <= write_data[8*b +: 8];
          end
          if (high_lo_write && write_strobe[b]) begin
            shadow_high[r][8*b +: 8] <= write_data[8*b +: 8];
          end
        end

        for (int b = 0; b < 2; b++) begin
          if (low_hi_write && write_strobe[b]) begin
            shadow_low[r][32 + 8*b +: 8] <= write_data[8*b +: 8];
          end
          if (high_hi_write && write_strobe[b]) begin
            shadow_high[r][32 + 8*b +: 8] <= write_data[8*b +: 8];
          end
        end

        if (config_write && write_strobe[0]) begin
          shadow_config[r] <= write_data[3:0];
        end
      end
    end

    // Live copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_low[r]    <= '0;
        live_high[r]   <= '0;
        live_config[r] <= '0;
      end else if (commit) begin
        live_low[r]    <= shadow_low[r];
        live_high[r]   <= shadow_high[r];
        live_config[r] <= shadow_config[r];
      end
    end

    // The bounds feed 48-bit compares in clk_core, so they leave straight from
    // the live flops. Only EN is gated with the reset.
    assign range_low[ADDR_BITS*r +: ADDR_BITS]  = live_low[r];
    assign range_high[ADDR_BITS*r +: ADDR_BITS] = live_high[r];
    assign range_config[4*r]                    = live_config[r][0] & rst_n;
    assign range_config[4*r+1 +: 3]             = live_config[r][3:1];
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic [31:0] register_word [64];

  assign register_word[WORD_CTRL]       = 32'(hart_enable_q);
  assign register_word[WORD_STATUS]     = {28'b0, marked, fifo_empty, overflow, stopped};
  assign register_word[WORD_ATB_ID]     = 32'(trace_id);
  assign register_word[WORD_IDLE_FLUSH] = 32'(idle_flush);

  for (genvar h = 0; h < HARTS; h++) begin : g_drops
    assign register_word[WORD_DROPS + 6'(h)] = drop_count[32*h +: 32];
  end

  for (genvar r = 0; r < RANGES; r++) begin : g_range_read
    assign register_word[WORD_RANGE + 6'(4 * r)]     = shadow_low[r][31:0];
    assign register_word[WORD_RANGE + 6'(4 * r + 1)] = 32'(shadow_low[r][ADDR_BITS-1:32]);
    assign register_word[WORD_RANGE + 6'(4 * r + 2)] = shadow_high[r][31:0];
    assign register_word[WORD_RANGE + 6'(4 * r + 3)] = 32'(shadow_high[r][ADDR_BITS-1:32]);
    assign register_word[WORD_CONFIG + 6'(r)]        = 32'(shadow_config[r]);
  end

  for (genvar k = int'(WORD_CONFIG) + RANGES; k < 64; k++) begin : g_unmapped
    assign register_word[k] = '0;
  end

  assign read_data = register_word[read_address];

endmodule
