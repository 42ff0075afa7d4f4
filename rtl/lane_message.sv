// ============================================================================
// lane_message.sv: trimmed record message of one slot
// ============================================================================

module lane_message
  import dte_pkg::*;
#(
  parameter logic [1:0] HART = 2'd0
) (
  input  logic [1:0]              record_type,
  input  logic [1:0]              record_size,
  input  logic [INDEX_BITS-1:0]   record_index,
  input  logic [ADDR_BITS-1:0]    address_delta,
  input  logic [DATA_BITS-1:0]    value_delta,
  output logic [MESSAGE_BITS-1:0] message,
  output logic [LENGTH_BITS-1:0]  length
);

  localparam int ADDRESS_BYTES = ADDR_BITS / 8;
  localparam int VALUE_BYTES   = DATA_BITS / 8;

  // --------------------------------------------------------------------------
  // Significant bytes
  // --------------------------------------------------------------------------

  // fits[k] is set when the low k bytes restore the delta by sign extension.
  // It is monotone in k, so the first set bit gives the count as a one-hot.
  logic [ADDRESS_BYTES:0] address_fits;
  logic [VALUE_BYTES:0]   value_fits;
  logic [ADDRESS_BYTES:0] address_count;
  logic [VALUE_BYTES:0]   value_count;

  assign address_fits[0]             = ~|address_delta;
  assign address_fits[ADDRESS_BYTES] = 1'b1;
  assign value_fits[0]               = ~|value_delta;
  assign value_fits[VALUE_BYTES]     = 1'b1;

  for (genvar k = 1; k < ADDRESS_BYTES; k++) begin : g_address_fits
    assign address_fits[k] = &address_delta[ADDR_BITS-1:8*k-1] | ~|address_delta[ADDR_BITS-1:8*k-1];
  end

  for (genvar k = 1; k < VALUE_BYTES; k++) begin : g_value_fits
    assign value_fits[k] = &value_delta[DATA_BITS-1:8*k-1] | ~|value_delta[DATA_BITS-1:8*k-1];
  end

  always_comb begin
    address_count[0] = address_fits[0];
    for (int k = 1; k <= ADDRESS_BYTES; k++) begin
      address_count[k] = address_fits[k] & ~address_fits[k-1];
    end

    value_count[0] = value_fits[0];
    for (int k = 1; k <= VALUE_BYTES; k++) begin
      value_count[k] = value_fits[k] & ~value_fits[k-1];
    end
  end

  logic [2:0] address_bytes;
  logic [3:0] value_bytes;

  always_comb begin
    address_bytes = '0;
    for (int k = 0; k <= ADDRESS_BYTES; k++) begin
      address_bytes |= address_count[k] ? 3'(k) : 3'd0;
    end

    value_bytes = '0;
    for (int k = 0; k <= VALUE_BYTES; k++) begin
      value_bytes |= value_count[k] ? 4'(k) : 4'd0;
    end
  end

  assign length = LENGTH_BITS'(address_bytes) + LENGTH_BITS'(value_bytes + 4'd4);

  // --------------------------------------------------------------------------
  // Assembly
  // --------------------------------------------------------------------------

  logic [7:0] header_kind;
  logic [7:0] header_counts;

  assign header_kind   = {record_type, HART, record_size, KIND_RECORD};
  assign header_counts = {1'b0, value_bytes, address_bytes};

  // Payload byte p holds address byte p while p is below the address count,
  // then value byte p minus that count. Bytes past the length are don't-care.
  logic [MESSAGE_BYTES-5:0][7:0] payload;

  always_comb begin
    for (int p = 0; p < MESSAGE_BYTES - 4; p++) begin
      payload[p] = '0;
      for (int k = 0; k <= ADDRESS_BYTES; k++) begin
        if (p < k) begin
          payload[p] |= address_count[k] ? address_delta[8*p +: 8] : 8'd0;
        end else if (p - k < VALUE_BYTES) begin
          payload[p] |= address_count[k] ? value_delta[8*(p-k) +: 8] : 8'd0;
        end
      end
    end
  end

  assign message = {payload, record_index, header_counts, header_kind};

endmodule
