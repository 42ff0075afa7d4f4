// ============================================================================
// async_fifo.sv: eight-beat Gray-pointer FIFO from clk_core to clk_atb
// ============================================================================

module async_fifo
  import dte_pkg::*;
(
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_peer_rst_n,
  input  logic                   scan_enable,
  input  logic                   write_valid,
  input  logic [127:0]           write_data,
  input  logic [ATB_ID_BITS-1:0] write_id,
  output logic [3:0]             write_released,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_peer_rst_n,
  output logic                   read_valid,
  output logic [127:0]           read_data,
  output logic [ATB_ID_BITS-1:0] read_id,
  input  logic                   read_take,
  input  logic                   read_release
);

  localparam int POINTER_BITS = 4;
  localparam int ENTRY_BITS   = 128 + ATB_ID_BITS;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // Each side's pointer is held at zero while either domain is in reset. The
  // reset of the other domain arrives through its own synchronizer before
  // the jump to zero can pass this FIFO's synchronizers, so neither side
  // ever acts on a pointer that is changing several bits at once.
  logic                    write_active;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] release_gray;
  logic [POINTER_BITS-1:0] release_gray_synced;
  logic [ENTRY_BITS-1:0]   entry [ASYNC_DEPTH];
  logic [ASYNC_DEPTH-1:0]  entry_clock;

  assign write_active       = write_rst_n && write_peer_rst_n;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  for (genvar i = 0; i < ASYNC_DEPTH; i++) begin : slot
    logic [ENTRY_BITS-1:0] value;

    clock_gate gate (
      .clk_in      (write_clk),
      .enable      (write_valid && write_pointer[2:0] == 3'(i)),
      .test_enable (scan_enable),
      .clk_out     (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      value <= {write_id, write_data};
    end

    assign entry[i] = value;
  end

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) release_sync (
    .clk (write_clk),
    .d   (release_gray),
    .q   (release_gray_synced)
  );

  assign write_released = from_gray(release_gray_synced);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The fetch pointer moves when the ATB master copies a beat; the release
  // pointer, which alone is sent back, moves when the beat is accepted.
  logic                    read_active;
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic [POINTER_BITS-1:0] release_pointer;
  logic [POINTER_BITS-1:0] release_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] available;

  assign read_active          = read_rst_n && read_peer_rst_n;
  assign release_pointer_next = release_pointer + POINTER_BITS'(1);

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // A count above eight can only be a pointer in passage through reset.
  assign available  = from_gray(write_gray_synced) - fetch_pointer;
  assign read_valid = read_active && available != '0 && available <= POINTER_BITS'(ASYNC_DEPTH);

  assign {read_id, read_data} = entry[fetch_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      fetch_pointer <= '0;
    end else if (read_take) begin
      fetch_pointer <= fetch_pointer + POINTER_BITS'(1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_active) begin
      release_pointer <= '0;
      release_gray    <= '0;
    end else if (read_release) begin
      release_pointer <= release_pointer_next;
      release_gray    <= to_gray(release_pointer_next);
    end
  end

endmodule
