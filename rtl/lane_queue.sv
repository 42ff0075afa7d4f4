// ============================================================================
// lane_queue.sv: message queue and overflow register of one lane
// ============================================================================

module lane_queue
  import dte_pkg::*;
#(
  parameter logic [1:0] HART = 2'd0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_enable,

  // Writes from E3
  input  logic [1:0]                       write_valid,
  input  logic [1:0][MESSAGE_BITS-1:0]     write_message,
  input  logic [1:0][LENGTH_BITS-1:0]      write_length,
  input  logic [1:0][AGE_BITS-1:0]         write_sequence,
  input  logic                             overflow_write,
  input  logic [COUNT_BITS-1:0]            overflow_count,
  input  logic [AGE_BITS-1:0]              overflow_sequence,

  // Stream positions before this cycle's pops, heads after them
  input  logic [1:0]                       take,
  input  logic [AGE_BITS-1:0]              start,
  output logic [2*MERGE_WIDTH-1:0]         position_found,
  output logic [2*MERGE_WIDTH-1:0][3:0]    position_excess,
  output logic [2*MERGE_WIDTH-1:0]         position_overflow,
  output logic [1:0][MESSAGE_BITS-1:0]     head_message,

  // Occupancy after this cycle's pops
  output logic [3:0]                       count,
  output logic                             overflow_valid
);

  // Queue position q lies in bank (first + q) mod 4, so four consecutive
  // positions are in four banks. Each bank takes at most one write per
  // cycle, and the two heads are read without a pointer that depends on
  // the take.
  localparam int BANKS      = 4;
  localparam int BANK_DEPTH = QUEUE_DEPTH / BANKS;

  // --------------------------------------------------------------------------
  // Pops
  // --------------------------------------------------------------------------

  // take is registered in the merge and is popped at the end of this cycle.
  logic [BANKS-1:0][BANK_DEPTH-1:0] stored_index;
  logic [1:0]                       stored_first;
  logic [3:0]                       stored_count;
  logic                             stored_overflow;
  logic [3:0]                       stored_older;

  logic [1:0]       taken_overflow;
  logic [1:0]       pop_total;
  logic             overflow_take;
  logic [BANKS-1:0] bank_pop;
  logic [1:0]       first;
  logic [3:0]       older;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      taken_overflow[j] = take[j] & stored_overflow & (stored_older == 4'(j));
    end
  end

  assign pop_total     = 2'(take[0] & !taken_overflow[0]) + 2'(take[1] & !taken_overflow[1]);
  assign overflow_take = |taken_overflow;
  assign first         = stored_first + pop_total;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_pop[b] = (pop_total != 2'd0 && 2'(b) == stored_first)
                  | (pop_total == 2'd2 && 2'(b) == stored_first + 2'd1);
    end
  end

  assign count          = stored_count - 4'(pop_total);
  assign overflow_valid = stored_overflow & ~overflow_take;
  assign older          = stored_older - 4'(pop_total);

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][BANK_DEPTH-1:0] write_index;
  logic [1:0]                       write_first;
  logic [1:0]                       write_total;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0]                 bank_slot_zero;

  assign write_total = 2'(write_valid[0]) + 2'(write_valid[1]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b]     = (write_total != 2'd0 && 2'(b) == write_first)
                        | (write_total == 2'd2 && 2'(b) == write_first + 2'd1);
      bank_slot_zero[b] = write_valid[0] && 2'(b) == write_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_first <= '0;
      write_first  <= '0;
      stored_index <= {BANKS{BANK_DEPTH'(1)}};
      write_index  <= {BANKS{BANK_DEPTH'(1)}};
      stored_count <= '0;
    end else begin
      stored_first <= first;
      write_first  <= write_first + write_total;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_pop[b]) begin
          stored_index[b] <= {stored_index[b][BANK_DEPTH-2:0], stored_index[b][BANK_DEPTH-1]};
        end
        if (bank_write[b]) begin
          write_index[b] <= {write_index[b][BANK_DEPTH-2:0], write_index[b][BANK_DEPTH-1]};
        end
      end
      stored_count <= count + 4'(write_total);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][MESSAGE_BITS-1:0]                 bank_message;
  logic [BANKS-1:0][LENGTH_BITS-1:0]                  bank_length;
  logic [BANKS-1:0][AGE_BITS-1:0]                     bank_sequence;
  logic [BANKS-1:0][BANK_DEPTH-1:0][MESSAGE_BITS-1:0] entry_message;
  logic [BANKS-1:0][BANK_DEPTH-1:0][LENGTH_BITS-1:0]  entry_length;
  logic [BANKS-1:0][BANK_DEPTH-1:0][AGE_BITS-1:0]     entry_sequence;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_message[b]  = bank_slot_zero[b] ? write_message[0] : write_message[1];
    assign bank_length[b]   = bank_slot_zero[b] ? write_length[0] : write_length[1];
    assign bank_sequence[b] = bank_slot_zero[b] ? write_sequence[0] : write_sequence[1];

    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
      logic entry_clock;

      clock_gate u_gate (
        .clk_in      (clk),
        .enable      (bank_write[b] & write_index[b][i]),
        .test_enable (scan_enable),
        .clk_out     (entry_clock)
      );

      logic [MESSAGE_BITS-1:0] stored_message;
      logic [LENGTH_BITS-1:0]  stored_length;
      logic [AGE_BITS-1:0]     stored_sequence;

      always_ff @(posedge entry_clock) begin
        stored_message  <= bank_message[b];
        stored_length   <= bank_length[b];
        stored_sequence <= bank_sequence[b];
      end

      assign entry_message[b][i]  = stored_message;
      assign entry_length[b][i]   = stored_length;
      assign entry_sequence[b][i] = stored_sequence;
    end
  end

  // --------------------------------------------------------------------------
  // Queue positions
  // --------------------------------------------------------------------------

  // The first two entries of every bank are read at the stored pointers,
  // which covers queue positions 0 to 7 in bank order.
  logic [BANKS-1:0][1:0][AGE_BITS-1:0]    bank_read_sequence;
  logic [BANKS-1:0][1:0][LENGTH_BITS-1:0] bank_read_length;
  logic [BANKS-1:0][MESSAGE_BITS-1:0]     bank_read_message;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_sequence[b] = '0;
      bank_read_length[b]   = '0;
      bank_read_message[b]  = '0;
      for (int i = 0; i < BANK_DEPTH; i++) begin
        for (int k = 0; k < 2; k++) begin
          if (stored_index[b][(i+BANK_DEPTH-k)%BANK_DEPTH]) begin
            bank_read_sequence[b][k] |= entry_sequence[b][i];
            bank_read_length[b][k]   |= entry_length[b][i];
          end
        end
        if (stored_index[b][i]) begin
          bank_read_message[b] |= entry_message[b][i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Overflow register
  // --------------------------------------------------------------------------

  // stored_older counts the queue entries ahead of the overflow message. It
  // is loaded with the entries left after this edge's pops, because the
  // records written at the same edge follow it.
  logic [AGE_BITS-1:0]   overflow_sequence_stored;
  logic [COUNT_BITS-1:0] overflow_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_overflow <= 1'b0;
    end else begin
      stored_overflow <= overflow_write | overflow_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_write) begin
      overflow_sequence_stored <= overflow_sequence;
      overflow_value           <= overflow_count;
      stored_older             <= count;
    end else begin
      stored_older             <= older;
    end
  end

  logic [MESSAGE_BITS-1:0] overflow_message;

  assign overflow_message = MESSAGE_BITS'({overflow_value, 8'h00, 2'b00, HART, 2'b00, KIND_OVERFLOW});

  // --------------------------------------------------------------------------
  // Stream positions
  // --------------------------------------------------------------------------

  // The merge numbers the remaining stream from start on. Each message of
  // this lane is found by its number among the queue entries and the
  // overflow register as stored, before the pops of this cycle, since the
  // messages being popped are numbered below start. Bytes beyond the 4 that
  // every message has are reported for the byte budget.
  localparam int POSITIONS = 2 * MERGE_WIDTH;

  logic [2*BANKS-1:0] entry_valid;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        entry_valid[BANKS*k+b] = stored_count > {1'b0, 1'(k), 2'(2'(b) - stored_first)};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      logic [AGE_BITS-1:0] number;
      number               = start + AGE_BITS'(i);
      position_overflow[i] = stored_overflow & (overflow_sequence_stored == number);
      position_found[i]    = position_overflow[i];
      position_excess[i]   = '0;
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (entry_valid[BANKS*k+b] && bank_read_sequence[b][k] == number) begin
            position_found[i]  = 1'b1;
            position_excess[i] = 4'(bank_read_length[b][k] - LENGTH_BITS'(4));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Heads
  // --------------------------------------------------------------------------

  // Head j is the overflow message or queue position j, less one when the
  // overflow message is ahead of it, counted after the pops.
  logic [1:0]      overflow_here;
  logic [1:0][1:0] head_bank;

  assign overflow_here[0] = overflow_valid & (older == 4'd0);
  assign overflow_here[1] = overflow_valid & (older == 4'd1);
  assign head_bank[0]     = first;
  assign head_bank[1]     = first + 2'(!overflow_here[0]);

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      head_message[j] = overflow_here[j] ? overflow_message : bank_read_message[head_bank[j]];
    end
  end

endmodule
