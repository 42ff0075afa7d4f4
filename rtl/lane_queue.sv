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
  input  logic [AGE_BITS-1:0]              write_age,
  input  logic                             overflow_write,
  input  logic [COUNT_BITS-1:0]            overflow_count,

  // Heads to the merge
  input  logic [1:0]                       take,
  output logic [1:0]                       head_valid,
  output logic [1:0]                       head_overflow,
  output logic [1:0][AGE_BITS-1:0]         head_age,
  output logic [1:0][LENGTH_BITS-1:0]      head_length,
  output logic [1:0][MESSAGE_BITS-1:0]     head_message,
  output logic                             third_valid,
  output logic [AGE_BITS-1:0]              third_age,

  // Occupancy
  output logic [3:0]                       count,
  output logic                             overflow_valid
);

  // Entries alternate between an even and an odd bank, so each bank takes at
  // most one write per cycle and needs no per-entry input select.
  localparam int BANK_DEPTH = QUEUE_DEPTH / 2;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic                        read_parity;
  logic                        write_parity;
  logic [1:0][BANK_DEPTH-1:0]  read_index;
  logic [1:0][BANK_DEPTH-1:0]  write_index;

  logic [1:0] write_total;
  logic [1:0] pop_total;
  logic [1:0] bank_write;
  logic [1:0] bank_pop;
  logic       overflow_take;

  assign write_total = 2'(write_valid[0]) + 2'(write_valid[1]);

  assign bank_write[0] = write_parity ? write_total[1] : |write_total;
  assign bank_write[1] = write_parity ? |write_total : write_total[1];

  assign bank_pop[0] = read_parity ? pop_total[1] : |pop_total;
  assign bank_pop[1] = read_parity ? |pop_total : pop_total[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_parity  <= 1'b0;
      write_parity <= 1'b0;
      read_index   <= {2{BANK_DEPTH'(1)}};
      write_index  <= {2{BANK_DEPTH'(1)}};
      count        <= '0;
    end else begin
      read_parity  <= read_parity ^ pop_total[0];
      write_parity <= write_parity ^ write_total[0];
      for (int b = 0; b < 2; b++) begin
        if (bank_pop[b]) begin
          read_index[b] <= {read_index[b][BANK_DEPTH-2:0], read_index[b][BANK_DEPTH-1]};
        end
        if (bank_write[b]) begin
          write_index[b] <= {write_index[b][BANK_DEPTH-2:0], write_index[b][BANK_DEPTH-1]};
        end
      end
      count <= count + 4'(write_total) - 4'(pop_total);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [1:0]                                   bank_first;
  logic [1:0][MESSAGE_BITS-1:0]                 bank_message;
  logic [1:0][LENGTH_BITS-1:0]                  bank_length;
  logic [1:0][BANK_DEPTH-1:0][MESSAGE_BITS-1:0] entry_message;
  logic [1:0][BANK_DEPTH-1:0][LENGTH_BITS-1:0]  entry_length;
  logic [1:0][BANK_DEPTH-1:0][AGE_BITS-1:0]     entry_age;

  // Slot 0's message goes to the bank that holds the tail position.
  assign bank_first[0] = write_valid[0] & ~write_parity;
  assign bank_first[1] = write_valid[0] & write_parity;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_message[b] = bank_first[b] ? write_message[0] : write_message[1];
    assign bank_length[b]  = bank_first[b] ? write_length[0] : write_length[1];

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
      logic [AGE_BITS-1:0]     stored_age;

      always_ff @(posedge entry_clock) begin
        stored_message <= bank_message[b];
        stored_length  <= bank_length[b];
        stored_age     <= write_age;
      end

      assign entry_message[b][i] = stored_message;
      assign entry_length[b][i]  = stored_length;
      assign entry_age[b][i]     = stored_age;
    end
  end

  // --------------------------------------------------------------------------
  // Queue heads
  // --------------------------------------------------------------------------

  logic [1:0][MESSAGE_BITS-1:0] bank_head_message;
  logic [1:0][LENGTH_BITS-1:0]  bank_head_length;
  logic [1:0][AGE_BITS-1:0]     bank_head_age;
  logic [1:0][AGE_BITS-1:0]     bank_next_age;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_head_message[b] = '0;
      bank_head_length[b]  = '0;
      bank_head_age[b]     = '0;
      bank_next_age[b]     = '0;
      for (int i = 0; i < BANK_DEPTH; i++) begin
        bank_head_message[b] |= read_index[b][i] ? entry_message[b][i] : '0;
        bank_head_length[b]  |= read_index[b][i] ? entry_length[b][i] : '0;
        bank_head_age[b]     |= read_index[b][i] ? entry_age[b][i] : '0;
        bank_next_age[b]     |= read_index[b][(i+BANK_DEPTH-1)%BANK_DEPTH] ? entry_age[b][i] : '0;
      end
    end
  end

  logic [1:0][MESSAGE_BITS-1:0] queue_message;
  logic [1:0][LENGTH_BITS-1:0]  queue_length;
  logic [2:0][AGE_BITS-1:0]     queue_age;

  assign queue_message[0] = read_parity ? bank_head_message[1] : bank_head_message[0];
  assign queue_message[1] = read_parity ? bank_head_message[0] : bank_head_message[1];
  assign queue_length[0]  = read_parity ? bank_head_length[1] : bank_head_length[0];
  assign queue_length[1]  = read_parity ? bank_head_length[0] : bank_head_length[1];
  assign queue_age[0]     = read_parity ? bank_head_age[1] : bank_head_age[0];
  assign queue_age[1]     = read_parity ? bank_head_age[0] : bank_head_age[1];
  assign queue_age[2]     = read_parity ? bank_next_age[1] : bank_next_age[0];

  // --------------------------------------------------------------------------
  // Overflow register
  // --------------------------------------------------------------------------

  // older counts the queue entries ahead of the overflow message. It is
  // loaded with the entries left after this edge's pops, because the records
  // written at the same edge share its age and follow it.
  logic [AGE_BITS-1:0]   overflow_age;
  logic [COUNT_BITS-1:0] overflow_value;
  logic [3:0]            older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_valid <= 1'b0;
    end else if (overflow_write) begin
      overflow_valid <= 1'b1;
    end else if (overflow_take) begin
      overflow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_write) begin
      overflow_age   <= write_age;
      overflow_value <= overflow_count;
      older          <= count - 4'(pop_total);
    end else begin
      older          <= older - 4'(pop_total);
    end
  end

  logic [MESSAGE_BITS-1:0] overflow_message;

  assign overflow_message = MESSAGE_BITS'({overflow_value, 8'h00, 2'b00, HART, 2'b00, KIND_OVERFLOW});

  // --------------------------------------------------------------------------
  // Lane heads
  // --------------------------------------------------------------------------

  logic overflow_first;
  logic overflow_second;
  logic overflow_third;
  logic queue_one;
  logic queue_two;
  logic queue_three;

  assign overflow_first  = overflow_valid & (older == 4'd0);
  assign overflow_second = overflow_valid & (older == 4'd1);
  assign overflow_third  = overflow_valid & (older == 4'd2);

  assign queue_one   = |count;
  assign queue_two   = count > 4'd1;
  assign queue_three = count > 4'd2;

  always_comb begin
    head_overflow = {overflow_second, overflow_first};

    head_valid[0]   = overflow_valid | queue_one;
    head_message[0] = overflow_first ? overflow_message : queue_message[0];
    head_length[0]  = overflow_first ? LENGTH_BITS'(4) : queue_length[0];
    head_age[0]     = overflow_first ? overflow_age : queue_age[0];

    head_valid[1] = overflow_valid ? queue_one : queue_two;
    if (overflow_first) begin
      head_message[1] = queue_message[0];
      head_length[1]  = queue_length[0];
      head_age[1]     = queue_age[0];
    end else if (overflow_second) begin
      head_message[1] = overflow_message;
      head_length[1]  = LENGTH_BITS'(4);
      head_age[1]     = overflow_age;
    end else begin
      head_message[1] = queue_message[1];
      head_length[1]  = queue_length[1];
      head_age[1]     = queue_age[1];
    end

    if (!overflow_valid) begin
      third_valid = queue_three;
      third_age   = queue_age[2];
    end else if (overflow_third) begin
      third_valid = 1'b1;
      third_age   = overflow_age;
    end else if (overflow_first | overflow_second) begin
      third_valid = queue_two;
      third_age   = queue_age[1];
    end else begin
      third_valid = 1'b1;
      third_age   = queue_age[2];
    end
  end

  // --------------------------------------------------------------------------
  // Pops
  // --------------------------------------------------------------------------

  assign pop_total     = 2'(take[0] & !head_overflow[0]) + 2'(take[1] & !head_overflow[1]);
  assign overflow_take = |(take & head_overflow);

endmodule
