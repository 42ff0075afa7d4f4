// ============================================================================
// record_driver.sv: retirement records for the eight slots
// ============================================================================

module record_driver
  import dte_tb_pkg::*;
(
  input  logic         clk,
  input  longint       core_edge,

  output logic [7:0]   rec_valid,
  output logic [15:0]  rec_type,
  output logic [15:0]  rec_size,
  output logic [383:0] rec_addr,
  output logic [511:0] rec_data,
  output logic [127:0] rec_index
);

  localparam real DRIVE = 0.040;

  traffic_t    traffic;
  cycle_plan_t script [$];

  bit [47:0]   region_low [4]  = '{default: 0};
  bit [47:0]   region_high [4] = '{default: 0};
  int          regions         = 0;

  bit [47:0]   address_cursor [HARTS][4];
  bit [63:0]   value_cursor [HARTS][4];
  bit [15:0]   next_index [HARTS] = '{default: 0};
  int          rotation           = 0;
  longint      offered            = 0;

  function void idle();
    foreach (traffic.rate[k]) traffic.rate[k] = 0;
    traffic.rotate             = 0;
    traffic.near_percent       = 0;
    traffic.step_max           = 0;
    traffic.repeat_percent     = 0;
    traffic.value_step_percent = 0;
    traffic.outside_percent    = 0;
    traffic.size_weight        = '{1, 1, 1, 1};
    traffic.type_weight        = '{1, 1, 1, 0};
  endfunction

  function void set_rate(int percent);
    foreach (traffic.rate[k]) traffic.rate[k] = percent;
  endfunction

  function void set_region(int number, bit [47:0] low, bit [47:0] high);
    region_low[number]  = low;
    region_high[number] = high;
    if (regions <= number) regions = number + 1;
  endfunction

  // Restart the cursors so that the next records step from small values
  function void restart_cursors();
    for (int h = 0; h < HARTS; h++)
      for (int s = 0; s < 4; s++) begin
        address_cursor[h][s] = 48'h40 + 48'(h * 8);
        value_cursor[h][s]   = 64'd0;
      end
  endfunction

  function int pick(int weight [4]);
    int total;
    int draw;
    total = weight[0] + weight[1] + weight[2] + weight[3];
    if (total == 0) return 0;
    draw = $urandom_range(total - 1);
    for (int i = 0; i < 4; i++) begin
      if (draw < weight[i]) return i;
      draw -= weight[i];
    end
    return 3;
  endfunction

  function bit [47:0] random_address();
    bit [47:0] span;
    int        r;
    if (regions == 0 || $urandom_range(99) < traffic.outside_percent) return {$urandom, $urandom};
    r    = $urandom_range(regions - 1);
    span = region_high[r] - region_low[r];
    return region_low[r] + ({$urandom, $urandom} % (span + 48'd1));
  endfunction

  function slot_plan_t random_slot(int k);
    slot_plan_t p;
    int         h;
    int         step;
    bit [63:0]  value;

    h             = k / 2;
    p.valid       = 1;
    p.fixed_index = 0;
    p.index       = 0;
    p.size        = pick(traffic.size_weight);
    p.access_type = pick(traffic.type_weight);

    if (traffic.rotate) begin
      p.size        = 3;
      p.access_type = $urandom_range(2);
      p.address     = address_cursor[h][3] + 48'd8;
      value         = value_cursor[h][3] + 64'd1;
    end else if ($urandom_range(99) < traffic.repeat_percent) begin
      p.address = address_cursor[h][p.size];
      value     = value_cursor[h][p.size];
    end else begin
      if ($urandom_range(99) < traffic.near_percent) begin
        step      = $urandom_range(2 * traffic.step_max) - traffic.step_max;
        p.address = address_cursor[h][p.size] + 48'(step);
      end else begin
        p.address = random_address();
      end
      if ($urandom_range(99) < traffic.value_step_percent) begin
        step  = $urandom_range(200) - 100;
        value = value_cursor[h][p.size] + 64'(step);
      end else begin
        value = {$urandom, $urandom};
      end
    end

    value                       = value & size_mask(p.size);
    address_cursor[h][p.size]   = p.address;
    value_cursor[h][p.size]     = value;
    p.data                      = value | ({$urandom, $urandom} & ~size_mask(p.size));
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  initial begin
    cycle_plan_t plan;
    record_t     r;

    idle();
    restart_cursors();
    rec_valid = 0;
    rec_type  = 0;
    rec_size  = 0;
    rec_addr  = 0;
    rec_data  = 0;
    rec_index = 0;

    forever begin
      @(posedge clk);
      #(DRIVE);

      if (script.size() > 0) begin
        plan = script.pop_front();
      end else begin
        for (int k = 0; k < SLOTS; k++) begin
          plan.slot[k].valid = 0;
          if (traffic.rotate) begin
            if (((k - rotation + SLOTS) % SLOTS) < MERGE_WIDTH) plan.slot[k] = random_slot(k);
          end else if ($urandom_range(99) < traffic.rate[k]) begin
            plan.slot[k] = random_slot(k);
          end
        end
        if (traffic.rotate) rotation = (rotation + 1) % SLOTS;
      end

      for (int k = 0; k < SLOTS; k++) begin
        slot_plan_t p;
        p = plan.slot[k];
        rec_valid[k] = p.valid;
        if (!p.valid) begin
          rec_type[2 * k +: 2]   = 2'($urandom);
          rec_size[2 * k +: 2]   = 2'($urandom);
          rec_addr[48 * k +: 48] = {$urandom, $urandom};
          rec_data[64 * k +: 64] = {$urandom, $urandom};
          rec_index[16 * k +: 16] = 16'($urandom);
          continue;
        end

        if (!p.fixed_index) begin
          p.index = next_index[k / 2];
          next_index[k / 2]++;
        end
        rec_type[2 * k +: 2]    = 2'(p.access_type);
        rec_size[2 * k +: 2]    = 2'(p.size);
        rec_addr[48 * k +: 48]  = p.address;
        rec_data[64 * k +: 64]  = p.data;
        rec_index[16 * k +: 16] = p.index;

        r.cycle       = core_edge + 1;
        r.slot        = k;
        r.hart        = k / 2;
        r.access_type = p.access_type;
        r.size        = p.size;
        r.address     = p.address;
        r.value       = p.data & size_mask(p.size);
        r.index       = p.index;
        r.decoded     = 0;
        board.offer(r);
        offered++;
      end
    end
  end

endmodule
