// ============================================================================
// stream_decoder.svh: trace stream lines to messages and records
// ============================================================================

class stream_decoder;

  scoreboard board;

  // Line assembly and resynchronization
  bit        hunting;
  bit        hunt_after_core_reset;
  bit        first_half_ff;
  int        beats_while_hunting;
  bit        have_first_half;
  bit [127:0] first_half;
  bit        broken;

  // Message assembly
  bit [7:0]  message [$];
  int        message_length;
  int        message_offset;
  bit        padding;
  int        ff_run;

  bit [47:0] last_address [HARTS][4];
  bit [63:0] last_value [HARTS][4];

  function new(scoreboard board);
    this.board     = board;
    hunting        = 0;
    broken         = 0;
    message_length = 0;
    message_offset = 0;
    padding        = 0;
    ff_run         = 0;
    clear_bases();
  endfunction

  function void clear_bases();
    for (int h = 0; h < HARTS; h++)
      for (int s = 0; s < 4; s++) begin
        last_address[h][s] = '0;
        last_value[h][s]   = '0;
      end
  endfunction

  function void error(string text);
    fail(text);
    broken = 1;
  endfunction

  // Called when a reset makes the stream position unknown
  function void hunt(bit core_reset);
    hunting               = 1;
    hunt_after_core_reset = core_reset;
    first_half_ff         = 0;
    beats_while_hunting   = 0;
    have_first_half       = 0;
    message.delete();
    padding               = 0;
    broken                = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  function void take_beat(bit [127:0] data);
    bit all_ff;
    all_ff = (data == '1);

    if (hunting) begin
      beats_while_hunting++;
      if (first_half_ff) begin
        if (all_ff) begin
          loss_found(beats_while_hunting - 2);
          return;
        end
        loss_found(beats_while_hunting - 2);
        have_first_half = 1;
        first_half      = data;
        return;
      end
      if (all_ff) first_half_ff = 1;
      return;
    end

    if (broken) return;
    if (!have_first_half) begin
      have_first_half = 1;
      first_half      = data;
      return;
    end
    have_first_half = 0;
    take_line({data, first_half});
  endfunction

  function void loss_found(int stale_beats);
    hunting       = 0;
    first_half_ff = 0;
    if (hunt_after_core_reset && stale_beats > 17)
      fail($sformatf("%0d stale beats before the loss sync line after a core reset", stale_beats));
    ff_run = 0;
    clear_bases();
    board.on_loss();
  endfunction

  // --------------------------------------------------------------------------
  // Lines
  // --------------------------------------------------------------------------

  function void take_line(bit [255:0] line);
    bit [7:0] b;
    if (line == '1) begin
      if (message.size() > 0) error("loss sync line inside a message");
      message.delete();
      ff_run = 0;
      clear_bases();
      board.on_loss();
      return;
    end

    padding = 0;
    for (int i = 0; i < 32; i++) begin
      b = line[8 * i +: 8];
      if (b == 8'hFF) begin
        ff_run++;
        if (ff_run == 16) error("16 consecutive 0xFF bytes outside a loss sync line");
      end else begin
        ff_run = 0;
      end

      if (padding) begin
        if (b != 8'h00) begin
          error($sformatf("padding byte %0d of a line is %02h", i, b));
          return;
        end
      end else if (message.size() == 0 && b == 8'h00) begin
        padding = 1;
      end else begin
        if (message.size() == 0) message_offset = i;
        message.push_back(b);
        take_byte();
        if (broken) return;
      end
    end
  endfunction

  function void take_byte();
    bit [7:0] head;
    head = message[0];

    if (message.size() == 1) begin
      case (head[1:0])
        2'd0: begin
          error($sformatf("header byte %02h with kind 0", head));
          return;
        end
        2'd1: message_length = 0;
        default: message_length = 4;
      endcase
      return;
    end

    if (message.size() == 2 && head[1:0] == 2'd1) begin
      if (message[1][7] || message[1][2:0] > 6 || message[1][6:3] > 8) begin
        error($sformatf("record header %02h %02h is malformed", message[0], message[1]));
        return;
      end
      message_length = 4 + message[1][2:0] + message[1][6:3];
    end

    if (message_length != 0 && message.size() == message_length) begin
      finish_message();
      message.delete();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Messages
  // --------------------------------------------------------------------------

  function void finish_message();
    bit [7:0] head;
    head = message[0];
    case (head[1:0])
      2'd1: finish_record();
      2'd2: begin
        if ((head & 8'hCC) != 0 || message[1] != 0)
          error($sformatf("overflow header %02h %02h is malformed", message[0], message[1]));
        else
          board.on_overflow(head[5:4], {message[3], message[2]});
      end
      default: begin
        if (head != 8'h03 || message[1] != 0 || message[2] != 0 || message[3] != 0)
          error($sformatf("sync message %02h %02h %02h %02h is malformed",
                          message[0], message[1], message[2], message[3]));
        else if (message_offset != 0)
          error($sformatf("sync message at byte %0d of a line", message_offset));
        else begin
          clear_bases();
          board.on_sync();
        end
      end
    endcase
  endfunction

  function void finish_record();
    message_t  m;
    int        address_bytes;
    int        value_bytes;
    bit [63:0] raw;
    bit [63:0] address_delta;
    bit [63:0] value_delta;

    m.kind        = KIND_RECORD;
    m.size        = message[0][3:2];
    m.hart        = message[0][5:4];
    m.access_type = message[0][7:6];
    m.index       = {message[3], message[2]};
    address_bytes = message[1][2:0];
    value_bytes   = message[1][6:3];

    raw = '0;
    for (int i = 0; i < address_bytes; i++) raw[8 * i +: 8] = message[4 + i];
    address_delta = sign_extend(raw, address_bytes) & 64'h0000_FFFF_FFFF_FFFF;
    raw = '0;
    for (int i = 0; i < value_bytes; i++) raw[8 * i +: 8] = message[4 + address_bytes + i];
    value_delta = sign_extend(raw, value_bytes);

    if (fewest_bytes(address_delta, 48) != address_bytes || fewest_bytes(value_delta, 64) != value_bytes)
      fail($sformatf("record of hart %0d index %04h not trimmed: %0d address and %0d value bytes for deltas %012h %016h",
                     m.hart, m.index, address_bytes, value_bytes, address_delta[47:0], value_delta));
    if (m.access_type == 3)
      fail($sformatf("record of type 3 in the stream: hart %0d index %04h", m.hart, m.index));

    m.address = last_address[m.hart][m.size] + address_delta[47:0];
    m.value   = last_value[m.hart][m.size] + value_delta;
    last_address[m.hart][m.size] = m.address;
    last_value[m.hart][m.size]   = m.value;
    board.on_record(m);
  endfunction

endclass
