// ============================================================================
// axil_slave.sv: AXI4-Lite slave of the register map
// ============================================================================

module axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:2]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:2]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register access
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [5:0]  read_address,
  input  logic [31:0] read_data
);

  logic        address_held;
  logic [5:0]  held_address;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        response_valid;
  logic        read_valid;
  logic [31:0] read_result;

  logic        address_accept;
  logic        data_accept;
  logic        read_accept;

  // ----------------------------------------------------------------------------
  // Handshakes
  // ----------------------------------------------------------------------------

  // The ready and valid outputs are gated with rst_n so that they fall with the
  // internal reset, one edge before the synchronous reset clears the flops.
  assign axi_awready = rst_n & ~address_held & ~response_valid;
  assign axi_wready  = rst_n & ~data_held & ~response_valid;
  assign axi_bvalid  = rst_n & response_valid;
  assign axi_arready = rst_n & ~read_valid;
  assign axi_rvalid  = rst_n & read_valid;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;
  assign axi_rdata = read_result;

  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept    = axi_wvalid & axi_wready;
  assign read_accept    = axi_arvalid & axi_arready;

  // ----------------------------------------------------------------------------
  // Write channel
  // ----------------------------------------------------------------------------

  // Write strobe and operands
  assign write_enable  = (address_held | address_accept) & (data_held | data_accept);
  assign write_address = address_held ? held_address : axi_awaddr;
  assign write_data    = data_held ? held_data : axi_wdata;
  assign write_strobe  = data_held ? held_strobe : axi_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      address_held   <= (address_held | address_accept) & ~write_enable;
      data_held      <= (data_held | data_accept) & ~write_enable;
      response_valid <= write_enable | (response_valid & ~axi_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (address_accept) begin
      held_address <= axi_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept) begin
      held_data   <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  // ----------------------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------------------

  // Read data is captured at the accepting edge, so a write accepted at the
  // same edge is not yet visible in it.
  assign read_address = axi_araddr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_accept | (read_valid & ~axi_rready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_result <= read_data;
    end
  end

endmodule
