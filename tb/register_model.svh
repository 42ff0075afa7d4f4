// ============================================================================
// register_model.svh: expected register map and live range copy
// ============================================================================

class register_model;

  bit [31:0] words [64];
  live_t     live;

  function new();
    reset();
  endfunction

  function void reset();
    foreach (words[i]) words[i] = 32'd0;
    words[REG_ATB_ID >> 2]     = 32'(ATB_ID_RESET);
    words[REG_IDLE_FLUSH >> 2] = 32'(IDLE_FLUSH_RESET);
    live = '0;
  endfunction

  // Writable bits of each word; zero for read-only and unmapped words
  function bit [31:0] writable(int word);
    if (word == 0) return 32'h0000_000F;
    if (word == 2) return 32'h0000_007F;
    if (word == 3) return 32'h0000_FFFF;
    if (word >= 8 && word < 24) return word[0] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    if (word >= 24 && word < 28) return 32'h0000_000F;
    return 32'd0;
  endfunction

  // Expected read value; STATUS and DROPS follow core state and are not modelled
  function bit [31:0] expected(bit [7:0] address);
    return words[address[7:2]];
  endfunction

  function live_t shadow();
    live_t copy;
    copy             = live;
    for (int r = 0; r < RANGES; r++) begin
      copy.low[r]          = {words[9 + 4 * r][15:0], words[8 + 4 * r]};
      copy.high[r]         = {words[11 + 4 * r][15:0], words[10 + 4 * r]};
      copy.range_config[r] = words[24 + r][3:0];
    end
    return copy;
  endfunction

  // Apply one accepted write; returns the CTRL side effects
  function void write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe,
                      output bit sync, output bit commit);
    int        word;
    bit [31:0] byte_mask;
    word      = address[7:2];
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    words[word] = (words[word] & ~(byte_mask & writable(word))) | (data & byte_mask & writable(word));
    sync   = (word == 0) && strobe[1] && data[8];
    commit = (word == 0) && strobe[1] && data[9];
    if (word == 0) live.hart_enable = words[0][3:0];
    if (commit) begin
      live_t copy;
      copy = shadow();
      live.low          = copy.low;
      live.high         = copy.high;
      live.range_config = copy.range_config;
    end
  endfunction

endclass
