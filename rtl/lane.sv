// ============================================================================
// lane.sv: record admission, deltas and message queue of one hart
// ============================================================================

module lane
  import dte_pkg::*;
#(
  parameter logic [1:0] HART = 2'd0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,

  // Record port of this hart, slot 0 first
  input  logic [1:0]                        record_valid,
  input  logic [1:0][1:0]                   record_type,
  input  logic [1:0][1:0]                   record_size,
  input  logic [1:0][ADDR_BITS-1:0]         record_address,
  input  logic [1:0][DATA_BITS-1:0]         record_data,
  input  logic [1:0][INDEX_BITS-1:0]        record_index,

  // Configuration
  input  logic                              hart_enable,
  input  logic [RANGES-1:0][ADDR_BITS-1:0]  range_low,
  input  logic [RANGES-1:0][ADDR_BITS-1:0]  range_high,
  input  logic [RANGES-1:0][3:0]            range_config,

  // Stop control
  input  logic                              admit_enable,
  input  logic                              mark_now,
  input  logic                              sync_now,
  input  logic                              sync_clear,
  output logic [1:0]                        write_count,
  input  logic [AGE_BITS-1:0]               sequence_base,

  // Merge
  input  logic [1:0]                        take,
  input  logic [AGE_BITS-1:0]               start,
  output logic [2*MERGE_WIDTH-1:0]          position_found,
  output logic [2*MERGE_WIDTH-1:0][3:0]     position_excess,
  output logic [2*MERGE_WIDTH-1:0]          position_overflow,
  output logic [1:0][MESSAGE_BITS-1:0]      head_message,

  // Status
  output logic                              busy,
  output logic                              overflow_pending,
  output logic [DROP_BITS-1:0]              drop_count
);

  // --------------------------------------------------------------------------
  // E0 port registers
  // --------------------------------------------------------------------------

  logic [1:0]                 port_valid;
  logic [1:0][1:0]            port_type;
  logic [1:0][1:0]            port_size;
  logic [1:0][ADDR_BITS-1:0]  port_address;
  logic [1:0][DATA_BITS-1:0]  port_data;
  logic [1:0][INDEX_BITS-1:0] port_index;

  always_ff @(posedge clk) begin
    port_valid   <= record_valid;
    port_type    <= record_type;
    port_size    <= record_size;
    port_address <= record_address;
    port_data    <= record_data;
    port_index   <= record_index;
  end

  // --------------------------------------------------------------------------
  // E1 admission
  // --------------------------------------------------------------------------

  logic [1:0][RANGES-1:0] below_low;
  logic [1:0][RANGES-1:0] above_high;
  logic [1:0]             match;

  for (genvar s = 0; s < 2; s++) begin : g_slot_range
    for (genvar r = 0; r < RANGES; r++) begin : g_range
      lane_compare u_low (
        .a       (range_low[r]),
        .b       (port_address[s]),
        .greater (below_low[s][r])
      );

      lane_compare u_high (
        .a       (port_address[s]),
        .b       (range_high[r]),
        .greater (above_high[s][r])
      );
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic hit;
      hit = 1'b0;
      for (int r = 0; r < RANGES; r++) begin
        logic type_enabled;
        type_enabled = (port_type[s] == TYPE_LOAD  && range_config[r][1])
                     | (port_type[s] == TYPE_STORE && range_config[r][2])
                     | (port_type[s] == TYPE_AMO   && range_config[r][3]);
        hit |= range_config[r][0] & type_enabled & ~below_low[s][r] & ~above_high[s][r];
      end
      match[s] = port_valid[s] & hart_enable & admit_enable & hit;
    end
  end

  // Credits
  logic [1:0] e1_valid;
  logic [1:0] e2_valid;
  logic [3:0] queue_count;
  logic [3:0] occupancy;
  logic       credit_one;
  logic       credit_two;

  assign occupancy  = queue_count + 4'(e1_valid[0]) + 4'(e1_valid[1])
                    + 4'(e2_valid[0]) + 4'(e2_valid[1]);
  assign credit_one = occupancy <= 4'(QUEUE_DEPTH - 2);
  assign credit_two = occupancy <= 4'(QUEUE_DEPTH - 3);

  // Overflow state
  logic                  overflow_e1_valid;
  logic                  overflow_e2_valid;
  logic                  overflow_valid;
  logic [1:0]            e1_drop;
  logic [COUNT_BITS-1:0] drop_run;

  // While a count waits behind an overflow message that is not yet taken,
  // records are dropped too. An admitted one would overtake the count in the
  // stream, although it is younger than every drop in it.
  logic       overflow_busy;
  logic       drop_waiting;
  logic       overflow_hold;
  logic [1:0] admit;
  logic [1:0] drop;

  assign overflow_hold = drop_waiting & overflow_busy;
  assign admit[0]      = match[0] & credit_one & ~overflow_hold;
  assign admit[1]      = match[1] & (admit[0] ? credit_two : credit_one) & ~overflow_hold;
  assign drop          = match & ~admit;

  // Overflow count. drop_run holds the drops of earlier cycles except the
  // last one, which is still in e1_drop, so no adder follows admission.
  logic [COUNT_BITS:0]   drop_run_sum;
  logic [COUNT_BITS-1:0] drop_total;
  logic                  overflow_build;

  assign drop_run_sum = {1'b0, drop_run} + (COUNT_BITS+1)'(2'(e1_drop[0]) + 2'(e1_drop[1]));
  assign drop_total   = drop_run_sum[COUNT_BITS] ? '1 : drop_run_sum[COUNT_BITS-1:0];

  assign drop_waiting   = |drop_run | |e1_drop;
  assign overflow_busy  = overflow_e1_valid | overflow_e2_valid | overflow_valid;
  assign overflow_build = drop_waiting & ~overflow_busy & (~|drop | mark_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_run <= '0;
    end else begin
      drop_run <= overflow_build ? '0 : drop_total;
    end
  end

  // --------------------------------------------------------------------------
  // E1 bases
  // --------------------------------------------------------------------------

  // Bases are read at E1 so that E2 holds only the forward select and the
  // subtracts. The records in E1 write the last registers at the end of
  // this cycle, so they are bypassed, and a sync acting now or one cycle ago
  // clears what is left.
  logic [3:0][ADDR_BITS-1:0] last_address;
  logic [3:0][DATA_BITS-1:0] last_value;
  logic [1:0][1:0]           e1_size;
  logic [1:0][ADDR_BITS-1:0] e1_address;
  logic [1:0][DATA_BITS-1:0] e1_value;
  logic [1:0][DATA_BITS-1:0] port_value;
  logic [1:0][ADDR_BITS-1:0] read_address;
  logic [1:0][DATA_BITS-1:0] read_value;
  logic [1:0][ADDR_BITS-1:0] base_address;
  logic [1:0][DATA_BITS-1:0] base_value;
  logic                      forward;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (port_size[s])
        2'd0:    port_value[s] = DATA_BITS'(port_data[s][7:0]);
        2'd1:    port_value[s] = DATA_BITS'(port_data[s][15:0]);
        2'd2:    port_value[s] = DATA_BITS'(port_data[s][31:0]);
        default: port_value[s] = port_data[s];
      endcase

      if (e1_valid[1] && e1_size[1] == port_size[s]) begin
        read_address[s] = e1_address[1];
        read_value[s]   = e1_value[1];
      end else if (e1_valid[0] && e1_size[0] == port_size[s]) begin
        read_address[s] = e1_address[0];
        read_value[s]   = e1_value[0];
      end else if (sync_clear) begin
        read_address[s] = '0;
        read_value[s]   = '0;
      end else begin
        read_address[s] = last_address[port_size[s]];
        read_value[s]   = last_value[port_size[s]];
      end

      base_address[s] = sync_now ? '0 : read_address[s];
      base_value[s]   = sync_now ? '0 : read_value[s];
    end
  end

  // Slot 1 takes slot 0 as its base only when slot 0 is admitted, which is
  // known late in E1. The choice is registered and made in E2.
  assign forward = admit[0] & (port_size[1] == port_size[0]);

  // E1 registers
  logic [COUNT_BITS-1:0]      overflow_e1_count;
  logic                       e1_forward;
  logic [1:0][1:0]            e1_type;
  logic [1:0][INDEX_BITS-1:0] e1_index;
  logic [1:0][ADDR_BITS-1:0]  e1_base_address;
  logic [1:0][DATA_BITS-1:0]  e1_base_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid          <= '0;
      e1_drop           <= '0;
      overflow_e1_valid <= 1'b0;
    end else begin
      e1_valid          <= admit;
      e1_drop           <= drop;
      overflow_e1_valid <= overflow_build;
    end
  end

  always_ff @(posedge clk) begin
    overflow_e1_count <= drop_total;
    e1_forward        <= forward;
  end

  for (genvar s = 0; s < 2; s++) begin : g_e1
    logic e1_clock;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (port_valid[s]),
      .test_enable (scan_enable),
      .clk_out     (e1_clock)
    );

    logic [1:0]            stored_type;
    logic [1:0]            stored_size;
    logic [ADDR_BITS-1:0]  stored_address;
    logic [DATA_BITS-1:0]  stored_value;
    logic [INDEX_BITS-1:0] stored_index;
    logic [ADDR_BITS-1:0]  stored_base_address;
    logic [DATA_BITS-1:0]  stored_base_value;

    always_ff @(posedge e1_clock) begin
      stored_type         <= port_type[s];
      stored_size         <= port_size[s];
      stored_address      <= port_address[s];
      stored_value        <= port_value[s];
      stored_index        <= port_index[s];
      stored_base_address <= base_address[s];
      stored_base_value   <= base_value[s];
    end

    assign e1_type[s]    = stored_type;
    assign e1_size[s]    = stored_size;
    assign e1_address[s] = stored_address;
    assign e1_value[s]   = stored_value;
    assign e1_index[s]   = stored_index;
    assign e1_base_address[s] = stored_base_address;
    assign e1_base_value[s]   = stored_base_value;
  end

  // --------------------------------------------------------------------------
  // E2 deltas
  // --------------------------------------------------------------------------

  // Last registers, one bank per access size
  for (genvar z = 0; z < 4; z++) begin : g_last
    logic [1:0] write_size;
    logic       last_clock;

    assign write_size[0] = e1_valid[0] & (e1_size[0] == 2'(z));
    assign write_size[1] = e1_valid[1] & (e1_size[1] == 2'(z));

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (|write_size | sync_clear),
      .test_enable (scan_enable),
      .clk_out     (last_clock)
    );

    logic [ADDR_BITS-1:0] stored_address;
    logic [DATA_BITS-1:0] stored_value;

    always_ff @(posedge last_clock) begin
      if (write_size[1]) begin
        stored_address <= e1_address[1];
        stored_value   <= e1_value[1];
      end else if (write_size[0]) begin
        stored_address <= e1_address[0];
        stored_value   <= e1_value[0];
      end else begin
        stored_address <= '0;
        stored_value   <= '0;
      end
    end

    assign last_address[z] = stored_address;
    assign last_value[z]   = stored_value;
  end

  // E2 registers
  logic [COUNT_BITS-1:0]      overflow_e2_count;
  logic [1:0][1:0]            e2_type;
  logic [1:0][1:0]            e2_size;
  logic [1:0][INDEX_BITS-1:0] e2_index;
  logic [1:0][ADDR_BITS-1:0]  e2_address_delta;
  logic [1:0][DATA_BITS-1:0]  e2_value_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid          <= '0;
      overflow_e2_valid <= 1'b0;
    end else begin
      e2_valid          <= e1_valid;
      overflow_e2_valid <= overflow_e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    overflow_e2_count <= overflow_e1_count;
  end

  logic [1:0][ADDR_BITS-1:0] delta_base_address;
  logic [1:0][DATA_BITS-1:0] delta_base_value;

  assign delta_base_address[0] = e1_base_address[0];
  assign delta_base_value[0]   = e1_base_value[0];
  assign delta_base_address[1] = e1_forward ? e1_address[0] : e1_base_address[1];
  assign delta_base_value[1]   = e1_forward ? e1_value[0] : e1_base_value[1];

  for (genvar s = 0; s < 2; s++) begin : g_e2
    logic e2_clock;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (e1_valid[s]),
      .test_enable (scan_enable),
      .clk_out     (e2_clock)
    );

    logic [1:0]            stored_type;
    logic [1:0]            stored_size;
    logic [INDEX_BITS-1:0] stored_index;
    logic [ADDR_BITS-1:0]  stored_address_delta;
    logic [DATA_BITS-1:0]  stored_value_delta;

    always_ff @(posedge e2_clock) begin
      stored_type          <= e1_type[s];
      stored_size          <= e1_size[s];
      stored_index         <= e1_index[s];
      stored_address_delta <= e1_address[s] - delta_base_address[s];
      stored_value_delta   <= e1_value[s] - delta_base_value[s];
    end

    assign e2_type[s]          = stored_type;
    assign e2_size[s]          = stored_size;
    assign e2_index[s]         = stored_index;
    assign e2_address_delta[s] = stored_address_delta;
    assign e2_value_delta[s]   = stored_value_delta;
  end

  // Drop counter of the DROPS register
  logic                 drop_clock;
  logic [DROP_BITS:0]   drop_sum;

  assign drop_sum = {1'b0, drop_count} + (DROP_BITS+1)'(2'(e1_drop[0]) + 2'(e1_drop[1]));

  clock_gate u_drop_gate (
    .clk_in      (clk),
    .enable      (|e1_drop | ~rst_n),
    .test_enable (scan_enable),
    .clk_out     (drop_clock)
  );

  always_ff @(posedge drop_clock) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_sum[DROP_BITS] ? '1 : drop_sum[DROP_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // E3 messages
  // --------------------------------------------------------------------------

  logic [1:0][MESSAGE_BITS-1:0] message;
  logic [1:0][LENGTH_BITS-1:0]  length;

  for (genvar s = 0; s < 2; s++) begin : g_message
    lane_message #(
      .HART (HART)
    ) u_message (
      .record_type   (e2_type[s]),
      .record_size   (e2_size[s]),
      .record_index  (e2_index[s]),
      .address_delta (e2_address_delta[s]),
      .value_delta   (e2_value_delta[s]),
      .message       (message[s]),
      .length        (length[s])
    );
  end

  // Sequence numbers follow the stream order within this edge's writes:
  // overflow message, slot 0, slot 1.
  logic [1:0][AGE_BITS-1:0] record_sequence;

  assign write_count        = 2'(overflow_e2_valid) + 2'(e2_valid[0]) + 2'(e2_valid[1]);
  assign record_sequence[0] = sequence_base + AGE_BITS'(overflow_e2_valid);
  assign record_sequence[1] = record_sequence[0] + AGE_BITS'(e2_valid[0]);

  lane_queue #(
    .HART (HART)
  ) u_queue (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_enable              (scan_enable),
    .write_valid              (e2_valid),
    .write_message            (message),
    .write_length             (length),
    .write_sequence           (record_sequence),
    .overflow_write           (overflow_e2_valid),
    .overflow_count           (overflow_e2_count),
    .overflow_sequence        (sequence_base),
    .take                     (take),
    .start                    (start),
    .position_found           (position_found),
    .position_excess          (position_excess),
    .position_overflow        (position_overflow),
    .head_message             (head_message),
    .count                    (queue_count),
    .overflow_valid           (overflow_valid)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign busy             = |e1_valid | |e2_valid | overflow_e1_valid | overflow_e2_valid
                          | overflow_valid | |queue_count;
  assign overflow_pending = |drop_run | overflow_e1_valid | overflow_e2_valid | overflow_valid;

endmodule
