// ============================================================================
// atb_sink.sv: ATB slave, protocol checks, flush and sync requests
// ============================================================================

module atb_sink
  import dte_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       core_edge,

  input  logic [127:0] atb_data,
  input  logic [3:0]   atb_bytes,
  input  logic [6:0]   atb_id,
  input  logic         atb_valid,
  output logic         atb_ready,
  output logic         atb_afvalid,
  input  logic         atb_afready,
  output logic         atb_syncreq
);

  localparam real PERIOD = 1.250;
  localparam real DRIVE  = 0.040;
  localparam real GUARD  = 0.040;

  // --------------------------------------------------------------------------
  // Ready policy
  // --------------------------------------------------------------------------

  // Modes: 0 always ready, 1 random at ready_percent, 2 held low, 3 random
  // stalls of stall_min to stall_max cycles between runs of run_max cycles,
  // 4 ready for beat_budget more beats, then held low
  int     ready_mode    = 0;
  int     ready_percent = 100;
  int     beat_budget   = 0;
  int     stall_min     = 100;
  int     stall_max     = 400;
  int     run_max       = 300;
  int     phase_left    = 0;
  bit     phase_ready   = 1;

  longint cycle         = 0;
  longint beats         = 0;
  bit     checking      = 0;

  // ATB ID: a beat carries the newest expected ID or one written after it
  bit [6:0] id_expected [$];

  initial id_expected.push_back(ATB_ID_RESET);

  function void expect_id(bit [6:0] id);
    if (id != id_expected[id_expected.size() - 1]) id_expected.push_back(id);
  endfunction

  // Beat counts at which the cycle number is recorded, for rate measurement
  longint mark_beat [2]  = '{0, 0};
  longint mark_cycle [2] = '{0, 0};

  // --------------------------------------------------------------------------
  // Flush and sync requests
  // --------------------------------------------------------------------------

  bit     flush_request   = 0;
  bit     flush_open      = 0;
  bit     flush_done      = 0;
  bit     flush_abandoned = 0;
  longint flush_limit     = 0;
  int     flush_mark      = 0;
  real    flush_seen_at   = 0.0;
  int     flush_syncs     = 0;
  int     low_cycles      = 100;

  bit     sync_request    = 0;
  int     sync_cycles     = 0;

  task automatic flush(input int timeout_cycles, output bit done);
    while (low_cycles < 8) @(posedge clk);
    flush_abandoned = 0;
    flush_done      = 0;
    flush_request   = 1;
    for (int waited = 0; !flush_done && !flush_abandoned && waited < timeout_cycles; waited++) @(posedge clk);
    done = flush_done;
    if (!flush_done && !flush_abandoned)
      fail($sformatf("atb_afready not seen within %0d clk_atb cycles of a flush", timeout_cycles));
    flush_request = 0;
    repeat (2) @(posedge clk);
  endtask

  task automatic sync_pulse();
    sync_request = 1;
    @(posedge clk);
    @(posedge clk);
    while (sync_request) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  logic [2:0]   reset_history = 3'b111;
  bit           last_valid    = 0;
  bit           last_ready    = 0;
  logic [127:0] last_data     = 0;
  logic [3:0]   last_bytes    = 0;
  logic [6:0]   last_id       = 0;
  bit           last_afready  = 0;

  initial begin
    atb_ready   = 0;
    atb_afvalid = 0;
    atb_syncreq = 0;
    forever begin
      @(posedge clk);
      cycle++;
      #(DRIVE);

      // Drive
      case (ready_mode)
        0: atb_ready = 1;
        1: atb_ready = ($urandom_range(99) < ready_percent);
        2: atb_ready = 0;
        4: atb_ready = (beat_budget > 0);
        default: begin
          if (phase_left <= 0) begin
            phase_ready = !phase_ready;
            phase_left  = phase_ready ? $urandom_range(run_max, 1) : $urandom_range(stall_max, stall_min);
          end
          phase_left--;
          atb_ready = phase_ready;
        end
      endcase

      if (!rst_n) begin
        if (flush_open) begin
          flush_abandoned = 1;
          board.close_mark(flush_mark, core_edge + MARK_DELAY);
        end
        flush_open  = 0;
        atb_afvalid = 0;
      end else if (flush_request && !flush_open && !flush_done && !atb_afvalid) begin
        atb_afvalid = 1;
        flush_open  = 1;
        flush_limit = core_edge + 1;
        flush_mark  = board.add_mark(core_edge, NEVER);
      end
      if (atb_afvalid) low_cycles = 0;
      else if (low_cycles < 1000) low_cycles++;

      if (sync_request) begin
        atb_syncreq = 1;
        sync_cycles++;
        if (sync_cycles >= 4) begin
          sync_request = 0;
          sync_cycles  = 0;
        end
      end else begin
        atb_syncreq = 0;
      end

      // Sample just before the next edge
      #(PERIOD - DRIVE - GUARD);
      if (checking) check_cycle();
      reset_history = {reset_history[1:0], rst_n};
    end
  end

  function void check_cycle();
    bit in_reset;
    in_reset = !reset_history[1] && !reset_history[2];

    if (in_reset && (atb_valid || atb_afready))
      fail($sformatf("atb_valid %b or atb_afready %b high while clk_atb is in reset", atb_valid, atb_afready));

    // Held beat
    if (last_valid && !last_ready && reset_history[1] && reset_history[2]) begin
      if (!atb_valid) fail("atb_valid fell before atb_ready");
      else if (atb_data != last_data || atb_bytes != last_bytes || atb_id != last_id)
        fail("ATB beat changed while waiting for atb_ready");
    end

    // Flush handshake
    if (atb_afready) begin
      if (last_afready) fail("atb_afready high for more than one cycle");
      else if (!flush_open) fail("atb_afready without a flush request");
      else begin
        board.check_covered(flush_limit, "flush");
        board.close_mark(flush_mark, core_edge + MARK_DELAY);
        flush_seen_at = $realtime;
        flush_syncs = board.sync_messages;
        flush_open  = 0;
        flush_done  = 1;
      end
    end

    // Beat
    if (atb_valid) begin
      if (atb_bytes != 4'd15) fail($sformatf("atb_bytes is %0d", atb_bytes));
      begin
        int found;
        found = -1;
        foreach (id_expected[i]) if (found < 0 && id_expected[i] == atb_id) found = i;
        if (found < 0) fail($sformatf("atb_id %02h, expected %02h", atb_id, id_expected[0]));
        else repeat (found) void'(id_expected.pop_front());
      end
    end
    if (atb_valid && atb_ready) begin
      beats++;
      if (ready_mode == 4 && beat_budget > 0) beat_budget--;
      foreach (mark_beat[i]) if (beats == mark_beat[i]) mark_cycle[i] = cycle;
      decoder.take_beat(atb_data);
    end

    last_valid   = atb_valid;
    last_ready   = atb_ready;
    last_data    = atb_data;
    last_bytes   = atb_bytes;
    last_id      = atb_id;
    last_afready = atb_afready;
  endfunction

  // Flush requests end once atb_afready has been seen
  always @(posedge clk) begin
    #(DRIVE / 2);
    if (flush_done && atb_afvalid) atb_afvalid = 0;
  end

endmodule
