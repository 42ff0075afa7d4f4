// ============================================================================
// axi_driver.sv: AXI4-Lite master and reset checks of clk_cfg
// ============================================================================

module axi_driver
  import dte_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_edge,

  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam real DRIVE = 0.040;
  localparam real GUARD = 0.040;
  localparam int  LIMIT = 200;

  real period;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    period  = 2.0 * period;
    awvalid = 0;
    awaddr  = 0;
    wvalid  = 0;
    wdata   = 0;
    wstrb   = 0;
    bready  = 1;
    arvalid = 0;
    araddr  = 0;
    rready  = 1;
  end

  // --------------------------------------------------------------------------
  // Reset checks
  // --------------------------------------------------------------------------

  // The outputs must be low from the second edge at which the synchronized
  // reset is seen low until the reset ends.
  logic [2:0] reset_history = 3'b111;
  bit         checking      = 0;

  always @(posedge clk) begin
    #(period - GUARD);
    if (checking && !reset_history[1] && !reset_history[2] &&
        (awready || wready || arready || bvalid || rvalid))
      fail($sformatf("AXI4-Lite ready or valid high while clk_cfg is in reset: aw %b w %b ar %b b %b r %b",
                     awready, wready, arready, bvalid, rvalid));
    reset_history = {reset_history[1:0], rst_n};
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  task automatic to_drive();
    @(posedge clk);
    #(DRIVE);
  endtask

  task automatic to_sample();
    #(period - DRIVE - GUARD);
  endtask

  // One write, one read or both, started at one edge. Each channel may be
  // delayed by some cycles. Edges are reported as clk_core edge numbers: the
  // edge of acceptance of the write (the later of AW and W), the latest core
  // edge when the response was first seen, and the read's acceptance edge.
  task automatic transfer(input bit do_write, input bit [7:0] write_address, input bit [31:0] data,
                          input bit [3:0] strobe, input int aw_delay, input int w_delay,
                          input bit do_read, input bit [7:0] read_address, input int ar_delay,
                          output longint write_edge, output longint response_edge,
                          output longint read_edge, output bit [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int cycles;

    aw_done       = !do_write;
    w_done        = !do_write;
    b_done        = !do_write;
    ar_done       = !do_read;
    r_done        = !do_read;
    write_edge    = -1;
    response_edge = -1;
    read_edge     = -1;
    read_data     = 0;
    cycles        = 0;

    to_drive();
    while (!(b_done && r_done)) begin
      if (!aw_done && cycles >= aw_delay) begin
        awvalid = 1;
        awaddr  = write_address;
      end
      if (!w_done && cycles >= w_delay) begin
        wvalid = 1;
        wdata  = data;
        wstrb  = strobe;
      end
      if (!ar_done && cycles >= ar_delay) begin
        arvalid = 1;
        araddr  = read_address;
      end

      to_sample();
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (do_write && aw_done && w_done && write_edge < 0) write_edge = core_edge + 1;
      if (do_write && !b_done && bvalid && write_edge >= 0 && !(awvalid && awready) && !(wvalid && wready)) begin
        b_done        = 1;
        response_edge = core_edge;
        if (bresp != 0) fail($sformatf("AXI4-Lite write response %0d", bresp));
      end
      if (arvalid && arready) begin
        ar_done   = 1;
        read_edge = core_edge + 1;
      end
      if (do_read && !r_done && rvalid && read_edge >= 0 && !(arvalid && arready)) begin
        r_done    = 1;
        read_data = rdata;
        if (rresp != 0) fail($sformatf("AXI4-Lite read response %0d", rresp));
      end
      if (do_write && bvalid && write_edge < 0)
        fail("AXI4-Lite write response before the write was accepted");

      cycles++;
      if (cycles > LIMIT) begin
        fail($sformatf("AXI4-Lite transfer stalled: write %b at %02h, read %b at %02h", do_write, write_address,
                       do_read, read_address));
        b_done = 1;
        r_done = 1;
      end

      to_drive();
      if (aw_done) awvalid = 0;
      if (w_done) wvalid = 0;
      if (ar_done) arvalid = 0;
    end
    awvalid = 0;
    wvalid  = 0;
    arvalid = 0;
  endtask

endmodule
