// ============================================================================
// dte_tb.sv: self-checking top-level testbench of dte
// ============================================================================

module dte_tb;

  import dte_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam real ATB_HALF   = 0.625;
  localparam real ATB_PHASE  = 0.310;
  localparam real STEP       = 0.020;
  localparam real WATCHDOG   = 80000.0;

  real    period_ns;
  real    core_high;
  real    core_low;
  longint core_edge;

  logic   clk_core;
  logic   clk_cfg;
  logic   clk_atb;
  logic   scan_clk;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    core_high = real'(period_ps / 2) / 1000.0;
    core_low  = real'(period_ps - period_ps / 2) / 1000.0;
    clk_core  = 0;
    clk_cfg   = 0;
    core_edge = 0;
    forever begin
      #(core_low);
      core_edge++;
      clk_core = 1;
      clk_cfg  = !core_edge[0];
      #(core_high);
      clk_core = 0;
    end
  end

  initial begin
    clk_atb  = 0;
    #(ATB_PHASE);
    forever begin
      clk_atb = 1;
      #(ATB_HALF);
      clk_atb = 0;
      #(ATB_HALF);
    end
  end

  // scan_clk runs at its own period, although the root muxes keep it out of
  // every register while scan_mode is low
  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design and bench units
  // --------------------------------------------------------------------------

  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         atb_rst_n;
  logic         scan_mode;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [7:0]   rec_valid;
  logic [15:0]  rec_type;
  logic [15:0]  rec_size;
  logic [383:0] rec_addr;
  logic [511:0] rec_data;
  logic [127:0] rec_index;

  logic [127:0] atb_data;
  logic [3:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_valid;
  logic         atb_ready;
  logic         atb_afvalid;
  logic         atb_afready;
  logic         atb_syncreq;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         ctl_stop;
  logic         ctl_stopped;
  logic         ctl_overflow;

  dte dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_atb      (clk_atb),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .atb_rst_n    (atb_rst_n),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rec_valid    (rec_valid),
    .rec_type     (rec_type),
    .rec_size     (rec_size),
    .rec_addr     (rec_addr),
    .rec_data     (rec_data),
    .rec_index    (rec_index),
    .atb_data     (atb_data),
    .atb_bytes    (atb_bytes),
    .atb_id       (atb_id),
    .atb_valid    (atb_valid),
    .atb_ready    (atb_ready),
    .atb_afvalid  (atb_afvalid),
    .atb_afready  (atb_afready),
    .atb_syncreq  (atb_syncreq),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .ctl_stop     (ctl_stop),
    .ctl_stopped  (ctl_stopped),
    .ctl_overflow (ctl_overflow)
  );

  record_driver records (
    .clk       (clk_core),
    .core_edge (core_edge),
    .rec_valid (rec_valid),
    .rec_type  (rec_type),
    .rec_size  (rec_size),
    .rec_addr  (rec_addr),
    .rec_data  (rec_data),
    .rec_index (rec_index)
  );

  axi_driver axi (
    .clk       (clk_cfg),
    .rst_n     (cfg_rst_n),
    .core_edge (core_edge),
    .awvalid   (axi_awvalid),
    .awready   (axi_awready),
    .awaddr    (axi_awaddr),
    .wvalid    (axi_wvalid),
    .wready    (axi_wready),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .bvalid    (axi_bvalid),
    .bready    (axi_bready),
    .bresp     (axi_bresp),
    .arvalid   (axi_arvalid),
    .arready   (axi_arready),
    .araddr    (axi_araddr),
    .rvalid    (axi_rvalid),
    .rready    (axi_rready),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp)
  );

  atb_sink atb (
    .clk         (clk_atb),
    .rst_n       (atb_rst_n),
    .core_edge   (core_edge),
    .atb_data    (atb_data),
    .atb_bytes   (atb_bytes),
    .atb_id      (atb_id),
    .atb_valid   (atb_valid),
    .atb_ready   (atb_ready),
    .atb_afvalid (atb_afvalid),
    .atb_afready (atb_afready),
    .atb_syncreq (atb_syncreq)
  );

  // --------------------------------------------------------------------------
  // Core-domain monitor
  // --------------------------------------------------------------------------

  // Stop states: 0 running, 1 stop raised, 2 stopped, 3 stop lowered
  int         stop_state      = 0;
  longint     stop_first      = 0;
  longint     stop_release    = 0;
  int         stop_window     = 0;
  logic [2:0] core_history    = 3'b111;
  bit         core_checking   = 0;
  longint     overflow_cycles = 0;
  int         stopped_syncs   = 0;
  real        stopped_at      = 0.0;

  always @(posedge clk_core) begin
    #(period_ns - 0.040);
    if (core_checking) begin
      if (!core_history[1] && !core_history[2] && (ctl_stopped || ctl_overflow))
        fail($sformatf("ctl_stopped %b or ctl_overflow %b high while clk_core is in reset", ctl_stopped, ctl_overflow));
      if (ctl_overflow) overflow_cycles++;

      case (stop_state)
        0: if (ctl_stopped) fail("ctl_stopped high with no stop");
        1: if (ctl_stopped) begin
          board.check_covered(stop_first + 1, "stop");
          stopped_syncs = board.sync_messages;
          stopped_at    = $realtime;
          stop_state    = 2;
        end
        2: if (!ctl_stopped) fail("ctl_stopped fell while ctl_stop was high");
        default: begin
          if (!ctl_stopped) stop_state = 0;
          else if (core_edge + 1 > stop_release + 3)
            fail("ctl_stopped still high three cycles after ctl_stop was sampled low");
        end
      endcase
    end
    core_history = {core_history[1:0], core_rst_n};
  end

  // --------------------------------------------------------------------------
  // Stepping
  // --------------------------------------------------------------------------

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(STEP);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #(STEP);
  endtask

  task automatic atb_wait(int cycles);
    repeat (cycles) @(posedge clk_atb);
    #(STEP);
  endtask

  function automatic real edge_time(longint number);
    return real'(number) * (core_low + core_high) - core_high;
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  int sync_expected = 0;

  // Last core edge before axi_bvalid of the latest register write
  longint last_response_edge = 0;

  task automatic reg_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           int aw_delay = 0, int w_delay = 0);
    longint    write_edge;
    longint    response_edge;
    longint    read_edge;
    bit [31:0] unused;
    bit        sync;
    bit        commit;
    live_t     previous;
    if (address[7:2] == (REG_ATB_ID >> 2) && strobe[0]) atb.expect_id(data[6:0]);
    previous = registers.live;
    axi.transfer(1, address, data, strobe, aw_delay, w_delay, 0, 8'h00, 0,
                 write_edge, response_edge, read_edge, unused);
    registers.write(address, data, strobe, sync, commit);
    if (registers.live != previous) board.add_config_event(write_edge - 1, response_edge, registers.live);
    if (sync) sync_expected++;
    last_response_edge = response_edge;
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    longint write_edge;
    longint response_edge;
    longint read_edge;
    axi.transfer(0, 8'h00, 0, 0, 0, 0, 1, address, 0, write_edge, response_edge, read_edge, data);
  endtask

  task automatic reg_check(bit [7:0] address, bit [31:0] expected, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("register %02h %s reads %08h, expected %08h", address, what, data, expected));
  endtask

  task automatic check_model_registers(string what);
    for (int word = 0; word < 28; word++) begin
      if (word == 1 || (word >= 4 && word < 8)) continue;
      reg_check(8'(4 * word), registers.expected(8'(4 * word)), what);
    end
  endtask

  task automatic check_drops(string what);
    for (int h = 0; h < HARTS; h++)
      reg_check(REG_DROPS + 8'(4 * h), 32'(board.drops(h)), what);
  endtask

  task automatic set_range(int r, bit [47:0] low, bit [47:0] high, bit [3:0] config_bits);
    reg_write(REG_RANGES + 8'(16 * r),      low[31:0]);
    reg_write(REG_RANGES + 8'(16 * r + 4),  32'(low[47:32]));
    reg_write(REG_RANGES + 8'(16 * r + 8),  high[31:0]);
    reg_write(REG_RANGES + 8'(16 * r + 12), 32'(high[47:32]));
    reg_write(REG_CFG + 8'(4 * r),          32'(config_bits));
  endtask

  task automatic setup_full(bit [3:0] harts);
    set_range(0, 48'h0, '1, CFG_ALL);
    for (int r = 1; r < RANGES; r++) reg_write(REG_CFG + 8'(4 * r), 0);
    reg_write(REG_CTRL, CTRL_COMMIT | 32'(harts));
  endtask

  // Ranges that overlap, split types and cross bit 47
  task automatic setup_mixed();
    set_range(0, 48'h0000_1000_0000, 48'h0000_1FFF_FFFF, CFG_EN | CFG_LOAD | CFG_STORE);
    set_range(1, 48'h0000_1800_0000, 48'h0000_27FF_FFFF, CFG_EN | CFG_AMO);
    set_range(2, 48'h7FFF_0000_0000, 48'h8000_FFFF_FFFF, CFG_ALL);
    set_range(3, 48'hFFFF_FFFF_0000, 48'hFFFF_FFFF_FFFF, CFG_EN | CFG_LOAD);
    reg_write(REG_CTRL, CTRL_COMMIT | 32'hF);
    records.set_region(0, 48'h0000_0FFF_FF00, 48'h0000_2800_00FF);
    records.set_region(1, 48'h7FFE_FFFF_FF00, 48'h8001_0000_00FF);
    records.set_region(2, 48'hFFFF_FFFE_FF00, 48'hFFFF_FFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Traffic shapes
  // --------------------------------------------------------------------------

  task automatic traffic_mixed(int rate);
    records.traffic.rotate             = 0;
    records.traffic.near_percent       = 70;
    records.traffic.step_max           = 300;
    records.traffic.repeat_percent     = 10;
    records.traffic.value_step_percent = 60;
    records.traffic.outside_percent    = 5;
    records.traffic.size_weight        = '{1, 1, 1, 2};
    records.traffic.type_weight        = '{4, 3, 2, 1};
    records.set_rate(rate);
  endtask

  task automatic traffic_small(int rate);
    traffic_mixed(rate);
    records.traffic.near_percent       = 100;
    records.traffic.step_max           = 100;
    records.traffic.repeat_percent     = 40;
    records.traffic.value_step_percent = 100;
    records.traffic.outside_percent    = 0;
    records.traffic.type_weight        = '{1, 1, 1, 0};
  endtask

  task automatic traffic_wide(int rate);
    traffic_mixed(rate);
    records.traffic.near_percent       = 20;
    records.traffic.value_step_percent = 10;
    records.traffic.repeat_percent     = 0;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A reset input changes just after an edge of its own clock. Records from
  // the first edge at which core_rst_n is sampled low until the reset ends
  // are never admitted, and the first one after it must follow the loss sync.
  task automatic core_reset_pulse(output longint first_after);
    longint fall;
    longint rise;
    int     window;
    @(posedge clk_core);
    #(STEP);
    core_rst_n = 0;
    fall       = core_edge;
    decoder.hunt(1);
    board.clear_overflow_totals();
    window = board.add_window(fall + 1, NEVER, FILTERED);
    repeat (8) @(posedge clk_core);
    #(STEP);
    core_rst_n = 1;
    rise       = core_edge;
    board.close_window(window, rise + 2);
    first_after = rise + 3;
    board.expect_loss(first_after, 0);
  endtask

  // The cfg domain enters reset two clk_cfg edges after cfg_rst_n falls and
  // clears its registers at the third; records around that may see either.
  task automatic cfg_reset_pulse();
    longint fall;
    @(posedge clk_cfg);
    #(STEP);
    cfg_rst_n = 0;
    fall      = core_edge;
    atb.expect_id(ATB_ID_RESET);
    registers.reset();
    board.add_config_event(fall + 1, fall + 8, registers.live);
    repeat (4) @(posedge clk_cfg);
    #(STEP);
    cfg_rst_n = 1;
  endtask

  // The loss sync acts at a time that the specification leaves open after the
  // ATB reset ends; records until 24 core cycles after it may be lost.
  task automatic atb_reset_pulse(int cycles = 8);
    longint fall;
    int     window;
    @(posedge clk_atb);
    #(STEP);
    atb_rst_n = 0;
    fall      = core_edge;
    decoder.hunt(0);
    window = board.add_window(fall, NEVER, OPTIONAL);
    repeat (cycles) @(posedge clk_atb);
    #(STEP);
    atb_rst_n = 1;
    board.close_window(window, core_edge + 24);
    board.expect_loss(fall, 0);
  endtask

  // The ATB reset ends last, so its own loss sync may follow the one that
  // ends the core reset.
  task automatic all_reset_pulse();
    longint fall;
    longint rise;
    int     window;
    @(posedge clk_cfg);
    #(STEP);
    core_rst_n = 0;
    cfg_rst_n  = 0;
    fall       = core_edge;
    decoder.hunt(1);
    atb.expect_id(ATB_ID_RESET);
    registers.reset();
    board.add_config_event(fall + 1, fall + 8, registers.live);
    window = board.add_window(fall + 1, NEVER, FILTERED);
    fork
      begin
        @(posedge clk_atb);
        #(STEP);
        atb_rst_n = 0;
        repeat (8) @(posedge clk_atb);
        #(STEP);
        atb_rst_n = 1;
      end
      begin
        repeat (8) @(posedge clk_core);
        #(STEP);
        core_rst_n = 1;
        rise       = core_edge;
        board.close_window(window, rise + 2);
        board.expect_loss(rise + 3, 0);
        board.expect_loss(rise + 3, 1);
      end
      begin
        repeat (4) @(posedge clk_cfg);
        #(STEP);
        cfg_rst_n = 1;
      end
    join
    board.clear_overflow_totals();
  endtask

  // --------------------------------------------------------------------------
  // Flush, stop and sync
  // --------------------------------------------------------------------------

  task automatic flush_and_wait(int timeout_cycles = 20000);
    bit done;
    atb.flush(timeout_cycles, done);
  endtask

  task automatic stop_trace();
    @(posedge clk_core);
    #(STEP);
    ctl_stop    = 1;
    stop_first  = core_edge + 1;
    stop_window = board.add_window(stop_first + 1, NEVER, FILTERED);
    void'(board.add_mark(stop_first, stop_first + MARK_DELAY));
    stop_state  = 1;
  endtask

  task automatic wait_stopped(int timeout_cycles);
    int waited;
    waited = 0;
    while (stop_state == 1 && waited < timeout_cycles) begin
      core_wait(1);
      waited++;
    end
    if (stop_state == 1) fail($sformatf("ctl_stopped not seen within %0d cycles of ctl_stop", timeout_cycles));
  endtask

  task automatic resume_trace();
    @(posedge clk_core);
    #(STEP);
    ctl_stop     = 0;
    stop_release = core_edge + 1;
    board.close_window(stop_window, stop_release - 1);
    stop_state   = 3;
  endtask

  task automatic sync_from_atb();
    atb.sync_pulse();
    sync_expected++;
  endtask

  task automatic sync_from_register();
    reg_write(REG_CTRL, CTRL_SYNC | 32'(registers.live.hart_enable));
  endtask

  // The same, giving the last core edge before axi_bvalid was seen
  task automatic sync_write(output longint response_edge);
    reg_write(REG_CTRL, CTRL_SYNC | 32'(registers.live.hart_enable));
    response_edge = last_response_edge;
  endtask

  // --------------------------------------------------------------------------
  // Directed records
  // --------------------------------------------------------------------------

  function automatic slot_plan_t make_slot(int access_type, int size, bit [47:0] address, bit [63:0] data);
    slot_plan_t p;
    p.valid       = 1;
    p.access_type = access_type;
    p.size        = size;
    p.address     = address;
    p.data        = data;
    p.fixed_index = 0;
    p.index       = 0;
    return p;
  endfunction

  function automatic cycle_plan_t empty_cycle();
    cycle_plan_t plan;
    foreach (plan.slot[k]) plan.slot[k].valid = 0;
    return plan;
  endfunction

  task automatic play(cycle_plan_t plan, int gap = 0);
    records.script.push_back(plan);
    repeat (gap) records.script.push_back(empty_cycle());
  endtask

  task automatic play_one(int slot, slot_plan_t p, int gap = 0);
    cycle_plan_t plan;
    plan            = empty_cycle();
    plan.slot[slot] = p;
    play(plan, gap);
  endtask

  task automatic wait_script();
    while (records.script.size() > 0) core_wait(1);
  endtask

  // Delta of exactly the given number of bytes, top byte positive
  function automatic bit [63:0] delta_of(int bytes);
    if (bytes == 0) return 0;
    return 64'h40 << (8 * (bytes - 1));
  endfunction

  bit [47:0] plan_address [HARTS][4];
  bit [63:0] plan_value [HARTS][4];

  function automatic void plan_from_decoder();
    for (int h = 0; h < HARTS; h++)
      for (int s = 0; s < 4; s++) begin
        plan_address[h][s] = decoder.last_address[h][s];
        plan_value[h][s]   = decoder.last_value[h][s];
      end
  endfunction

  // A size-3 record of hart h whose message is exactly length bytes long
  function automatic slot_plan_t sized_record(int h, int length);
    int address_bytes;
    int value_bytes;
    address_bytes      = (length - 4 > 6) ? 6 : length - 4;
    value_bytes        = length - 4 - address_bytes;
    plan_address[h][3] = plan_address[h][3] + delta_of(address_bytes)[47:0];
    plan_value[h][3]   = plan_value[h][3] + delta_of(value_bytes);
    return make_slot(0, 3, plan_address[h][3], plan_value[h][3]);
  endfunction

  // --------------------------------------------------------------------------
  // Start and end of a run
  // --------------------------------------------------------------------------

  string test_name;
  int    seed;

  // A later test of one run starts from the bench's idle state, with every
  // domain reset together as at power-up. finish() ends just after a clk_cfg
  // edge, where the resets fall. A wait here would reorder same-time events
  // in Verilator and shift the random stimulus of every test.
  task automatic start(bit again);
    if (again) begin
      records.idle();
      records.script.delete();
      records.regions = 0;
      records.restart_cursors();
      records.offered = 0;
      atb.beats       = 0;
      atb.ready_mode  = 0;
      atb.expect_id(ATB_ID_RESET);
      stop_state      = 0;
      sync_expected   = 0;
      overflow_cycles = 0;
    end

    board     = new();
    decoder   = new(board);
    registers = new();
    board.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;

    core_rst_n  = 0;
    cfg_rst_n   = 0;
    atb_rst_n   = 0;
    scan_mode   = 0;
    scan_enable = 0;
    scan_in     = 0;
    ctl_stop    = 0;
    decoder.hunt(1);

    // Release the ATB reset first, so that only the core reset ends with a loss sync
    atb_wait(24);
    atb_rst_n = 1;
    core_wait(12);
    core_rst_n = 1;
    @(posedge clk_cfg);
    #(STEP);
    cfg_rst_n = 1;
    board.expect_loss(core_edge + 3, 0);
    board.expect_loss(core_edge + 3, 1);

    atb.checking  = 1;
    axi.checking  = 1;
    core_checking = 1;
    for (int i = 0; i < 200 && board.loss_lines == 0; i++) core_wait(1);
    if (board.loss_lines == 0) fail("no loss sync line after the first reset");
    core_wait(10);
  endtask

  task automatic finish();
    bit [31:0] status;
    records.idle();
    core_wait(60);
    atb.ready_mode = 0;
    if (stop_state != 0) begin
      resume_trace();
      core_wait(10);
    end
    flush_and_wait();
    core_wait(200);
    board.check_final();
    if (board.sync_messages != sync_expected)
      fail($sformatf("%0d sync messages for %0d sync requests", board.sync_messages, sync_expected));
    if (atb_valid) fail("atb_valid still high after the final flush");
    reg_read(REG_STATUS, status);
    if (status[2:0] != 3'b100) fail($sformatf("STATUS reads %08h at the end of the run", status));

    $display("SUMMARY test=%s seed=%0d offered=%0d decoded=%0d overflow_messages=%0d syncs=%0d loss_lines=%0d beats=%0d errors=%0d",
             test_name, seed, records.offered, board.decoded_records, board.overflow_messages,
             board.sync_messages, board.loss_lines, atb.beats, errors);
  endtask

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  `include "dte_tb_runs.svh"

  // +test takes one test or several separated by commas
  initial begin
    string test_list;
    string tests [$];
    int    from;

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    from = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (tests[i]) begin
      void'($urandom(seed));
      test_name = tests[i];
      start(i > 0);
      case (test_name)
        "workload":          run_workload();
        "overload":          run_overload();
        "one_hart":          run_one_hart();
        "sync":              run_sync();
        "flush_stop":        run_flush_stop();
        "stall_idle":        run_stall_idle();
        "reset_core":        run_reset_core();
        "reset_cfg":         run_reset_cfg();
        "reset_atb":         run_reset_atb();
        "reset_all":         run_reset_all();
        "config":            run_config();
        "pairs":             run_pairs();
        "flush_atb_reset":   run_flush_atb_reset();
        "flush_atb_traffic": run_flush_atb_traffic();
        "stop_again":        run_stop_again();
        "stop_atb_reset":    run_stop_atb_reset();
        "marked_atb_reset":  run_marked_atb_reset();
        default:             fail($sformatf("unknown test %s", test_name));
      endcase
      finish();
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
