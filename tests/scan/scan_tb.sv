// ============================================================================
// scan_tb.sv: shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  // ----------------------------------------------------------------------------
  // Chain figures
  // ----------------------------------------------------------------------------

  localparam int  CHAIN_COUNT  = 16;
  localparam real SCAN_HALF_NS = 5.0;

  `include "chain_tables.svh"

  // A chain cannot hold more stages than the netlist has flops, so every
  // wait is bounded by the flop count.
  localparam int FLUSH_CYCLES = FLOP_COUNT + 16;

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
  logic           axi_bready  = 1'b0;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid = 1'b0;
  logic           axi_arready;
  logic [7:0]     axi_araddr  = '0;
  logic           axi_rvalid;
  logic           axi_rready  = 1'b0;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  logic           ctl_stop    = 1'b0;
  logic           ctl_stopped;
  logic           ctl_overflow;

  logic           scan_mode   = 1'b1;
  logic           scan_enable = 1'b1;
  logic [15:0]    scan_in     = '0;
  logic [15:0]    scan_out;

  dte dut (.*);

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // ----------------------------------------------------------------------------
  // Flop probes
  // ----------------------------------------------------------------------------

  // Probes follow the order that the netlist trace found. They only locate a
  // fault, and no verdict rests on them.
  logic stage_state   [CHAIN_COUNT][MAX_LENGTH];
  logic flushed_state [CHAIN_COUNT][MAX_LENGTH];

  `include "chain_probes.svh"

  // ----------------------------------------------------------------------------
  // Pattern generators
  // ----------------------------------------------------------------------------

  // Each chain gets its own seed, so that crossed chains are caught.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic logic [31:0] lfsr_seed(int seed, int chain);
    logic [31:0] state;
    state = 32'h9e37_79b9 * (chain + 1) ^ seed;
    if (state == '0) begin
      state = 32'h1;
    end
    return state;
  endfunction

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  int    seed;
  string stages_path;

  bit    found_parity   [CHAIN_COUNT];
  int    found_length   [CHAIN_COUNT];
  int    lost_stage     [CHAIN_COUNT];
  int    extra_marks    [CHAIN_COUNT];
  int    unsettled      [CHAIN_COUNT];
  int    mismatches     [CHAIN_COUNT];
  int    first_mismatch [CHAIN_COUNT];
  int    cycles;

  function automatic string figure(int value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

  function automatic string stage_name(int chain, int stage);
    int    file;
    int    file_chain;
    int    file_stage;
    string name;
    file = $fopen(stages_path, "r");
    if (file == 0) begin
      return "?";
    end
    while ($fscanf(file, "%d %d %s\n", file_chain, file_stage, name) == 3) begin
      if (file_chain == chain && file_stage == stage) begin
        $fclose(file);
        return name;
      end
    end
    $fclose(file);
    return "?";
  endfunction

  // ----------------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------------

  // Ports are sampled and driven at the falling edge, so that the value seen
  // at sample n is the one driven at sample n minus the chain length.
  initial begin : test
    logic [31:0] sent     [CHAIN_COUNT];
    logic [31:0] expected [CHAIN_COUNT];
    logic [15:0] settled;
    int          longest;
    int          missing;
    int          pattern_cycles;
    int          failed;
    logic        wanted;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stages=%s", stages_path)) begin
      stages_path = "";
    end
    cycles = 0;

    // Flush with zeros
    // Every SDFH stage inverts, so once the chain holds no random state
    // scan_out shows the chain's inversion parity.
    scan_in = '0;
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      @(negedge scan_clk);
      cycles++;
      if (cycle == FLUSH_CYCLES - 16) begin
        settled = scan_out;
      end
      if (cycle > FLUSH_CYCLES - 16) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          if (scan_out[chain] != settled[chain]) begin
            unsettled[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      found_parity[chain] = scan_out[chain];
      found_length[chain] = -1;
      lost_stage[chain]   = -1;
      for (int stage = 0; stage < MAX_LENGTH; stage++) begin
        flushed_state[chain][stage] = stage_state[chain][stage];
      end
    end

    // Single one through every chain
    scan_in = '1;
    longest = 0;
    for (int count = 1; count <= FLUSH_CYCLES; count++) begin
      @(negedge scan_clk);
      cycles++;
      scan_in = '0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (count - 1 < NETLIST_LENGTH[chain] && lost_stage[chain] < 0
            && stage_state[chain][count - 1] == flushed_state[chain][count - 1]) begin
          lost_stage[chain] = count - 1;
        end
        if (scan_out[chain] != found_parity[chain]) begin
          if (found_length[chain] < 0) begin
            found_length[chain] = count;
            if (count > longest) begin
              longest = count;
            end
          end else begin
            extra_marks[chain]++;
          end
        end
      end
      missing = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (found_length[chain] < 0) begin
          missing++;
        end
      end
      if (missing == 0 && count > longest + 1) begin
        break;
      end
    end

    // Pseudo-random pattern, twice as long as the longest chain
    pattern_cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      sent[chain]     = lfsr_seed(seed, chain);
      expected[chain] = sent[chain];
      first_mismatch[chain] = -1;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = sent[chain][0];
    end
    for (int count = 1; count <= pattern_cycles; count++) begin
      @(negedge scan_clk);
      cycles++;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (found_length[chain] > 0) begin
          if (count < found_length[chain]) begin
            wanted = found_parity[chain];
          end else begin
            wanted = expected[chain][0] ^ found_parity[chain];
            expected[chain] = lfsr_step(expected[chain]);
          end
          if (scan_out[chain] != wanted) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = count;
            end
          end
        end
        sent[chain]    = lfsr_step(sent[chain]);
        scan_in[chain] = sent[chain][0];
      end
    end

    // Verdict per chain
    failed = 0;
    $display("       ---- length -----  --- parity ---");
    $display("chain  found  netlist  file  found  netlist  mismatches  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit bad;
      bad = found_length[chain] < 0
         || unsettled[chain] != 0
         || extra_marks[chain] != 0
         || mismatches[chain] != 0
         || NETLIST_LENGTH[chain] < 0
         || NETLIST_SOURCE[chain] != chain
         || found_length[chain] != NETLIST_LENGTH[chain]
         || found_parity[chain] != NETLIST_PARITY[chain]
         || (FILE_LENGTH[chain] >= 0 && found_length[chain] != FILE_LENGTH[chain]);
      $display("%5d  %5s  %7s  %4s  %5d  %7s  %10s  %s", chain, figure(found_length[chain]),
               figure(NETLIST_LENGTH[chain]), figure(FILE_LENGTH[chain]), found_parity[chain],
               NETLIST_LENGTH[chain] < 0 ? "-" : figure(int'(NETLIST_PARITY[chain])),
               found_length[chain] < 0 ? "-" : figure(mismatches[chain]), bad ? "FAIL" : "pass");
      if (bad) begin
        failed++;
      end
    end

    // Diagnosis of failed chains
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (unsettled[chain] != 0) begin
        $display("chain %0d: scan_out still toggles after %0d cycles of zeros", chain, FLUSH_CYCLES);
      end
      if (found_length[chain] < 0) begin
        $display("chain %0d: the one shifted in never reached scan_out[%0d] within %0d cycles",
                 chain, chain, FLUSH_CYCLES);
      end
      if (extra_marks[chain] != 0) begin
        $display("chain %0d: scan_out[%0d] left its flushed value %0d more times", chain, chain,
                 extra_marks[chain]);
      end
      if (first_mismatch[chain] >= 0) begin
        $display("chain %0d: pattern differs in %0d of %0d cycles, first at cycle %0d", chain,
                 mismatches[chain], pattern_cycles, first_mismatch[chain]);
      end
      if (NETLIST_LENGTH[chain] < 0) begin
        $display("chain %0d: the netlist has no path from a scan_in to scan_out[%0d]", chain, chain);
      end else if (NETLIST_SOURCE[chain] != chain) begin
        $display("chain %0d: scan_out[%0d] is reached from scan_in[%0d]", chain, chain,
                 NETLIST_SOURCE[chain]);
      end
      if (lost_stage[chain] >= 0) begin
        if (lost_stage[chain] == 0) begin
          $display("chain %0d: the one never reached the first flop, %s", chain,
                   stage_name(chain, 0));
        end else begin
          $display("chain %0d: the one reached flop %0d (%s) but not flop %0d (%s)", chain,
                   lost_stage[chain] - 1, stage_name(chain, lost_stage[chain] - 1),
                   lost_stage[chain], stage_name(chain, lost_stage[chain]));
        end
      end
    end

    $display("%0d cycles of scan_clk, %0d of %0d chains failed", cycles, failed, CHAIN_COUNT);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
