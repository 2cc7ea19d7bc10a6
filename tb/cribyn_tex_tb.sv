`timescale 1ns/1ps
/* verilator lint_off ZERODLY */

module cribyn_tex_tb;

  import tex_ref_model::*;

  localparam int DEPTH = 1024;
  localparam int SEND_DEPTH = 4096;
  localparam int OPS_DEPTH = 256;
  localparam int CHOICES = 6;
  localparam int SLOTS = 64;
  localparam int CREDIT_DEPTH = 256;
  localparam int L2_CREDITS = 16;
  localparam int MAX_MESSAGES = 20;

  // clocks and resets
  real tex_period = 0.909;
  real cfg_period = 4.0;
  logic tex_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tex_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // dut ports
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;
  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [143:0] quad_data = '0;
  logic         texel_valid;
  logic         texel_ready = 1'b0;
  logic [519:0] texel_data;
  logic         l2_req_valid;
  logic [39:0]  l2_req_data;
  logic         l2_req_credit = 1'b0;
  logic         l2_fill_valid = 1'b0;
  logic [5:0]   l2_fill_slot = '0;
  logic [255:0] l2_fill_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic [543:0] lsu_in = '0;
  logic [543:0] lsu_out;

  cribyn_tex dut (
    .tex_clk       (tex_clk),
    .tex_rst_n     (tex_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .texel_valid   (texel_valid),
    .texel_ready   (texel_ready),
    .texel_data    (texel_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_data   (l2_req_data),
    .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_slot  (l2_fill_slot),
    .l2_fill_data  (l2_fill_data),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .lsu_in        (lsu_in),
    .lsu_out       (lsu_out)
  );

  // run state
  logic [255:0] test_name = "workload";
  int errors = 0;
  int cycle = 0;
  int cfg_cycle = 0;
  int max_cycles = 20000;
  int last_progress = 0;
  logic [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;
  event tex_sampled;
  event cfg_sampled;

  // reference state
  descriptor_t desc_table [16];
  logic        desc_pending = 1'b0;
  logic [3:0]  desc_pending_index = '0;
  logic [1:0]  desc_pending_field = '0;
  logic [31:0] desc_pending_data = '0;

  // expected beats in acceptance order
  logic [143:0] exp_quad [DEPTH];
  logic [519:0] exp_beat [DEPTH][CHOICES];
  int           exp_choices [DEPTH];
  int           exp_accept [DEPTH];
  int           exp_latency [DEPTH];
  int           exp_head = 0;
  int           exp_tail = 0;
  int           accepted = 0;
  int           returned = 0;
  int           last_latency = 0;

  // quads waiting to be offered
  logic [143:0] send_buffer [SEND_DEPTH];
  int           send_head = 0;
  int           send_tail = 0;
  logic         quad_pending = 1'b0;
  int           quad_gap_percent = 0;

  // texel port
  int           ready_mode = 0;
  int           ready_percent = 100;
  logic         texel_held = 1'b0;
  logic [519:0] texel_last = '0;

  // throughput measurement
  logic         measure_on = 1'b0;
  int           measure_first = 0;
  int           measure_last = 0;
  int           measure_quads = 0;
  int           measure_model = 0;

  // reset pins and port history
  logic         tex_pin_next = 1'b0;
  logic         cfg_pin_next = 1'b0;
  logic [3:0]   tex_history = 4'b0000;
  logic [3:0]   cfg_history = 4'b0000;
  logic         tex_open = 1'b0;
  logic         tex_open_previous = 1'b0;
  logic         cfg_open = 1'b0;
  logic         tex_checks = 1'b0;
  logic         cfg_checks = 1'b0;
  int           tex_reopen_cycle = -1;

  // l2 model
  logic         slot_busy [SLOTS];
  logic [33:0]  slot_sector [SLOTS];
  int           slot_due [SLOTS];
  int           credit_due [CREDIT_DEPTH];
  int           credit_count = 0;
  int           l2_credits = L2_CREDITS;
  int           l2_latency_min = 8;
  int           l2_latency_max = 40;
  int           l2_credit_max = 6;
  logic         l2_hold = 1'b0;
  int           l2_requests = 0;
  logic [33:0]  watch_sector = '0;
  int           watch_count = 0;
  logic         slot_release [SLOTS];

  // miss slot survey
  logic         survey_on = 1'b0;
  logic         slot_seen [SLOTS];
  logic         slot_position [SLOTS][4];
  int           survey_slot [4];

  // capacity sweep
  logic         sweep_on = 1'b0;
  logic [3:0]   sweep_set = '0;
  logic [33:0]  sweep_sector [4][5];
  int           sweep_line_requests [4][5];
  int           sweep_set_requests [4];
  int           sweep_last_serial [4][4];

  // victim order, one model for the four banks
  logic [2:0]   plru_bits [16];
  int           plru_tile [16][4];

  // register port requester
  logic         op_write [OPS_DEPTH];
  logic [7:0]   op_addr [OPS_DEPTH];
  logic [31:0]  op_data [OPS_DEPTH];
  int           ops_head = 0;
  int           ops_tail = 0;
  int           cfg_state = 0;
  int           cfg_op_start = 0;
  logic         inv_active = 1'b0;
  int           inv_mark = 0;
  logic         inv_ready_low = 1'b0;
  int           inv_stop_mark = 0;
  int           inv_stop_cycle = 0;
  int           inv_ack_cycle = 0;
  int           inv_done = 0;
  int           info_ways = 0;

  // register port timing against the tex reset, in ns of simulation time
  real          tex_edge_time = 0.0;
  real          tex_edge_step = 0.0;
  real          tex_sample_time = 0.0;
  real          cfg_edge_time = 0.0;
  real          cfg_sample_time = 0.0;
  logic [2:0]   tex_stages = 3'b000;
  logic         tex_logic_reset = 1'b1;
  real          tex_reset_start = 0.0;
  real          tex_reset_end = 0.0;
  real          tex_pin_fall = -1.0;
  real          request_edge = 0.0;
  int           ack_rises = 0;
  real          ack_first_rise = 0.0;
  logic         ack_fell_requested = 1'b0;
  logic [31:0]  ack_expected = '0;
  logic [31:0]  ack_alternative = '0;
  logic         ack_alternative_valid = 1'b0;
  logic [31:0]  rdata_taken = '0;

  // last descriptor write acknowledged, for a tex reset that follows it
  int           tracked_write_op = -1;
  real          tracked_write_ack = 0.0;
  real          tracked_write_drop = -1.0;

  // descriptor value left open by a write that met a tex reset
  logic         doubt_on = 1'b0;
  logic         doubt_settles = 1'b0;
  logic [3:0]   doubt_index = '0;
  logic [1:0]   doubt_field = '0;
  descriptor_t  doubt_value = '0;

  // register access and reset sweep
  localparam int FAIL_DATA = 1;
  localparam int FAIL_ACK_IDLE = 2;
  localparam int FAIL_ACK_TWICE = 4;
  localparam int FAIL_ACK_RESET = 8;
  localparam int FAIL_BEAT = 16;
  localparam int FAIL_NO_ACK = 32;
  string        case_label = "";
  int           case_kinds = 0;
  int           case_first_op = -1;
  real          case_ack_time = -1.0;
  int           case_fate = 0;
  logic         pin_pulse_busy = 1'b0;
  int           sweep_before [2] = '{0, 0};
  int           sweep_during [2] = '{0, 0};
  int           sweep_after [2] = '{0, 0};
  int           sweep_fates [4] = '{0, 0, 0, 0};
  int           sweep_fields [3] = '{0, 0, 0};
  int           sweep_resent = 0;
  int           sweep_fillers = 0;
  int           sweep_failing = 0;
  string        sweep_failed [2] = '{"", ""};
  int           sweep_checks [6] = '{0, 0, 0, 0, 0, 0};
  int           case_kind = -1;
  real          case_offset = 0.0;
  int           case_length = 0;
  int           case_errors = 0;
  real          case_launch = 0.0;
  logic         quad_due = 1'b0;
  int           quad_index = 0;
  logic         quad_deep = 1'b0;
  int           quad_returned = 0;

  // lsu history
  logic [543:0] lsu_history [3];
  int           lsu_driven = 0;
  int           lsu_checked = 0;

  // hold coverage, from the ports
  logic         watch_on = 1'b0;
  int           ready_low_run = 0;
  int           ready_drops [3] = '{0, 0, 0};
  int           ready_low_behind = 0;
  int           ready_drops_behind = 0;
  logic         ready_run_behind = 1'b0;
  int           miss_behind_hit = 0;
  int           miss_behind_hit_serial = -1;
  int           fresh_tile = 0;

  // randomness
  function automatic logic [31:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  // messages
  task automatic report_error(input string text);
    errors = errors + 1;
    if (errors <= MAX_MESSAGES)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic finish_run();
    $display("summary: %0d quads accepted, %0d beats returned, %0d L2 requests, %0d lsu cycles checked, %0d errors",
             accepted, returned, l2_requests, lsu_checked, errors);
    if (errors == 0 && exp_head == exp_tail)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // descriptor model
  function automatic descriptor_t written(input descriptor_t old, input logic [1:0] field, input logic [31:0] data);
    descriptor_t desc;
    desc = old;
    case (field)
      2'd0: desc.base = data;
      2'd1: desc.pitch = data[13:0];
      2'd2: begin
        desc.width_m1 = data[15:0];
        desc.height_m1 = data[31:16];
      end
      default: ;
    endcase
    return desc;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] addr);
    descriptor_t desc;
    if (addr < 8'h40) begin
      desc = desc_table[addr[5:2]];
      case (addr[1:0])
        2'd0: return desc.base;
        2'd1: return {18'd0, desc.pitch};
        2'd2: return {desc.height_m1, desc.width_m1};
        default: return 32'd0;
      endcase
    end
    return 32'd0;
  endfunction

  function automatic descriptor_t pending_value();
    return written(desc_table[desc_pending_index], desc_pending_field, desc_pending_data);
  endfunction

  // expected beat queue
  task automatic accept_quad(input logic [143:0] quad);
    int index;
    logic [3:0] d;
    index = exp_tail % DEPTH;
    d = quad[139:136];
    exp_quad[index] = quad;
    exp_beat[index][0] = expected_beat(quad, desc_table[d]);
    exp_choices[index] = 1;
    if (desc_pending && desc_pending_index == d) begin
      exp_beat[index][1] = expected_beat(quad, pending_value());
      exp_choices[index] = 2;
    end
    if (doubt_on && doubt_index == d) begin
      exp_beat[index][exp_choices[index]] = expected_beat(quad, doubt_value);
      exp_choices[index] = exp_choices[index] + 1;
    end
    exp_accept[index] = cycle;
    exp_tail = exp_tail + 1;
    accepted = accepted + 1;
    if (exp_tail - exp_head > DEPTH)
      report_error("more quads outstanding than the bench can track");

    if (measure_on) begin
      if (measure_quads == 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_quads = measure_quads + 1;
      measure_model = measure_model + bank_cycles(quad, desc_table[d]);
    end
  endtask

  // a descriptor write in flight lets every outstanding quad of that descriptor take either value
  task automatic widen_outstanding();
    int index;
    for (int serial = exp_head; serial < exp_tail; serial++) begin
      index = serial % DEPTH;
      if (exp_quad[index][139:136] == desc_pending_index && exp_choices[index] < CHOICES) begin
        exp_beat[index][exp_choices[index]] = expected_beat(exp_quad[index], pending_value());
        exp_choices[index] = exp_choices[index] + 1;
      end
    end
  endtask

  task automatic check_beat();
    int index;
    logic match;
    int tap;
    if (exp_head == exp_tail) begin
      report_error($sformatf("beat with tag %0d returned with no quad outstanding", texel_data[519:516]));
      return;
    end
    index = exp_head % DEPTH;
    match = 1'b0;
    for (int c = 0; c < exp_choices[index]; c++)
      if (texel_data === exp_beat[index][c])
        match = 1'b1;
    if (!match) begin
      case_kinds = case_kinds | FAIL_BEAT;
      tap = -1;
      for (int t = 15; t >= 0; t--)
        if (texel_data[32*t +: 32] !== exp_beat[index][0][32*t +: 32])
          tap = t;
      report_error($sformatf("beat %0d (accepted in cycle %0d, quad %h): got live %b tag %0d, expected live %b tag %0d, first wrong tap %0d got %h expected %h",
                             exp_head, exp_accept[index], exp_quad[index], texel_data[515:512], texel_data[519:516],
                             exp_beat[index][0][515:512], exp_beat[index][0][519:516], tap,
                             (tap >= 0) ? texel_data[32*tap +: 32] : 32'd0,
                             (tap >= 0) ? exp_beat[index][0][32*tap +: 32] : 32'd0));
    end
    last_latency = cycle - exp_accept[index];
    exp_latency[index] = last_latency;
    exp_head = exp_head + 1;
    returned = returned + 1;
    last_progress = cycle;
  endtask

  // l2 model
  function automatic int l2_outstanding();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s])
        count = count + 1;
    return count;
  endfunction

  // a fifth line of a full set may only be requested once one of its four lines has been released
  task automatic sweep_request(input logic [33:0] sector);
    logic [1:0] bank;
    logic released;
    bank = sector[1:0];
    if (set_of(sector[33:2]) == sweep_set)
      sweep_set_requests[bank] = sweep_set_requests[bank] + 1;
    for (int j = 0; j < 5; j++)
      if (sector == sweep_sector[bank][j])
        sweep_line_requests[bank][j] = sweep_line_requests[bank][j] + 1;
    if (sector == sweep_sector[bank][4]) begin
      released = 1'b0;
      for (int j = 0; j < 4; j++)
        if (exp_head > sweep_last_serial[bank][j])
          released = 1'b1;
      if (!released)
        report_error($sformatf("bank %0d set %0d: fifth line requested before any of its four lines was released", bank, sweep_set));
    end
  endtask

  task automatic l2_reset();
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      slot_release[s] = 1'b0;
    end
    credit_count = 0;
    l2_credits = L2_CREDITS;
  endtask

  task automatic l2_request();
    logic [5:0] slot;
    logic [33:0] sector;
    slot = l2_req_data[39:34];
    sector = l2_req_data[33:0];
    l2_requests = l2_requests + 1;
    if (sector == watch_sector)
      watch_count = watch_count + 1;
    if (l2_credits <= 0)
      report_error("L2 request sent without a credit");
    l2_credits = l2_credits - 1;
    if (slot_busy[slot])
      report_error($sformatf("L2 request reuses slot %0d before its fill", slot));
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s] && slot_sector[s] == sector)
        report_error($sformatf("L2 request for sector %h while slot %0d already waits for it", sector, s));
    slot_busy[slot] = 1'b1;
    slot_sector[slot] = sector;
    slot_due[slot] = cycle + between(l2_latency_min, l2_latency_max);
    slot_release[slot] = 1'b0;
    if (survey_on) begin
      slot_seen[slot] = 1'b1;
      slot_position[slot][sector[1:0]] = 1'b1;
      survey_slot[sector[1:0]] = int'(slot);
    end
    if (sweep_on)
      sweep_request(sector);
    if (watch_on)
      watch_request(sector);
    if (credit_count < CREDIT_DEPTH) begin
      credit_due[credit_count] = cycle + between(1, l2_credit_max);
      credit_count = credit_count + 1;
    end
  endtask

  task automatic l2_drive();
    int start;
    int chosen;
    l2_fill_valid = 1'b0;
    l2_fill_slot = 6'(below(64));
    l2_fill_data = {8{next_random()}};
    l2_req_credit = 1'b0;
    if (!tex_rst_n)
      return;

    // while l2_hold is set only the slots marked for release are filled
    chosen = -1;
    start = below(SLOTS);
    for (int k = 0; k < SLOTS; k++)
      if (chosen < 0 && slot_busy[(start + k) % SLOTS] && slot_due[(start + k) % SLOTS] <= cycle
          && (!l2_hold || slot_release[(start + k) % SLOTS]))
        chosen = (start + k) % SLOTS;
    if (chosen >= 0) begin
      l2_fill_valid = 1'b1;
      l2_fill_slot = 6'(chosen);
      l2_fill_data = memory_sector(slot_sector[chosen]);
      slot_busy[chosen] = 1'b0;
      slot_release[chosen] = 1'b0;
    end

    for (int k = 0; k < credit_count; k++) begin
      if (!l2_req_credit && credit_due[k] <= cycle) begin
        l2_req_credit = 1'b1;
        credit_due[k] = credit_due[credit_count - 1];
        credit_count = credit_count - 1;
      end
    end
  endtask

  // L2 is reset with the pin. A tex reset discards every quad accepted before it and clears the descriptors.
  task automatic tex_pin_set(input logic level);
    logic rising;
    rising = level && !tex_rst_n;
    if (tex_rst_n && !level) begin
      l2_reset();
      l2_fill_valid = 1'b0;
      l2_req_credit = 1'b0;
      tex_pin_fall = $realtime;
    end
    tex_rst_n = level;
    if (rising) begin
      exp_head = exp_tail;
      for (int d = 0; d < 16; d++)
        desc_table[d] = '0;
      doubt_on = 1'b0;
      doubt_settles = 1'b0;
      l2_reset();
    end
  endtask

  // tex_clk side drive
  task automatic tex_drive();
    tex_pin_set(tex_pin_next);

    if (!quad_pending) begin
      quad_valid = 1'b0;
      quad_data = 144'({next_random(), next_random(), next_random(), next_random(), next_random()});
      if (send_head != send_tail && below(100) >= quad_gap_percent) begin
        quad_valid = 1'b1;
        quad_data = send_buffer[send_head % SEND_DEPTH];
        send_head = send_head + 1;
        quad_pending = 1'b1;
      end
    end

    case (ready_mode)
      0: texel_ready = 1'b1;
      1: texel_ready = below(100) < ready_percent;
      2: texel_ready = 1'b0;
      default: texel_ready = !texel_ready;
    endcase

    l2_drive();

    for (int w = 0; w < 17; w++)
      lsu_in[32*w +: 32] = next_random();
    lsu_driven = lsu_driven + 1;
  endtask

  // tex_clk side sample, just before the edge
  task automatic tex_sample();
    tex_sample_time = $realtime;
    cycle = cycle + 1;
    tex_history = {tex_history[2:0], tex_rst_n};
    tex_open = tex_history[2] && tex_history[3];
    if (cycle == 4)
      tex_checks = 1'b1;
    if (tex_open && !tex_open_previous && tex_reopen_cycle < 0)
      tex_reopen_cycle = cycle;
    tex_open_previous = tex_open;

    // pass-through bus
    lsu_history[2] = lsu_history[1];
    lsu_history[1] = lsu_history[0];
    lsu_history[0] = lsu_in;
    if (lsu_driven >= 3) begin
      if (lsu_out !== lsu_history[2])
        report_error("lsu_out is not lsu_in of two cycles before");
      lsu_checked = lsu_checked + 1;
    end

    // closed ports
    if (tex_checks && !tex_open) begin
      if (quad_ready !== 1'b0)
        report_error("quad_ready high while the tex logic is in reset");
      if (texel_valid !== 1'b0)
        report_error("texel_valid high while the tex logic is in reset");
      if (l2_req_valid !== 1'b0)
        report_error("l2_req_valid high while the tex logic is in reset");
    end

    if (tex_checks && tex_open) begin
      // quad port
      if (quad_valid && quad_ready === 1'b1) begin
        accept_quad(quad_data);
        quad_pending = 1'b0;
      end
      if (tex_reopen_cycle == cycle && quad_valid && quad_ready !== 1'b1)
        report_error("quad offered in the first cycle after the tex reset was not accepted");
      if (inv_active && quad_ready === 1'b0 && !inv_ready_low) begin
        inv_stop_mark = exp_tail;
        inv_stop_cycle = cycle;
      end
      if (inv_active && quad_ready === 1'b0)
        inv_ready_low = 1'b1;

      // texel port
      if (texel_held && tex_history[0] && tex_history[1]) begin
        if (texel_valid !== 1'b1)
          report_error("texel_valid fell before its beat was taken");
        else if (texel_data !== texel_last)
          report_error("texel_data changed while texel_ready was low");
      end
      texel_held = 1'b0;
      if (texel_valid === 1'b1) begin
        if (texel_ready) begin
          check_beat();
        end else begin
          texel_held = 1'b1;
          texel_last = texel_data;
        end
      end

      // l2 request port
      if (l2_req_valid === 1'b1 && tex_rst_n)
        l2_request();
    end else begin
      texel_held = 1'b0;
    end

    if (l2_req_credit)
      l2_credits = l2_credits + 1;

    // watchdog
    if (exp_head == exp_tail)
      last_progress = cycle;
    if (cycle - last_progress > 3000) begin
      report_error($sformatf("no beat returned for 3000 cycles with %0d quads outstanding", exp_tail - exp_head));
      finish_run();
    end
    if (cycle > max_cycles) begin
      report_error($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  endtask

  // register port requester on cfg_clk
  task automatic cfg_drive();
    logic falling;
    falling = cfg_rst_n && !cfg_pin_next;
    cfg_rst_n = cfg_pin_next;

    // a cfg reset abandons the operation in flight
    if (falling && cfg_state != 0) begin
      if (cfg_state == 1 && op_write[ops_head % OPS_DEPTH] && op_addr[ops_head % OPS_DEPTH] < 8'h40) begin
        report_error("bench abandoned a descriptor write, so its outcome is unknown");
        desc_pending = 1'b0;
      end
      inv_active = 1'b0;
      cfg_state = 0;
      ops_head = ops_head + 1;
    end
    if (!cfg_rst_n) begin
      cfg_req = 1'b0;
      return;
    end

    if (cfg_state == 2) begin
      if (cfg_req && ops_head == tracked_write_op)
        tracked_write_drop = $realtime;
      cfg_req = 1'b0;
    end else if (cfg_state == 0) begin
      cfg_req = 1'b0;
      cfg_write = below(2) == 1;
      cfg_addr = 8'(below(256));
      cfg_wdata = next_random();
      if (ops_head != ops_tail && cfg_history[1] && cfg_history[2]) begin
        cfg_req = 1'b1;
        cfg_write = op_write[ops_head % OPS_DEPTH];
        cfg_addr = op_addr[ops_head % OPS_DEPTH];
        cfg_wdata = op_data[ops_head % OPS_DEPTH];
        cfg_state = 1;
        cfg_op_start = cfg_cycle;
        request_edge = cfg_edge_time;
        ack_rises = 0;
        ack_fell_requested = 1'b0;
        if (cfg_write && cfg_addr < 8'h40 && cfg_addr[1:0] != 2'd3) begin
          desc_pending = 1'b1;
          desc_pending_index = cfg_addr[5:2];
          desc_pending_field = cfg_addr[1:0];
          desc_pending_data = cfg_wdata;
          widen_outstanding();
        end
        if (cfg_write && cfg_addr == 8'h40 && cfg_wdata[0]) begin
          inv_active = 1'b1;
          inv_mark = exp_tail;
          inv_ready_low = 1'b0;
        end
      end
    end
  endtask

  task automatic complete_operation();
    logic [7:0] addr;
    logic [31:0] expected;
    addr = op_addr[ops_head % OPS_DEPTH];
    rdata_taken = cfg_rdata;
    if (op_write[ops_head % OPS_DEPTH]) begin
      if (inv_active) begin
        if (exp_head < inv_mark && tex_history[3])
          report_error($sformatf("invalidate acknowledged with %0d earlier quads still outstanding", inv_mark - exp_head));
        if (inv_ready_low && exp_head < inv_stop_mark && tex_history[3])
          report_error($sformatf("invalidate acknowledged with %0d quads accepted before quad_ready fell still outstanding",
                                 inv_stop_mark - exp_head));
        inv_ack_cycle = cycle;
        if (!inv_ready_low)
          report_error("quad_ready never fell during an invalidate");
        inv_active = 1'b0;
        inv_done = inv_done + 1;
      end
    end else begin
      if (addr == 8'h41) begin
        if (cfg_rdata[31:16] !== 16'd0 || cfg_rdata[15:8] !== 8'(L2_CREDITS) || (cfg_rdata[7:0] !== 8'd48 && cfg_rdata[7:0] !== 8'd64)) begin
          report_error($sformatf("INFO read %h", cfg_rdata));
          case_kinds = case_kinds | FAIL_DATA;
        end else begin
          info_ways = int'(cfg_rdata[7:0]) / 16;
        end
      end else begin
        expected = ack_expected;
        if (cfg_rdata !== expected && !(ack_alternative_valid && cfg_rdata === ack_alternative)) begin
          if (ack_alternative_valid)
            report_error($sformatf("register %h read %h, expected %h or %h", addr, cfg_rdata, expected, ack_alternative));
          else
            report_error($sformatf("register %h read %h, expected %h", addr, cfg_rdata, expected));
          case_kinds = case_kinds | FAIL_DATA;
        end else if (ack_alternative_valid && ack_alternative !== expected && doubt_on) begin
          // the read tells which value the doubtful descriptor took
          if (cfg_rdata === ack_alternative)
            desc_table[doubt_index] = doubt_value;
          doubt_on = 1'b0;
        end
      end
    end
  endtask

  task automatic cfg_sample();
    cfg_cycle = cfg_cycle + 1;
    cfg_history = {cfg_history[2:0], cfg_rst_n};
    cfg_open = cfg_history[2] && cfg_history[3];
    if (cfg_cycle == 4)
      cfg_checks = 1'b1;
    if (!cfg_checks)
      return;

    if (!cfg_open) begin
      if (cfg_ack !== 1'b0)
        report_error("cfg_ack high while the cfg logic is in reset");
      return;
    end

    if (cfg_state == 1 && cfg_ack === 1'b1) begin
      complete_operation();
      cfg_state = 2;
    end else if (cfg_state == 2 && cfg_ack === 1'b0) begin
      cfg_state = 0;
      ops_head = ops_head + 1;
    end else if (cfg_state == 2 && !op_write[ops_head % OPS_DEPTH] && cfg_rdata !== rdata_taken) begin
      report_error($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", rdata_taken, cfg_rdata));
      case_kinds = case_kinds | FAIL_DATA;
    end else if (cfg_state == 0 && cfg_ack !== 1'b0) begin
      report_error("cfg_ack high with no request");
      case_kinds = case_kinds | FAIL_ACK_IDLE;
    end

    if (cfg_state != 0 && cfg_cycle - cfg_op_start > 600) begin
      report_error($sformatf("register operation at %h not completed in 600 cfg cycles", op_addr[ops_head % OPS_DEPTH]));
      finish_run();
    end
  endtask

  // The request is registered on cfg_clk and the acknowledge comes back through a two-flop
  // synchronizer, so the acknowledge of a request can rise no sooner than the third cfg_clk edge.
  task automatic ack_rose();
    logic [7:0] addr;
    logic [3:0] d;
    logic [1:0] field;
    int edges;
    if (!cfg_checks || cfg_ack !== 1'b1)
      return;
    if (tex_logic_reset) begin
      report_error($sformatf("cfg_ack rose while the tex logic was in reset (since %0.3f ns)", tex_reset_start));
      case_kinds = case_kinds | FAIL_ACK_RESET;
    end
    if (cfg_req !== 1'b1 || cfg_state == 0) begin
      report_error("cfg_ack rose while cfg_req was low");
      case_kinds = case_kinds | FAIL_ACK_IDLE;
      return;
    end

    ack_rises = ack_rises + 1;
    if (ack_rises == 1) begin
      ack_first_rise = $realtime;
      edges = int'(($realtime - request_edge) / cfg_period);
      if (edges < 3) begin
        report_error($sformatf("cfg_ack rose at the cfg_clk edge %0d after its request was raised, too soon for a crossing", edges));
        case_kinds = case_kinds | FAIL_ACK_TWICE;
      end
    end else if (!ack_fell_requested) begin
      report_error("cfg_ack rose a second time for one request");
      case_kinds = case_kinds | FAIL_ACK_TWICE;
    end
    if (ops_head == case_first_op && ack_rises == 1) begin
      case_ack_time = $realtime;
      if (request_edge != case_launch)
        report_error($sformatf("bench raised the request at %0.3f ns, planned %0.3f ns", request_edge, case_launch));
    end

    // an access after a repeated write finds that write done
    if (doubt_settles) begin
      desc_table[doubt_index] = doubt_value;
      doubt_on = 1'b0;
      doubt_settles = 1'b0;
    end

    addr = op_addr[ops_head % OPS_DEPTH];
    d = addr[5:2];
    field = addr[1:0];
    if (op_write[ops_head % OPS_DEPTH]) begin
      if (addr < 8'h40 && field != 2'd3) begin
        desc_table[d] = written(desc_table[d], field, op_data[ops_head % OPS_DEPTH]);
        desc_pending = 1'b0;
        if (doubt_on && doubt_index == d) begin
          doubt_value = written(doubt_value, field, op_data[ops_head % OPS_DEPTH]);
          if (doubt_field == field)
            doubt_on = 1'b0;
        end
        tracked_write_op = ops_head;
        tracked_write_ack = $realtime;
        tracked_write_drop = -1.0;
      end
    end else begin
      ack_expected = register_value(addr);
      ack_alternative_valid = doubt_on && addr < 8'h40 && d == doubt_index;
      ack_alternative = 32'd0;
      if (ack_alternative_valid)
        case (field)
          2'd0: ack_alternative = doubt_value.base;
          2'd1: ack_alternative = {18'd0, doubt_value.pitch};
          2'd2: ack_alternative = {doubt_value.height_m1, doubt_value.width_m1};
          default: ack_alternative = 32'd0;
        endcase
      if (ack_alternative == ack_expected)
        ack_alternative_valid = 1'b0;
    end
  endtask

  // only a tex reset may take cfg_ack down while the request is still high
  task automatic ack_fell();
    if (!cfg_checks || !cfg_open || cfg_req !== 1'b1 || cfg_state == 0)
      return;
    ack_fell_requested = 1'b1;
    if (tex_pin_fall < request_edge) begin
      report_error("cfg_ack fell while cfg_req was high, with no tex reset since the request rose");
      case_kinds = case_kinds | FAIL_ACK_TWICE;
    end
  endtask

  // A write acknowledged before the reset is repeated if cfg_req was still high when the reset
  // ended. The request's fall takes up to a cfg_clk cycle and a few tex_clk cycles to cross, and
  // a reset that ends within that time may or may not repeat the write.
  task automatic tex_reset_left();
    real reach;
    int fate;
    logic [3:0] d;
    logic [1:0] field;
    if (tracked_write_op < 0 || tracked_write_ack >= tex_reset_end)
      return;
    reach = cfg_period + 4.0 * tex_edge_step;
    d = op_addr[tracked_write_op % OPS_DEPTH][5:2];
    field = op_addr[tracked_write_op % OPS_DEPTH][1:0];
    doubt_index = d;
    doubt_field = field;
    doubt_value = written(desc_table[d], field, op_data[tracked_write_op % OPS_DEPTH]);
    if (tracked_write_ack >= tex_reset_start) begin
      doubt_on = 1'b1;
      fate = 2;
    end else if (tracked_write_drop < 0.0 || tracked_write_drop > tex_reset_end) begin
      doubt_on = 1'b1;
      doubt_settles = 1'b1;
      fate = 1;
    end else if (tex_reset_end - tracked_write_drop <= reach) begin
      doubt_on = 1'b1;
      fate = 2;
    end else begin
      fate = 3;
    end
    if (tracked_write_op == case_first_op)
      case_fate = fate;
    tracked_write_op = -1;
  endtask

  // the tex reset synchronizer's third stage, edge by edge
  initial begin
    forever begin
      @(posedge tex_clk);
      if (tex_edge_time > 0.0)
        tex_edge_step = $realtime - tex_edge_time;
      tex_edge_time = $realtime;
      tex_stages = {tex_stages[1:0], tex_rst_n};
      if (!tex_stages[2] && !tex_logic_reset) begin
        tex_logic_reset = 1'b1;
        tex_reset_start = $realtime;
      end else if (tex_stages[2] && tex_logic_reset) begin
        tex_logic_reset = 1'b0;
        tex_reset_end = $realtime;
        tex_reset_left();
      end
    end
  end

  initial begin
    forever begin
      @(posedge cfg_ack);
      ack_rose();
    end
  end

  initial begin
    forever begin
      @(negedge cfg_ack);
      ack_fell();
    end
  end

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", tex_period))
      $display("tex_clk period %0.3f ns", tex_period);
    forever begin
      #(tex_period / 2.0);
      tex_clk = !tex_clk;
    end
  end

  initial begin
    if ($value$plusargs("cfg_period_ns=%f", cfg_period))
      $display("cfg_clk period %0.3f ns", cfg_period);
    #(1.37);
    forever begin
      #(cfg_period / 2.0);
      cfg_clk = !cfg_clk;
    end
  end

  // per-cycle drive and sample
  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      slot_sector[s] = '0;
      slot_due[s] = 0;
      slot_release[s] = 1'b0;
      slot_seen[s] = 1'b0;
      for (int k = 0; k < 4; k++)
        slot_position[s][k] = 1'b0;
    end
    for (int d = 0; d < 16; d++)
      desc_table[d] = '0;
    for (int k = 0; k < 3; k++)
      lsu_history[k] = '0;
    forever begin
      @(posedge tex_clk);
      #(tex_period * 0.25);
      tex_drive();
      #(tex_period * 0.625);
      tex_sample();
      if (watch_on)
        watch_return();
      -> tex_sampled;
    end
  end

  initial begin
    forever begin
      @(posedge cfg_clk);
      cfg_edge_time = $realtime;
      #(cfg_period * 0.25);
      cfg_drive();
      #(cfg_period * 0.625);
      cfg_sample();
      cfg_sample_time = $realtime;
      -> cfg_sampled;
    end
  end

  // test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(tex_sampled);
  endtask

  task automatic wait_cfg_cycles(input int count);
    repeat (count) @(cfg_sampled);
  endtask

  task automatic send(input logic [143:0] quad);
    if (send_tail - send_head >= SEND_DEPTH)
      report_error("send buffer overflow");
    send_buffer[send_tail % SEND_DEPTH] = quad;
    send_tail = send_tail + 1;
  endtask

  task automatic wait_sent();
    while (send_head != send_tail || quad_pending)
      @(tex_sampled);
  endtask

  task automatic wait_idle();
    wait_sent();
    while (exp_head != exp_tail || l2_outstanding() != 0)
      @(tex_sampled);
  endtask

  task automatic cfg_push(input logic write, input logic [7:0] addr, input logic [31:0] data);
    op_write[ops_tail % OPS_DEPTH] = write;
    op_addr[ops_tail % OPS_DEPTH] = addr;
    op_data[ops_tail % OPS_DEPTH] = data;
    ops_tail = ops_tail + 1;
  endtask

  task automatic cfg_wait();
    while (ops_head != ops_tail)
      @(tex_sampled);
  endtask

  task automatic set_descriptor(input int d, input logic [31:0] base, input logic [13:0] pitch,
                                input logic [15:0] width_m1, input logic [15:0] height_m1);
    cfg_push(1'b1, 8'(4 * d), base);
    cfg_push(1'b1, 8'(4 * d + 1), {18'd0, pitch});
    cfg_push(1'b1, 8'(4 * d + 2), {height_m1, width_m1});
  endtask

  task automatic invalidate();
    cfg_push(1'b1, 8'h40, 32'd1);
  endtask

  task automatic start_measure();
    measure_on = 1'b1;
    measure_quads = 0;
    measure_model = 0;
  endtask

  // measured cycles may not exceed the conflict rule's bank-cycles by more than the pipeline fill
  task automatic stop_measure(input string label, output real per_quad);
    int span;
    wait_sent();
    measure_on = 1'b0;
    span = measure_last - measure_first + 1;
    per_quad = real'(span) / real'(measure_quads);
    $display("%s: %0d quads in %0d cycles, %0d bank-cycles by the model", label, measure_quads, span, measure_model);
    if (span > measure_model + 8)
      report_error($sformatf("%s took %0d cycles for %0d bank-cycles", label, span, measure_model));
  endtask

  task automatic start_run();
    tex_pin_next = 1'b0;
    cfg_pin_next = 1'b0;
    ready_mode = 0;
    wait_cycles(8);
    tex_pin_next = 1'b1;
    cfg_pin_next = 1'b1;
    wait_cfg_cycles(5);
    wait_cycles(4);
  endtask

  function automatic logic [143:0] quad_of(input int d, input int tag, input logic [3:0] live, input logic [3:0] helper,
                                           input int u0, input int v0, input int u1, input int v1,
                                           input int u2, input int v2, input int u3, input int v3);
    return make_quad(4'(d), 4'(tag), live, helper, {16'(u3), 16'(u2), 16'(u1), 16'(u0)}, {16'(v3), 16'(v2), 16'(v1), 16'(v0)});
  endfunction

  function automatic int clip(input int value);
    if (value > 65535)
      return 65535;
    return value;
  endfunction

  // random quad around (u, v) with lanes spread up to the given offsets
  function automatic logic [143:0] random_quad(input int d, input int u_max, input int v_max,
                                               input int spread_u, input int spread_v, input int empty_percent);
    logic [63:0] u;
    logic [63:0] v;
    int u0;
    int v0;
    logic [3:0] live;
    logic [3:0] helper;
    u0 = below(u_max + 1);
    v0 = below(v_max + 1);
    for (int lane = 0; lane < 4; lane++) begin
      u[16*lane +: 16] = 16'(clip(u0 + below(spread_u + 1)));
      v[16*lane +: 16] = 16'(clip(v0 + below(spread_v + 1)));
    end
    live = 4'(below(16));
    helper = 4'(below(16)) & ~live;
    if (below(20) == 0)
      helper = 4'(below(16));
    if (below(100) < empty_percent) begin
      live = 4'd0;
      helper = (below(2) == 0) ? 4'd0 : helper;
    end
    return make_quad(4'(d), 4'(below(16)), live, helper, u, v);
  endfunction

  // a pixel quad with unit steps, which never conflicts
  function automatic logic [143:0] pixel_quad(input int d, input int u, input int v);
    logic [3:0] live;
    int du;
    int dv;
    live = 4'(between(1, 15));
    du = below(2);
    dv = below(2);
    return quad_of(d, below(16), live, ~live, u, v, u + du, v, u, v + dv, u + du, v + dv);
  endfunction

  function automatic logic [143:0] quad_with_cycles(input int d, input int cycles, input logic split,
                                                     input int spread_u, input int spread_v);
    logic [143:0] quad;
    for (int tries = 0; tries < 4000; tries++) begin
      quad = random_quad(d, 63, 63, spread_u, spread_v, 0);
      if (quad[131:128] != 4'd0 && split_by_lane(quad, desc_table[d]) == split && bank_cycles(quad, desc_table[d]) == cycles)
        return quad;
    end
    $display("ERROR no quad of %0d bank-cycles found", cycles);
    errors = errors + 1;
    return quad;
  endfunction

  // every sector of every tile of a texture of tiles_u x tiles_v tiles
  task automatic prime(input int d, input int tiles_u, input int tiles_v);
    int count;
    int u [4];
    int v [4];
    count = 0;
    for (int ty = 0; ty < tiles_v; ty++) begin
      for (int tx = 0; tx < tiles_u; tx++) begin
        u[count] = 8 * tx + 3;
        v[count] = 4 * ty + 1;
        count = count + 1;
        if (count == 4) begin
          send(quad_of(d, count, 4'hf, 4'h0, u[0], v[0], u[1], v[1], u[2], v[2], u[3], v[3]));
          count = 0;
        end
      end
    end
  endtask

  task automatic isolated_hit(input int d, input int u, input int v, output int latency);
    wait_idle();
    wait_cycles(20);
    send(quad_of(d, 5, 4'hf, 4'h0, u, v, u + 1, v, u, v + 1, u + 1, v + 1));
    wait_idle();
    latency = last_latency;
  endtask

  // the output buffer may keep one beat of delay after a texel_ready drop, so that case allows one cycle
  task automatic check_tail_latency(input string label, input int first_serial, input int count, input int target,
                                    input int allowance);
    int worst;
    worst = 0;
    for (int serial = first_serial; serial < first_serial + count; serial++)
      if (exp_latency[serial % DEPTH] > worst)
        worst = exp_latency[serial % DEPTH];
    $display("%s: worst latency of %0d quads is %0d cycles, isolated hit %0d", label, count, worst, target);
    if (worst > target + allowance)
      report_error($sformatf("%s: hits did not return to the isolated-hit latency", label));
  endtask

  // line j of a set, from base, with the sector in the line taken from j
  function automatic int set_tile(input logic [31:0] base, input int set, input int j);
    int found;
    found = 0;
    for (int line = 0; line < 2048; line++) begin
      if (set_of(base + 32'(4 * line)) == 4'(set)) begin
        if (found == j)
          return 4 * line + j % 4;
        found = found + 1;
      end
    end
    return 0;
  endfunction

  // every tap in one sector of one bank, on a descriptor four texels high
  function automatic logic [143:0] sector_quad(input int d, input int tile, input int bank, input int variant);
    int x;
    int y;
    x = 8 * tile + 4 * (bank % 2);
    y = 2 * (bank / 2);
    if (variant == 0)
      return quad_of(d, below(16), 4'hf, 4'h0, x, y, x + 1, y, x + 2, y, x, y);
    return quad_of(d, below(16), 4'h5, 4'h2, x + 2, y, x + 1, y, x, y, x + 2, y);
  endfunction

  // one sector of a tile in each of the four banks
  function automatic logic [143:0] tile_quad(input int d, input int tile);
    int x;
    x = 8 * tile + 3;
    return quad_of(d, below(16), 4'hf, 4'h0, x, 1, x + 1, 1, x, 2, x + 1, 2);
  endfunction

  task automatic wait_requests(input int target);
    int waited;
    waited = 0;
    while (l2_requests < target && waited < 400) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (l2_requests < target)
      report_error($sformatf("%0d L2 requests short after 400 cycles", target - l2_requests));
  endtask

  // fill the slots marked for release while l2_hold keeps the others waiting
  task automatic release_slot(input int s);
    slot_release[s] = 1'b1;
    slot_due[s] = cycle;
  endtask

  task automatic wait_released();
    logic waiting;
    waiting = 1'b1;
    while (waiting) begin
      waiting = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_release[s])
          waiting = 1'b1;
      if (waiting)
        wait_cycles(1);
    end
    wait_cycles(12);
  endtask

  // four lines of one set pending in every bank, each looked up twice, and a fifth line behind them
  task automatic sweep_round(input int d, input logic [31:0] base, input int set);
    int tile [5];
    int first;
    int expected;
    logic complete;
    wait_idle();
    for (int j = 0; j < 5; j++)
      tile[j] = set_tile(base, set, j);
    sweep_set = 4'(set);
    first = exp_tail;
    for (int b = 0; b < 4; b++) begin
      sweep_set_requests[b] = 0;
      for (int j = 0; j < 5; j++) begin
        sweep_sector[b][j] = {base + 32'(tile[j]), 2'(b)};
        sweep_line_requests[b][j] = 0;
      end
      for (int j = 0; j < 4; j++)
        sweep_last_serial[b][j] = first + 16 + 4 * j + b;
    end
    l2_hold = 1'b1;
    sweep_on = 1'b1;

    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++)
        send(sector_quad(d, tile[j], b, 0));
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++)
        send(sector_quad(d, tile[j], b, 1));
    for (int b = 0; b < 4; b++)
      send(sector_quad(d, tile[4], b, 0));

    // fills withheld
    complete = 1'b0;
    for (int waited = 0; waited < 400 && !complete; waited++) begin
      wait_cycles(1);
      complete = 1'b1;
      for (int b = 0; b < 4; b++)
        if (sweep_set_requests[b] < 4)
          complete = 1'b0;
    end
    wait_cycles(60);
    for (int b = 0; b < 4; b++) begin
      if (sweep_set_requests[b] != 4)
        report_error($sformatf("bank %0d set %0d: %0d L2 requests with fills withheld, expected 4", b, set, sweep_set_requests[b]));
      for (int j = 0; j < 5; j++) begin
        expected = (j < 4) ? 1 : 0;
        if (sweep_line_requests[b][j] != expected)
          report_error($sformatf("bank %0d set %0d line %0d: %0d L2 requests with fills withheld, expected %0d",
                                 b, set, j, sweep_line_requests[b][j], expected));
      end
    end

    // fills returned
    l2_hold = 1'b0;
    wait_idle();
    for (int b = 0; b < 4; b++) begin
      if (sweep_set_requests[b] != 5)
        report_error($sformatf("bank %0d set %0d: %0d L2 requests in all, expected 5", b, set, sweep_set_requests[b]));
      for (int j = 0; j < 5; j++)
        if (sweep_line_requests[b][j] != 1)
          report_error($sformatf("bank %0d set %0d line %0d: %0d L2 requests in all, expected 1",
                                 b, set, j, sweep_line_requests[b][j]));
    end
    sweep_on = 1'b0;
  endtask

  task automatic capacity_sweep(input int d, input logic [31:0] base);
    set_descriptor(d, base, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    for (int set = 0; set < 16; set++)
      sweep_round(d, base, set);
  endtask

  function automatic int releases_left();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_release[s])
        count = count + 1;
    return count;
  endfunction

  function automatic int slot_of(input logic [33:0] sector);
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s] && slot_sector[s] == sector)
        return s;
    return -1;
  endfunction

  // four lines of one set of bank 0 pending and a fifth held behind them, while 123 hits
  // stream into bank 1. The record assembler keeps the held bank-cycle and seven more, the
  // front end five quads and the port three, so at most 15 quads are accepted behind it.
  task automatic held_lookup_case(input int d, input logic [31:0] base);
    int tile [5];
    int hit_tile [8];
    int first;
    int requests_before;
    int behind;
    int slot;
    logic ready_seen;
    set_descriptor(d, base, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    wait_idle();

    // bank 1 lines primed
    for (int k = 0; k < 8; k++) begin
      hit_tile[k] = 3000 + 7 * k;
      send(sector_quad(d, hit_tile[k], 1, 0));
    end
    wait_idle();

    for (int j = 0; j < 5; j++)
      tile[j] = set_tile(base, 6, j);
    first = exp_tail;
    requests_before = l2_requests;
    l2_hold = 1'b1;
    for (int j = 0; j < 5; j++)
      send(sector_quad(d, tile[j], 0, 0));
    for (int n = 5; n < 128; n++)
      send(sector_quad(d, hit_tile[n % 8], 1, below(2)));

    // fills withheld
    wait_requests(requests_before + 4);
    wait_cycles(100);
    behind = exp_tail - first - 5;
    ready_seen = 1'b0;
    for (int n = 0; n < 300; n++) begin
      wait_cycles(1);
      if (quad_ready === 1'b1)
        ready_seen = 1'b1;
    end
    $display("held lookup: %0d quads accepted behind the held one, %0d L2 requests", behind, l2_requests - requests_before);
    if (ready_seen)
      report_error("quad_ready high while a lookup was held and the record assembler was full");
    if (exp_tail - first - 5 != behind)
      report_error($sformatf("quads still accepted while a lookup was held (%0d, then %0d)", behind, exp_tail - first - 5));
    if (behind > 15)
      report_error($sformatf("%0d quads accepted behind a held lookup, at most 15 expected", behind));
    if (l2_requests - requests_before != 4)
      report_error($sformatf("%0d L2 requests while the fifth line was held, expected 4", l2_requests - requests_before));
    if (exp_head != first)
      report_error($sformatf("%0d beats returned before any fill", exp_head - first));

    // the first fill frees the way for the held lookup
    slot = slot_of({base + 32'(tile[0]), 2'b00});
    if (slot < 0) begin
      report_error("no outstanding L2 request for the first line of the held set");
    end else begin
      release_slot(slot);
      wait_released();
      wait_requests(requests_before + 5);
      wait_cycles(40);
      if (exp_head != first + 1)
        report_error($sformatf("%0d beats returned after the first fill, expected 1", exp_head - first));
    end

    l2_hold = 1'b0;
    wait_idle();
    if (l2_requests - requests_before != 5)
      report_error($sformatf("%0d L2 requests for five lines, expected 5", l2_requests - requests_before));
  endtask

  // pseudo-LRU model, one line at a time with every count back at zero, so each miss takes the
  // tree's way. Each set starts empty with its bits at zero: four fills from any start visit the
  // four ways and leave the bits as they found them, so only the order of the lines matters.
  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    return bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = !way[1];
    if (way[1])
      next[2] = !way[0];
    else
      next[1] = !way[0];
    return next;
  endfunction

  task automatic victim_step(input int d, input logic [31:0] base, input int set, input int line);
    int tile;
    int way;
    int expected;
    int requests_before;
    tile = set_tile(base, set, line) & ~3;
    way = -1;
    for (int w = 0; w < 4; w++)
      if (plru_tile[set][w] == tile)
        way = w;
    expected = 0;
    if (way < 0) begin
      way = int'(plru_victim(plru_bits[set]));
      plru_tile[set][way] = tile;
      expected = 4;
    end
    plru_bits[set] = plru_touch(plru_bits[set], 2'(way));

    requests_before = l2_requests;
    send(tile_quad(d, tile));
    wait_idle();
    wait_cycles(4);
    if (l2_requests - requests_before != expected)
      report_error($sformatf("victim order, set %0d line %0d: %0d L2 requests, expected %0d",
                             set, line, l2_requests - requests_before, expected));
  endtask

  // The bank resolves its last lookup again while idle, so a hit on set 12 comes between the
  // lookups of set 7 and the idle bank sits on another set before each of them.
  task automatic victim_order_case(input int d, input logic [31:0] base);
    set_descriptor(d, base, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    wait_idle();
    for (int s = 0; s < 16; s++) begin
      plru_bits[s] = '0;
      for (int w = 0; w < 4; w++)
        plru_tile[s][w] = -1;
    end

    // four lines of sets 3 and 7
    victim_step(d, base, 12, 0);
    for (int j = 0; j < 4; j++) begin
      victim_step(d, base, 7, j);
      victim_step(d, base, 12, 0);
      victim_step(d, base, 3, j);
    end

    // all of them again
    for (int j = 0; j < 4; j++) begin
      victim_step(d, base, 3, j);
      victim_step(d, base, 7, j);
    end

    // a fifth line after a hit out of order
    for (int k = 0; k < 2; k++) begin
      victim_step(d, base, 3 + 4 * k, 2 * k);
      victim_step(d, base, 3 + 4 * k, 4);
      victim_step(d, base, 12, 0);
      for (int j = 0; j < 5; j++)
        victim_step(d, base, 3 + 4 * k, j);
    end
  endtask

  // Each round looks up one line of every set, with every count back at zero before the next
  // round. Sets share no tree, so a round costs little more than one lookup, and a set whose
  // update lands in another set misses where the model hits.
  task automatic victim_order_every_set(input int d, input logic [31:0] base);
    int line;
    int tile;
    int way;
    int expected;
    int requests_before;
    set_descriptor(d, base, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    wait_idle();
    for (int s = 0; s < 16; s++) begin
      plru_bits[s] = '0;
      for (int w = 0; w < 4; w++)
        plru_tile[s][w] = -1;
    end

    // four new lines, two hits, a fifth line, then all five again
    for (int round = 0; round < 12; round++) begin
      expected = 0;
      requests_before = l2_requests;
      for (int set = 0; set < 16; set++) begin
        if (round < 4)
          line = round;
        else if (round == 4)
          line = (set + 1) % 4;
        else if (round == 5)
          line = set % 4;
        else if (round == 6)
          line = 4;
        else
          line = round - 7;
        tile = set_tile(base, set, line) & ~3;
        way = -1;
        for (int w = 0; w < 4; w++)
          if (plru_tile[set][w] == tile)
            way = w;
        if (way < 0) begin
          way = int'(plru_victim(plru_bits[set]));
          plru_tile[set][way] = tile;
          expected = expected + 4;
        end
        plru_bits[set] = plru_touch(plru_bits[set], 2'(way));
        send(tile_quad(d, tile));
      end
      wait_idle();
      wait_cycles(4);
      if (l2_requests - requests_before != expected)
        report_error($sformatf("victim order, every set, round %0d: %0d L2 requests, expected %0d",
                               round, l2_requests - requests_before, expected));
    end
  endtask

  // replayed beats against a stall of texel_ready that starts 0 to 40 cycles after the last fill.
  // The fill engine writes the banks only after the fills stop arriving, so the first replayed
  // beat leaves nearly 30 cycles after the last fill, and only the late offsets stall inside the stream.
  task automatic replay_stall_sweep(input int d, input logic [31:0] base);
    int tile;
    int target;
    int first;
    string returned_at;
    set_descriptor(d, base, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    tile = 0;
    returned_at = "";
    for (int offset = 0; offset <= 40; offset++) begin
      wait_idle();
      l2_hold = 1'b1;
      target = l2_requests + 16;
      first = exp_tail;
      for (int n = 0; n < 4; n++) begin
        send(tile_quad(d, tile));
        tile = tile + 1;
        send(pixel_quad(1, below(63), below(63)));
        send(quad_with_cycles(1, 2, 1'b0, 12, 1));
        send(pixel_quad(1, below(63), below(63)));
      end
      wait_requests(target);
      wait_cycles(20);
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[s])
          release_slot(s);

      // the next drive puts the last fill on the port
      while (releases_left() > 1)
        wait_cycles(1);
      wait_cycles(offset);
      ready_mode = 2;
      returned_at = $sformatf("%s %0d", returned_at, exp_head - first);
      wait_cycles(20);
      ready_mode = 0;
      l2_hold = 1'b0;
      wait_idle();
    end
    $display("replay stall sweep: beats of 16 returned as texel_ready fell, offsets 0 to 40:%s", returned_at);
  endtask

  // two hits held in the output buffer, a third hit on a valid sector, and an invalidate raised
  // from 8 cycles before to 16 cycles after that quad is offered
  task automatic invalidate_sweep();
    logic [143:0] third;
    int third_serial;
    int requests_before;
    int request_cycle;
    int ready_rise;
    int earlier;
    int later;
    watch_sector = sector_address(desc_table[1], 16'd12, 16'd20);
    earlier = 0;
    later = 0;
    for (int offset = -8; offset <= 16; offset++) begin
      wait_idle();
      send(quad_of(1, 1, 4'h1, 4'h0, 12, 20, 0, 0, 0, 0, 0, 0));
      wait_idle();

      ready_mode = 2;
      send(quad_of(1, 2, 4'h3, 4'h0, 12, 20, 13, 20, 0, 0, 0, 0));
      send(quad_of(1, 3, 4'h5, 4'h2, 13, 20, 12, 20, 14, 20, 0, 0));
      wait_sent();
      wait_cycles(20);
      requests_before = watch_count;
      third = quad_of(1, 4, 4'hf, 4'h0, 12, 20, 13, 20, 14, 20, 12, 20);
      third_serial = exp_tail;
      if (offset < 0) begin
        send(third);
        wait_cycles(-offset);
        invalidate();
        while (cfg_req !== 1'b1)
          wait_cycles(1);
        request_cycle = cycle;
      end else begin
        invalidate();
        while (cfg_req !== 1'b1)
          wait_cycles(1);
        request_cycle = cycle;
        wait_cycles(offset);
        send(third);
      end

      // texel_ready stays low well past the request's crossing
      while (cycle < request_cycle + 80)
        wait_cycles(1);
      ready_mode = 0;
      ready_rise = cycle;
      cfg_wait();
      wait_idle();
      if (inv_ack_cycle <= ready_rise)
        report_error($sformatf("offset %0d: invalidate acknowledged while texel_ready was held low", offset));

      // the third quad was served from the cache before the clear, or missed after it
      if (exp_accept[third_serial % DEPTH] < inv_stop_cycle) begin
        earlier = earlier + 1;
        if (watch_count != requests_before)
          report_error($sformatf("offset %0d: sector of a quad accepted before the invalidate was requested from L2", offset));
        send(quad_of(1, 5, 4'h1, 4'h0, 12, 20, 0, 0, 0, 0, 0, 0));
        wait_idle();
        if (watch_count != requests_before + 1)
          report_error($sformatf("offset %0d: sector still hit after the invalidate", offset));
      end else begin
        later = later + 1;
        if (watch_count != requests_before + 1)
          report_error($sformatf("offset %0d: quad accepted after the invalidate did not miss", offset));
      end
    end
    $display("invalidate sweep: third quad accepted before the invalidate at %0d offsets, after it at %0d", earlier, later);
    if (earlier == 0 || later == 0)
      report_error("invalidate sweep did not place the third quad on both sides of the invalidate");
  endtask

  // nearest busy slot not yet released, from a slot in steps of one up or down, or -1
  function automatic int busy_next(input int from, input int step);
    for (int s = from + step; s >= 0 && s < SLOTS; s += step)
      if (slot_busy[s] && !slot_release[s])
        return s;
    return -1;
  endfunction

  // a window of eight free slots moves up, down and up again over the miss table, once on even
  // and once on odd positions. After each probe the slots on its trailing side stay busy, so
  // the next probe takes again any of them that the table failed to mark as taken.
  task automatic slot_survey(input int d, input logic [31:0] base);
    int tile;
    int target;
    int probe [4];
    int swap;
    int direction;
    int passes;
    int first;
    int second;
    int seen;
    int positions;
    set_descriptor(d, base, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    wait_idle();
    survey_on = 1'b1;
    tile = 0;
    for (int phase = 0; phase < 2; phase++) begin
      l2_hold = 1'b1;

      // fourteen quads of four misses leave slots 28 to 35 free
      target = l2_requests + 56;
      for (int n = 0; n < 14; n++) begin
        send(tile_quad(d, tile));
        tile = tile + 1;
      end
      wait_requests(target);

      // one miss alone moves the window to odd positions
      if (phase == 1) begin
        target = l2_requests + 1;
        send(sector_quad(d, tile, 0, 0));
        tile = tile + 1;
        wait_requests(target);
        for (int s = SLOTS - 1; s >= 0; s--)
          if (!slot_busy[s])
            first = s;
        release_slot(busy_next(first, 1));
        wait_released();
      end

      direction = 1;
      passes = 0;
      while (passes < 3) begin
        target = l2_requests + 4;
        send(tile_quad(d, tile));
        tile = tile + 1;
        wait_requests(target);
        probe = survey_slot;
        for (int i = 0; i < 3; i++)
          for (int k = 0; k < 3 - i; k++)
            if (probe[k] > probe[k + 1]) begin
              swap = probe[k];
              probe[k] = probe[k + 1];
              probe[k + 1] = swap;
            end

        // the last upward pass stops halfway, where the first one began
        if (passes == 2 && probe[0] >= 30) begin
          passes = 3;
        end else begin
          for (int attempt = 0; attempt < 2; attempt++) begin
            first = busy_next((direction > 0) ? probe[3] : probe[0], direction);
            second = (first >= 0) ? busy_next(first, direction) : -1;
            if (second < 0 && attempt == 0) begin
              direction = -direction;
              passes = passes + 1;
            end
          end
          if (second < 0)
            passes = 3;
          if (passes < 3) begin
            if (direction > 0) begin
              release_slot(probe[2]);
              release_slot(probe[3]);
            end else begin
              release_slot(probe[0]);
              release_slot(probe[1]);
            end
            release_slot(first);
            release_slot(second);
            wait_released();
          end
        end
      end

      l2_hold = 1'b0;
      wait_idle();
    end
    survey_on = 1'b0;

    seen = 0;
    positions = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_seen[s])
        seen = seen + 1;
      for (int k = 0; k < 4; k++)
        if (slot_position[s][k])
          positions = positions + 1;
    end
    $display("slot survey: %0d of %0d slots handed out, %0d slot and allocation-position pairs", seen, SLOTS, positions);
    if (seen != SLOTS)
      report_error($sformatf("only %0d of %0d miss slots were handed out", seen, SLOTS));
  endtask

  // every sector of every way marked pending, by a new line and by a tag hit on an invalid
  // sector, and looked up again at once and a few cycles later while its fill is outstanding
  task automatic sector_sweep(input int d, input logic [31:0] base);
    int line_tile [4];
    int tile;
    int requests_before;
    set_descriptor(d, base, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    quad_gap_percent = 50;
    for (int set = 0; set < 16; set++) begin
      for (int lead = 0; lead < 4; lead++) begin
        wait_idle();
        for (int j = 0; j < 4; j++)
          line_tile[j] = set_tile(base, set, 4 * lead + j) & ~3;
        requests_before = l2_requests;
        for (int j = 0; j < 4; j++)
          for (int n = 0; n < 4; n++) begin
            tile = line_tile[j] + (lead + n) % 4;
            send(tile_quad(d, tile));
            send(tile_quad(d, tile));

            // The second lookup can follow the first closely enough to take its state from the
            // bank's bypass, so the third waits and reads the state stored in the line.
            wait_sent();
            wait_cycles(2);
            send(tile_quad(d, tile));
          end
        wait_idle();
        if (l2_requests - requests_before != 64)
          report_error($sformatf("set %0d: %0d L2 requests for 16 sectors in each bank looked up three times",
                                 set, l2_requests - requests_before));
      end
    end
    quad_gap_percent = 0;
  endtask

  // descriptors shared by the runs
  task automatic common_descriptors();
    set_descriptor(1, 32'h0001_0000, 14'd8, 16'd63, 16'd63);
    set_descriptor(2, 32'h0040_0000, 14'd256, 16'd2047, 16'd1023);
    set_descriptor(3, 32'h0000_0000, 14'd68, 16'd543, 16'd63);
    set_descriptor(4, 32'h0000_0100, 14'd2, 16'd13, 16'd6);
    set_descriptor(5, 32'h0100_0000, 14'd8192, 16'd65535, 16'd15);
    set_descriptor(6, 32'hffff_f000, 14'd8192, 16'd65535, 16'd65535);
    set_descriptor(7, 32'h0000_0200, 14'd1, 16'd0, 16'd0);
    cfg_wait();
  endtask

  // sustained workload
  task automatic test_workload();
    real per_quad;
    int latency;
    int requests_before;
    $display("workload: prime a 64x64 texture, all-hit quads at one per cycle, one conflict per quad, an isolated hit, then mixed traffic");
    common_descriptors();
    prime(1, 8, 16);
    wait_idle();

    isolated_hit(1, 20, 30, latency);
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency > 12)
      report_error($sformatf("isolated hit took %0d cycles", latency));

    requests_before = l2_requests;
    start_measure();
    for (int k = 0; k < 512; k++)
      send(pixel_quad(1, below(63), below(63)));
    stop_measure("all-hit phase", per_quad);
    $display("FIGURE cycles_per_quad %0.3f", per_quad);
    if (measure_model != measure_quads)
      report_error("all-hit phase quads were not all single bank-cycles");
    wait_idle();

    start_measure();
    for (int k = 0; k < 256; k++)
      send(quad_with_cycles(1, 2, 1'b0, 12, 1));
    stop_measure("conflict phase", per_quad);
    $display("FIGURE conflict_cycles_per_quad %0.3f", per_quad);
    wait_idle();
    if (l2_requests != requests_before)
      report_error($sformatf("%0d L2 requests during the all-hit phases", l2_requests - requests_before));

    quad_gap_percent = 15;
    ready_mode = 1;
    ready_percent = 95;
    l2_latency_min = 20;
    l2_latency_max = 80;
    for (int k = 0; k < 1000; k++) begin
      case (below(4))
        0: send(random_quad(2, 511, 255, 6, 6, 5));
        1: send(random_quad(4, 15, 8, 3, 3, 5));
        default: send(random_quad(1, 63, 63, 4, 4, 5));
      endcase
    end
    wait_idle();
  endtask

  // misses, fills and the pinned set
  task automatic test_misses();
    int latency;
    int serial;
    int requests_before;
    int row;
    $display("misses: out-of-order fills, fills against hits and replays, five lines of one set, drain after a miss episode, every miss slot, every sector of every way, four ways of every set, a held lookup under bank 1 hits, victims in pseudo-LRU order");
    common_descriptors();
    prime(1, 8, 16);
    wait_idle();
    isolated_hit(1, 9, 9, latency);

    // out-of-order fills against replay reads
    l2_latency_min = 2;
    l2_latency_max = 60;
    l2_credit_max = 20;
    for (int k = 0; k < 250; k++)
      send(random_quad(2, 255, 127, 9, 9, 0));
    wait_idle();

    // a fill landing while hits stream on another sector of its line
    l2_credit_max = 4;
    for (int k = 0; k < 8; k++) begin
      row = 200 + k;
      send(quad_of(2, 1, 4'h1, 4'h0, 0, 4 * row, 0, 0, 0, 0, 0, 0));
      wait_idle();
      l2_latency_min = 3 + 3 * k;
      l2_latency_max = 3 + 3 * k;
      send(quad_of(2, 2, 4'h1, 4'h0, 8, 4 * row, 0, 0, 0, 0, 0, 0));
      for (int n = 0; n < 40; n++)
        send(quad_of(2, 3, 4'hf, 4'h0, 0, 4 * row, 1, 4 * row, 0, 4 * row, 1, 4 * row));
      wait_idle();
    end

    // streaming hits on one line while its records retire
    l2_latency_min = 10;
    l2_latency_max = 30;
    for (int n = 0; n < 300; n++)
      send(quad_of(3, 4, 4'hf, 4'h0, 0, 0, 1, 0, 0, 0, 1, 0));
    wait_idle();

    // five lines of one set pinned at once, so the last one is held
    l2_latency_min = 150;
    l2_latency_max = 200;
    for (int r = 1; r <= 5; r++)
      send(quad_of(3, r, 4'h1, 4'h0, 0, 4 * r, 0, 0, 0, 0, 0, 0));
    wait_idle();
    l2_latency_min = 10;
    l2_latency_max = 30;
    watch_sector = sector_address(desc_table[3], 16'd0, 16'd0);
    requests_before = watch_count;
    send(quad_of(3, 6, 4'h1, 4'h0, 0, 0, 0, 0, 0, 0, 0, 0));
    wait_idle();
    if (watch_count == requests_before)
      report_error("line of the streamed tile was not evicted after five lines of its set");

    // hits after a miss episode go back to the live path
    prime(1, 8, 16);
    wait_idle();
    l2_latency_min = 20;
    l2_latency_max = 40;
    for (int k = 0; k < 4; k++)
      send(quad_of(2, 7, 4'hf, 4'h0, 600 + 16 * k, 600, 600 + 16 * k, 604, 601 + 16 * k, 600, 601 + 16 * k, 601));
    for (int n = 0; n < 240; n++)
      send(pixel_quad(1, below(63), below(63)));
    serial = exp_tail + 4 + 240 - 100;
    wait_idle();
    check_tail_latency("after a miss episode", serial, 100, latency, 0);

    // every slot of the miss table, four misses at a time
    l2_latency_min = 10;
    l2_latency_max = 30;
    l2_credit_max = 6;
    slot_survey(10, 32'h0500_0000);

    // every sector of every way
    l2_latency_min = 30;
    l2_latency_max = 40;
    sector_sweep(11, 32'h0600_0000);
    l2_latency_min = 10;
    l2_latency_max = 30;

    // four ways of every set of every bank
    capacity_sweep(9, 32'h0200_0000);

    // a lookup held in bank 0 under a stream of bank 1 hits
    held_lookup_case(12, 32'h0700_0000);

    // victims in pseudo-LRU order
    victim_order_case(14, 32'h0a00_0000);

    // victims in every set of every bank
    victim_order_every_set(14, 32'h0c00_0000);
  endtask

  // footprints, conflicts and edges
  task automatic footprint_phase(input string label, input int d, input int cycles, input logic split,
                                 input int spread_u, input int spread_v);
    real per_quad;
    wait_idle();
    start_measure();
    for (int k = 0; k < 48; k++)
      send(quad_with_cycles(d, cycles, split, spread_u, spread_v));
    stop_measure(label, per_quad);
    wait_idle();
  endtask

  task automatic test_footprint();
    int requests_before;
    $display("footprint: conflicts, wide and tall footprints, per-lane passes, empty quads, word positions, clamped edges, 65536-wide texture");
    common_descriptors();
    prime(1, 8, 16);
    wait_idle();
    requests_before = l2_requests;

    footprint_phase("one conflict", 1, 2, 1'b0, 12, 1);
    footprint_phase("wide footprint over three tile columns", 1, 3, 1'b0, 20, 2);
    footprint_phase("tall footprint within four tile rows", 1, 2, 1'b0, 2, 11);
    footprint_phase("wide and tall footprint", 1, 4, 1'b0, 20, 11);
    footprint_phase("more than four tile rows in four passes", 1, 4, 1'b1, 3, 40);
    footprint_phase("more than four tile rows in three passes", 1, 3, 1'b1, 3, 40);
    if (l2_requests != requests_before)
      report_error("footprint phases on the primed texture missed");

    // empty and helper-only quads inside a stream
    for (int k = 0; k < 300; k++)
      send(random_quad(1, 63, 63, 3, 3, 30));
    wait_idle();

    // every word position and both clamped edges
    for (int d = 4; d <= 7; d++) begin
      for (int v = 0; v < 10; v++)
        for (int u = 0; u < 18; u += 2)
          send(quad_of(d, u, 4'hf, 4'h0, u, v, u + 1, v, u, v + 8, 65535, 65535 - v));
      wait_idle();
    end
    for (int v = 56; v < 66; v++)
      for (int u = 56; u < 66; u += 2)
        send(quad_of(1, v, 4'hb, 4'h4, u, v, u + 1, v, 65535, v, u, 65535));
    wait_idle();

    // 65536-wide texture, where a short pitch would alias rows
    for (int row = 0; row < 16; row++) begin
      send(quad_of(5, row, 4'hf, 4'h0, 65528, row, 65534, row, 65535, row + 1, 0, row));
      send(quad_of(5, row, 4'hf, 4'h0, 65532 + row % 4, row, 32767, row, 32768, row, 8, row));
    end
    wait_idle();

    // rows past 2^32 wrap the tile address
    for (int k = 0; k < 24; k++)
      send(quad_of(6, k, 4'hf, 4'h0, below(65536), 65535 - below(64), 65535, 65535, below(64), 65400 + k, 0, 0));
    wait_idle();
  endtask

  // texel_ready back-pressure
  task automatic test_backpressure();
    int latency;
    int serial;
    $display("backpressure: texel_ready random, held low for long stretches, one-cycle drops, stalls from 0 to 40 cycles after the last fill of a replay");
    common_descriptors();
    prime(1, 8, 16);
    wait_idle();
    isolated_hit(1, 30, 30, latency);

    l2_latency_min = 10;
    l2_latency_max = 50;
    ready_mode = 1;
    ready_percent = 50;
    for (int k = 0; k < 300; k++)
      send((below(3) == 0) ? random_quad(2, 511, 255, 5, 5, 5) : random_quad(1, 63, 63, 4, 4, 5));
    wait_sent();

    for (int stretch = 0; stretch < 2; stretch++) begin
      ready_mode = 2;
      for (int k = 0; k < 250; k++)
        send((below(4) == 0) ? random_quad(2, 511, 255, 5, 5, 0) : pixel_quad(1, below(63), below(63)));
      wait_cycles(250);
      ready_mode = 3;
      wait_cycles(40);
      ready_mode = 0;
      wait_idle();
    end

    ready_mode = 3;
    for (int k = 0; k < 150; k++)
      send(pixel_quad(1, below(63), below(63)));
    wait_idle();

    // a one-cycle drop inside a hit stream
    ready_mode = 0;
    prime(1, 8, 16);
    wait_idle();
    for (int n = 0; n < 250; n++)
      send(pixel_quad(1, below(63), below(63)));
    wait_cycles(40);
    ready_mode = 2;
    wait_cycles(1);
    ready_mode = 0;
    serial = exp_tail + 100;
    wait_idle();
    check_tail_latency("after a one-cycle texel_ready drop", serial, 80, latency, 1);

    // replayed beats against a late stall
    prime(1, 8, 16);
    wait_idle();
    replay_stall_sweep(13, 32'h0800_0000);
  endtask

  // port watch for the hold test
  task automatic start_watch();
    ready_low_run = 0;
    ready_run_behind = 1'b0;
    miss_behind_hit_serial = -1;
    watch_on = 1'b1;
  endtask

  // a beat held on the port with a quad of several bank-cycles accepted at least 10 cycles
  // before it right behind, whose first bank-cycles are then due in the write entry
  task automatic watch_return();
    logic behind;
    logic [143:0] quad;
    behind = 1'b0;
    if (texel_valid === 1'b1 && exp_tail - exp_head > 1) begin
      quad = exp_quad[(exp_head + 1) % DEPTH];
      behind = cycle - exp_accept[(exp_head + 1) % DEPTH] >= 10 && bank_cycles(quad, desc_table[quad[139:136]]) > 1;
    end
    if (!texel_ready) begin
      ready_low_run = ready_low_run + 1;
      if (behind) begin
        ready_low_behind = ready_low_behind + 1;
        ready_run_behind = 1'b1;
      end
    end else if (ready_low_run > 0) begin
      ready_drops[(ready_low_run > 3) ? 2 : ready_low_run - 1] += 1;
      if (ready_run_behind)
        ready_drops_behind = ready_drops_behind + 1;
      ready_low_run = 0;
      ready_run_behind = 1'b0;
    end
  endtask

  // a miss on a later tile of a quad whose lane 0 tile hit, requested while every earlier beat
  // has left or waits on the port. Its hit bank-cycle then sits in the write entry until the fill,
  // and the replay answers for the miss before the fill are PENDING.
  task automatic watch_request(input logic [33:0] sector);
    logic [143:0] quad;
    int last_pushed;
    last_pushed = exp_head - 1;
    if (texel_valid === 1'b1 && !texel_ready)
      last_pushed = exp_head;
    for (int serial = exp_head; serial < exp_tail && serial <= last_pushed + 1; serial++) begin
      quad = exp_quad[serial % DEPTH];
      if (quad[139:136] == 4'd2 && serial != miss_behind_hit_serial
          && tile_address(desc_table[2], lane_u(quad, 0), lane_v(quad, 0)) != sector[33:2])
        for (int lane = 1; lane < 4; lane++)
          if (tile_address(desc_table[2], lane_u(quad, lane), lane_v(quad, lane)) == sector[33:2]
              && serial != miss_behind_hit_serial) begin
            miss_behind_hit = miss_behind_hit + 1;
            miss_behind_hit_serial = serial;
          end
    end
  endtask

  // texel_ready dropped for length_min to length_max cycles every gap_min to gap_max cycles until the quads are back
  task automatic hold_drops(input int length_min, input int length_max, input int gap_min, input int gap_max);
    while (send_head != send_tail || quad_pending || exp_head != exp_tail) begin
      wait_cycles(between(gap_min, gap_max));
      ready_mode = 2;
      wait_cycles(between(length_min, length_max));
      ready_mode = 0;
    end
  endtask

  // a hit of two to four bank-cycles on the primed texture of descriptor 1
  function automatic logic [143:0] multi_cycle_hit();
    case (below(6))
      0: return quad_with_cycles(1, 2, 1'b0, 12, 1);
      1: return quad_with_cycles(1, 2, 1'b0, 2, 11);
      2: return quad_with_cycles(1, 3, 1'b0, 20, 2);
      3: return quad_with_cycles(1, 4, 1'b0, 20, 11);
      4: return quad_with_cycles(1, 3, 1'b1, 3, 40);
      default: return quad_with_cycles(1, 4, 1'b1, 3, 40);
    endcase
  endfunction

  // lanes at one offset in two or three tiles of descriptor 2 conflict in every bank they touch,
  // so each tile takes a bank-cycle of its own, in lane order. Lane 0 is live on a tile primed in
  // rows 0 to 3, and a later bank-cycle takes a tile not used before.
  function automatic logic [143:0] hit_then_miss_quad();
    int u [3];
    int v [3];
    int x;
    int y;
    int order [4];
    logic [3:0] live;
    x = below(7);
    y = below(3);
    u[0] = 8 * below(8) + x;
    v[0] = 4 * below(4) + y;
    u[1] = 8 * (fresh_tile % 256) + x;
    v[1] = 4 * (4 + fresh_tile / 256) + y;
    fresh_tile = fresh_tile + 1;
    case (below(4))
      0: begin
        u[2] = u[0];
        v[2] = v[0];
      end
      1: begin
        u[2] = 8 * ((u[0] / 8 + 1 + below(7)) % 8) + x;
        v[2] = v[0];
      end
      default: begin
        u[2] = 8 * (fresh_tile % 256) + x;
        v[2] = 4 * (4 + fresh_tile / 256) + y;
        fresh_tile = fresh_tile + 1;
      end
    endcase
    order[0] = 0;
    case (below(3))
      0: begin
        order[1] = 1;
        order[2] = 2;
        order[3] = below(3);
      end
      1: begin
        order[1] = 2;
        order[2] = 1;
        order[3] = below(3);
      end
      default: begin
        order[1] = 0;
        order[2] = 1;
        order[3] = 2;
      end
    endcase
    live = 4'(between(0, 7) * 2 + 1);
    return quad_of(2, below(16), live, ~live, u[order[0]], v[order[0]], u[order[1]], v[order[1]],
                   u[order[2]], v[order[2]], u[order[3]], v[order[3]]);
  endfunction

  task automatic hold_report();
    $display("hold: texel_ready drops of 1, 2 and 3 or more cycles: %0d %0d %0d", ready_drops[0], ready_drops[1], ready_drops[2]);
    $display("hold: %0d of those drops, %0d low cycles in all, held a beat with a quad of several bank-cycles due behind it",
             ready_drops_behind, ready_low_behind);
    $display("hold: %0d quads missed on a later bank-cycle behind a hit while every earlier beat had left or waited on the port",
             miss_behind_hit);
  endtask

  // partly accumulated quads in the output buffer's write entry against texel_ready drops,
  // dropped live results and replay answers that do not complete
  task automatic test_hold();
    int lengths [5] = '{1, 2, 3, 5, 9};
    $display("hold: quads of several bank-cycles under texel_ready drops of 1 to 9 cycles, then hits whose later bank-cycles miss");
    common_descriptors();
    prime(1, 8, 16);
    prime(2, 8, 4);
    wait_idle();
    start_watch();

    // hits only, one drop length per round
    foreach (lengths[k]) begin
      for (int n = 0; n < 40; n++)
        send(multi_cycle_hit());
      hold_drops(lengths[k], lengths[k], 2, 14);
      wait_idle();
    end

    // a miss behind a live hit inside one quad, each on the live path after the last episode
    for (int n = 0; n < 60; n++) begin
      for (int k = below(3); k > 0; k--)
        send(multi_cycle_hit());
      send(hit_then_miss_quad());
      for (int k = below(3); k > 0; k--)
        send(multi_cycle_hit());
      hold_drops(1, 6, 2, 20);
      wait_idle();
    end

    // the same quads back to back, so that most of them are replayed
    for (int n = 0; n < 60; n++) begin
      send(hit_then_miss_quad());
      for (int k = below(3); k > 0; k--)
        send(multi_cycle_hit());
    end
    hold_drops(1, 6, 2, 20);
    wait_idle();

    watch_on = 1'b0;
    hold_report();
    if (ready_low_behind == 0 || miss_behind_hit == 0)
      report_error("hold: a case was not reached");
  endtask

  // resets of each domain alone
  task automatic test_reset();
    int first;
    int requests_before;
    $display("reset: tex reset in mid-traffic with a register write held across it, cfg reset in mid-traffic and during an invalidate, four ways of every set after a reset with all lines referenced");
    common_descriptors();
    l2_latency_min = 10;
    l2_latency_max = 50;
    quad_gap_percent = 10;
    for (int k = 0; k < 400; k++)
      send((below(2) == 0) ? random_quad(2, 511, 255, 5, 5, 5) : random_quad(1, 63, 63, 4, 4, 5));
    wait_cycles(250);

    // tex reset, with a write requested while the tex logic is in reset
    tex_pin_next = 1'b0;
    wait_cycles(4);
    cfg_push(1'b1, 8'h04, 32'h0003_0000);
    wait_cycles(12);
    tex_reopen_cycle = -1;
    tex_pin_next = 1'b1;
    wait_cycles(6);
    if (tex_reopen_cycle < 0)
      report_error("bench did not see the tex port reopen");
    cfg_wait();
    cfg_push(1'b0, 8'h04, 32'd0);
    cfg_push(1'b0, 8'h05, 32'd0);
    set_descriptor(1, 32'h0001_0000, 14'd8, 16'd63, 16'd63);
    set_descriptor(2, 32'h0040_0000, 14'd256, 16'd2047, 16'd1023);
    cfg_wait();
    wait_idle();

    // cfg reset in mid-traffic, then a read in its first open cycle
    for (int k = 0; k < 300; k++)
      send((below(2) == 0) ? random_quad(2, 511, 255, 5, 5, 5) : random_quad(1, 63, 63, 4, 4, 5));
    wait_cycles(100);
    cfg_pin_next = 1'b0;
    wait_cfg_cycles(5);
    cfg_push(1'b0, 8'h08, 32'd0);
    cfg_pin_next = 1'b1;
    cfg_wait();

    // cfg reset during an invalidate held up by slow fills, then a descriptor write
    wait_idle();
    l2_latency_min = 150;
    l2_latency_max = 200;
    for (int k = 0; k < 16; k++)
      send(random_quad(2, 2047, 1023, 2, 2, 0));
    wait_cycles(10);
    invalidate();
    wait_cfg_cycles(4);
    cfg_pin_next = 1'b0;
    wait_cfg_cycles(5);
    cfg_pin_next = 1'b1;
    wait_cfg_cycles(3);
    set_descriptor(1, 32'h0002_0000, 14'd9, 16'd70, 16'd40);
    cfg_push(1'b0, 8'h04, 32'd0);
    cfg_push(1'b0, 8'h06, 32'd0);
    cfg_wait();
    l2_latency_min = 10;
    l2_latency_max = 50;
    for (int k = 0; k < 150; k++)
      send(random_quad(1, 70, 40, 4, 4, 5));
    wait_idle();

    // quad in the first cycle after a quiet tex reset
    tex_pin_next = 1'b0;
    send(quad_of(3, 9, 4'hf, 4'h0, 5, 6, 7, 8, 9, 10, 11, 12));
    wait_cycles(6);
    tex_reopen_cycle = -1;
    tex_pin_next = 1'b1;
    wait_idle();

    // tex reset with every line of every bank referenced, so a count left standing pins its way
    set_descriptor(9, 32'h0300_0000, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    wait_idle();
    ready_mode = 2;
    first = exp_tail;
    requests_before = l2_requests;
    for (int set = 0; set < 16; set++)
      for (int j = 0; j < 4; j++)
        send(tile_quad(9, set_tile(32'h0300_0000, set, j)));
    for (int waited = 0; waited < 2000 && (exp_tail - first < 64 || l2_requests - requests_before < 256); waited++)
      wait_cycles(1);
    if (l2_requests - requests_before != 256)
      report_error($sformatf("%0d L2 requests for the 256 lines before the reset", l2_requests - requests_before));
    wait_cycles(20);
    tex_pin_next = 1'b0;
    wait_cycles(6);
    tex_reopen_cycle = -1;
    tex_pin_next = 1'b1;
    ready_mode = 0;
    wait_cycles(4);
    capacity_sweep(9, 32'h0300_0000);
  endtask

  // register port
  task automatic test_registers();
    int requests_before;
    $display("registers: INFO, descriptor read-back, ignored addresses, descriptor writes and invalidates in mid-traffic, an invalidate around a quad in flight, every sector again after an invalidate");
    cfg_push(1'b0, 8'h41, 32'd0);
    common_descriptors();
    set_descriptor(9, next_random(), 14'(next_random()), 16'(next_random()), 16'(next_random()));
    set_descriptor(15, next_random(), 14'(next_random()), 16'(next_random()), 16'(next_random()));
    cfg_push(1'b1, 8'h1d, 32'hffff_ffff);
    for (int a = 0; a < 64; a++)
      if (a < 12 || a >= 28)
        cfg_push(1'b0, 8'(a), 32'd0);
    cfg_push(1'b1, 8'h03, 32'hffff_ffff);
    cfg_push(1'b1, 8'h41, 32'hffff_ffff);
    cfg_push(1'b1, 8'h42, 32'hffff_ffff);
    cfg_push(1'b1, 8'h80, 32'hffff_ffff);
    cfg_push(1'b1, 8'hc4, 32'hffff_ffff);
    cfg_push(1'b1, 8'h40, 32'hffff_fffe);
    for (int a = 0; a < 8; a++)
      cfg_push(1'b0, 8'(a), 32'd0);
    cfg_push(1'b0, 8'h40, 32'd0);
    cfg_push(1'b0, 8'h41, 32'd0);
    cfg_push(1'b0, 8'h42, 32'd0);
    cfg_push(1'b0, 8'h80, 32'd0);
    cfg_push(1'b0, 8'hc4, 32'd0);
    cfg_push(1'b0, 8'hff, 32'd0);
    cfg_wait();
    $display("INFO reports %0d ways", info_ways);

    // descriptor writes in mid-traffic
    set_descriptor(8, 32'h0008_0000, 14'd16, 16'd127, 16'd127);
    cfg_wait();
    l2_latency_min = 5;
    l2_latency_max = 40;
    quad_gap_percent = 10;
    for (int k = 0; k < 600; k++)
      send((below(2) == 0) ? random_quad(8, 127, 127, 4, 4, 5) : random_quad(1, 63, 63, 4, 4, 5));
    for (int n = 0; n < 6; n++) begin
      wait_cycles(between(20, 60));
      case (n % 3)
        0: cfg_push(1'b1, 8'h20, 32'h0008_0000 + 32'(below(4096)));
        1: cfg_push(1'b1, 8'h21, 32'(between(1, 40)));
        default: cfg_push(1'b1, 8'h22, {16'(below(200)), 16'(below(200))});
      endcase
      cfg_wait();
    end

    // invalidates in mid-traffic
    invalidate();
    cfg_wait();
    wait_cycles(30);
    invalidate();
    cfg_wait();
    wait_idle();

    // invalidate around a quad in flight
    quad_gap_percent = 0;
    invalidate_sweep();

    // an invalidate empties the cache
    watch_sector = sector_address(desc_table[1], 16'd12, 16'd20);
    send(quad_of(1, 1, 4'h1, 4'h0, 12, 20, 0, 0, 0, 0, 0, 0));
    wait_idle();
    requests_before = watch_count;
    send(quad_of(1, 2, 4'h1, 4'h0, 12, 20, 0, 0, 0, 0, 0, 0));
    wait_idle();
    if (watch_count != requests_before)
      report_error("a cached sector missed again before the invalidate");
    invalidate();
    cfg_wait();
    send(quad_of(1, 3, 4'h1, 4'h0, 12, 20, 0, 0, 0, 0, 0, 0));
    wait_idle();
    if (watch_count == requests_before)
      report_error("a cached sector still hit after the invalidate");

    // every sector of every line of the four banks, looked up again in the same order after an
    // invalidate. The order puts each line back in the way it had, since the pseudo-LRU bits
    // survive the invalidate and come back to their start after four new lines of a set.
    set_descriptor(14, 32'h0b00_0000, 14'd64, 16'd65535, 16'd3);
    cfg_wait();
    wait_idle();
    for (int pass = 0; pass < 2; pass++) begin
      requests_before = l2_requests;
      for (int set = 0; set < 16; set++)
        for (int j = 0; j < 4; j++)
          for (int k = 0; k < 4; k++)
            send(tile_quad(14, (set_tile(32'h0b00_0000, set, j) & ~3) + k));
      wait_idle();
      if (l2_requests - requests_before != 1024)
        report_error($sformatf("pass %0d: %0d L2 requests for the 1024 sectors of the four banks, expected 1024",
                               pass, l2_requests - requests_before));
      if (pass == 0) begin
        invalidate();
        cfg_wait();
      end
    end
    if (inv_done != 29)
      report_error($sformatf("%0d of 29 invalidates completed", inv_done));
  endtask

  // pass-through bus under traffic and a tex reset
  task automatic test_passthrough();
    $display("passthrough: lsu_in to lsu_out in two cycles, every cycle, through traffic and a tex reset");
    common_descriptors();
    for (int k = 0; k < 300; k++)
      send(random_quad(1, 63, 63, 4, 4, 5));
    wait_cycles(100);
    tex_pin_next = 1'b0;
    wait_cycles(6);
    tex_pin_next = 1'b1;
    wait_idle();
    common_descriptors();
    for (int k = 0; k < 200; k++)
      send(random_quad(4, 15, 8, 3, 3, 5));
    wait_idle();
  endtask

  // register accesses against a tex reset
  task automatic tex_pin_drive(input logic level);
    tex_pin_next = level;
    tex_pin_set(level);

    // the sample for the coming edge has already read the pin
    if (tex_sample_time > tex_edge_time)
      tex_history[0] = level;
  endtask

  // a pin change on a tex_clk edge would race the synchronizer, so it moves 3 ps off the edge
  task automatic tex_pin_pulse(input real fall_at, input int length);
    real phase;
    phase = fall_at - tex_edge_time;
    phase = phase - tex_edge_step * $floor(phase / tex_edge_step);
    if (phase < 0.002 || tex_edge_step - phase < 0.002)
      fall_at = fall_at + 0.003;
    #(fall_at - $realtime);
    tex_pin_drive(1'b0);
    #(length * tex_edge_step);
    tex_pin_drive(1'b1);
    pin_pulse_busy = 1'b0;
  endtask

  // lanes on rows past the first tile row when deep is set
  function automatic logic [143:0] descriptor_quad(input int d, input logic deep);
    int u_max;
    int v_max;
    int u;
    int v;
    u_max = (desc_table[d].width_m1 > 16'd255) ? 255 : int'(desc_table[d].width_m1);
    v_max = (desc_table[d].height_m1 > 16'd255) ? 255 : int'(desc_table[d].height_m1);
    u = below(u_max + 1);
    v = (deep && v_max >= 4) ? between(4, v_max) : below(v_max + 1);
    return quad_of(d, below(16), 4'hf, 4'h0, u, v, u + 1, v, u, v + 1, u + 1, v + 1);
  endfunction

  function automatic string failure_text(input int kinds);
    string text;
    text = "";
    if ((kinds & FAIL_DATA) != 0)
      text = {text, " read data,"};
    if ((kinds & FAIL_ACK_IDLE) != 0)
      text = {text, " acknowledge without request,"};
    if ((kinds & FAIL_ACK_TWICE) != 0)
      text = {text, " acknowledge twice or too soon,"};
    if ((kinds & FAIL_ACK_RESET) != 0)
      text = {text, " acknowledge in reset,"};
    if ((kinds & FAIL_BEAT) != 0)
      text = {text, " texels,"};
    if ((kinds & FAIL_NO_ACK) != 0)
      text = {text, " no acknowledge,"};
    if (kinds == 0)
      text = " other,";
    return text.substr(0, text.len() - 2);
  endfunction

  task automatic regreset_close_case();
    string timing;
    if (case_kind < 0)
      return;
    timing = $sformatf("reset from %0.3f to %0.3f ns", tex_reset_start - case_launch, tex_reset_end - case_launch);
    if (case_ack_time < 0.0) begin
      timing = {timing, ", no acknowledge"};
    end else begin
      timing = {timing, $sformatf(", acknowledge at %0.3f ns", case_ack_time - case_launch)};
      if (case_ack_time < tex_reset_start)
        sweep_before[case_kind] = sweep_before[case_kind] + 1;
      else if (case_ack_time < tex_reset_end)
        sweep_during[case_kind] = sweep_during[case_kind] + 1;
      else
        sweep_after[case_kind] = sweep_after[case_kind] + 1;
    end
    if (case_kind == 1)
      sweep_fates[case_fate] = sweep_fates[case_fate] + 1;
    if (errors != case_errors) begin
      sweep_failed[case_kind] = {sweep_failed[case_kind], $sformatf(" %0.1f/%0d", case_offset, case_length)};
      for (int k = 0; k < 6; k++)
        if ((case_kinds & (1 << k)) != 0)
          sweep_checks[k] = sweep_checks[k] + 1;
      sweep_failing = sweep_failing + 1;
      if (sweep_failing <= 60)
        $display("regreset failing case: %s (%s):%s", case_label, timing, failure_text(case_kinds));
    end
    case_kind = -1;
    case_label = "";
  endtask

  // Called at a cfg_clk sample with the requester idle, so that cfg_req rises just after the
  // next edge, and the pin falls offset after that edge.
  task automatic regreset_open_case(input int kind, input logic [7:0] addr, input logic [31:0] data,
                                    input int step, input int length, input string label);
    real launch;
    if ($realtime != cfg_sample_time)
      @(cfg_sampled);
    regreset_close_case();
    case_kind = kind;
    case_offset = 0.1 * real'(step);
    case_length = length;
    case_label = label;
    case_errors = errors;
    case_kinds = 0;
    case_ack_time = -1.0;
    case_fate = 0;
    case_first_op = ops_tail;
    cfg_push(kind == 1, addr, data);
    launch = cfg_edge_time + cfg_period;
    case_launch = launch;
    pin_pulse_busy = 1'b1;
    fork
      tex_pin_pulse(launch + 0.1 * real'(step), length);
    join_none
  endtask

  // Waits at cfg_clk samples until the requester is idle, and with settle set also until the
  // tex reset is over, raising filler reads at once meanwhile. The write's quad goes out at the
  // sample that sees its acknowledge. False if an access is not acknowledged in 60 cycles.
  task automatic regreset_wait(input logic settle, output logic done);
    int waited;
    waited = 0;
    done = 1'b0;
    forever begin
      if (quad_due && cfg_state == 2 && ops_head == case_first_op) begin
        send(descriptor_quad(quad_index, quad_deep));
        quad_due = 1'b0;
        quad_returned = returned;
      end
      if (cfg_state == 0 && ops_head == ops_tail) begin
        if (!settle || (!pin_pulse_busy && !tex_logic_reset)) begin
          done = 1'b1;
          return;
        end
        cfg_push(1'b0, 8'(below(64)), 32'd0);
        sweep_fillers = sweep_fillers + 1;
        waited = 0;
      end
      if (waited == 60)
        return;
      @(cfg_sampled);
      waited = waited + 1;
    end
  endtask

  // quads back, leaving the requester idle at a cfg_clk sample
  task automatic regreset_drain();
    while (send_head != send_tail || quad_pending || exp_head != exp_tail)
      @(cfg_sampled);
  endtask

  // a cfg reset drops the access left hanging, and a tex reset clears what it may have done
  task automatic regreset_recover();
    report_error($sformatf("register access not acknowledged within 60 cfg_clk cycles (%s)", case_label));
    case_kinds = case_kinds | FAIL_NO_ACK;
    while (pin_pulse_busy || tex_logic_reset)
      wait_cycles(1);
    regreset_close_case();
    quad_due = 1'b0;
    cfg_pin_next = 1'b0;
    wait_cfg_cycles(5);
    ops_head = ops_tail;
    cfg_pin_next = 1'b1;
    tex_pin_next = 1'b0;
    wait_cycles(6);
    tex_pin_next = 1'b1;
    wait_cfg_cycles(6);
  endtask

  // Each step raises an INFO read, a descriptor write and the write's read-back, each at once
  // after the one before, with a tex reset swept over the INFO read and another over the write.
  // A pitch write is followed by a height of four rows or more, so that the pitch shows in the texels.
  task automatic test_regreset();
    logic done;
    int d;
    logic [1:0] field;
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] size;
    int length;
    string name;
    $display("regreset: INFO reads and descriptor writes, each met by a tex reset whose pin falls 0 to 14 ns after the request's cfg_clk edge and stays low 4 to 18 cycles, each access raised at once after the one before");
    l2_latency_min = 2;
    l2_latency_max = 8;
    for (int step = 0; step <= 140; step++) begin
      regreset_wait(1'b1, done);
      if (!done) begin
        regreset_recover();
        continue;
      end
      regreset_drain();
      length = 4 + step % 15;
      regreset_open_case(0, 8'h41, 32'd0, step, length,
                         $sformatf("INFO read, pin low at %0.1f ns for %0d cycles", 0.1 * real'(step), length));

      // the write, after filler reads while the INFO read's reset lasts
      regreset_wait(1'b1, done);
      if (!done) begin
        regreset_recover();
        continue;
      end
      d = below(16);
      case (below(4))
        2: begin
          field = 2'd2;
          name = "DESC_SIZE";
        end
        3: begin
          field = 2'd1;
          name = "DESC_PITCH";
        end
        default: begin
          field = 2'd0;
          name = "DESC_BASE";
        end
      endcase
      addr = 8'(4 * d) | 8'(field);
      data = next_random();
      while (written(desc_table[d], field, data) == desc_table[d] || written('0, field, data) == '0)
        data = next_random();
      length = 4 + (step + 7) % 15;
      sweep_fields[field] = sweep_fields[field] + 1;
      regreset_open_case(1, addr, data, step, length,
                         $sformatf("write %s(%0d) %h, pin low at %0.1f ns for %0d cycles", name, d, data,
                                   0.1 * real'(step), length));
      quad_due = 1'b1;
      quad_index = d;
      quad_deep = field == 2'd1;
      quad_returned = returned;

      // the read-back
      regreset_wait(1'b0, done);
      if (!done) begin
        regreset_recover();
        continue;
      end
      cfg_push(1'b0, addr, 32'd0);
      regreset_wait(1'b1, done);
      if (!done) begin
        regreset_recover();
        continue;
      end

      // a quad that the reset discarded goes again
      if (field == 2'd1) begin
        size = {16'(between(4, 127)), 16'(between(7, 127))};
        cfg_push(1'b1, 8'(4 * d + 2), size);
        regreset_wait(1'b0, done);
        if (!done) begin
          regreset_recover();
          continue;
        end
        send(descriptor_quad(d, 1'b1));
      end else begin
        regreset_drain();
        if (returned == quad_returned) begin
          sweep_resent = sweep_resent + 1;
          send(descriptor_quad(d, 1'b0));
        end
      end
    end
    regreset_wait(1'b1, done);
    regreset_drain();
    wait_cfg_cycles(10);
    regreset_close_case();

    $display("regreset: %0d cases, pin falling 0.0 to 14.0 ns after the request's edge in 0.1 ns steps and low 4 to 18 cycles; %0d failing",
             2 * 141, sweep_failing);
    $display("regreset: first acknowledge before, during and after its reset: INFO reads %0d %0d %0d, writes %0d %0d %0d",
             sweep_before[0], sweep_during[0], sweep_after[0], sweep_before[1], sweep_during[1], sweep_after[1]);
    $display("regreset: writes to DESC_BASE, DESC_PITCH and DESC_SIZE %0d %0d %0d; acknowledged after the reset %0d, repeated after it %0d, either %0d, undone %0d; %0d quads sent again, %0d filler reads",
             sweep_fields[0], sweep_fields[1], sweep_fields[2], sweep_fates[0], sweep_fates[1], sweep_fates[2], sweep_fates[3],
             sweep_resent, sweep_fillers);
    if (sweep_failing != 0) begin
      $display("regreset: failing cases by check: read data %0d, acknowledge without request %0d, acknowledge twice or too soon %0d, acknowledge in reset %0d, texels %0d, no acknowledge %0d",
               sweep_checks[0], sweep_checks[1], sweep_checks[2], sweep_checks[3], sweep_checks[4], sweep_checks[5]);
      $display("regreset: failing cases as fall time/cycles low, INFO reads:%s; writes:%s", sweep_failed[0], sweep_failed[1]);
    end
  endtask

  // run selection
  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng_state = rng_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int k = 0; k < 4; k++)
      rng_state = rng_state * 64'd31 + test_name[64*k +: 64];

    start_run();
    max_cycles = 12000;
    if (test_name == "misses")
      max_cycles = 45000;
    else if (test_name == "registers")
      max_cycles = 25000;
    else if (test_name == "reset" || test_name == "backpressure" || test_name == "hold")
      max_cycles = 20000;
    else if (test_name == "regreset")
      max_cycles = 120000;
    if (test_name == "workload")
      test_workload();
    else if (test_name == "misses")
      test_misses();
    else if (test_name == "footprint")
      test_footprint();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "passthrough")
      test_passthrough();
    else if (test_name == "hold")
      test_hold();
    else if (test_name == "regreset")
      test_regreset();
    else
      report_error($sformatf("unknown test %0s", test_name));
    wait_idle();
    cfg_wait();
    wait_cycles(40);
    if (l2_outstanding() != 0)
      report_error("L2 fills still owed at the end of the run");
    if (l2_credits != L2_CREDITS)
      report_error($sformatf("%0d L2 credits at the end of the run", l2_credits));
    finish_run();
  end

endmodule
