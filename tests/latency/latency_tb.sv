// ============================================================================
// latency_tb.sv: record port to SRAM write latency
// ============================================================================

`timescale 1ps/1ps

module latency_tb;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------

  localparam int CORE_HIGH_PS = 470;
  localparam int CORE_LOW_PS  = 471;
  localparam int ATB_HALF_PS  = 625;
  localparam int LINES        = 256;
  localparam int LINE_BYTES   = 32;
  localparam int BANKS        = 4;
  localparam int RECORDS      = 80;
  localparam int GAP_CYCLES   = 30;
  localparam int FIRST_INDEX  = 'hC000;
  localparam int MERGE_WIDTH  = 3;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic           clk_core;
  logic           clk_cfg;
  logic           clk_atb;
  logic           scan_clk;
  logic           core_rst_n;
  logic           cfg_rst_n;
  logic           atb_rst_n;

  logic [7:0]     rec_valid;
  logic [15:0]    rec_type;
  logic [15:0]    rec_size;
  logic [383:0]   rec_addr;
  logic [511:0]   rec_data;
  logic [127:0]   rec_index;

  logic [127:0]   atb_data;
  logic [3:0]     atb_bytes;
  logic [6:0]     atb_id;
  logic           atb_valid;
  logic           atb_ready;
  logic           atb_afvalid;
  logic           atb_afready;
  logic           atb_syncreq;

  logic           axi_awvalid;
  logic           axi_awready;
  logic [7:0]     axi_awaddr;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [31:0]    axi_wdata;
  logic [3:0]     axi_wstrb;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [7:0]     axi_araddr;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  logic           ctl_stop;
  logic           ctl_stopped;
  logic           ctl_overflow;
  logic           scan_mode;
  logic           scan_enable;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  dte dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_atb      (clk_atb),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .atb_rst_n    (atb_rst_n),
    .rec_valid    (rec_valid),
    .rec_type     (rec_type),
    .rec_size     (rec_size),
    .rec_addr     (rec_addr),
    .rec_data     (rec_data),
    .rec_index    (rec_index),
    .atb_data     (atb_data),
    .atb_bytes    (atb_bytes),
    .atb_id       (atb_id),
    .atb_valid    (atb_valid),
    .atb_ready    (atb_ready),
    .atb_afvalid  (atb_afvalid),
    .atb_afready  (atb_afready),
    .atb_syncreq  (atb_syncreq),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .ctl_stop     (ctl_stop),
    .ctl_stopped  (ctl_stopped),
    .ctl_overflow (ctl_overflow),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_cfg is toggled in the same statement group as the clk_core rise, so
  // that its rising edges coincide exactly with every other clk_core edge.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    forever begin
      #(CORE_LOW_PS);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(CORE_HIGH_PS);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_atb = 1'b0;
    #(113);
    forever begin
      #(ATB_HALF_PS);
      clk_atb = ~clk_atb;
    end
  end

  assign scan_clk = 1'b0;

  int edge_count = 0;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
  end

  // --------------------------------------------------------------------------
  // SRAM write probe
  // --------------------------------------------------------------------------

  logic [1:0][BANKS-1:0]       probe_enable;
  logic [1:0][BANKS-1:0][6:0]  probe_address;
  logic [1:0][BANKS-1:0][63:0] probe_data;
  logic [1:0][BANKS-1:0][63:0] probe_mask;

  // Written out one by one, because Verilator resolves a path into a generate
  // block only with literal indices.
  assign probe_enable[0][0]  = dut.u_trace_buffer.burst_fifo.group[0].bank[0].sram.write_enable;
  assign probe_address[0][0] = dut.u_trace_buffer.burst_fifo.group[0].bank[0].sram.write_address;
  assign probe_data[0][0]    = dut.u_trace_buffer.burst_fifo.group[0].bank[0].sram.write_data;
  assign probe_mask[0][0]    = dut.u_trace_buffer.burst_fifo.group[0].bank[0].sram.write_mask;

  assign probe_enable[0][1]  = dut.u_trace_buffer.burst_fifo.group[0].bank[1].sram.write_enable;
  assign probe_address[0][1] = dut.u_trace_buffer.burst_fifo.group[0].bank[1].sram.write_address;
  assign probe_data[0][1]    = dut.u_trace_buffer.burst_fifo.group[0].bank[1].sram.write_data;
  assign probe_mask[0][1]    = dut.u_trace_buffer.burst_fifo.group[0].bank[1].sram.write_mask;

  assign probe_enable[0][2]  = dut.u_trace_buffer.burst_fifo.group[0].bank[2].sram.write_enable;
  assign probe_address[0][2] = dut.u_trace_buffer.burst_fifo.group[0].bank[2].sram.write_address;
  assign probe_data[0][2]    = dut.u_trace_buffer.burst_fifo.group[0].bank[2].sram.write_data;
  assign probe_mask[0][2]    = dut.u_trace_buffer.burst_fifo.group[0].bank[2].sram.write_mask;

  assign probe_enable[0][3]  = dut.u_trace_buffer.burst_fifo.group[0].bank[3].sram.write_enable;
  assign probe_address[0][3] = dut.u_trace_buffer.burst_fifo.group[0].bank[3].sram.write_address;
  assign probe_data[0][3]    = dut.u_trace_buffer.burst_fifo.group[0].bank[3].sram.write_data;
  assign probe_mask[0][3]    = dut.u_trace_buffer.burst_fifo.group[0].bank[3].sram.write_mask;

  assign probe_enable[1][0]  = dut.u_trace_buffer.burst_fifo.group[1].bank[0].sram.write_enable;
  assign probe_address[1][0] = dut.u_trace_buffer.burst_fifo.group[1].bank[0].sram.write_address;
  assign probe_data[1][0]    = dut.u_trace_buffer.burst_fifo.group[1].bank[0].sram.write_data;
  assign probe_mask[1][0]    = dut.u_trace_buffer.burst_fifo.group[1].bank[0].sram.write_mask;

  assign probe_enable[1][1]  = dut.u_trace_buffer.burst_fifo.group[1].bank[1].sram.write_enable;
  assign probe_address[1][1] = dut.u_trace_buffer.burst_fifo.group[1].bank[1].sram.write_address;
  assign probe_data[1][1]    = dut.u_trace_buffer.burst_fifo.group[1].bank[1].sram.write_data;
  assign probe_mask[1][1]    = dut.u_trace_buffer.burst_fifo.group[1].bank[1].sram.write_mask;

  assign probe_enable[1][2]  = dut.u_trace_buffer.burst_fifo.group[1].bank[2].sram.write_enable;
  assign probe_address[1][2] = dut.u_trace_buffer.burst_fifo.group[1].bank[2].sram.write_address;
  assign probe_data[1][2]    = dut.u_trace_buffer.burst_fifo.group[1].bank[2].sram.write_data;
  assign probe_mask[1][2]    = dut.u_trace_buffer.burst_fifo.group[1].bank[2].sram.write_mask;

  assign probe_enable[1][3]  = dut.u_trace_buffer.burst_fifo.group[1].bank[3].sram.write_enable;
  assign probe_address[1][3] = dut.u_trace_buffer.burst_fifo.group[1].bank[3].sram.write_address;
  assign probe_data[1][3]    = dut.u_trace_buffer.burst_fifo.group[1].bank[3].sram.write_data;
  assign probe_mask[1][3]    = dut.u_trace_buffer.burst_fifo.group[1].bank[3].sram.write_mask;

  logic [7:0] image [LINES * LINE_BYTES];
  int         write_edge [LINES * LINE_BYTES];
  bit         written [LINES * LINE_BYTES];
  int         partial_masks = 0;
  int         lines_written = 0;

  // Inputs seen after edge k are the ones that the SRAM takes at edge k + 1
  always @(negedge clk_core) begin
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < BANKS; s++) begin
        if (probe_enable[g][s] === 1'b1) begin
          for (int b = 0; b < 8; b++) begin
            int line;
            int position;
            logic [7:0] mask;
            logic [7:0] value;

            // Line L is in group L[0] at address L[7:1], bank s holds bytes 8s to 8s+7
            line     = 2 * int'(probe_address[g][s]) + g;
            position = LINE_BYTES * line + 8 * s + b;
            mask     = probe_mask[g][s][8*b +: 8];
            value    = probe_data[g][s][8*b +: 8];
            if (mask != 8'h00 && mask != 8'hFF) begin
              partial_masks++;
            end
            if (mask == 8'hFF && (!written[position] || image[position] !== value)) begin
              image[position]      = value;
              write_edge[position] = edge_count + 1;
              written[position]    = 1'b1;
              if (line + 1 > lines_written) begin
                lines_written = line + 1;
              end
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite writes
  // --------------------------------------------------------------------------

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    @(posedge clk_cfg);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      #1;
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end

    axi_bready = 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!axi_bvalid);
    #1;
    axi_bready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Offered records
  // --------------------------------------------------------------------------

  typedef struct {
    string       name;
    int          slot;
    int          sampled;
    int          index;
    int          written;
    int          length;
    int          line;
    int          offset;
    int          partner;
  } offer_t;

  offer_t offers [RECORDS];
  int     offer_count = 0;

  // Records of one case are presented together, in the cycle that edge n samples
  task automatic present(input string name, input int count, input int slots [8],
                         input int sizes [8], input logic [47:0] addresses [8],
                         input logic [63:0] values [8]);
    int first;

    @(negedge clk_core);
    rec_valid = '0;
    first = offer_count;
    for (int i = 0; i < count; i++) begin
      int k;
      k = slots[i];
      rec_valid[k]           = 1'b1;
      rec_type[2*k +: 2]     = 2'(i % 3);
      rec_size[2*k +: 2]     = 2'(sizes[i]);
      rec_addr[48*k +: 48]   = addresses[i];
      rec_data[64*k +: 64]   = values[i];
      rec_index[16*k +: 16]  = 16'(FIRST_INDEX + offer_count);
      offers[offer_count] = '{name, k, edge_count + 1, FIRST_INDEX + offer_count, -1, 0, 0, 0, -1};
      offer_count++;
    end

    // Pair partners: slot 1 of a hart whose slot 0 is presented alongside
    for (int i = first; i < offer_count; i++) begin
      for (int j = first; j < offer_count; j++) begin
        if (offers[i].slot % 2 == 1 && offers[j].slot == offers[i].slot - 1) begin
          offers[i].partner = j;
        end
      end
    end

    @(negedge clk_core);
    rec_valid = '0;
    repeat (GAP_CYCLES) @(negedge clk_core);
  endtask

  // Messages of the same cycle from lower slots, which the merge takes first
  function automatic int older_in_cycle(input int i);
    int count;
    count = 0;
    for (int j = 0; j < offer_count; j++) begin
      if (offers[j].sampled == offers[i].sampled && offers[j].slot < offers[i].slot) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sets the size-3 last registers of harts 0 to 2 to known bases
  task automatic warm_three_harts(input string name);
    present(name, 3, '{0, 2, 4, 0, 0, 0, 0, 0}, '{3, 3, 3, 0, 0, 0, 0, 0},
            '{48'h0000_1000_0000, 48'h0000_2000_0000, 48'h0000_3000_0000, 0, 0, 0, 0, 0},
            '{64'h0, 64'h0, 64'h0, 0, 0, 0, 0, 0});
  endtask

  task automatic single(input string name, input int slot, input int size,
                        input logic [47:0] address, input logic [63:0] value);
    present(name, 1, '{slot, 0, 0, 0, 0, 0, 0, 0}, '{size, 0, 0, 0, 0, 0, 0, 0}, '{address, 0, 0, 0, 0, 0, 0, 0}, '{value, 0, 0, 0, 0, 0, 0, 0});
  endtask

  task automatic pair(input string name, input int hart, input int size0, input int size1,
                      input logic [47:0] address0, input logic [63:0] value0,
                      input logic [47:0] address1, input logic [63:0] value1);
    present(name, 2, '{2 * hart, 2 * hart + 1, 0, 0, 0, 0, 0, 0}, '{size0, size1, 0, 0, 0, 0, 0, 0},
            '{address0, address1, 0, 0, 0, 0, 0, 0}, '{value0, value1, 0, 0, 0, 0, 0, 0});
  endtask

  // --------------------------------------------------------------------------
  // Stream analysis
  // --------------------------------------------------------------------------

  int stream_errors = 0;
  int loss_lines = 0;

  function automatic bit loss_line(input int line);
    for (int b = 0; b < LINE_BYTES; b++) begin
      if (!written[LINE_BYTES * line + b] || image[LINE_BYTES * line + b] != 8'hFF) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic analyse();
    int position = 0;

    while (position < LINE_BYTES * lines_written) begin
      int          line;
      int          length;
      int          last_edge;
      logic [7:0]  header;
      logic [15:0] index;

      line = position / LINE_BYTES;
      if (position % LINE_BYTES == 0 && loss_line(line)) begin
        loss_lines++;
        position += LINE_BYTES;
        continue;
      end
      if (!written[position]) begin
        break;
      end

      header = image[position];
      if (header == 8'h00) begin
        position = LINE_BYTES * (line + 1);
        continue;
      end

      case (header[1:0])
        2'd1:    length = 4 + int'(image[position + 1][2:0]) + int'(image[position + 1][6:3]);
        2'd2:    length = 4;
        2'd3:    length = 4;
        default: length = 0;
      endcase
      if (length == 0) begin
        $display("stream: invalid header %02x at line %0d byte %0d", header, line, position % LINE_BYTES);
        stream_errors++;
        break;
      end

      last_edge = 0;
      for (int b = 0; b < length; b++) begin
        if (!written[position + b]) begin
          last_edge = -1;
          break;
        end
        if (write_edge[position + b] > last_edge) begin
          last_edge = write_edge[position + b];
        end
      end

      index = {image[position + 3], image[position + 2]};
      if (header[1:0] == 2'd1 && last_edge > 0) begin
        for (int i = 0; i < offer_count; i++) begin
          if (offers[i].index == int'(index)) begin
            offers[i].written = last_edge;
            offers[i].length  = length;
            offers[i].line    = line;
            offers[i].offset  = position % LINE_BYTES;
          end
        end
      end
      position += length;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int bound = 9;
  int passed = 0;
  int failed = 0;

  initial begin
    if ($value$plusargs("bound=%d", bound)) begin
      $display("latency bound n+%0d", bound);
    end

    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    atb_rst_n   = 1'b0;
    rec_valid   = '0;
    rec_type    = '0;
    rec_size    = '0;
    rec_addr    = '0;
    rec_data    = '0;
    rec_index   = '0;
    atb_ready   = 1'b1;
    atb_afvalid = 1'b0;
    atb_syncreq = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    ctl_stop    = 1'b0;
    scan_mode   = 1'b0;
    scan_enable = 1'b0;
    scan_in     = '0;

    // Resets, released just after an edge of their own clocks
    repeat (24) @(posedge clk_core);
    @(posedge clk_atb);
    #1 atb_rst_n = 1'b1;
    @(posedge clk_cfg);
    #1 cfg_rst_n = 1'b1;
    @(posedge clk_core);
    #1 core_rst_n = 1'b1;

    // Range 0 covers everything, every hart enabled, then COMMIT
    axi_write(8'h20, 32'h0000_0000);
    axi_write(8'h24, 32'h0000_0000);
    axi_write(8'h28, 32'hFFFF_FFFF);
    axi_write(8'h2C, 32'h0000_FFFF);
    axi_write(8'h60, 32'h0000_000F);
    axi_write(8'h00, 32'h0000_020F);
    repeat (100) @(posedge clk_core);

    // Single records of each hart and size
    single("single hart 0",       0, 3, 48'h0000_0000_1000, 64'h11);
    single("single hart 1",       3, 0, 48'h0000_0000_2001, 64'h5A);
    single("single hart 2",       4, 1, 48'h0000_0000_3002, 64'h1234);
    single("single hart 3",       7, 2, 48'h0000_0000_4004, 64'h89AB_CDEF);
    single("single wide",         4, 3, 48'hA5A5_0000_1234, 64'hC3C3_0000_0000_1234);

    // Pairs that fit one chunk
    pair("pair same size",   0, 3, 3, 48'h0000_0000_1008, 64'h12, 48'h0000_0000_1010, 64'h13);
    pair("pair mixed sizes", 2, 1, 2, 48'h0000_0000_3010, 64'h4321, 48'h0000_0000_3020, 64'h1111_2222);
    pair("pair small",       3, 0, 0, 48'h0000_0000_4100, 64'h01, 48'h0000_0000_4101, 64'h02);

    // Pairs of two 18-byte messages, 36 bytes together
    pair("wide pair hart 1", 1, 3, 3, 48'h8123_4567_89AB, 64'h8123_4567_89AB_CDEF,
         48'h0FED_CBA9_8765, 64'h7EDC_BA98_7654_3210);
    pair("wide pair hart 3", 3, 3, 3, 48'h9000_0000_0000, 64'h8000_0000_0000_0001,
         48'h1000_0000_0000, 64'h0000_0000_0000_0003);
    pair("wide pair again",  1, 3, 3, 48'h7000_0000_0000, 64'hF000_0000_0000_0000,
         48'h0000_0000_1000, 64'h0000_0000_0000_0001);
    pair("wide pair hart 0", 0, 3, 3, 48'hC000_0000_0000, 64'h9000_0000_0000_0000,
         48'h4000_0000_0000, 64'h1000_0000_0000_0000);

    // Several harts in one cycle, within one chunk
    present("two harts", 2, '{1, 6, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0},
            '{48'h0000_0000_5000, 48'h0000_0000_6000, 0, 0, 0, 0, 0, 0}, '{64'h7, 64'h9, 0, 0, 0, 0, 0, 0});
    present("four harts", 4, '{0, 3, 5, 6, 0, 0, 0, 0}, '{2, 2, 1, 0, 0, 0, 0, 0},
            '{48'h0000_0000_1040, 48'h0000_0000_2040, 48'h0000_0000_3040, 48'h0000_0000_4040, 0, 0, 0, 0},
            '{64'h5, 64'h6, 64'h7, 64'h8, 0, 0, 0, 0});

    // Every slot in one cycle with zero deltas, after the size-0 last
    // registers are set, so that the cycle's eight messages of 4 bytes fill
    // one line and the merge takes them over three cycles.
    present("warm slot 0", 4, '{0, 2, 4, 6, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0},
            '{48'h100, 48'h200, 48'h300, 48'h400, 0, 0, 0, 0}, '{64'h1, 64'h2, 64'h3, 64'h4, 0, 0, 0, 0});
    present("eight 4-byte", 8, '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 0, 0, 0, 0, 0, 0, 0},
            '{48'h100, 48'h100, 48'h200, 48'h200, 48'h300, 48'h300, 48'h400, 48'h400},
            '{64'h1, 64'h1, 64'h2, 64'h2, 64'h3, 64'h3, 64'h4, 64'h4});
    present("six 4-byte", 6, '{0, 1, 2, 3, 4, 5, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0},
            '{48'h100, 48'h100, 48'h200, 48'h200, 48'h300, 48'h300, 0, 0},
            '{64'h1, 64'h1, 64'h2, 64'h2, 64'h3, 64'h3, 0, 0});
    present("seven 4-byte", 7, '{0, 1, 2, 3, 4, 5, 6, 0}, '{0, 0, 0, 0, 0, 0, 0, 0},
            '{48'h100, 48'h100, 48'h200, 48'h200, 48'h300, 48'h300, 48'h400, 0},
            '{64'h1, 64'h1, 64'h2, 64'h2, 64'h3, 64'h3, 64'h4, 0});
    present("three harts 12B", 3, '{0, 2, 4, 0, 0, 0, 0, 0}, '{3, 3, 3, 0, 0, 0, 0, 0},
            '{48'h0000_0000_1050, 48'h0000_0000_2050, 48'h0000_0000_3050, 0, 0, 0, 0, 0},
            '{64'h1, 64'h2, 64'h3, 0, 0, 0, 0, 0});

    // Three harts whose messages fill one chunk exactly, with slot 2 placed
    // at byte 14 and at byte 28 (crossbar shift 6 and 20)
    warm_three_harts("warm size 3");
    present("4 10 18", 3, '{0, 2, 4, 0, 0, 0, 0, 0}, '{3, 3, 3, 0, 0, 0, 0, 0},
            '{48'h0000_1000_0000, 48'h0000_2000_1234, 48'h1234_5678_9ABC + 48'h0000_3000_0000, 0, 0, 0, 0, 0},
            '{64'h0, 64'h1234_5678, 64'h1234_5678_9ABC_DEF0, 0, 0, 0, 0, 0});
    warm_three_harts("warm size 3 b");
    present("14 14 4", 3, '{0, 2, 4, 0, 0, 0, 0, 0}, '{3, 3, 3, 0, 0, 0, 0, 0},
            '{48'h0000_1000_1234, 48'h0000_2000_1234, 48'h0000_3000_0000, 0, 0, 0, 0, 0},
            '{64'h1234_5678_9ABC_DEF0, 64'h1234_5678_9ABC_DEF0, 64'h0, 0, 0, 0, 0, 0});
    warm_three_harts("warm size 3 c");
    present("18 10 4", 3, '{0, 2, 4, 0, 0, 0, 0, 0}, '{3, 3, 3, 0, 0, 0, 0, 0},
            '{48'h1234_5678_9ABC + 48'h0000_1000_0000, 48'h0000_2000_1234, 48'h0000_3000_0000, 0, 0, 0, 0, 0},
            '{64'h1234_5678_9ABC_DEF0, 64'h1234_5678, 64'h0, 0, 0, 0, 0, 0});

    repeat (40) @(posedge clk_core);
    analyse();

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    $display("%-18s %4s %7s %7s %7s %5s %5s %6s  %s", "case", "slot", "sampled", "written",
             "latency", "plan", "bytes", "place", "result");
    for (int i = 0; i < offer_count; i++) begin
      int    plan;
      int    limit;
      int    latency;
      string measured;
      string result;

      // The spare stage is spent on the merge select, so the plan is n+8,
      // and n+9 for the second message of a pair over one line. A message
      // behind a whole merge cycle of its own cycle's messages waits one
      // cycle for each. Behind two, it meets contention from its own cycle
      // and is held to the bound plus one.
      plan = 8;
      if (offers[i].partner >= 0 && offers[i].length + offers[offers[i].partner].length > LINE_BYTES) begin
        plan = 9;
      end
      plan  = plan > 8 + older_in_cycle(i) / MERGE_WIDTH ? plan : 8 + older_in_cycle(i) / MERGE_WIDTH;
      limit = older_in_cycle(i) >= 2 * MERGE_WIDTH ? bound + 1 : bound;
      latency = offers[i].written - offers[i].sampled;
      measured = $sformatf("n+%0d", latency);
      if (offers[i].written <= 0) begin
        measured = "none";
      end

      if (offers[i].written > 0 && latency <= limit) begin
        passed++;
        result = latency == plan ? "pass" : "pass, differs from plan";
      end else begin
        failed++;
        result = $sformatf("FAIL, bound n+%0d", limit);
      end
      $display("%-18s %4d %7d %7d %7s %5s %5d %6s  %s", offers[i].name, offers[i].slot,
               offers[i].sampled, offers[i].written, measured, $sformatf("n+%0d", plan),
               offers[i].length, $sformatf("%0d.%0d", offers[i].line, offers[i].offset), result);
    end

    if (loss_lines == 0) begin
      $display("no loss sync line was written after reset");
      failed++;
    end
    if (stream_errors != 0 || partial_masks != 0) begin
      $display("stream errors %0d, partial byte masks %0d", stream_errors, partial_masks);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "latency bound not met");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5_000_000);
    $display("watchdog: simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
