// ============================================================================
// xcheck_tb.sv: four-state check of control outputs after reset
// ============================================================================

`timescale 1ps / 100fs

module xcheck_tb;

  // ----------------------------------------------------------------------------
  // Clock periods and minimum reset lengths
  // ----------------------------------------------------------------------------

  localparam real CORE_HALF_PS = 470.5;
  localparam real ATB_HALF_PS  = 625.0;
  localparam real SCAN_HALF_PS = 5000.0;
  localparam real ATB_PHASE_PS = 173.0;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int ATB_RESET_CYCLES  = 8;

  localparam int TRAFFIC_CYCLES = 600;
  localparam int TIMEOUT_CYCLES = 2000;

  // ----------------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------------

  logic           clk_core    = 1'b0;
  logic           clk_cfg     = 1'b0;
  logic           clk_atb     = 1'b0;
  logic           scan_clk    = 1'b0;
  logic           core_rst_n  = 1'b1;
  logic           cfg_rst_n   = 1'b1;
  logic           atb_rst_n   = 1'b1;

  logic [7:0]     rec_valid   = '0;
  logic [15:0]    rec_type    = '0;
  logic [15:0]    rec_size    = '0;
  logic [383:0]   rec_addr    = '0;
  logic [511:0]   rec_data    = '0;
  logic [127:0]   rec_index   = '0;

  logic [127:0]   atb_data;
  logic [3:0]     atb_bytes;
  logic [6:0]     atb_id;
  logic           atb_valid;
  logic           atb_ready   = 1'b0;
  logic           atb_afvalid = 1'b0;
  logic           atb_afready;
  logic           atb_syncreq = 1'b0;

  logic           axi_awvalid = 1'b0;
  logic           axi_awready;
  logic [7:0]     axi_awaddr  = '0;
  logic           axi_wvalid  = 1'b0;
  logic           axi_wready;
  logic [31:0]    axi_wdata   = '0;
  logic [3:0]     axi_wstrb   = '0;
  logic           axi_bvalid;
  logic           axi_bready  = 1'b1;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid = 1'b0;
  logic           axi_arready;
  logic [7:0]     axi_araddr  = '0;
  logic           axi_rvalid;
  logic           axi_rready  = 1'b1;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  logic           ctl_stop    = 1'b0;
  logic           ctl_stopped;
  logic           ctl_overflow;

  logic           scan_mode   = 1'b0;
  logic           scan_enable = 1'b0;
  logic [15:0]    scan_in     = '0;
  logic [15:0]    scan_out;

  dte dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // clk_cfg changes in the same statement list as clk_core, so that their
  // common edges fall in one simulation step and no flop races the other clock.
  initial begin
    forever begin
      #(CORE_HALF_PS);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(CORE_HALF_PS);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(ATB_PHASE_PS);
    forever begin
      #(ATB_HALF_PS);
      clk_atb = ~clk_atb;
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF_PS);
      scan_clk = ~scan_clk;
    end
  end

  // ----------------------------------------------------------------------------
  // Unknown-value monitor
  // ----------------------------------------------------------------------------

  wire [43:0] control = {atb_valid, atb_afready, atb_bytes, atb_id,
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                         axi_bresp, axi_rresp, ctl_stopped, ctl_overflow, scan_out};

  bit    checking;
  int    unknown_samples;
  int    passed;
  int    failed;
  string phase;

  string reported;
  int    reported_lines;

  // Each new set of unknown outputs is printed once, up to a limit
  task automatic report_unknown();
    string names;
    names = "";
    if (^atb_valid    === 1'bx) names = {names, " atb_valid"};
    if (^atb_afready  === 1'bx) names = {names, " atb_afready"};
    if (^atb_bytes    === 1'bx) names = {names, " atb_bytes"};
    if (^atb_id       === 1'bx) names = {names, " atb_id"};
    if (^axi_awready  === 1'bx) names = {names, " axi_awready"};
    if (^axi_wready   === 1'bx) names = {names, " axi_wready"};
    if (^axi_arready  === 1'bx) names = {names, " axi_arready"};
    if (^axi_bvalid   === 1'bx) names = {names, " axi_bvalid"};
    if (^axi_rvalid   === 1'bx) names = {names, " axi_rvalid"};
    if (^axi_bresp    === 1'bx) names = {names, " axi_bresp"};
    if (^axi_rresp    === 1'bx) names = {names, " axi_rresp"};
    if (^ctl_stopped  === 1'bx) names = {names, " ctl_stopped"};
    if (^ctl_overflow === 1'bx) names = {names, " ctl_overflow"};
    if (^scan_out     === 1'bx) names = {names, " scan_out"};
    if (names != reported && reported_lines < 12) begin
      $display("  %0.3f ns, %s: unknown%s", $realtime / 1000.0, phase, names);
      reported_lines++;
    end
    reported = names;
    unknown_samples++;
  endtask

  // A reduction XOR is X when any bit is X or Z.
  task automatic sample_control();
    if (checking && ^control === 1'bx) begin
      report_unknown();
    end else begin
      reported = "";
    end
  endtask

  // Every change, once settled, and every edge of every clock
  always @(control) begin
    #1;
    sample_control();
  end

  always @(negedge clk_core) sample_control();
  always @(negedge clk_cfg)  sample_control();
  always @(negedge clk_atb)  sample_control();

  task automatic begin_phase(input string name);
    phase           = name;
    unknown_samples = 0;
    reported        = "";
    reported_lines  = 0;
    checking        = 1'b1;
    $display("  %0.3f ns: %s begins", $realtime / 1000.0, name);
    sample_control();
  endtask

  task automatic end_phase();
    checking = 1'b0;
    if (unknown_samples == 0) begin
      passed++;
      $display("PASS %s", phase);
    end else begin
      failed++;
      $display("FAIL %s: %0d unknown samples", phase, unknown_samples);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // Each reset input changes just after a rising edge of its own clock and is
  // held low for exactly its minimum number of rising edges.
  task automatic pulse_core_reset();
    @(posedge clk_core);
    #1 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1 core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    @(posedge clk_cfg);
    #1 cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    #1 cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_atb_reset();
    @(posedge clk_atb);
    #1 atb_rst_n = 1'b0;
    repeat (ATB_RESET_CYCLES) @(posedge clk_atb);
    #1 atb_rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Record and ATB traffic
  // ----------------------------------------------------------------------------

  bit traffic;

  always @(posedge clk_core) begin
    #1;
    if (traffic) begin
      rec_valid <= 8'($urandom);
      rec_type  <= 16'($urandom);
      rec_size  <= 16'($urandom);
      rec_index <= {$urandom, $urandom, $urandom, $urandom};
      for (int k = 0; k < 8; k++) begin
        rec_addr[48*k +: 48] <= {16'($urandom_range(0, 3)), 32'($urandom)};
        rec_data[64*k +: 64] <= {$urandom, $urandom};
      end
    end else begin
      rec_valid <= '0;
    end
  end

  always @(posedge clk_atb) begin
    #1;
    atb_ready <= ($urandom_range(0, 3) != 0);
  end

  task automatic atb_flush();
    int waited;
    @(posedge clk_atb);
    #1 atb_afvalid = 1'b1;
    waited = 0;
    while (atb_afready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk_atb);
      #1 waited++;
    end
    atb_afvalid = 1'b0;
    if (waited == TIMEOUT_CYCLES) begin
      $display("  note: no atb_afready within %0d clk_atb cycles in %s", TIMEOUT_CYCLES, phase);
    end
    repeat (8) @(posedge clk_atb);
  endtask

  task automatic atb_sync();
    @(posedge clk_atb);
    #1 atb_syncreq = 1'b1;
    repeat (4) @(posedge clk_atb);
    #1 atb_syncreq = 1'b0;
  endtask

  task automatic trace_stop();
    @(posedge clk_core);
    #1 ctl_stop = 1'b1;
    repeat (200) @(posedge clk_core);
    #1 ctl_stop = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------------------

  // Inputs change just after a rising edge of clk_cfg. Ready and valid
  // outputs come from flops, so a value seen then holds until the next edge.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_seen;
    bit data_seen;
    int waited;
    @(posedge clk_cfg);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    waited      = 0;
    while ((axi_awvalid || axi_wvalid) && waited < TIMEOUT_CYCLES) begin
      address_seen = axi_awready;
      data_seen    = axi_wready;
      @(posedge clk_cfg);
      #1;
      if (address_seen) axi_awvalid = 1'b0;
      if (data_seen) axi_wvalid = 1'b0;
      waited++;
    end
    while (axi_bvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk_cfg);
      #1 waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (waited == TIMEOUT_CYCLES) begin
      $display("  note: AXI write to 0x%02h timed out in %s", address, phase);
    end
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_read(input logic [7:0] address);
    int waited;
    @(posedge clk_cfg);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    waited      = 0;
    while (axi_arready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk_cfg);
      #1 waited++;
    end
    @(posedge clk_cfg);
    #1 axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk_cfg);
      #1 waited++;
    end
    if (waited == TIMEOUT_CYCLES) begin
      $display("  note: AXI read of 0x%02h timed out in %s", address, phase);
    end
    @(posedge clk_cfg);
    #1;
  endtask

  // One wide range for every type, every hart on, a short idle pad
  task automatic configure();
    axi_write(8'h20, 32'h0000_0000);
    axi_write(8'h24, 32'h0000_0000);
    axi_write(8'h28, 32'hFFFF_FFFF);
    axi_write(8'h2C, 32'h0000_0001);
    axi_write(8'h60, 32'h0000_000F);
    axi_write(8'h0C, 32'h0000_0010);
    axi_write(8'h08, 32'h0000_0022);
    axi_write(8'h00, 32'h0000_030F);
  endtask

  task automatic read_status();
    for (int k = 0; k < 8; k++) begin
      axi_read(8'(4 * k));
    end
  endtask

  task automatic run_traffic();
    traffic = 1'b1;
    fork
      repeat (TRAFFIC_CYCLES) @(posedge clk_core);
      read_status();
      atb_sync();
    join
    atb_flush();
    traffic = 1'b0;
    repeat (200) @(posedge clk_core);
    traffic = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  string omit_reset;
  string power_up;

  initial begin
    if (!$value$plusargs("omit_reset=%s", omit_reset)) omit_reset = "none";
    if (!$value$plusargs("power_up=%s", power_up)) power_up = "together";

    // Unknown start state, with no reset applied yet
    repeat (5) @(posedge clk_core);

    // Power-up resets, together or one after another
    if (power_up == "together") begin
      fork
        if (omit_reset != "core") pulse_core_reset();
        if (omit_reset != "cfg") pulse_cfg_reset();
        if (omit_reset != "atb") pulse_atb_reset();
      join
    end else begin
      if (omit_reset != "core") pulse_core_reset();
      if (omit_reset != "cfg") pulse_cfg_reset();
      if (omit_reset != "atb") pulse_atb_reset();
    end

    begin_phase($sformatf("power-up resets %s", power_up));
    configure();
    run_traffic();
    trace_stop();
    end_phase();

    begin_phase("core reset alone in traffic");
    pulse_core_reset();
    run_traffic();
    end_phase();

    begin_phase("cfg reset alone in traffic");
    pulse_cfg_reset();
    configure();
    run_traffic();
    end_phase();

    begin_phase("atb reset alone in traffic");
    pulse_atb_reset();
    run_traffic();
    end_phase();

    begin_phase("all resets together in traffic");
    fork
      pulse_core_reset();
      pulse_cfg_reset();
      pulse_atb_reset();
    join
    configure();
    run_traffic();
    end_phase();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
