// ============================================================================
// dte_tb_runs.svh: tests of the top-level testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Workload
// ----------------------------------------------------------------------------

task automatic run_workload();
  longint burst_start;
  longint beats_start;
  longint decoded;
  longint records_rate;
  longint records_floor;
  longint bytes_rate;

  setup_full(4'hF);
  atb.ready_mode = 0;
  records.restart_cursors();
  core_wait(100);

  // Burst of exactly MERGE_WIDTH 6-byte records per cycle. It gives about
  // 562 beats, so the rate is timed over beats 32 to 520, while complete
  // lines still wait in the burst FIFO.
  beats_start            = atb.beats;
  atb.mark_beat[0]       = beats_start + 32;
  atb.mark_beat[1]       = beats_start + 520;
  records.traffic.rotate = 1;
  burst_start            = core_edge + 1;
  core_wait(500);
  records.idle();

  while (atb.mark_cycle[1] == 0 && core_edge < burst_start + 3000) core_wait(10);
  core_wait(100);
  flush_and_wait();
  core_wait(50);

  decoded       = board.count_decoded(burst_start, burst_start + 499);
  records_rate  = decoded * 1000 / 500;
  records_floor = 950 * MERGE_WIDTH;
  $display("FIGURE records_per_kcycle %0d", records_rate);
  if (records_rate < records_floor)
    fail($sformatf("records_per_kcycle %0d is below %0d", records_rate, records_floor));

  if (atb.mark_cycle[1] > atb.mark_cycle[0]) begin
    bytes_rate = 16 * (atb.mark_beat[1] - atb.mark_beat[0]) * 1000 / (atb.mark_cycle[1] - atb.mark_cycle[0]);
    $display("FIGURE atb_bytes_per_kcycle %0d", bytes_rate);
    if (bytes_rate < 15200) fail($sformatf("atb_bytes_per_kcycle %0d is below 95%% of 16000", bytes_rate));
  end else begin
    fail("the burst did not give 520 ATB beats");
  end

  // Mixed traffic for activity
  setup_mixed();
  traffic_mixed(30);
  atb.ready_mode    = 1;
  atb.ready_percent = 85;
  core_wait(1500);
  sync_from_atb();
  core_wait(800);
  sync_from_register();
  core_wait(700);
endtask

// ----------------------------------------------------------------------------
// Overload
// ----------------------------------------------------------------------------

task automatic run_overload();
  bit [31:0] status;

  setup_mixed();
  traffic_wide(100);
  atb.ready_mode = 3;
  atb.stall_min  = 200;
  atb.stall_max  = 600;
  atb.run_max    = 300;
  core_wait(4000);

  records.idle();
  atb.ready_mode = 0;
  core_wait(100);
  flush_and_wait();
  core_wait(100);

  if (board.overflow_messages == 0) fail("overload gave no overflow message");
  if (overflow_cycles == 0) fail("ctl_overflow never rose under overload");
  check_drops("after overload");
  reg_read(REG_STATUS, status);
  if (status[1]) fail("STATUS.OVERFLOW high after every overflow message was sent");

  saturated_count();
endtask

// One hart drops both slots in every cycle behind a stalled ATB, for more
// drops than the 16-bit overflow count holds. Its one overflow message must
// carry 65535, while DROPS0 keeps the exact number.
task automatic saturated_count();
  longint    drops_before;
  longint    traffic_end;
  int        saturated_before;
  bit [31:0] drops;

  records.idle();
  core_wait(20);
  setup_full(4'hF);
  core_wait(20);
  reg_read(REG_DROPS, drops);
  drops_before     = drops;
  saturated_before = board.saturated_messages;

  traffic_wide(0);
  records.traffic.type_weight = '{1, 1, 1, 0};
  records.traffic.rate[0]     = 100;
  records.traffic.rate[1]     = 100;
  atb.ready_mode              = 2;
  core_wait(33600);
  records.idle();
  traffic_end = core_edge + 1;
  core_wait(20);
  atb.ready_mode = 0;
  core_wait(200);
  flush_and_wait();
  core_wait(50);

  board.settle(traffic_end, "after a saturated overflow count");
  if (board.saturated_messages != saturated_before + 1)
    fail($sformatf("%0d overflow messages of count 65535 after more than 65535 drops of one hart",
                   board.saturated_messages - saturated_before));
  reg_read(REG_DROPS, drops);
  if (drops - drops_before <= 65535)
    fail($sformatf("only %0d drops of hart 0 while the ATB was stalled", drops - drops_before));
  check_drops("after a saturated overflow count");
endtask

// ----------------------------------------------------------------------------
// One hart at full rate
// ----------------------------------------------------------------------------

task automatic run_one_hart();
  setup_full(4'hF);
  atb.ready_mode = 0;
  for (int h = 0; h < HARTS; h++) begin
    traffic_small(0);
    records.traffic.rate[2 * h]     = 100;
    records.traffic.rate[2 * h + 1] = 100;
    core_wait(1200);
    records.idle();
    core_wait(100);
  end
  flush_and_wait();
  core_wait(50);
  if (board.overflow_messages != 0)
    fail($sformatf("%0d overflow messages with one hart at two records per cycle", board.overflow_messages));
  check_drops("after one hart at full rate");

  // Third message of one lane behind a selection of one. The first two
  // messages exceed 32 bytes together, so the merge takes one. The next
  // three positions hold the lane's second, another lane's, then the lane's
  // third message, which was not one of its heads when the snapshot was
  // taken.
  reg_write(REG_IDLE_FLUSH, 16);
  plan_from_decoder();
  for (int h = 0; h < HARTS; h++) begin
    for (int shape = 0; shape < 2; shape++) begin
      for (int gap = 0; gap < 3; gap++) begin
        cycle_plan_t first;
        cycle_plan_t second;
        longint      case_start;
        if ((shape == 0 && h == HARTS - 1) || (shape == 1 && h == 0)) continue;

        first  = empty_cycle();
        second = empty_cycle();
        first.slot[2 * h]     = sized_record(h, 18);
        first.slot[2 * h + 1] = sized_record(h, 16);
        if (shape == 0) first.slot[2 * h + 2] = sized_record(h + 1, 4);
        else second.slot[2 * h - 2] = sized_record(h - 1, 4);
        second.slot[2 * h]     = sized_record(h, 4);
        second.slot[2 * h + 1] = sized_record(h, 4);

        case_start = core_edge + 1;
        play(first, gap);
        play(second, 80);
        wait_script();
        if (board.count_decoded(case_start, core_edge) != 5)
          fail($sformatf("third message of hart %0d behind a selection of one: %0d of 5 records decoded (shape %0d gap %0d)",
                         h, board.count_decoded(case_start, core_edge), shape, gap));
      end
    end
  end
endtask

// ----------------------------------------------------------------------------
// Sync
// ----------------------------------------------------------------------------

task automatic run_sync();
  setup_mixed();
  traffic_mixed(40);
  atb.ready_mode    = 1;
  atb.ready_percent = 90;

  // Mid-traffic, from both sources
  for (int i = 0; i < 6; i++) begin
    core_wait(150 + $urandom_range(150));
    if (i % 2 == 0) sync_from_atb();
    else sync_from_register();
  end

  // Two requests while the first sync message waits behind a stalled ATB
  core_wait(100);
  atb.ready_mode = 2;
  traffic_mixed(25);
  core_wait(120);
  sync_from_atb();
  core_wait(40);
  sync_from_register();
  core_wait(40);
  atb.ready_mode = 1;
  core_wait(600);

  // The same with the burst FIFO full, so that the packer holds the sync message
  atb.ready_mode = 2;
  traffic_wide(100);
  core_wait(450);
  records.idle();
  core_wait(50);
  sync_from_atb();
  core_wait(30);
  traffic_mixed(20);
  sync_from_register();
  core_wait(50);
  atb.ready_mode = 1;
  core_wait(800);

  // Commit and sync in one write
  reg_write(REG_CTRL, CTRL_SYNC | CTRL_COMMIT | 32'hF);
  core_wait(400);

  // Syncs behind one to MERGE_WIDTH records in every cycle. The merge keeps
  // up by taking one cycle's records per selection, so a sync message
  // reaches the first slot right after a selection of that many messages.
  setup_full(4'hF);
  atb.ready_mode = 0;
  for (int count = 1; count <= MERGE_WIDTH; count++) begin
    records.idle();
    records.traffic.repeat_percent = 100;
    records.traffic.size_weight    = '{0, 0, 0, 1};
    for (int k = 0; k < count; k++) records.traffic.rate[k] = 100;
    core_wait(40);
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) sync_from_atb();
      else sync_from_register();
      core_wait(30 + $urandom_range(20));
    end
    records.idle();
    core_wait(200);
  end
endtask

// ----------------------------------------------------------------------------
// Flush and stop
// ----------------------------------------------------------------------------

task automatic run_flush_stop();
  bit [31:0] status;

  setup_mixed();
  traffic_wide(100);
  atb.ready_mode    = 1;
  atb.ready_percent = 70;

  // Flush and stop under overload, so that drop counts are pending
  core_wait(300);
  flush_and_wait();
  core_wait(200);
  stop_trace();
  wait_stopped(20000);
  core_wait(100);
  resume_trace();
  core_wait(300);

  // Flush and stop together
  fork
    begin
      stop_trace();
      wait_stopped(20000);
    end
    flush_and_wait();
  join
  core_wait(60);
  resume_trace();
  core_wait(300);

  // Stop with moderate traffic, held while traffic goes on
  traffic_mixed(30);
  core_wait(200);
  stop_trace();
  wait_stopped(20000);
  core_wait(300);
  reg_read(REG_STATUS, status);
  if (!status[0]) fail($sformatf("STATUS.STOPPED low while ctl_stopped is high: %08h", status));
  resume_trace();
  core_wait(300);

  // A lone record that only the flush pad can send, and STATUS.MARKED
  records.idle();
  core_wait(100);
  flush_and_wait();
  atb.ready_mode = 2;
  play_one(2, make_slot(1, 2, 48'h0000_1000_0100, 64'h1234_5678));
  core_wait(4);
  fork
    flush_and_wait();
    begin
      core_wait(40);
      reg_read(REG_STATUS, status);
      if (!status[3]) fail($sformatf("STATUS.MARKED low while a flush waits on a stalled ATB: %08h", status));
      atb.ready_mode = 0;
    end
  join
  reg_read(REG_STATUS, status);
  if (status[3]) fail($sformatf("STATUS.MARKED high after the flush: %08h", status));

  // A lone record that only the stop pad can send
  play_one(5, make_slot(0, 3, 48'h0000_1000_0200, 64'h99));
  core_wait(3);
  stop_trace();
  wait_stopped(5000);
  core_wait(20);
  resume_trace();
  core_wait(50);

  sync_meets_marks();
endtask

// A register sync, a flush and a stop over light traffic, so that the
// current line is open. The stop and the flush are started at eight offsets
// from the write, in opposite order, which makes each meet the sync in one
// cycle at one of them. A sync whose write was answered before the stop or
// the flush request was first sampled acted before that mark was set, so its
// message must have left before the mark completed.
task automatic sync_meets_marks();
  longint response_edge;
  int     syncs_before;
  int     before_stop;
  int     after_stop;
  int     before_flush;
  int     after_flush;

  traffic_mixed(4);
  atb.ready_mode = 0;
  before_stop    = 0;
  after_stop     = 0;
  before_flush   = 0;
  after_flush    = 0;
  core_wait(100);

  for (int offset = 0; offset < 8; offset++) begin
    syncs_before = board.sync_messages;
    fork
      sync_write(response_edge);
      begin
        core_wait(offset);
        stop_trace();
        wait_stopped(5000);
      end
      begin
        core_wait(7 - offset);
        flush_and_wait();
      end
    join
    if (board.verbose)
      $display("TRACE %0.3f ns sync answered at edge %0d, stop sampled at edge %0d, flush requested at edge %0d",
               $realtime, response_edge, stop_first, atb.flush_limit);
    if (response_edge < stop_first) before_stop++;
    else after_stop++;
    if (response_edge < atb.flush_limit) before_flush++;
    else after_flush++;
    if (response_edge < stop_first && stopped_syncs == syncs_before)
      fail($sformatf("sync answered at edge %0d not sent before the stop sampled at edge %0d had completed",
                     response_edge, stop_first));
    if (response_edge < atb.flush_limit && atb.flush_syncs == syncs_before)
      fail($sformatf("sync answered at edge %0d not sent before the flush requested at edge %0d had completed",
                     response_edge, atb.flush_limit));
    core_wait(20);
    resume_trace();
    core_wait(40 + $urandom_range(40));
  end
  if (before_stop == 0 || after_stop == 0 || before_flush == 0 || after_flush == 0)
    fail($sformatf("offsets do not straddle the sync: answered before the stop %0d, after %0d, before the flush %0d, after %0d",
                   before_stop, after_stop, before_flush, after_flush));
endtask

// ----------------------------------------------------------------------------
// Long stall, idle and idle padding
// ----------------------------------------------------------------------------

task automatic lone_record_delay(bit [31:0] idle_flush, int wait_limit, output longint delay);
  longint offered_cycle;
  reg_write(REG_IDLE_FLUSH, idle_flush);
  core_wait(20);
  offered_cycle = core_edge + 1;
  play_one(0, make_slot(0, 3, 48'h0000_1000_0300 + 48'(core_edge % 64), 64'(core_edge)));
  delay = -1;
  for (int i = 0; i < wait_limit && delay < 0; i++) begin
    core_wait(1);
    if (board.count_decoded(offered_cycle, offered_cycle) == 1) delay = core_edge - offered_cycle;
  end
endtask

task automatic run_stall_idle();
  longint delay;
  int     split [6][3];
  int     case_start;
  int     expected;

  setup_full(4'hF);

  // ATB held for 650 cycles: fill, drops, then idle while the FIFO is full
  atb.ready_mode = 2;
  traffic_mixed(60);
  core_wait(350);
  records.idle();
  core_wait(300);
  atb.ready_mode = 0;
  core_wait(1200);
  flush_and_wait();
  core_wait(50);
  if (board.overflow_messages == 0) fail("the long stall gave no overflow message");

  // One message completes a line while the read side is idle. Each case is
  // the message lengths of a first cycle, then of a later cycle.
  split = '{'{14, 0, 18}, '{18, 6, 8}, '{14, 14, 4}, '{9, 5, 18}, '{4, 10, 18}, '{16, 0, 16}};
  plan_from_decoder();
  foreach (split[i]) begin
    cycle_plan_t plan;
    case_start = core_edge + 1;
    plan       = empty_cycle();
    plan.slot[0] = sized_record(0, split[i][0]);
    expected   = 2;
    if (split[i][1] != 0) begin
      plan.slot[1] = sized_record(0, split[i][1]);
      expected++;
    end
    play(plan, 60);
    play_one(0, sized_record(0, split[i][2]));
    wait_script();
    core_wait(80);
    if (board.count_decoded(case_start, core_edge) != expected)
      fail($sformatf("line completed by one message with the read side idle: %0d of %0d records decoded (lengths %0d %0d %0d)",
                     board.count_decoded(case_start, core_edge), expected, split[i][0], split[i][1], split[i][2]));
  end

  // Idle padding
  lone_record_delay(40, 400, delay);
  if (delay < 40 || delay > 140) fail($sformatf("lone record sent %0d cycles after it, IDLE_FLUSH 40", delay));
  lone_record_delay(0, 600, delay);
  if (delay >= 0) fail($sformatf("lone record sent %0d cycles after it with IDLE_FLUSH 0", delay));
  flush_and_wait();
  lone_record_delay(32'h100, 600, delay);
  if (delay < 256 || delay > 356) fail($sformatf("lone record sent %0d cycles after it, IDLE_FLUSH 256", delay));
endtask

// ----------------------------------------------------------------------------
// Core reset alone
// ----------------------------------------------------------------------------

task automatic run_reset_core();
  longint      first_after [3];
  longint      held_after;
  longint      beats;
  bit [31:0]   status;
  longint      fall;
  cycle_plan_t plan;

  setup_mixed();
  atb.ready_mode    = 1;
  atb.ready_percent = 60;

  for (int i = 0; i < 3; i++) begin
    traffic_wide(100);
    core_wait(300 + $urandom_range(200));
    fall = core_edge;
    fork
      begin
        core_reset_pulse(first_after[i]);
        traffic_mixed(10);
        plan = empty_cycle();
        for (int k = 0; k < SLOTS; k++)
          plan.slot[k] = make_slot(k % 3, k % 4, 48'h7FFF_8000_0000 + 48'(64 * k), 64'(k + 1));
        play(empty_cycle());
        play(empty_cycle());
        play(plan);
      end
      begin
        longint    write_edge;
        longint    response_edge;
        longint    read_edge;
        bit [31:0] status;
        cfg_wait(2);
        axi.transfer(0, 8'h00, 0, 0, 0, 0, 1, REG_STATUS, 0, write_edge, response_edge, read_edge, status);
        if (read_edge >= fall + 6 && read_edge <= fall + 11 && status != 32'h4)
          fail($sformatf("STATUS reads %08h while clk_core is in reset", status));
      end
    join
    core_wait(60);
    check_drops("after a core reset");
    check_model_registers("after a core reset");
  end

  // A beat held on a stalled ATB across a core reset, accepted once the
  // reset has ended in both domains, then the asynchronous FIFO filled again
  traffic_mixed(30);
  atb.ready_mode = 2;
  core_wait(200);
  if (!atb_valid) fail("no beat held on a stalled ATB before a core reset");
  core_reset_pulse(held_after);
  core_wait(40);
  atb.ready_mode = 0;
  core_wait(150);
  atb.ready_mode = 2;
  core_wait(300);
  atb.ready_mode    = 1;
  atb.ready_percent = 60;
  core_wait(300);

  // A flush whose padded line has one beat accepted and one held must wait
  records.idle();
  atb.ready_mode = 0;
  core_wait(100);
  flush_and_wait();
  core_wait(50);
  play_one(4, make_slot(1, 3, 48'h7FFF_8000_1000, 64'h55));
  core_wait(30);
  beats           = atb.beats;
  atb.beat_budget = 1;
  atb.ready_mode  = 4;
  fork
    flush_and_wait();
    begin
      core_wait(150);
      if (atb.beats != beats + 1)
        fail($sformatf("%0d beats accepted with a budget of one", atb.beats - beats));
      if (atb.flush_done) fail("atb_afready before the second beat of the padded line was accepted");
      reg_read(REG_STATUS, status);
      if (status[3:2] != 2'b10)
        fail($sformatf("STATUS reads %08h with half of the padded line sent", status));
      atb.ready_mode = 0;
    end
  join
  records.idle();
  core_wait(60);
  flush_and_wait();
  foreach (first_after[i]) begin
    if (board.count_decoded(first_after[i], first_after[i]) != SLOTS)
      fail($sformatf("records of the first cycle after a core reset: %0d of %0d decoded",
                     board.count_decoded(first_after[i], first_after[i]), SLOTS));
  end
endtask

// ----------------------------------------------------------------------------
// Cfg reset alone
// ----------------------------------------------------------------------------

// Edges from presenting an access to its acceptance, with clk_cfg idle
task automatic axi_latency(output longint write_latency, output longint read_latency);
  longint    start_edge;
  longint    write_edge;
  longint    response_edge;
  longint    read_edge;
  bit [31:0] data;
  bit        sync;
  bit        commit;
  cfg_wait(1);
  start_edge = core_edge + 4;
  axi.transfer(1, REG_IDLE_FLUSH, 32'h200, 4'hF, 0, 0, 1, REG_ATB_ID, 0, write_edge, response_edge, read_edge, data);
  registers.write(REG_IDLE_FLUSH, 32'h200, 4'hF, sync, commit);
  write_latency = write_edge - start_edge;
  read_latency  = read_edge - start_edge;
endtask

task automatic run_reset_cfg();
  longint    write_latency;
  longint    read_latency;
  longint    start_edge;
  longint    write_edge;
  longint    response_edge;
  longint    read_edge;
  bit [31:0] data;
  bit        sync;
  bit        commit;

  setup_mixed();
  reg_write(REG_ATB_ID, 32'h2A);
  traffic_mixed(20);
  atb.ready_mode    = 1;
  atb.ready_percent = 80;

  for (int i = 0; i < 2; i++) begin
    axi_latency(write_latency, read_latency);
    core_wait(200 + $urandom_range(200));
    cfg_reset_pulse();

    // A write and a read presented at the first edge after the reset ends
    cfg_wait(1);
    start_edge = core_edge + 4;
    atb.expect_id(7'h33);
    axi.transfer(1, REG_ATB_ID, 32'h33, 4'hF, 0, 0, 1, REG_IDLE_FLUSH, 0, write_edge, response_edge, read_edge, data);
    registers.write(REG_ATB_ID, 32'h33, 4'hF, sync, commit);
    if (write_edge - start_edge != write_latency || read_edge - start_edge != read_latency)
      fail($sformatf("AXI4-Lite access after a cfg reset accepted at write %0d read %0d edges, idle %0d %0d",
                     write_edge - start_edge, read_edge - start_edge, write_latency, read_latency));
    if (data != 32'(IDLE_FLUSH_RESET)) fail($sformatf("IDLE_FLUSH reads %08h after a cfg reset", data));

    check_model_registers("after a cfg reset");
    core_wait(200);
    setup_mixed();
    core_wait(300);
  end
endtask

// ----------------------------------------------------------------------------
// ATB reset alone
// ----------------------------------------------------------------------------

task automatic run_reset_atb();
  longint beats;

  setup_mixed();
  traffic_mixed(25);
  atb.ready_mode    = 1;
  atb.ready_percent = 75;

  // Start of the reset swept over ten consecutive clk_atb cycles after a beat
  for (int i = 0; i < 10; i++) begin
    core_wait(250);
    beats = atb.beats;
    while (atb.beats == beats) atb_wait(1);
    if (i == 3) begin
      fork
        flush_and_wait();
      join_none
    end
    atb_wait(i);
    atb_reset_pulse();
    if (i == 5) begin
      atb_wait(2);
      flush_and_wait();
    end
  end

  // With the burst FIFO full
  core_wait(250);
  atb.ready_mode = 2;
  traffic_wide(100);
  core_wait(450);
  records.idle();
  core_wait(60);
  atb_reset_pulse();
  atb.ready_mode = 1;
  traffic_mixed(25);
  core_wait(600);
endtask

// ----------------------------------------------------------------------------
// All resets together
// ----------------------------------------------------------------------------

task automatic run_reset_all();
  setup_mixed();
  traffic_mixed(50);
  atb.ready_mode    = 1;
  atb.ready_percent = 70;

  for (int i = 0; i < 4; i++) begin
    core_wait(200 + $urandom_range(400));
    all_reset_pulse();
    core_wait(40);
    check_drops("after a reset of all domains");
    check_model_registers("after a reset of all domains");
    setup_mixed();
  end
  core_wait(400);
endtask

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------

task automatic run_config();
  bit [31:0] data;
  bit [31:0] old_value;
  bit [31:0] new_value;
  longint    write_edge;
  longint    response_edge;
  longint    read_edge;
  bit        sync;
  bit        commit;
  int        met;

  // Reset values, including unmapped words
  for (int word = 0; word < 64; word++) begin
    bit [31:0] expected;
    expected = registers.expected(8'(4 * word));
    if (word == 1) expected = 32'h4;
    reg_check(8'(4 * word), expected, "at reset");
  end

  // Every writable bit, read-only and unmapped words
  for (int word = 2; word < 28; word++) reg_write(8'(4 * word), 32'hFFFF_FFFF);
  reg_write(REG_CTRL, 32'hFFFF_FFFF);
  for (int word = 28; word < 64; word += 5) reg_write(8'(4 * word), 32'hFFFF_FFFF);
  check_model_registers("after writing ones");
  flush_and_wait();
  reg_check(REG_STATUS, 32'h4, "after writing ones and a flush");
  for (int h = 0; h < HARTS; h++) reg_check(REG_DROPS + 8'(4 * h), 0, "after writing ones");
  reg_check(8'h70, 0, "unmapped");
  reg_check(8'hFC, 0, "unmapped");

  // Strobes and ignored address bits
  for (int i = 0; i < 24; i++) begin
    bit [7:0] address;
    address = 8'(4 * (2 + $urandom_range(25))) | 8'($urandom_range(3));
    reg_write(address, $urandom, 4'($urandom));
  end
  check_model_registers("after strobed writes");
  reg_check(REG_ATB_ID | 8'h3, registers.expected(REG_ATB_ID), "at offset 0x0B");

  // Address and data in either order
  reg_write(REG_IDLE_FLUSH, 32'h1234, 4'hF, 3, 0);
  reg_check(REG_IDLE_FLUSH, 32'h1234, "after data before address");
  reg_write(REG_IDLE_FLUSH, 32'h0321, 4'hF, 0, 4);
  reg_check(REG_IDLE_FLUSH, 32'h0321, "after address before data");
  reg_write(REG_IDLE_FLUSH, 32'h0100);

  // A read and a write of one register meeting at one edge
  met = 0;
  for (int i = 0; i < 8; i++) begin
    old_value = registers.expected(REG_RANGES);
    new_value = $urandom;
    axi.transfer(1, REG_RANGES, new_value, 4'hF, i % 2, (i / 2) % 2, 1, REG_RANGES, (i / 4) % 2,
                 write_edge, response_edge, read_edge, data);
    registers.write(REG_RANGES, new_value, 4'hF, sync, commit);
    if (read_edge == write_edge) met++;
    if (read_edge <= write_edge && data != old_value)
      fail($sformatf("read accepted at or before the write returned %08h, expected old %08h", data, old_value));
    if (read_edge > write_edge && data != registers.expected(REG_RANGES))
      fail($sformatf("read accepted after the write returned %08h, expected new %08h", data,
                     registers.expected(REG_RANGES)));
  end
  if (met == 0) fail("no read and write of one register were accepted at one edge");

  // Range writes while tracing: shadow first, then commit
  setup_mixed();
  reg_write(REG_IDLE_FLUSH, 32'h80);
  traffic_mixed(35);
  atb.ready_mode    = 1;
  atb.ready_percent = 85;
  core_wait(200);
  for (int i = 0; i < 8; i++) begin
    int        r;
    bit [47:0] low;
    bit [47:0] high;
    r    = $urandom_range(3);
    low  = records.region_low[i % 3] + 48'($urandom_range(255));
    high = low + 48'($urandom) + 48'($urandom_range(2000));
    set_range(r, low, high, 4'($urandom) | CFG_EN);
    core_wait(50 + $urandom_range(50));
    if (i % 3 == 2) reg_write(REG_CTRL, CTRL_COMMIT | CTRL_SYNC | 32'($urandom_range(15)));
    else reg_write(REG_CTRL, CTRL_COMMIT | 32'($urandom_range(15)));
    core_wait(100 + $urandom_range(100));
  end

  // ATB ID changes with beats leaving
  for (int i = 0; i < 4; i++) begin
    reg_write(REG_ATB_ID, 32'($urandom_range(127)));
    core_wait(150);
  end
  reg_write(REG_CTRL, CTRL_COMMIT | 32'hF);
  core_wait(300);

  range_sweep();
endtask

// Every range alone, on all eight slots, against addresses that differ from
// LOW or HIGH in one bit. The three bound pairs give each bound bit both
// values, and LOW - 1 and HIGH + 1 differ from their bound in bit 0 alone,
// so each bit is also compared equal above a difference in bit 0.
task automatic range_sweep();
  bit [47:0]   low [3];
  bit [47:0]   high [3];
  bit [47:0]   probe [$];
  cycle_plan_t plan;

  low  = '{48'h5555_5555_5555, 48'h0000_0000_0000, 48'hAAAA_AAAA_AAAB};
  high = '{48'hAAAA_AAAA_AAAA, 48'h5555_5555_5554, 48'hFFFF_FFFF_FFFF};

  records.idle();
  atb.ready_mode = 0;
  core_wait(100);

  for (int r = 0; r < RANGES; r++) begin
    for (int i = 0; i < 3; i++) begin
      for (int other = 0; other < RANGES; other++)
        if (other != r) reg_write(REG_CFG + 8'(4 * other), 0);
      set_range(r, low[i], high[i], CFG_ALL);
      reg_write(REG_CTRL, CTRL_COMMIT | 32'hF);

      probe.delete();
      for (int k = 0; k < 48; k++) begin
        probe.push_back(low[i] ^ (48'd1 << k));
        probe.push_back(high[i] ^ (48'd1 << k));
      end
      probe.push_back(low[i] - 48'd1);
      probe.push_back(low[i]);
      probe.push_back(high[i]);
      probe.push_back(high[i] + 48'd1);

      foreach (probe[p]) begin
        plan = empty_cycle();
        for (int k = 0; k < SLOTS; k++) plan.slot[k] = make_slot(p % 3, 3, probe[p], 64'h77);
        play(plan, 3);
      end
      wait_script();
      core_wait(20);
    end
  end
endtask

// ----------------------------------------------------------------------------
// Pairs and directed cases
// ----------------------------------------------------------------------------

task automatic run_pairs();
  cycle_plan_t plan;

  set_range(0, 48'h0000_0000_1000, 48'h0000_0000_1FFF, CFG_ALL);
  set_range(1, 48'h0000_0000_3000, 48'h0000_0000_3FFF, CFG_EN | CFG_LOAD);
  set_range(2, 48'h4000_0000_0000, 48'hBFFF_FFFF_FFFF, CFG_EN | CFG_STORE | CFG_AMO);
  set_range(3, 48'h0000_0000_7000, 48'h0000_0000_7FFF, CFG_LOAD | CFG_STORE | CFG_AMO);
  reg_write(REG_CTRL, CTRL_COMMIT | 32'hF);
  atb.ready_mode = 0;

  // Bases for every hart and size
  for (int h = 0; h < HARTS; h++)
    for (int s = 0; s < 4; s++)
      play_one(2 * h, make_slot(0, s, 48'h1F00 + 48'(16 * s), 64'hA5A5_A5A5_A5A5_A5A5), 1);

  // Both slots of one hart with one size: slot 1 against slot 0
  plan = empty_cycle();
  plan.slot[0] = make_slot(0, 2, 48'h1100, 64'h1111_0000);
  plan.slot[1] = make_slot(1, 2, 48'h1104, 64'h1111_0004);
  play(plan, 2);

  // Slot 0 out of range, slot 1 in range: slot 1 against the last registers
  plan = empty_cycle();
  plan.slot[0] = make_slot(0, 2, 48'h2000, 64'h2222_2222);
  plan.slot[1] = make_slot(0, 2, 48'h1108, 64'h1111_0008);
  play(plan, 2);

  // Slot 0 of a type that its range refuses, and of type 3
  plan = empty_cycle();
  plan.slot[2] = make_slot(1, 1, 48'h3100, 64'h3333);
  plan.slot[3] = make_slot(0, 1, 48'h3104, 64'h3334);
  plan.slot[4] = make_slot(3, 3, 48'h1200, 64'h4444);
  plan.slot[5] = make_slot(2, 3, 48'h1208, 64'h4445);
  play(plan, 2);

  // Two 18-byte messages of one hart in one cycle
  plan = empty_cycle();
  plan.slot[2] = make_slot(1, 3, 48'h5555_5555_5555, 64'h5555_5555_5555_5555);
  plan.slot[3] = make_slot(2, 3, 48'hAAAA_AAAA_AAAA, 64'hAAAA_AAAA_AAAA_AAAA);
  play(plan, 2);

  // The same for every hart at once
  plan = empty_cycle();
  for (int h = 0; h < HARTS; h++) begin
    plan.slot[2 * h]     = make_slot(1, 3, 48'h6123_4567_89AB + 48'(h), 64'h0123_4567_89AB_CDEF * 64'(h + 3));
    plan.slot[2 * h + 1] = make_slot(2, 3, 48'hB876_5432_1000 - 48'(h), 64'hFEDC_BA98_7654_3210 * 64'(h + 5));
  end
  play(plan, 2);

  // Mixed sizes in one hart, and truncated values
  plan = empty_cycle();
  plan.slot[6] = make_slot(0, 0, 48'h1300, 64'hDEAD_BEEF_CAFE_BA12);
  plan.slot[7] = make_slot(1, 1, 48'h1302, 64'hDEAD_BEEF_CAFE_BA34);
  play(plan, 2);
  plan = empty_cycle();
  plan.slot[6] = make_slot(2, 2, 48'h1304, 64'hFFFF_FFFF_8000_0001);
  plan.slot[7] = make_slot(0, 2, 48'h1308, 64'h0000_0000_7FFF_FFFF);
  play(plan, 2);

  // Range bounds, types and a disabled range
  play_one(0, make_slot(0, 3, 48'h0FFF, 64'h1), 1);
  play_one(0, make_slot(0, 3, 48'h1000, 64'h2), 1);
  play_one(0, make_slot(1, 3, 48'h1FFF, 64'h3), 1);
  play_one(0, make_slot(2, 3, 48'h2000, 64'h4), 1);
  play_one(1, make_slot(1, 3, 48'h3000, 64'h5), 1);
  play_one(1, make_slot(0, 3, 48'h3FFF, 64'h6), 1);
  play_one(2, make_slot(0, 3, 48'h4000_0000_0000, 64'h7), 1);
  play_one(2, make_slot(1, 3, 48'h3FFF_FFFF_FFFF, 64'h8), 1);
  play_one(3, make_slot(2, 3, 48'hBFFF_FFFF_FFFF, 64'h9), 1);
  play_one(3, make_slot(2, 3, 48'hC000_0000_0000, 64'hA), 1);
  play_one(4, make_slot(0, 3, 48'h7800, 64'hB), 1);
  play_one(5, make_slot(3, 3, 48'h1800, 64'hC), 1);
  wait_script();
  core_wait(50);

  // A disabled hart
  reg_write(REG_CTRL, 32'hB);
  plan = empty_cycle();
  for (int k = 0; k < SLOTS; k++) plan.slot[k] = make_slot(k % 3, 3 - k % 4, 48'h1400 + 48'(8 * k), 64'(k));
  play(plan, 4);
  wait_script();
  core_wait(20);
  reg_write(REG_CTRL, 32'hF);

  // Random pairs: both slots busy, two sizes, half of the records outside
  records.set_region(0, 48'h0000_0000_0F00, 48'h0000_0000_20FF);
  records.set_region(1, 48'h0000_0000_2F00, 48'h0000_0000_40FF);
  traffic_mixed(90);
  records.traffic.size_weight = '{0, 0, 1, 1};
  records.traffic.step_max    = 64;
  core_wait(1200);

  foreach (vector_cases[i]) play_vectors(vector_cases[i]);
endtask

string vector_cases [6] = '{"pairs", "mixed_sizes", "types", "trim_edges", "wide_pair", "random"};

// Vector files from the reference model, played with every hart enabled and
// one range over every address and type, when they are present.
task automatic play_vectors(string name);
  logic [1063:0] cycle_word [4096];
  logic [159:0]  expect_word [4096];
  string         records_file;
  string         expect_file;
  int            file;
  int            cycles;
  int            expected;
  int            first;
  cycle_plan_t   plan;

  records_file = {"tests/cases/", name, ".records.hex"};
  expect_file  = {"tests/cases/", name, ".expect.hex"};
  file = $fopen(records_file, "r");
  if (file == 0) begin
    $display("NOTE no vector file %s", records_file);
    return;
  end
  $fclose(file);

  foreach (cycle_word[i]) cycle_word[i] = '1;
  foreach (expect_word[i]) expect_word[i] = '1;
  $readmemh(records_file, cycle_word);
  $readmemh(expect_file, expect_word);
  cycles = 0;
  while (cycles < 4096 && cycle_word[cycles] !== '1) cycles++;
  expected = 0;
  while (expected < 4096 && expect_word[expected] !== '1) expected++;

  records.idle();
  setup_full(4'hF);
  sync_from_register();
  core_wait(100);
  flush_and_wait();
  core_wait(50);
  board.collected.delete();
  board.collecting = 1;

  for (int c = 0; c < cycles; c++) begin
    plan = empty_cycle();
    for (int k = 0; k < SLOTS; k++) begin
      if (cycle_word[c][k]) begin
        plan.slot[k]             = make_slot(cycle_word[c][8 + 2 * k +: 2], cycle_word[c][24 + 2 * k +: 2],
                                             cycle_word[c][40 + 48 * k +: 48], cycle_word[c][424 + 64 * k +: 64]);
        plan.slot[k].fixed_index = 1;
        plan.slot[k].index       = cycle_word[c][936 + 16 * k +: 16];
      end
    end
    play(plan);
  end
  wait_script();
  core_wait(100);
  flush_and_wait();
  core_wait(50);
  board.collecting = 0;

  // Leading sync and loss entries stand for the model's own start
  first = 0;
  while (first < expected && expect_word[first][159:152] >= 3) first++;
  if (board.collected.size() != expected - first)
    fail($sformatf("vectors %s: %0d messages decoded, %0d expected", name, board.collected.size(), expected - first));
  for (int i = 0; i < board.collected.size() && first + i < expected; i++) begin
    message_t     m;
    logic [159:0] w;
    m = board.collected[i];
    w = expect_word[first + i];
    if (m.kind != w[159:152] ||
        (m.kind == KIND_RECORD && (m.hart != w[151:144] || m.access_type != w[143:136] || m.size != w[135:128] ||
                                   m.index != w[127:112] || m.address != w[111:64] || m.value != w[63:0])) ||
        (m.kind == KIND_OVERFLOW && (m.hart != w[151:144] || m.value != w[63:0]))) begin
      fail($sformatf("vectors %s: message %0d is kind %0d hart %0d index %04h address %012h value %016h, expected %040h",
                     name, i, m.kind, m.hart, m.index, m.address, m.value, w));
      break;
    end
  end
  $display("NOTE vectors %s: %0d cycles, %0d messages compared", name, cycles, board.collected.size());
endtask

// ----------------------------------------------------------------------------
// Flush and stop marks across an ATB reset
// ----------------------------------------------------------------------------

// Wide records fill the burst FIFO behind a stalled ATB and leave a backlog
// of tens of cycles in the merge. Flush A waits behind it when an ATB reset
// abandons it. Flush B follows the reset after a swept delay and must not be
// answered before the records sampled ahead of it have left. Traffic pauses
// from flush A until atb_rst_n rises, so that no record is dropped across
// the reset.
task automatic run_flush_atb_reset();
  int     delay [5] = '{8, 12, 16, 24, 40};
  longint late;
  longint limit;
  real    answered;

  setup_full(4'hF);

  foreach (delay[i]) begin
    traffic_wide(90);
    atb.ready_mode = 2;
    core_wait(300);
    atb.ready_mode = 0;
    core_wait(50);

    fork
      flush_and_wait(3000);
    join_none
    while (!atb_afvalid) core_wait(1);
    records.idle();
    core_wait(17);
    if (atb.flush_done)
      fail($sformatf("flush_atb_reset: flush A answered within 17 cycles, so the ATB reset does not meet it (delay %0d)",
                     delay[i]));

    atb_reset_pulse();
    traffic_wide(40);
    atb_wait(delay[i]);
    late = board.late_records;
    flush_and_wait(3000);
    limit    = atb.flush_limit;
    answered = atb.flush_seen_at;
    if (board.verbose)
      $display("TRACE %0.3f ns flush B raised before edge %0d (%0.3f ns), answered at %0.3f ns",
               $realtime, limit, edge_time(limit), answered);

    records.idle();
    core_wait(200);
    if (board.late_records > late)
      fail($sformatf("flush_atb_reset: flush raised %0d clk_atb cycles after the ATB reset was answered at %0.3f ns, before %0d records sampled ahead of atb_afvalid (before edge %0d, %0.3f ns) had been sent",
                     delay[i], answered, board.late_records - late, limit, edge_time(limit)));
    flush_and_wait(3000);
    core_wait(50);
  end
endtask

// As flush_atb_reset, with traffic that runs on through the ATB reset and
// is heavier after it (+after_rate, 90 by default), so that every lane drops
// records before, inside and after the loss window. +pause idles the records
// from flush A until the reset ends, as flush_atb_reset does.
task automatic run_flush_atb_traffic();
  int delay [5] = '{8, 12, 16, 24, 40};
  int after_rate;
  bit pause;

  if (!$value$plusargs("after_rate=%d", after_rate)) after_rate = 90;
  pause = $test$plusargs("pause");
  setup_full(4'hF);

  foreach (delay[i]) begin
    traffic_wide(90);
    atb.ready_mode = 2;
    core_wait(300);
    atb.ready_mode = 0;
    core_wait(50);

    fork
      flush_and_wait(3000);
    join_none
    while (!atb_afvalid) core_wait(1);
    if (pause) records.idle();
    core_wait(17);

    atb_reset_pulse();
    traffic_wide(after_rate);
    atb_wait(delay[i]);
    flush_and_wait(3000);

    records.idle();
    core_wait(200);
    flush_and_wait(3000);
    core_wait(50);
  end
endtask

// Stop A falls before it completes and stop B rises after a short gap, with
// a record at the edge at which stop B is first sampled high. In the last
// four cases atb_ready is held low from the rise of stop A and returns in
// the cycle in which it falls.
task automatic run_stop_again();
  int     high [11]       = '{1, 1, 3, 6, 9, 12, 12, 3, 6, 9, 12};
  int     low [11]        = '{1, 18, 12, 11, 9, 4, 24, 14, 10, 6, 2};
  bit     ready_back [11] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
  longint late;

  setup_full(4'hF);
  traffic_small(10);
  atb.ready_mode = 0;
  core_wait(100);

  foreach (high[i]) begin
    stop_trace();
    if (ready_back[i]) atb.ready_mode = 2;
    core_wait(high[i] - 1);
    if (stop_state == 2)
      fail($sformatf("stop_again: stop A completed within %0d cycles, so it was not lowered before completing", high[i]));
    resume_trace();
    if (ready_back[i]) atb.ready_mode = 0;
    core_wait(low[i] - 1);

    stop_trace();
    play_one(3, make_slot(0, 3, 48'h0000_2000_0000 + 48'(64 * i), 64'(i + 1)));
    late = board.late_records;
    wait_stopped(3000);
    if (board.verbose)
      $display("TRACE %0.3f ns stop B first sampled at edge %0d, ctl_stopped at %0.3f ns",
               $realtime, stop_first, stopped_at);
    core_wait(100);
    if (board.late_records > late)
      fail($sformatf("stop_again: ctl_stopped high at %0.3f ns, before %0d records sampled up to edge %0d (%0.3f ns), where the second ctl_stop was first sampled high, had been sent (high %0d, low %0d cycles, atb_ready back at the fall %0d)",
                     stopped_at, board.late_records - late, stop_first, edge_time(stop_first), high[i], low[i],
                     ready_back[i]));
    resume_trace();
    core_wait(50);
  end
endtask

// Stop A is raised behind a stalled ATB and lowered, and an ATB reset
// discards its padded line. Stop B rises zero to three clk_core cycles
// after the reset ends, with a record at its first edge.
task automatic run_stop_atb_reset();
  int     hold [8]   = '{5, 12, 20, 30, 8, 16, 24, 28};
  int     length [8] = '{8, 11, 14, 17, 17, 14, 11, 8};
  int     gap [8]    = '{0, 0, 0, 0, 1, 2, 3, 3};
  longint late;

  setup_full(4'hF);
  traffic_small(10);
  atb.ready_mode = 0;
  core_wait(100);

  foreach (hold[i]) begin
    atb.ready_mode = 2;
    core_wait(10);
    stop_trace();
    core_wait(hold[i] - 1);
    resume_trace();
    core_wait(4);

    atb_reset_pulse(length[i]);
    atb.ready_mode = 0;

    // The reset ends at the second clk_atb edge after atb_rst_n rises
    atb_wait(2);
    core_wait(gap[i]);
    stop_trace();
    play_one(3, make_slot(0, 3, 48'h0000_4000_0000 + 48'(64 * i), 64'(i + 1)));
    late = board.late_records;
    wait_stopped(3000);
    core_wait(100);
    if (board.late_records > late)
      fail($sformatf("stop_atb_reset: ctl_stopped high at %0.3f ns, before %0d records sampled up to edge %0d (%0.3f ns), where ctl_stop was first sampled high after the ATB reset, had been sent (stop A held %0d cycles, reset %0d clk_atb cycles, gap %0d)",
                     stopped_at, board.late_records - late, stop_first, edge_time(stop_first), hold[i], length[i],
                     gap[i]));
    resume_trace();
    core_wait(60);
  end
endtask

// A flush waits behind a stalled ATB until an ATB reset abandons it. With
// no other flush or stop left, STATUS.MARKED must then read 0.
task automatic run_marked_atb_reset();
  int        stall [4]  = '{40, 90, 150, 200};
  int        length [4] = '{8, 9, 10, 11};
  longint    stall_start;
  bit [31:0] status;

  setup_full(4'hF);
  atb.ready_mode = 0;

  // Every record of this test is otherwise discarded by the ATB resets. One
  // record sent first settles the optional loss sync line of the start.
  play_one(0, make_slot(0, 3, 48'h0000_3000_0000, 64'h5A));
  core_wait(20);
  flush_and_wait(3000);
  core_wait(30);

  foreach (stall[i]) begin
    atb.ready_mode = 2;
    stall_start    = core_edge;
    play_one(2, make_slot(1, 2, 48'h0000_3000_0100 + 48'(16 * i), 64'h5A00 + 64'(i)));
    core_wait(4);
    fork
      flush_and_wait(3000);
    join_none
    core_wait(16);
    reg_read(REG_STATUS, status);
    if (!status[3])
      fail($sformatf("marked_atb_reset: STATUS reads %08h while a flush waits behind a stalled ATB", status));
    while (core_edge < stall_start + stall[i]) core_wait(1);

    atb_reset_pulse(length[i]);
    atb.ready_mode = 0;
    core_wait(300);
    reg_read(REG_STATUS, status);
    if (status[3])
      fail($sformatf("marked_atb_reset: STATUS reads %08h at %0.3f ns, 300 cycles after an ATB reset of %0d clk_atb cycles abandoned the only flush (ATB stalled %0d cycles), so MARKED is high with no flush or stop waiting",
                     status, $realtime, length[i], stall[i]));
    flush_and_wait(3000);
    core_wait(50);
  end
endtask
