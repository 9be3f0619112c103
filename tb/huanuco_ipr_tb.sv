`timescale 1ns/1ps
module huanuco_ipr_tb;
  import ipr_tb_pkg::*;
  import ipr_model_pkg::*;

  // LIMITS FROM THE INTERFACE

  localparam int LATENCY = 3;
  localparam int ISP_TURNAROUND = 9 + LATENCY;
  localparam int MIP_LOOP = 20 + LATENCY;
  localparam int STALL_LIMIT = 4000;
  localparam int MAX_ERRORS = 20;
  localparam int MIP_RESET_OFFSETS = 24;
  localparam int SHIFT_EDGES = 1300;            // the longest scan chain holds 1,287 flops

  // LOADS FOR POWER

  // Half the full load's sample rate. The workload run fails when its measured rate moves more
  // than RATE_TOLERANCE from twice this pace, and the partial run when it runs above the pace.
  localparam real PARTIAL_SAMPLES_PER_NS = 2.336;
  localparam real RATE_TOLERANCE = 0.01;

  // PORTS

  logic         core_clk;
  logic         rst_n;
  logic         cmd_in_valid;
  logic         cmd_in_ready;
  logic [63:0]  cmd_in_data;
  logic         res_in_valid;
  logic         res_in_ready;
  logic [127:0] res_in_data;
  logic         rec_out_valid;
  logic         rec_out_ready;
  logic [111:0] rec_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  huanuco_ipr dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_in_data   (cmd_in_data),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_in_data   (res_in_data),
    .rec_out_valid (rec_out_valid),
    .rec_out_ready (rec_out_ready),
    .rec_out_data  (rec_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS

  string       test;
  string       only_case;
  int unsigned seed;
  real         period_ns;
  int          max_cycles;

  ipr_stream stream;
  ipr_model  model;
  ipr_rng    timing_rng;
  event      sampled;

  // DRIVERS

  localparam int FULL = 0;
  localparam int PACED = 1;                     // residuals only, at PARTIAL_SAMPLES_PER_NS
  localparam int RANDOM = 2;

  bit rst_request;
  bit shift_request;
  int cmd_mode;
  int res_mode;
  int out_mode;                                 // FULL or RANDOM
  bit out_drop_before_isp_end;
  bit out_force_low;
  int cmd_gap;
  int res_gap;
  real res_credit;                              // residual beats that the pace allows to offer
  int out_hold;
  int drop_block;                               // block whose last residual already had its drop
  bit cmd_taken_now;
  bit res_taken_now;
  bit restart_offers;
  int hold_command;                             // first command beat not offered, -1 for none
  int hold_residual;                            // first residual beat not offered, -1 for none
  logic [114:0] held_outputs;

  // MONITOR

  int  cycle;
  int  errors;
  bit  reset_seen;
  bit  rst_prev;
  int  reset_state;                             // 0 running, 1 in reset, 2 at E + 1, 3 at E + 2
  int  reset_edge_at;                           // edge R of the last reset
  int  cmd_taken;
  int  res_taken;
  int  out_taken;
  int  fed;
  int  last_progress;
  int  condition_break;                              // last edge with rec_out_ready low or no residual offered
  bit  head_valid;
  int  head_seen;
  int  cmd_edge[$];
  int  res_edge[$];
  int  out_edge[$];
  int  head_edge[$];                            // edge that set rec_out_valid for each beat
  int  cu_done[int];
  int  turnaround_max;
  int  turnaround_count;
  int  mip_loop_max;
  int  mip_loop_count;
  int  mip_loop_ctu_max;                        // over CUs that start a CTU
  int  mip_loop_ctu_count;
  int  mip_loop_strip_max;
  int  gap_checks;
  int  pictures_compared;
  int  resets_done;
  int  first_cmd_takes;                         // transfers at edge E + 2, the first one allowed
  int  first_res_takes;
  logic [2:0] busy_at_reset;                    // cmd_in_valid, res_in_valid and rec_out_valid at edge R
  bit  quiet_check;
  bit  gate_checks_on;                          // read by the bound macro and clock gate checks
  bit  idle_gates_closed;
  logic [114:0] quiet_outputs;
  logic [111:0] data_before;                    // rec_out_data at the sample before
  bit  shift_before;                            // scan_en at the sample before
  bit  data_judged;
  bit  scenario_running;
  bit  cmd_offered;
  bit  res_offered;
  logic [63:0]  cmd_offered_data;
  logic [127:0] res_offered_data;

  // REPORTING

  function automatic void finish_run();
    if (errors == 0) begin
      $display("bench: test=%s seed=%0d edges=%0d cus=%0d beats=%0d pictures=%0d", test, seed, cycle,
               stream.cus.size(), out_taken, pictures_compared);
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL %s: %0d errors", test, errors);
    $fatal(1, "testbench checks failed");
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= MAX_ERRORS) $display("BENCH FAIL %s at edge %0d: %s", test, cycle, what);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic string beat_text(logic [111:0] beat);
    string text = $sformatf("x=%0d y=%0d shape=%0d samples", beat[91:80], beat[103:92], beat[105:104]);
    for (int i = 0; i < 8; i++) text = {text, $sformatf(" %0d", beat[10 * i +: 10])};
    return text;
  endfunction

  function automatic real edge_ns(int edge_number);
    return (edge_number - 0.5) * period_ns;
  endfunction

  // DRIVE, AT THE FALLING EDGE

  function automatic int gap_after(int mode);
    int draw;
    if (mode != RANDOM) return 0;
    draw = timing_rng.range(0, 99);
    if (draw < 60) return 0;
    if (draw < 95) return timing_rng.range(1, 3);
    return timing_rng.range(4, 24);
  endfunction

  function automatic void drive();
    held_outputs = {cmd_in_ready, res_in_ready, rec_out_valid, rec_out_data};
    rst_n = rst_request;
    scan_en = shift_request;
    scan_in = shift_request ? 16'(timing_rng.next()) : '0;
    if (restart_offers) begin
      cmd_in_valid = 1'b0;
      res_in_valid = 1'b0;
      restart_offers = 0;
    end

    // commands
    if (cmd_taken_now) cmd_gap = gap_after(cmd_mode);
    if (!(cmd_in_valid && !cmd_taken_now)) begin
      cmd_in_valid = 1'b0;
      if (cmd_gap > 0) begin
        cmd_gap--;
      end else if (cmd_taken < stream.commands.size() && (hold_command < 0 || cmd_taken < hold_command)) begin
        cmd_in_valid = 1'b1;
        cmd_in_data = stream.commands[cmd_taken];
      end
    end

    // residuals
    if (res_taken_now) res_gap = gap_after(res_mode);
    if (res_mode == PACED) begin
      if (res_taken_now) res_credit -= 1.0;
      if (rst_n && res_taken < stream.residuals.size()) res_credit += PARTIAL_SAMPLES_PER_NS * period_ns / 8.0;
    end
    if (!(res_in_valid && !res_taken_now)) begin
      res_in_valid = 1'b0;
      if (res_gap > 0) begin
        res_gap--;
      end else if (res_taken < stream.residuals.size() && (res_mode != PACED || res_credit >= 1.0)
                   && (hold_residual < 0 || res_taken < hold_residual)) begin
        res_in_valid = 1'b1;
        res_in_data = stream.residuals[res_taken];
      end
    end

    // output backpressure
    if (out_drop_before_isp_end)
      for (int k = res_taken; k < res_taken + 3 && k < stream.tags.size(); k++)
        if (stream.tags[k].isp && stream.tags[k].last_of_block && stream.tags[k].block_first > drop_block) begin
          drop_block = stream.tags[k].block_first;
          out_hold = timing_rng.range(4, 16);
        end
    if (out_mode == RANDOM && out_hold == 0 && timing_rng.chance(20)) out_hold = timing_rng.range(1, 6);
    if (out_force_low) begin
      rec_out_ready = 1'b0;
    end else if (out_hold > 0) begin
      rec_out_ready = 1'b0;
      out_hold--;
    end else begin
      rec_out_ready = 1'b1;
    end
  endfunction

  // Everything in flight is gone at a reset, so the bench starts a new stream.
  function automatic void flush();
    stream.clear();
    model.reset();
    cmd_taken = 0;
    res_taken = 0;
    out_taken = 0;
    fed = 0;
    cmd_edge.delete();
    res_edge.delete();
    out_edge.delete();
    head_edge.delete();
    cu_done.delete();
    cmd_gap = 0;
    res_gap = 0;
    res_credit = 0.0;
    head_valid = 0;
    drop_block = -1;
    hold_command = -1;
    hold_residual = -1;
    restart_offers = 1;
  endfunction

  // MODEL AND PICTURES

  function automatic void compare_picture(int index);
    ipr_picture picture = stream.pictures[index];
    int missing = 0;
    int stray = 0;
    int wrong = 0;
    if (picture.compared || !picture.snapped || picture.received != picture.beats) return;
    picture.compared = 1;
    pictures_compared++;
    for (int y = 0; y < picture.height; y++)
      for (int x = 0; x < picture.width; x++) begin
        int i = y * picture.width + x;
        if (!picture.covered[i]) begin
          if (picture.rebuilt[i] >= 0) stray++;
        end else if (picture.rebuilt[i] < 0) begin
          missing++;
        end else if (picture.rebuilt[i] != picture.expected[i]) begin
          if (wrong < 3) fail($sformatf("picture %0d at (%0d,%0d): rebuilt %0d, model %0d", index, x, y,
                                         picture.rebuilt[i], picture.expected[i]));
          wrong++;
        end
      end
    if (missing != 0) fail($sformatf("picture %0d: %0d samples never arrived on rec_out", index, missing));
    if (stray != 0) fail($sformatf("picture %0d: %0d samples arrived outside every CU", index, stray));
    if (wrong != 0) fail($sformatf("picture %0d: %0d samples differ from the model", index, wrong));
  endfunction

  function automatic void snapshot(int index);
    ipr_picture picture = stream.pictures[index];
    for (int y = 0; y < picture.height; y++)
      for (int x = 0; x < picture.width; x++)
        if (picture.covered[y * picture.width + x]) begin
          logic [9:0] value = model.sample(x, y);
          picture.expected[y * picture.width + x] = $isunknown(value) ? -2 : int'(value);
        end
    picture.snapped = 1;
    compare_picture(index);
  endfunction

  // The model takes the accepted beats in decoding order, whichever port took them first.
  function automatic void feed_model();
    while (fed < stream.items.size()) begin
      item_t item = stream.items[fed];
      if (item.residual) begin
        ipr_picture picture;
        int index;
        if (item.index >= res_taken) break;
        model.put_res(stream.residuals[item.index]);
        index = stream.tags[item.index].picture;
        picture = stream.pictures[index];
        picture.fed++;
        if (picture.fed == picture.beats) snapshot(index);
      end else begin
        if (item.index >= cmd_taken) break;
        model.put_cmd(stream.commands[item.index]);
      end
      fed++;
    end
  endfunction

  function automatic void rebuild(ipr_picture picture, int index);
    int x = int'(rec_out_data[91:80]);
    int y = int'(rec_out_data[103:92]);
    int shape = int'(rec_out_data[105:104]);
    for (int i = 0; i < 8; i++) begin
      int px = x + offset_x(shape, i);
      int py = y + offset_y(shape, i);
      if (px >= picture.width || py >= picture.height) begin
        fail($sformatf("rec_out sample (%0d,%0d) lies outside picture %0d", px, py, index));
      end else if (picture.rebuilt[py * picture.width + px] >= 0) begin
        fail($sformatf("rec_out sent sample (%0d,%0d) of picture %0d twice", px, py, index));
      end else begin
        picture.rebuilt[py * picture.width + px] = int'(rec_out_data[10 * i +: 10]);
      end
    end
    picture.received++;
    compare_picture(index);
  endfunction

  // OUTPUT BEATS

  function automatic void check_output();
    beat_tag_t tag;
    cu_record_t cu;
    int k = out_taken;
    if (k >= res_taken) begin
      fail($sformatf("rec_out beat %0d has no matching residual (%0d taken): %s", k, res_taken, beat_text(rec_out_data)));
      return;
    end
    tag = stream.tags[k];
    cu = stream.cus[tag.cu];

    // against the model
    if (model.expect_q.size() == 0) begin
      fail($sformatf("rec_out beat %0d of CU %0d came before the model had its header", k, tag.cu));
    end else begin
      logic [111:0] expected = model.expect_q.pop_front();
      if (rec_out_data !== expected)
        fail($sformatf("rec_out beat %0d of CU %0d (kind %0d, %0dx%0d at %0d,%0d): got %s, expected %s", k, tag.cu,
                       cu.spec.kind, cu.spec.w, cu.spec.h, cu.spec.x, cu.spec.y, beat_text(rec_out_data), beat_text(expected)));
    end

    // against the stimulus
    if (rec_out_data[91:80] != 12'(tag.x) || rec_out_data[103:92] != 12'(tag.y) || rec_out_data[105:104] != 2'(tag.shape))
      fail($sformatf("rec_out beat %0d sits at x=%0d y=%0d shape=%0d, the residual was for x=%0d y=%0d shape=%0d", k,
                     rec_out_data[91:80], rec_out_data[103:92], rec_out_data[105:104], tag.x, tag.y, tag.shape));
    if (rec_out_data[111:106] != 0) fail($sformatf("rec_out beat %0d has reserved bits set", k));
    rebuild(stream.pictures[tag.picture], tag.picture);
    out_edge.push_back(cycle);
    head_edge.push_back(head_seen - 1);

    // a beat every cycle inside a block 8 or more wide
    if (!tag.first_of_block && tag.block_width >= 8 && condition_break < res_edge[tag.block_first]) begin
      gap_checks++;
      if (out_edge[k] != out_edge[k - 1] + 1)
        fail($sformatf("gap of %0d cycles inside the %0d-wide block of CU %0d at beat %0d", out_edge[k] - out_edge[k - 1] - 1,
                       tag.block_width, tag.cu, k));
    end

    // ISP turnaround, from the edge that took the last residual of the block ahead
    if (tag.isp && tag.first_of_block && tag.block > 0 && condition_break < res_edge[stream.tags[k - 1].block_first]) begin
      int turnaround = head_edge[k] - res_edge[k - 1];
      turnaround_count++;
      if (turnaround > turnaround_max) turnaround_max = turnaround;
      if (turnaround > ISP_TURNAROUND)
        fail($sformatf("ISP turnaround of %0d cycles before block %0d of CU %0d (%0dx%0d, mode %0d), limit %0d", turnaround,
                       tag.block, tag.cu, cu.spec.w, cu.spec.h, cu.spec.mode, ISP_TURNAROUND));
    end

    // MIP loop, CTU starts included
    if (tag.first_of_block && cu.spec.kind == MIP && mip_size_id(cu.spec.w, cu.spec.h) == 2 && cu.reads_previous
        && !cu.after_packet && tag.cu > 0 && cmd_edge[cu.header] <= res_edge[k - 1]
        && condition_break < res_edge[stream.cus[tag.cu - 1].first_beat]) begin
      int loop = head_edge[k] - res_edge[k - 1];
      mip_loop_count++;
      if (loop > mip_loop_max) mip_loop_max = loop;
      if (cu.new_ctu) begin
        mip_loop_ctu_count++;
        if (loop > mip_loop_ctu_max) mip_loop_ctu_max = loop;
      end
      if (loop > MIP_LOOP)
        fail($sformatf("MIP loop of %0d cycles for CU %0d (%0dx%0d%s), limit %0d", loop, tag.cu, cu.spec.w, cu.spec.h,
                       cu.new_ctu ? ", first of its CTU" : "", MIP_LOOP));
    end

    if (tag.last_of_cu) cu_done[tag.cu] = cycle;
    out_taken++;
  endfunction

  // SAMPLE, A QUARTER PERIOD BEFORE THE RISING EDGE

  function automatic void check_low(string where);
    if (cmd_in_ready !== 1'b0 || res_in_ready !== 1'b0 || rec_out_valid !== 1'b0)
      fail($sformatf("%s: cmd_in_ready=%b res_in_ready=%b rec_out_valid=%b, all must be low", where, cmd_in_ready,
                     res_in_ready, rec_out_valid));
  endfunction

  function automatic void sample();
    bit rst_sampled = rst_n;
    bit reset_edge = reset_seen ? (!rst_sampled && rst_prev) : !rst_sampled;
    bit cmd_handshake;
    bit res_handshake;
    bit out_handshake;
    cycle++;

    // outputs come from flops
    if (reset_seen && {cmd_in_ready, res_in_ready, rec_out_valid, rec_out_data} !== held_outputs)
      fail("an output changed away from the clock edge");
    if (reset_seen && !reset_edge && $isunknown({cmd_in_ready, res_in_ready, rec_out_valid}))
      fail("a control output is unknown after reset");

    // rec_out_data changes only at an edge that sets rec_out_valid, in reset too. Its value is
    // undefined after power-up, so the check starts at the edge that ends the first reset.
    if (data_judged && !shift_before && rec_out_valid !== 1'b1 && rec_out_data !== data_before)
      fail($sformatf("rec_out_data changed at edge %0d%s, which left rec_out_valid low", cycle - 1,
                     cycle - 1 - reset_edge_at <= 8 ? $sformatf(" (R + %0d)", cycle - 1 - reset_edge_at) : ""));
    data_before = rec_out_data;
    shift_before = scan_en;

    // reset by edges
    if (reset_edge) begin
      busy_at_reset = {cmd_in_valid, res_in_valid, rec_out_valid === 1'b1};
      reset_edge_at = cycle;
      reset_seen = 1;
      reset_state = 1;
      flush();
    end else if (reset_state == 1) begin
      check_low("inside reset");
      if (rst_sampled) begin
        reset_state = 2;
        gate_checks_on = 1;
        data_judged = 1;
      end
    end else if (reset_state == 2) begin
      check_low("at the edge after reset ends");
      reset_state = 3;
    end else if (reset_state == 3) begin
      if (cmd_in_ready !== 1'b1 || res_in_ready !== 1'b1)
        fail($sformatf("readies not set one cycle after reset ends: cmd_in_ready=%b res_in_ready=%b", cmd_in_ready, res_in_ready));
      if (cmd_in_valid && cmd_in_ready === 1'b1) first_cmd_takes++;
      if (res_in_valid && res_in_ready === 1'b1) first_res_takes++;
      reset_state = 0;
    end
    rst_prev = rst_sampled;

    cmd_handshake = cmd_in_valid && cmd_in_ready === 1'b1;
    res_handshake = res_in_valid && res_in_ready === 1'b1;
    out_handshake = rec_out_valid === 1'b1 && rec_out_ready;
    if (reset_seen && !rst_sampled && !reset_edge && (cmd_handshake || res_handshake || out_handshake))
      fail("handshake at an edge that samples rst_n low");
    cmd_taken_now = rst_sampled && reset_seen && cmd_handshake;
    res_taken_now = rst_sampled && reset_seen && res_handshake;
    out_handshake = rst_sampled && reset_seen && out_handshake;
    if (!reset_seen) return;

    // the bench holds an offered beat until it is taken
    if (rst_sampled && cmd_offered && (!cmd_in_valid || cmd_in_data !== cmd_offered_data))
      fail("testbench withdrew or changed a command beat before it was taken");
    if (rst_sampled && res_offered && (!res_in_valid || res_in_data !== res_offered_data))
      fail("testbench withdrew or changed a residual beat before it was taken");
    cmd_offered = rst_sampled && cmd_in_valid && !cmd_taken_now;
    res_offered = rst_sampled && res_in_valid && !res_taken_now;
    cmd_offered_data = cmd_in_data;
    res_offered_data = res_in_data;

    // accepted inputs
    if (cmd_taken_now) begin
      cmd_edge.push_back(cycle);
      cmd_taken++;
    end
    if (res_taken_now) begin
      res_edge.push_back(cycle);
      res_taken++;
    end
    feed_model();

    // conditions for the cycle budgets
    if (!rst_sampled || !rec_out_ready || !res_in_valid) condition_break = cycle;

    // outputs
    if (rst_sampled && rec_out_valid === 1'b1 && !head_valid) begin
      head_valid = 1;
      head_seen = cycle;
    end
    if (out_handshake) begin
      check_output();
      head_valid = 0;
    end
    if (quiet_check && {cmd_in_ready, res_in_ready, rec_out_valid, rec_out_data} !== quiet_outputs)
      fail($sformatf("outputs moved while idle: cmd_in_ready=%b res_in_ready=%b rec_out_valid=%b rec_out_data %s", cmd_in_ready,
                     res_in_ready, rec_out_valid, rec_out_data === quiet_outputs[111:0] ? "held" : "changed"));

    // watchdogs
    if (cmd_taken_now || res_taken_now || out_handshake || busy() == 0) last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d commands, %0d residuals and %0d outputs outstanding",
                     STALL_LIMIT, stream.commands.size() - cmd_taken, stream.residuals.size() - res_taken,
                     stream.residuals.size() - out_taken));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  function automatic int busy();
    return (stream.commands.size() - cmd_taken) + (stream.residuals.size() - out_taken);
  endfunction

  // RUN START

  function automatic void setup();
    test = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    only_case = "";
    void'($value$plusargs("case=%s", only_case));
    stream = new(seed);
    model = new();
    timing_rng = new(seed + 1000);

    rst_request = 1'b0;
    shift_request = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_in_valid = 1'b0;
    cmd_in_data = '0;
    res_in_valid = 1'b0;
    res_in_data = '0;
    rec_out_ready = 1'b0;
    cmd_mode = FULL;
    res_mode = FULL;
    out_mode = FULL;
    out_drop_before_isp_end = 0;
    out_force_low = 0;
    cmd_gap = 0;
    res_gap = 0;
    res_credit = 0.0;
    out_hold = 0;
    drop_block = -1;
    cmd_taken_now = 0;
    res_taken_now = 0;
    restart_offers = 0;
    hold_command = -1;
    hold_residual = -1;
    cycle = 0;
    errors = 0;
    reset_seen = 0;
    rst_prev = 1;
    reset_state = 0;
    reset_edge_at = 0;
    cmd_taken = 0;
    res_taken = 0;
    out_taken = 0;
    fed = 0;
    last_progress = 0;
    condition_break = 0;
    head_valid = 0;
    head_seen = 0;
    turnaround_max = 0;
    turnaround_count = 0;
    mip_loop_max = 0;
    mip_loop_count = 0;
    mip_loop_ctu_max = 0;
    mip_loop_ctu_count = 0;
    mip_loop_strip_max = 0;
    gap_checks = 0;
    pictures_compared = 0;
    resets_done = 0;
    first_cmd_takes = 0;
    first_res_takes = 0;
    busy_at_reset = '0;
    quiet_check = 0;
    gate_checks_on = 0;
    idle_gates_closed = 0;
    cmd_offered = 0;
    res_offered = 0;
    shift_before = 0;
    data_judged = 0;
    scenario_running = 0;
    max_cycles = 60000;

  endfunction

  // CLOCK

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    setup();
    core_clk = 1'b0;
    drive();
    #(period_ns * 0.25);
    sample();
    #(period_ns * 0.25);
    forever begin
      core_clk = 1'b1;
      #(period_ns * 0.5);
      core_clk = 1'b0;
      drive();
      #(period_ns * 0.25);
      sample();
      -> sampled;
      #(period_ns * 0.25);
    end
  end

  // SEQUENCE HELPERS

  task automatic cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_until_done();
    while (busy() != 0 || fed != stream.items.size()) @(sampled);
  endtask

  // The stream that follows a reset is built once the reset edge is seen.
  task automatic reset_block();
    rst_request = 1'b0;
    @(sampled);
    while (reset_state != 1) @(sampled);
    resets_done++;
  endtask

  task automatic release_reset(int length);
    cycles(length - 1);
    rst_request = 1'b1;
  endtask

  function automatic void final_checks();
    if (model.expect_q.size() != 0) fail($sformatf("%0d expected beats never came out", model.expect_q.size()));
    foreach (stream.pictures[p])
      if (stream.pictures[p].beats != 0 && !stream.pictures[p].compared)
        fail($sformatf("picture %0d was never complete (%0d of %0d beats)", p, stream.pictures[p].received,
                       stream.pictures[p].beats));
  endfunction

  task automatic end_of_run();
    wait_until_done();
    cycles(32);
    final_checks();
  endtask

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  // Residuals may be taken ahead of their header, so a stream starts with the later of the two.
  function automatic int stream_start(int cu);
    int header = cmd_edge[stream.cus[cu].header];
    int residual = res_edge[stream.cus[cu].first_beat];
    return header > residual ? header : residual;
  endfunction

  function automatic void check_rate(string name, real rate, real target);
    print_figure(name, rate);
    if (rate < target * (1.0 - RATE_TOLERANCE) || rate > target * (1.0 + RATE_TOLERANCE))
      fail($sformatf("%s is %0.3f samples/ns, more than %0.0f%% from %0.3f", name, rate, RATE_TOLERANCE * 100.0, target));
  endfunction

  function automatic real rate_over(int first, int last);
    if (!cu_done.exists(first) || !cu_done.exists(last) || last <= first) return -1.0;
    return real'(cu_done[last] - cu_done[first]) / real'(last - first);
  endfunction

  // STIMULUS

  // A picture mixed by samples as the power loads define it. Its seed is fixed, so that the partial
  // load takes exactly the ISP CUs of the full load.
  function automatic void plan_mixed(ref cu_spec_t leaves[$]);
    ipr_stream planner = new(20);
    planner.configure(192, 64, 5);
    planner.min_log2w = 3;
    planner.min_log2h = 3;
    planner.max_log2 = 5;
    planner.leaf_pct = '{100, 100, 100, 45, 40, 35, 0, 0};
    planner.plan_picture(leaves);
  endfunction

  function automatic void emit_list(cu_spec_t leaves[$], int kind = -1);
    foreach (leaves[i]) if (kind < 0 || leaves[i].kind == kind) stream.emit(leaves[i]);
  endfunction

  // After a reset: an EXTERNAL CU first, then the weights, then the rest of the picture.
  function automatic void restart_stream(int width, int height, int ctu_log2);
    cu_spec_t leaves[$];
    stream.defaults();
    stream.configure(width, height, ctu_log2);
    stream.pin(EXT, 0, 0, 8, 8);
    stream.max_log2 = 5;
    stream.plan_picture(leaves);
    stream.emit(leaves[0]);
    stream.load_all_weights(1);
    leaves.delete(0);
    emit_list(leaves);
  endfunction

  function automatic void restart_external();
    stream.defaults();
    stream.configure(16, 16, 5);
    stream.force_kind = EXT;
    stream.tile_log2 = 3;
    stream.fill_picture();
  endfunction

  // ISP CUs only, led by a 16x16 row split, whose part 0 ends with its eighth beat
  function automatic void restart_isp();
    stream.defaults();
    stream.configure(32, 32, 5);
    stream.force_kind = ISP;
    stream.max_log2 = 4;
    stream.pin(ISP, 0, 0, 16, 16, -1, 0);
    stream.fill_picture();
  endfunction

  // A full weight load, an EXTERNAL 16x8 CU, a 16x8 MIP CU below it that reads it, then MIP CUs
  // of any size
  function automatic void restart_mip();
    stream.defaults();
    stream.configure(32, 16, 5);
    stream.load_all_weights(1);
    stream.force_kind = MIP;
    stream.pin(EXT, 0, 0, 16, 8);
    stream.pin(MIP, 0, 8, 16, 8);
    stream.fill_picture();
  endfunction

  // RUNS

  task automatic run_smoke();
    stream.configure(64, 32, 5);
    stream.load_all_weights(3);
    stream.share = '{34, 33, 33};
    stream.max_log2 = 4;
    stream.pin(MIP, 0, 0, 4, 4);
    stream.pin(ISP, 8, 0, 4, 8);
    stream.pin(ISP, 16, 0, 8, 4);
    stream.fill_picture();
    stream.load_weights(256, 16);
    stream.configure(32, 32, 5);
    stream.fill_picture();
    release_reset(4);
    end_of_run();
  endtask

  task automatic run_mip();
    cu_spec_t leaves[$];
    stream.configure(192, 128, 6);
    stream.load_all_weights(1);
    stream.cover_shapes = 1;
    stream.cover_kind = MIP;
    stream.share = '{85, 0, 15};
    stream.truncate_pct = 25;
    stream.plan_picture(leaves);
    for (int i = 0; i < leaves.size(); i++) begin
      stream.emit(leaves[i]);
      if (i == leaves.size() / 3) stream.load_weights(384, 64);
      if (i == 2 * leaves.size() / 3) stream.load_weights(stream.rng.range(0, 700), stream.rng.range(1, 60));
    end
    stream.cover_shapes = 0;
    stream.configure(64, 64, 5);
    stream.max_log2 = 4;
    stream.leaf_pct[3] = 20;
    stream.fill_picture();
    release_reset(4);
    end_of_run();
    for (int lw = 2; lw <= 6; lw++)
      for (int lh = 2; lh <= 6; lh++)
        if (!stream.shape_seen[MIP][lw][lh]) fail($sformatf("stimulus has no %0dx%0d MIP CU", 1 << lw, 1 << lh));
    if (!stream.transpose_seen[0] || !stream.transpose_seen[1]) fail("stimulus lacks a transposed or a plain MIP CU");
    for (int size_id = 0; size_id < 3; size_id++)
      for (int m = 0; m < (size_id == 0 ? 16 : size_id == 1 ? 8 : 6); m++)
        if (!stream.mip_mode_seen[size_id][m]) fail($sformatf("stimulus has no MIP CU of sizeId %0d mode %0d", size_id, m));
  endtask

  task automatic run_isp();
    // A row split at mode 48 with no neighbour as the first CU after reset, with residuals in every
    // beat. Its later parts read part 0's reconstruction through the cubic filter (specification,
    // Prediction rules). It draws from a source of its own, so that the stimulus after it stays
    // as it was.
    begin
      ipr_rng shared_source = stream.rng;
      int zero_pct = stream.zero_residual_pct;
      stream.rng = new(seed + 2000);
      stream.zero_residual_pct = 0;
      stream.configure(16, 16, 5);
      stream.pin(ISP, 0, 0, 16, 16, 48, 0);
      stream.fill_picture();
      stream.rng = shared_source;
      stream.zero_residual_pct = zero_pct;
    end

    stream.configure(256, 128, 6);
    stream.load_all_weights(1);
    stream.cover_shapes = 1;
    stream.cover_kind = ISP;
    stream.isp_mode_sweep = 1;
    stream.share = '{10, 75, 15};
    stream.thin_negative_pct = 60;
    stream.fill_picture();
    stream.cover_shapes = 0;
    stream.configure(128, 64, 5);
    stream.share = '{5, 90, 5};
    stream.max_log2 = 4;
    stream.fill_picture();

    // tall CUs with the steep wide angles that read gathered left taps
    stream.configure(192, 128, 6);
    stream.share = '{10, 75, 15};
    stream.isp_modes = '{1, 1, 56, 58, 59, 60};
    stream.pin(EXT, 0, 0, 8, 64);
    stream.pin(ISP, 8, 0, 8, 64, 58, 0);
    stream.pin(ISP, 16, 0, 16, 64, 59, 0);
    stream.pin(ISP, 32, 0, 8, 64, 56, 0);
    stream.pin(ISP, 40, 0, 4, 64, 54, 0);
    stream.pin(ISP, 44, 0, 4, 64, 56, 0);
    stream.pin(ISP, 64, 0, 8, 32, 60, 0);
    stream.pin(ISP, 80, 0, 4, 32, 56, 0);
    stream.pin(ISP, 128, 0, 16, 64, 58, 0);
    stream.pin(ISP, 144, 0, 8, 64, 60, 0);

    // DC on 8x8 and 16x16 sub-partitions and on sub-partitions 64 long
    stream.pin(ISP, 48, 0, 16, 64, 1, 0);
    stream.pin(ISP, 72, 0, 8, 32, 1, 0);
    stream.pin(ISP, 88, 0, 8, 32, 1, 0);
    stream.pin(ISP, 64, 32, 32, 8, 1, 1);
    stream.pin(ISP, 64, 96, 64, 32, 1, 0);
    stream.pin(ISP, 128, 64, 64, 64, 1, 1);

    // 64-wide CUs on a CTU top edge that reach above samples 76 to 79 of the line buffer
    stream.pin(ISP, 0, 64, 64, 64, 66, 0);
    stream.pin(ISP, 64, 64, 64, 32, 7, 0);

    // 2-wide sub-partitions 64 high at angle 2, whose PDPC left taps lie 16 to 19 samples below the
    // beat's first: the widest reach of the side window
    stream.pin(ISP, 160, 0, 8, 64, 52, 1);

    // Later sub-partitions that read the snapshot up to twice the CU side: a 16x8 column split at
    // mode 66 below the CTU's top edge with 32 samples above, and a 4x16 row split at mode 57 with
    // 32 samples left
    stream.pin(ISP, 96, 16, 16, 8, 66, 1);
    stream.pin(ISP, 84, 0, 4, 16, 57, 0);

    // 4-wide groups of 2-wide sub-partitions whose pad lies past the last loaded group
    stream.pin(ISP, 152, 8, 4, 8, 60, 1);
    stream.pin(ISP, 112, 16, 8, 8, 65, 1);
    stream.fill_picture();
    if (stream.pins.size() != 0) fail($sformatf("%0d pinned CUs do not fit the coding tree", stream.pins.size()));
    stream.isp_modes.delete();

    // CTUs that start with an EXTERNAL CU, then an ISP CU on the CTU's left edge whose corner
    // comes from the left-CTU copy
    stream.configure(96, 64, 5);
    stream.pin(EXT, 32, 0, 16, 16);
    stream.pin(ISP, 32, 16, 16, 16, 34, 0);
    stream.pin(EXT, 64, 32, 8, 8);
    stream.pin(ISP, 64, 40, 8, 8, 34, 1);
    stream.fill_picture();
    if (stream.pins.size() != 0) fail($sformatf("%0d pinned CUs do not fit the coding tree", stream.pins.size()));

    // Planar sub-partitions 2 and 1 high, which take no PDPC, each right after planar ones with
    // PDPC, and DC 2 high after planar 2 high
    stream.configure(64, 32, 5);
    stream.pin(ISP, 0, 0, 16, 16, 0, 0);
    stream.pin(ISP, 16, 0, 16, 8, 0, 0);
    stream.pin(ISP, 16, 8, 16, 8, 1, 0);
    stream.pin(ISP, 0, 16, 16, 16, 0, 0);
    stream.pin(ISP, 16, 16, 8, 8, 0, 0);
    stream.pin(ISP, 32, 0, 32, 16, 0, 0);
    stream.pin(ISP, 32, 16, 32, 4, 0, 0);
    stream.fill_picture();
    if (stream.pins.size() != 0) fail($sformatf("%0d pinned planar CUs do not fit the coding tree", stream.pins.size()));

    release_reset(4);
    end_of_run();
    for (int m = 0; m < 67; m++) if (!stream.isp_mode_seen[m]) fail($sformatf("stimulus has no ISP CU of mode %0d", m));
    for (int lw = 2; lw <= 6; lw++)
      for (int lh = 2; lh <= 6; lh++)
        for (int v = 0; v < 2; v++)
          if (!(lw == 2 && lh == 2) && !stream.isp_split_seen[lw][lh][v])
            fail($sformatf("stimulus has no %0dx%0d ISP CU split into %s", 1 << lw, 1 << lh, v != 0 ? "columns" : "rows"));
    if (!stream.thin_negative_seen[1] || !stream.thin_negative_seen[2])
      fail("stimulus lacks sub-partitions 1 or 2 thick with a negative angle");
    if (turnaround_count == 0) fail("no ISP turnaround was measured");
    print_figure("isp_turnaround_max", turnaround_max);
  endtask

  task automatic run_external();
    stream.configure(256, 136, 7);
    stream.load_all_weights(1);
    stream.share = '{45, 45, 10};
    stream.max_log2 = 5;
    stream.pin(EXT, 0, 0, 128, 128);
    stream.pin(EXT, 128, 64, 128, 64);
    stream.fill_picture();
    stream.configure(136, 136, 7);
    stream.pin(EXT, 64, 0, 64, 128);
    stream.fill_picture();
    release_reset(4);
    end_of_run();
  endtask

  task automatic run_workload();
    cu_spec_t leaves[$];
    int first;
    int plain_first;
    int plain_last;
    int transposed_first;
    int transposed_last;
    int zorder_first;
    int zorder_last;
    int ctu_first[3][2];                        // by CTU size and transpose
    int ctu_last[3][2];
    real one_ctu[2];
    real plain;
    real transposed;
    real zorder;
    int mixed_samples;
    real mixed_from;
    real mixed_to;

    // mixed picture
    stream.configure(192, 64, 5);
    stream.load_all_weights(1);
    plan_mixed(leaves);
    first = stream.cus.size();
    emit_list(leaves);
    begin
      int samples[3] = '{0, 0, 0};
      foreach (leaves[i]) samples[leaves[i].kind] += leaves[i].w * leaves[i].h;
      mixed_samples = samples[MIP] + samples[ISP] + samples[EXT];
      $display("bench: mixed picture by samples MIP %0d%% ISP %0d%% EXTERNAL %0d%%", samples[MIP] * 100 / mixed_samples,
               samples[ISP] * 100 / mixed_samples, samples[EXT] * 100 / mixed_samples);
    end

    // 16x16 MIP CUs that skip the CU ahead, plain then transposed, inside one CTU
    stream.configure(128, 64, 7);
    stream.tile_log2 = 4;
    stream.force_kind = MIP;
    stream.hide_previous = 1;
    leaves.delete();
    stream.plan_picture(leaves);
    foreach (leaves[i]) leaves[i].transpose = leaves[i].x >= 64;
    plain_first = stream.cus.size();
    emit_list(leaves);
    plain_last = plain_first + leaves.size() / 2 - 1;
    transposed_first = plain_last + 1;
    transposed_last = stream.cus.size() - 1;

    // 16x16 MIP CUs in z-order that read each other
    stream.hide_previous = 0;
    stream.configure(64, 64, 6);
    zorder_first = stream.cus.size();
    stream.fill_picture();
    zorder_last = stream.cus.size() - 1;

    // 16x16 MIP CUs with no neighbour in decoding order across CTU starts, several CTUs of
    // 32, 64 and 128, plain then transposed (requirements, 8 samples per cycle)
    stream.isolate = 1;
    for (int size = 0; size < 3; size++)
      for (int transpose = 0; transpose < 2; transpose++) begin
        stream.configure(size == 0 ? 128 : size == 1 ? 128 : 384, size == 0 ? 64 : 128, 5 + size);
        leaves.delete();
        stream.plan_picture(leaves);
        foreach (leaves[i]) leaves[i].transpose = transpose != 0;
        ctu_first[size][transpose] = stream.cus.size();
        emit_list(leaves);
        ctu_last[size][transpose] = stream.cus.size() - 1;
      end
    stream.isolate = 0;

    release_reset(4);
    end_of_run();
    one_ctu[0] = rate_over(plain_first, plain_last);
    one_ctu[1] = rate_over(transposed_first, transposed_last);
    zorder = rate_over(zorder_first, zorder_last);
    if (one_ctu[0] < 0 || one_ctu[1] < 0 || zorder < 0) fail("MIP rate streams were not measured");
    plain = one_ctu[0];
    transposed = one_ctu[1];
    for (int size = 0; size < 3; size++) begin
      real worst = 0.0;
      for (int transpose = 0; transpose < 2; transpose++) begin
        real rate = rate_over(ctu_first[size][transpose], ctu_last[size][transpose]);
        if (rate < 0) fail($sformatf("MIP rate over CTUs of %0d was not measured", 32 << size));
        if (rate > worst) worst = rate;
        if (transpose == 0 && rate > plain) plain = rate;
        if (transpose == 1 && rate > transposed) transposed = rate;
      end
      print_figure($sformatf("mip16_ctu%0d_cycles_per_cu", 32 << size), worst);
    end
    print_figure("mip16_cycles_per_cu", plain > transposed ? plain : transposed);
    print_figure("mip16_plain_cycles_per_cu", plain);
    print_figure("mip16_transposed_cycles_per_cu", transposed);
    print_figure("mip16_one_ctu_cycles_per_cu", one_ctu[0] > one_ctu[1] ? one_ctu[0] : one_ctu[1]);
    print_figure("mip16_zorder_cycles_per_cu", zorder);
    mixed_from = edge_ns(stream_start(first));
    mixed_to = edge_ns(cu_done[plain_first - 1]);
    print_figure("mixed_from_ns", mixed_from);
    print_figure("mixed_to_ns", mixed_to);
    check_rate("mixed_samples_per_ns", mixed_samples / (mixed_to - mixed_from), 2.0 * PARTIAL_SAMPLES_PER_NS);
  endtask

  task automatic run_backpressure();
    cmd_mode = RANDOM;
    res_mode = RANDOM;
    out_mode = RANDOM;
    out_drop_before_isp_end = 1;
    stream.configure(128, 64, 5);
    stream.load_all_weights(2);
    stream.share = '{30, 45, 25};
    stream.fill_picture();
    stream.configure(64, 64, 6);
    stream.share = '{20, 70, 10};
    stream.fill_picture();
    release_reset(4);
    end_of_run();
  endtask

  task automatic run_reset();
    int stop;
    int resets_after_take[5] = '{0, 0, 0, 0, 0};

    // mid-traffic with rec_out backed up and headers queued
    stream.configure(128, 64, 5);
    stream.load_all_weights(1);
    stream.fill_picture();
    release_reset(4);
    while (out_taken < 150) cycles(1);
    out_force_low = 1;
    cycles(40);
    if (stream.tags[res_taken].cu + 1 >= stream.cus.size() || cmd_taken <= stream.cus[stream.tags[res_taken].cu + 1].header)
      fail("no CU header was queued ahead of the residuals when reset came");
    reset_block();
    if (!busy_at_reset[0]) fail("rec_out held no beat when the reset came");
    restart_stream(64, 64, 5);
    release_reset(3);
    @(sampled);
    @(sampled);
    out_force_low = 0;

    // mid-traffic with every port busy
    while (out_taken < 200) cycles(1);
    stop = cycle + 2000;
    while (!(cmd_in_valid && res_in_valid && rec_out_valid === 1'b1) && cycle < stop) cycles(1);
    reset_block();
    if (busy_at_reset != 3'b111)
      fail($sformatf("not every port was busy at the reset edge: cmd_in_valid=%b res_in_valid=%b rec_out_valid=%b",
                     busy_at_reset[2], busy_at_reset[1], busy_at_reset[0]));
    restart_stream(64, 32, 5);
    release_reset(2);

    // inside the weight load, for one edge
    while (cmd_taken < 300) cycles(1);
    reset_block();
    restart_stream(128, 64, 6);
    release_reset(1);
    end_of_run();

    // rec_out_data in a one-edge reset with beats held, rec_out_ready low and then high at edge R
    // (interface, Timing at the ports; integration notes, In reset)
    out_force_low = 1;
    reset_block();
    restart_external();
    release_reset(2);
    for (int ready = 0; ready < 2; ready++) begin
      while (!(rec_out_valid === 1'b1 && res_taken >= out_taken + 3)) cycles(1);
      cycles(8);
      out_force_low = ready == 0;
      reset_block();
      if (!busy_at_reset[0]) fail("rec_out held no beat when the reset came");
      restart_external();
      release_reset(1);
    end
    end_of_run();

    // Resets of 1 to 5 edges at every offset over a window after part 0 of an ISP CU. Part 1's
    // bundle is taken 5 edges after part 0's last residual (specification, Cycle budgets), so
    // some resets of each length come at that take or up to 4 edges after it (interface, Reset).
    reset_block();
    restart_isp();
    release_reset(2);
    for (int length = 1; length <= 5; length++)
      for (int offset = 0; offset < 12; offset++) begin
        int part_end = stream.cus[0].first_beat + 7;
        int take;
        if (!stream.tags[part_end].last_of_block) fail("the ISP stream after the reset does not start with a 16x4 part");
        while (res_taken <= part_end) cycles(1);
        take = res_edge[part_end] + 5;
        cycles(offset);
        reset_block();
        if (cycle >= take && cycle <= take + 4) resets_after_take[length - 1]++;
        if (length == 5 && offset == 11) restart_mip();
        else restart_isp();
        release_reset(length);
      end

    // MIP CUs after a full weight load, one reset for each offset over a window from the last
    // residual of an EXTERNAL CU that a 16x8 MIP CU reads, with lengths of 1 to 5 edges in turn.
    // Every reset costs a weight load, so the window is not swept for every length.
    for (int offset = 0; offset < MIP_RESET_OFFSETS; offset++) begin
      int ahead_end = stream.cus[0].first_beat + stream.cus[0].beats - 1;
      while (res_taken <= ahead_end) cycles(1);
      cycles(offset);
      reset_block();
      restart_mip();
      release_reset(1 + offset % 5);
    end
    end_of_run();
    for (int length = 1; length <= 5; length++) begin
      print_figure($sformatf("resets_after_isp_take_%0d", length), resets_after_take[length - 1]);
      if (resets_after_take[length - 1] == 0)
        fail($sformatf("no reset of %0d edges came within 4 edges after an ISP bundle take", length));
    end
    if (first_cmd_takes != resets_done + 1 || first_res_takes != resets_done + 1)
      fail($sformatf("of %0d resets, %0d ended with a command and %0d with a residual taken at the first allowed edge",
                     resets_done + 1, first_cmd_takes, first_res_takes));
  endtask

  task automatic run_edges();
    stream.configure(104, 40, 5);
    stream.load_all_weights(1);
    stream.truncate_pct = 40;
    stream.truncate_sweep = 1;
    stream.fill_picture();

    // tall CUs whose left count is cut to 9 to 16, wide CUs whose above count is cut to 9 to 15
    stream.configure(200, 104, 6);
    for (int k = 0; k < 8; k++) stream.pin(k % 2 ? MIP : ISP, 64 + 8 * k, 0, 8, 64, -1, -1, 9 + k);
    for (int k = 1; k < 8; k++) stream.pin(k % 2 ? ISP : MIP, 128, 4 * k, 64, 4, -1, -1, -1, 8 + k);
    stream.isp_modes = '{2, 18, 34, 50, 66};
    stream.share = '{30, 50, 20};
    stream.pin(ISP, 144, 32, 16, 16, 34);
    stream.pin(ISP, 128, 48, 16, 16, 34);
    stream.fill_picture();

    // deep splits in a 128 CTU, with full counts of 32 on both sides
    stream.configure(192, 136, 7);
    stream.truncate_pct = 20;
    stream.leaf_pct = '{100, 100, 100, 50, 25, 10, 5, 0};
    stream.split_weight = '{3, 2, 2, 2, 2};
    stream.pin(ISP, 16, 32, 16, 16, 34);
    stream.pin(ISP, 0, 48, 16, 16, 34);
    stream.pin(MIP, 128, 0, 16, 64);
    stream.pin(ISP, 0, 128, 64, 8, 66);
    stream.pin(ISP, 64, 128, 64, 8, 2);
    stream.fill_picture();
    release_reset(4);
    end_of_run();
    for (int v = 0; v <= 16; v++) begin
      if (!stream.avail_left_seen[v]) fail($sformatf("stimulus has no CU with avail_left %0d", v));
      if (!stream.avail_above_seen[v]) fail($sformatf("stimulus has no CU with avail_above %0d", v));
    end
    if (!stream.avail_left_seen[32] || !stream.avail_above_seen[32]) fail("stimulus has no CU with a full count of 32");
    begin
      int left = 0;
      int above = 0;
      for (int v = 0; v <= 32; v++) begin
        left += stream.avail_left_seen[v];
        above += stream.avail_above_seen[v];
      end
      print_figure("avail_left_counts", left);
      print_figure("avail_above_counts", above);
    end
  endtask

  task automatic run_throughput();
    cu_spec_t leaves[$];
    stream.configure(128, 64, 6);
    stream.load_all_weights(1);
    stream.min_log2w = 3;
    stream.share = '{45, 30, 25};
    stream.plan_picture(leaves);
    foreach (leaves[i]) if (leaves[i].kind == ISP && leaves[i].vertical && leaves[i].w < 32) leaves[i].vertical = 0;
    emit_list(leaves);
    release_reset(4);
    end_of_run();
    if (mip_loop_count == 0) fail("no MIP loop was measured");
    if (turnaround_count == 0) fail("no ISP turnaround was measured");
    if (gap_checks == 0) fail("no beat-every-cycle check ran");
    print_figure("mip_loop_max", mip_loop_max);
    print_figure("isp_turnaround_max", turnaround_max);
  endtask

  task automatic run_idle();
    int idle_from;
    stream.configure(64, 64, 6);
    stream.load_all_weights(1);
    release_reset(4);
    wait_until_done();
    cycles(16);
    idle_from = cycle;
    quiet_outputs = {cmd_in_ready, res_in_ready, rec_out_valid, rec_out_data};
    if (rec_out_valid !== 1'b0) fail("rec_out_valid is high with nothing sent");
    quiet_check = 1;
    idle_gates_closed = 1;
    cycles(3000);
    quiet_check = 0;
    idle_gates_closed = 0;
    print_figure("idle_from_ns", edge_ns(idle_from));
    print_figure("idle_to_ns", edge_ns(cycle));
    stream.configure(32, 32, 5);
    stream.pin(MIP, 0, 0, 16, 16);
    stream.pin(ISP, 16, 0, 16, 16);
    stream.fill_picture();
    end_of_run();

    // Scan shift at 100 MHz once the traffic has drained, through the longest chain and more
    // (interface, Ports). No assertion may fire, and a reset must bring the block back. The
    // outputs are not judged during the shift, because a netlist shifts its port flops there,
    // and the reset's first edge comes with scan_en low so that those flops take it.
    out_force_low = 1;
    cycles(4);
    period_ns = 10.0;
    shift_request = 1;
    cycles(SHIFT_EDGES);
    shift_request = 0;
    reset_block();
    period_ns = 1.0;
    restart_stream(32, 32, 5);
    out_force_low = 0;
    release_reset(4);
    end_of_run();
  endtask

  // The rate is taken at res_in, from the first residual beat to the last, so that it shows the pace
  // and not the pipeline's drain.
  task automatic run_partial();
    cu_spec_t leaves[$];
    int first;
    int first_beat;
    int last_beat;
    real partial_rate;
    res_mode = PACED;
    stream.configure(192, 64, 5);
    plan_mixed(leaves);
    first = stream.cus.size();
    emit_list(leaves, ISP);
    release_reset(4);
    end_of_run();
    print_figure("partial_from_ns", edge_ns(stream_start(first)));
    print_figure("partial_to_ns", edge_ns(out_edge[out_edge.size() - 1]));
    first_beat = stream.cus[first].first_beat;
    last_beat = res_taken - 1;
    partial_rate = 8.0 * (last_beat - first_beat) / ((res_edge[last_beat] - res_edge[first_beat]) * period_ns);
    print_figure("partial_samples_per_ns", partial_rate);

    // The pace must bind. The design may take the stream more slowly where its narrow
    // sub-partitions wait on the turnaround, so only a rate above the pace fails.
    if (partial_rate > PARTIAL_SAMPLES_PER_NS * (1.0 + RATE_TOLERANCE))
      fail($sformatf("partial_samples_per_ns is %0.3f samples/ns, more than %0.0f%% above the pace of %0.3f",
                     partial_rate, RATE_TOLERANCE * 100.0, PARTIAL_SAMPLES_PER_NS));
  endtask

  // Each scenario of the budgets run starts after a reset of its own, so that its first CU is the
  // first after reset. +case=NAME runs one scenario alone.
  function automatic bit scenario_wanted(string name);
    return only_case == "" || only_case == name;
  endfunction

  task automatic scenario_open();
    if (scenario_running) reset_block();
    stream.defaults();
  endtask

  task automatic scenario_go();
    release_reset(scenario_running ? 2 : 4);
    scenario_running = 1;
    end_of_run();
  endtask

  // Cycles from the edge that took the residual beat ahead of beat k to the edge that set
  // rec_out_valid for beat k.
  function automatic int beat_turn(int k);
    return head_edge[k] - res_edge[k - 1];
  endfunction

  function automatic real stream_rate(string name, int first, int last, int limit);
    real rate = rate_over(first, last);
    if (rate < 0) fail($sformatf("%s was not measured", name));
    print_figure(name, rate);
    if (rate > limit)
      fail($sformatf("%s is %0.2f cycles a CU over %0d CUs, limit %0d", name, rate, last - first + 1, limit));
    return rate;
  endfunction

  // ISP turnaround into 4-wide parts (interface, Timing at the ports)
  task automatic budget_turnaround();
    int shapes[8][2] = '{'{4, 8}, '{4, 16}, '{4, 32}, '{4, 64}, '{16, 8}, '{16, 16}, '{16, 32}, '{16, 64}};
    int directed;
    int worst = -1;
    int counted = turnaround_count;
    scenario_open();

    // 16x16 at mode 56 split into four 4x16 columns
    stream.configure(16, 16, 5);
    directed = stream.cus.size();
    stream.pin(ISP, 0, 0, 16, 16, 56, 1);
    stream.fill_picture();

    // modes 53 to 66 on 4xN CUs split into rows, where the tall ones map to wide modes down to
    // -14, and on 16-wide CUs split into columns
    foreach (shapes[s]) begin
      int w = shapes[s][0];
      int h = shapes[s][1];
      stream.configure(14 * w, h, 6);
      for (int m = 53; m <= 66; m++) stream.pin(ISP, (m - 53) * w, 0, w, h, m, w == 16 ? 1 : 0);
      stream.fill_picture();
      if (stream.pins.size() != 0) fail($sformatf("%0d pinned %0dx%0d CUs do not fit the coding tree", stream.pins.size(), w, h));
    end
    scenario_go();

    for (int k = stream.cus[directed].first_beat + 1; k < stream.cus[directed].first_beat + stream.cus[directed].beats; k++)
      if (stream.tags[k].first_of_block && beat_turn(k) > worst) worst = beat_turn(k);
    if (worst < 0) fail("the turnaround of the 16x16 column split at mode 56 was not measured");
    print_figure("isp16_column_turnaround", worst);
    if (worst > ISP_TURNAROUND)
      fail($sformatf("ISP turnaround of %0d cycles inside the 16x16 column split at mode 56, limit %0d", worst, ISP_TURNAROUND));
    if (turnaround_count == counted) fail("no turnaround of the 4-wide parts was measured");
  endtask

  // Small MIP CUs of one size inside one CTU (requirements, 8 samples per cycle)
  task automatic budget_mip_rate();
    int shapes[5][2] = '{'{8, 4}, '{8, 8}, '{16, 4}, '{8, 16}, '{16, 8}};
    int first[5];
    int last[5];
    scenario_open();
    stream.configure(64, 64, 6);
    stream.load_all_weights(1);
    stream.force_kind = MIP;
    stream.isolate = 1;
    foreach (shapes[s]) begin
      if (s > 0) stream.configure(64, 64, 6);
      stream.tile_width = shapes[s][0];
      stream.tile_height = shapes[s][1];
      first[s] = stream.cus.size();
      stream.fill_picture();
      last[s] = stream.cus.size() - 1;
    end
    scenario_go();
    foreach (shapes[s])
      void'(stream_rate($sformatf("mip%0dx%0d_cycles_per_cu", shapes[s][0], shapes[s][1]), first[s], last[s],
                        shapes[s][0] * shapes[s][1] / 8));
  endtask

  // 16x16 CUs with no neighbour across CTU starts (requirements, 8 samples per cycle)
  task automatic budget_stream_rate();
    int first[3];
    int last[3];
    scenario_open();
    stream.configure(256, 128, 7);
    stream.load_all_weights(1);
    stream.tile_log2 = 4;
    stream.isolate = 1;
    for (int s = 0; s < 3; s++) begin
      if (s > 0) stream.configure(128, 128, 6);
      stream.force_kind = s == 2 ? EXT : MIP;
      first[s] = stream.cus.size();
      stream.fill_picture();
      last[s] = stream.cus.size() - 1;
    end
    scenario_go();
    void'(stream_rate("mip16_ctu128_cycles_per_cu", first[0], last[0], 32));
    void'(stream_rate("mip16_ctu64_cycles_per_cu", first[1], last[1], 32));
    void'(stream_rate("ext16_ctu64_cycles_per_cu", first[2], last[2], 32));
  endtask

  // MIP CUs that fill their CTUs and read the CU ahead on their left (interface, Timing at the
  // ports, MIP loop)
  task automatic budget_ctu_loop();
    int counted = mip_loop_ctu_count;
    int expected = 0;
    scenario_open();
    stream.configure(256, 64, 5);
    stream.load_all_weights(1);
    stream.force_kind = MIP;
    stream.tile_log2 = 5;
    stream.fill_picture();
    stream.configure(512, 128, 6);
    stream.tile_log2 = 6;
    stream.fill_picture();
    stream.configure(256, 64, 5);
    stream.tile_log2 = 0;
    stream.tile_width = 16;
    stream.tile_height = 32;
    stream.fill_picture();
    scenario_go();
    foreach (stream.cus[c])
      if (stream.cus[c].spec.kind == MIP && mip_size_id(stream.cus[c].spec.w, stream.cus[c].spec.h) == 2
          && stream.cus[c].new_ctu && stream.cus[c].reads_previous && !stream.cus[c].after_packet)
        expected++;
    if (expected == 0 || mip_loop_ctu_count - counted != expected)
      fail($sformatf("%0d of %0d MIP loops at CTU starts were measured", mip_loop_ctu_count - counted, expected));
  endtask

  // A 16x8 MIP CU on a CTU's top edge right after a 4x4 CU that follows a CONFIG packet (interface,
  // Timing at the ports, MIP loop). The strips start at several x positions modulo 24, the samples
  // of one line-buffer read cycle, because the length of the above row's read depends on it.
  task automatic budget_strip();
    int strip[$];
    scenario_open();
    for (int s = 0; s < 2; s++) begin
      cu_spec_t leaves[$];
      int size = 64 << s;
      int columns = s == 0 ? 3 : 2;
      stream.configure(columns * size, size + 8, 6 + s);
      if (s == 0) stream.load_all_weights(1);
      stream.share = '{0, 0, 100};

      // each 32x8 strip stands in the tree as one leaf, then splits three ways
      for (int c = 0; c < columns; c++) stream.pin(EXT, c * size + (s == 1 && c == 0 ? 64 : 0), size, 32, 8);
      stream.plan_picture(leaves);
      if (stream.pins.size() != 0) fail("the strips do not fit the coding tree");
      foreach (leaves[i]) begin
        int x = leaves[i].x;
        int y = leaves[i].y;
        if (leaves[i].pinned && y == size && leaves[i].w == 32) begin
          stream.emit(directed_leaf(EXT, x, y, 4, 8, -1, -1));
          stream.emit(directed_leaf(EXT, x + 4, y, 4, 4, -1, -1));
          stream.repeat_config();
          stream.emit(directed_leaf(EXT, x + 4, y + 4, 4, 4, -1, -1));
          strip.push_back(stream.cus.size());
          stream.emit(directed_leaf(MIP, x + 8, y, 16, 8, 2, 8));
          stream.emit(directed_leaf(EXT, x + 24, y, 8, 8, -1, -1));
        end else begin
          stream.emit(leaves[i]);
        end
      end
    end
    scenario_go();
    foreach (strip[i]) begin
      cu_record_t cu = stream.cus[strip[i]];
      int loop = beat_turn(cu.first_beat);
      if (cu.avail_left != 2 || cu.avail_above != 8 || !cu.reads_previous || cu.new_ctu)
        fail($sformatf("the 16x8 MIP CU at (%0d,%0d) has avail_left %0d and avail_above %0d and does not read the 4x4 CU ahead",
                       cu.spec.x, cu.spec.y, cu.avail_left, cu.avail_above));
      if (loop > mip_loop_strip_max) mip_loop_strip_max = loop;
      if (loop > MIP_LOOP)
        fail($sformatf("MIP loop of %0d cycles for the 16x8 CU at (%0d,%0d) after the CONFIG packet, limit %0d", loop,
                       cu.spec.x, cu.spec.y, MIP_LOOP));
    end
    print_figure("mip_loop_strip_max", mip_loop_strip_max);
  endtask

  function automatic cu_spec_t directed_leaf(int kind, int x, int y, int w, int h, int left_cap = -1, int above_cap = -1,
                                             int mode = -1, bit transpose = 0);
    cu_spec_t spec;
    spec.kind = kind;
    spec.x = x;
    spec.y = y;
    spec.w = w;
    spec.h = h;
    spec.mode = mode;
    spec.transpose = transpose;
    spec.vertical = 0;
    spec.left_cap = left_cap;
    spec.above_cap = above_cap;
    spec.pinned = 1;
    return stream.finish_leaf(spec);
  endfunction

  // DIRECTED CASES OF THE DESIGN REVIEW

  // z-order position of 16x16 area q of a 64x64 CTU
  function automatic int area_x(int q);
    return 16 * ((q & 1) | ((q >> 2) & 1) << 1);
  endfunction

  function automatic int area_y(int q);
    return 16 * (((q >> 1) & 1) | ((q >> 3) & 1) << 1);
  endfunction

  // Sets every sample of the residual beats of an EXTERNAL CU 8 wide, one beat a row.
  function automatic void flat_rows(int cu, int first_row, int rows, int value);
    for (int k = stream.cus[cu].first_beat; k < stream.cus[cu].first_beat + stream.cus[cu].beats; k++)
      if (stream.tags[k].y >= first_row && stream.tags[k].y < first_row + rows)
        for (int i = 0; i < 8; i++) stream.residuals[k][16 * i +: 16] = 16'(value);
  endfunction

  // Splits a node down to the four 4x4 EXTERNAL CUs at its bottom-right corner, with a CONFIG
  // packet that repeats the current values ahead of the last one.
  function automatic void emit_toward_corner(int x, int y, int w, int h);
    while (w > 8 || h > 8) begin
      if (w >= h) begin
        stream.emit(directed_leaf(EXT, x, y, w / 2, h));
        x += w / 2;
        w /= 2;
      end else begin
        stream.emit(directed_leaf(EXT, x, y, w, h / 2));
        y += h / 2;
        h /= 2;
      end
    end
    stream.emit(directed_leaf(EXT, x, y, 4, 4));
    stream.emit(directed_leaf(EXT, x + 4, y, 4, 4));
    stream.emit(directed_leaf(EXT, x, y + 4, 4, 4));
    stream.repeat_config();
    stream.emit(directed_leaf(EXT, x + 4, y + 4, 4, 4));
  endfunction

  // Loop of a directed MIP CU that reads the CU ahead, checked against the interface limit
  function automatic int directed_loop(int index, string what, bit starts_ctu);
    cu_record_t cu = stream.cus[index];
    int loop = beat_turn(cu.first_beat);
    if (cu.spec.kind != MIP || !cu.reads_previous || cu.after_packet || cu.new_ctu != starts_ctu)
      fail($sformatf("%s: the %0dx%0d MIP CU at (%0d,%0d) does not read the CU ahead as planned", what, cu.spec.w, cu.spec.h,
                     cu.spec.x, cu.spec.y));
    if (loop > MIP_LOOP)
      fail($sformatf("%s: MIP loop of %0d cycles for the %0dx%0d CU at (%0d,%0d), limit %0d", what, loop, cu.spec.w, cu.spec.h,
                     cu.spec.x, cu.spec.y, MIP_LOOP));
    return loop;
  endfunction

  // Back-to-back 8x8 and 8x4 MIP CUs beside an EXTERNAL CU whose left column steps between 100
  // and 900 at the boundary of the two (review M1). The second CU moves into the upsampler at the
  // issue of the first one's last beat, whose left sample must still be the first CU's.
  task automatic budget_left_sample();
    int first[$];
    int overlapped = 0;
    scenario_open();
    for (int s = 0; s < 2; s++) begin
      int h = s == 0 ? 8 : 4;
      stream.configure(s == 0 ? 128 : 64, 64, 6);
      if (s == 0) stream.load_all_weights(1);
      for (int g = 0; g < 32; g++) begin
        int x = s == 0 ? 64 * (g / 16) + area_x(g % 16) : area_x(g / 2);
        int y = s == 0 ? area_y(g % 16) : area_y(g / 2) + 8 * (g % 2);
        int upper = g < 16 ? 100 : 900;
        int external = stream.cus.size();
        stream.emit(directed_leaf(EXT, x, y, 8, 2 * h));
        flat_rows(external, y, h, upper);
        flat_rows(external, y + h, h, 1000 - upper);
        first.push_back(stream.cus.size());
        stream.emit(directed_leaf(MIP, x + 8, y, 8, h, 2, 0, g % 8, (g / 8) % 2));
        stream.emit(directed_leaf(MIP, x + 8, y + h, 8, h, 2, 0, g % 8, (g / 8) % 2));
      end
    end
    scenario_go();
    foreach (first[i]) begin
      cu_record_t upper = stream.cus[first[i]];
      cu_record_t lower = stream.cus[first[i] + 1];
      if (upper.avail_left < upper.spec.h / 4 || lower.avail_left < lower.spec.h / 4 || upper.avail_above != 0
          || lower.avail_above != 0)
        fail($sformatf("the MIP pair at (%0d,%0d) does not read its left column alone", upper.spec.x, upper.spec.y));
      if (head_edge[lower.first_beat] == head_edge[lower.first_beat - 1] + 1) overlapped++;
    end
    print_figure("mip_left_pairs_back_to_back", overlapped);
    if (overlapped == 0) fail("no MIP CU of the left-sample pairs followed the CU ahead without a gap");
  endtask

  // 16x16 areas of a 64x64 CTU, each a 16x8 and then four 8x4 MIP CUs with no neighbour (review M2)
  task automatic budget_mip_mixed();
    int last[16];
    real rate;
    scenario_open();
    stream.configure(64, 64, 6);
    stream.load_all_weights(1);
    stream.isolate = 1;
    for (int q = 0; q < 16; q++) begin
      int x = area_x(q);
      int y = area_y(q);
      stream.emit(directed_leaf(MIP, x, y, 16, 8, -1, -1, -1, q % 2));
      stream.emit(directed_leaf(MIP, x, y + 8, 8, 4, -1, -1, -1, q % 2));
      stream.emit(directed_leaf(MIP, x, y + 12, 8, 4, -1, -1, -1, q % 2));
      stream.emit(directed_leaf(MIP, x + 8, y + 8, 8, 4, -1, -1, -1, q % 2));
      stream.emit(directed_leaf(MIP, x + 8, y + 12, 8, 4, -1, -1, -1, q % 2));
      last[q] = stream.cus.size() - 1;
    end
    scenario_go();
    rate = rate_over(last[0], last[15]) * 5.0;
    if (rate < 0) fail("the mixed MIP areas were not measured");
    print_figure("mip_mixed_cycles_per_area", rate);
    if (rate > 32.0) fail($sformatf("mixed MIP areas take %0.2f cycles an area, limit 32", rate));
  endtask

  // Random tree of MIP CUs 8x4, 8x8, 16x4, 16x8, 8x16, 16x16 and 32x4 over one CTU. The nodes
  // wait on a stack in decoding order, because the simulator's C++ output rejects recursion here.
  function automatic void plan_small(int x0, int y0, int size, ref cu_spec_t leaves[$]);
    cu_spec_t nodes[$];
    cu_spec_t root;
    root.x = x0;
    root.y = y0;
    root.w = size;
    root.h = size;
    nodes.push_back(root);
    while (nodes.size() != 0) begin
      cu_spec_t node = nodes.pop_front();
      int x = node.x;
      int y = node.y;
      int w = node.w;
      int h = node.h;
      bit leaf = (w == 8 || w == 16) && h <= 16 || (w == 32 && h == 4);
      int choices[$];
      if (leaf) choices = '{LEAF, LEAF, LEAF};
      if (h >= 8) choices.push_back(BTH);
      if (w >= 16) choices.push_back(BTV);
      if (w == h && w >= 16) choices.push_back(QT);
      case (choices[stream.rng.range(0, choices.size() - 1)])
        LEAF: leaves.push_back(stream.make_leaf(x, y, w, h, MIP));
        BTH: begin
          node.h = h / 2;
          node.y = y + h / 2;
          nodes.push_front(node);
          node.y = y;
          nodes.push_front(node);
        end
        BTV: begin
          node.w = w / 2;
          node.x = x + w / 2;
          nodes.push_front(node);
          node.x = x;
          nodes.push_front(node);
        end
        default: begin
          node.w = w / 2;
          node.h = h / 2;
          for (int k = 3; k >= 0; k--) begin
            node.x = x + (k % 2) * w / 2;
            node.y = y + (k / 2) * h / 2;
            nodes.push_front(node);
          end
        end
      endcase
    end
  endfunction

  // A random stream of MIP CUs 8 or more wide with no neighbour across CTU starts of 32 and 64
  // (requirements, 8 samples per cycle). Each picture is measured on its own, because the CONFIG
  // packet between them waits for the pipe to drain.
  task automatic budget_mip_mixed_random();
    int shapes[7][2] = '{'{8, 4}, '{8, 8}, '{16, 4}, '{16, 8}, '{8, 16}, '{16, 16}, '{32, 4}};
    int first[2];
    int last[2];
    int seen[7] = '{0, 0, 0, 0, 0, 0, 0};
    real worst = 1.0e9;
    scenario_open();
    stream.load_all_weights(1);
    stream.isolate = 1;
    for (int p = 0; p < 2; p++) begin
      cu_spec_t leaves[$];
      int size = 32 << p;
      stream.configure(128, 64 * (p + 1), 5 + p);
      for (int cy = 0; cy < 64 * (p + 1); cy += size)
        for (int cx = 0; cx < 128; cx += size) plan_small(cx, cy, size, leaves);
      first[p] = stream.cus.size();
      emit_list(leaves);
      last[p] = stream.cus.size() - 1;
      foreach (leaves[i])
        foreach (shapes[s]) if (leaves[i].w == shapes[s][0] && leaves[i].h == shapes[s][1]) seen[s]++;
    end
    scenario_go();
    foreach (shapes[s])
      if (seen[s] == 0) fail($sformatf("the random MIP stream has no %0dx%0d CU", shapes[s][0], shapes[s][1]));
    for (int p = 0; p < 2; p++) begin
      int samples = 0;
      int cycles_taken;
      real rate;
      for (int c = first[p] + 1; c <= last[p]; c++) samples += stream.cus[c].spec.w * stream.cus[c].spec.h;
      if (!cu_done.exists(first[p]) || !cu_done.exists(last[p])) begin
        fail("the random MIP stream was not measured");
        continue;
      end
      cycles_taken = cu_done[last[p]] - cu_done[first[p]];
      rate = real'(samples) / real'(cycles_taken);
      if (rate < worst) worst = rate;
      if (cycles_taken * 8 > samples)
        fail($sformatf("the random MIP stream over CTUs of %0d takes %0d cycles for %0d samples, limit %0d", 32 << p,
                       cycles_taken, samples, samples / 8));
    end
    print_figure("mip_mixed_random_samples_per_cycle", worst);
  endtask

  // Columns of eight 8x4 MIP CUs, each reading only its own rows of an EXTERNAL 8x32 CU on its
  // left, so that their jobs run back to back with a different pTemp[0] each (review M3)
  task automatic budget_ptemp();
    int stride = 0;
    scenario_open();
    stream.configure(64, 64, 6);
    stream.load_all_weights(1);
    for (int n = 0; n < 8; n++) begin
      int x = 32 * ((n / 2) % 2) + 16 * (n % 2);
      int y = 32 * (n / 4);
      stream.emit(directed_leaf(EXT, x, y, 8, 32));
      for (int k = 0; k < 8; k++) stream.emit(directed_leaf(MIP, x + 8, y + 4 * k, 8, 4, 1, 0, (n + k) % 8, k % 2));
    end
    scenario_go();
    foreach (stream.cus[c])
      if (c > 0 && stream.cus[c].spec.kind == MIP && stream.cus[c - 1].spec.kind == MIP
          && head_edge[stream.cus[c].first_beat] - head_edge[stream.cus[c - 1].first_beat] == 4)
        stride++;
    print_figure("mip8x4_jobs_back_to_back", stride);
    if (stride == 0) fail("no 8x4 MIP CU of the pTemp[0] columns followed the one ahead by 4 cycles");
  endtask

  // Resets of 1 to 5 edges, each in the middle of MIP traffic and followed by a weight load and
  // a MIP CU as the first CU (review M4). The first MIP bundle after each reset must be taken.
  task automatic budget_mip_reset();
    scenario_open();
    for (int length = 1; length <= 5; length++) begin
      int start;
      int first_mip;
      if (length > 1) begin
        reset_block();
        stream.defaults();
      end
      stream.configure(32, 32, 5);
      stream.load_all_weights(1);
      stream.force_kind = MIP;
      stream.pin(MIP, 0, 0, 16, 16);
      first_mip = stream.cus.size();
      stream.fill_picture();
      release_reset(scenario_running ? length : 4);
      scenario_running = 1;
      if (length == 5) break;
      start = cycle;
      while (out_taken < stream.cus[first_mip].beats + 4 && cycle - start < 3000) cycles(1);
      if (out_taken < stream.cus[first_mip].beats + 4)
        fail($sformatf("the first MIP CU after a reset of %0d edges did not come out", length));
    end
    end_of_run();
  endtask

  // 96x64 pictures of 32 CTUs with the pipe idle, or drained by a CONFIG packet, before the first
  // CU of CTU (2,0). CTU row 1 holds one 32x32 MIP CU a CTU, reading the straddling words of the
  // line buffer and, from CTU (1,1) on, the CU ahead (review T1).
  task automatic budget_ctu_idle();
    int hold_at[2];
    int hold_beat[2];
    int loops[$];
    int worst = 0;
    scenario_open();
    for (int p = 0; p < 2; p++) begin
      cu_spec_t leaves[$];
      stream.configure(96, 64, 5);
      if (p == 0) stream.load_all_weights(1);
      for (int c = 0; c < 3; c++) stream.pin(MIP, 32 * c, 32, 32, 32);
      stream.plan_picture(leaves);
      hold_at[p] = -1;
      foreach (leaves[i]) begin
        if (leaves[i].x == 64 && leaves[i].y == 0) begin
          if (p == 0) begin
            hold_at[p] = stream.commands.size();
            hold_beat[p] = stream.residuals.size();
          end else begin
            stream.repeat_config();
          end
        end
        if (leaves[i].pinned && leaves[i].x > 0) loops.push_back(stream.cus.size());
        stream.emit(leaves[i]);
      end
    end
    if (hold_at[0] < 0) fail("CTU (2,0) has no CU at its origin");
    hold_command = hold_at[0];
    hold_residual = hold_beat[0];
    release_reset(scenario_running ? 2 : 4);
    scenario_running = 1;
    while (out_taken < hold_beat[0] || cmd_taken < hold_at[0]) cycles(1);
    cycles(24);
    hold_command = -1;
    hold_residual = -1;
    end_of_run();
    foreach (loops[i]) begin
      int loop = directed_loop(loops[i], "CTU start after an idle pipe", 1);
      if (loop > worst) worst = loop;
    end
    print_figure("mip_loop_idle_max", worst);
  endtask

  // CTU starts at every alignment to the line-buffer word pairs, 16 samples past a pair among
  // them (x0 = 64 for 32 and 64 CTUs, 256 for 128). The first CTU row streams 16x16 MIP CUs with
  // no neighbour, the second (32 and 64) reads every neighbour but the CU ahead, and the last row
  // reads every finished column (review T2).
  task automatic budget_ctu_align();
    int widths[3] = '{128, 192, 384};
    int rows_first[3][2];
    int rows_last[3][2];
    scenario_open();
    for (int s = 0; s < 3; s++) begin
      cu_spec_t leaves[$];
      int size = 32 << s;
      int height = s == 2 ? size + 8 : 2 * size + 16;
      stream.configure(widths[s], height, 5 + s);
      if (s == 0) stream.load_all_weights(1);
      stream.force_kind = MIP;
      stream.tile_log2 = 4;
      stream.plan_picture(leaves);
      for (int r = 0; r < 2; r++) rows_first[s][r] = -1;
      foreach (leaves[i]) begin
        int row = leaves[i].y / size;
        stream.isolate = row == 0;
        stream.hide_previous = row == 1 && s < 2;
        if (row < 2 && rows_first[s][row] < 0) rows_first[s][row] = stream.cus.size();
        if (row < 2) rows_last[s][row] = stream.cus.size();
        stream.emit(leaves[i]);
      end
      stream.isolate = 0;
      stream.hide_previous = 0;
    end
    scenario_go();
    for (int s = 0; s < 3; s++) begin
      real worst = 0.0;
      for (int r = 0; r < (s == 2 ? 1 : 2); r++) begin
        real rate = rate_over(rows_first[s][r], rows_last[s][r]);
        if (rate < 0) fail($sformatf("CTU row %0d of the %0d CTUs was not measured", r, 32 << s));
        if (rate > worst) worst = rate;
        if (rate > 32.0)
          fail($sformatf("16x16 MIP CUs take %0.2f cycles a CU over CTU row %0d of %0d CTUs, limit 32", rate, r, 32 << s));
      end
      print_figure($sformatf("ctu_align%0d_cycles_per_cu", 32 << s), worst);
    end
  endtask

  // Pictures one CTU wide, 32x96 and 64x192, with a MIP CU the size of the CTU at the origin of
  // every CTU after the first. Each reads the CU ahead through the finished CTU's bottom row (review T3).
  task automatic budget_one_ctu();
    int loops[$];
    int worst = 0;
    scenario_open();
    for (int s = 0; s < 2; s++) begin
      int size = 32 << s;
      stream.configure(size, 3 * size, 5 + s);
      if (s == 0) stream.load_all_weights(1);
      stream.pin(MIP, 0, size, size, size);
      stream.pin(MIP, 0, 2 * size, size, size);
      stream.fill_picture();
      loops.push_back(stream.cus.size() - 2);
      loops.push_back(stream.cus.size() - 1);
    end
    scenario_go();
    foreach (loops[i]) begin
      int loop = directed_loop(loops[i], "picture one CTU wide", 1);
      if (loop > worst) worst = loop;
    end
    print_figure("mip_loop_one_ctu_max", worst);
  endtask

  // A CONFIG packet between the last two 4x4 CUs of a CTU, then a MIP CU the size of the CTU at the
  // next CTU's origin reading the second one, in CTU rows 0 and 1, with 32 and 64 CTUs (review T4)
  task automatic budget_ctu_config();
    int loops[$];
    int worst = 0;
    scenario_open();
    for (int s = 0; s < 2; s++) begin
      cu_spec_t leaves[$];
      int size = 32 << s;
      stream.configure(2 * size, 2 * size, 5 + s);
      if (s == 0) stream.load_all_weights(1);
      for (int r = 0; r < 2; r++) begin
        stream.pin(EXT, size - 8, r * size + size - 8, 8, 8);
        stream.pin(MIP, size, r * size, size, size);
      end
      stream.plan_picture(leaves);
      if (stream.pins.size() != 0) fail("the pinned CUs of the CONFIG case do not fit the coding tree");
      foreach (leaves[i]) begin
        if (leaves[i].pinned && leaves[i].kind == EXT) begin
          emit_toward_corner(leaves[i].x, leaves[i].y, 8, 8);
        end else begin
          if (leaves[i].pinned) loops.push_back(stream.cus.size());
          stream.emit(leaves[i]);
        end
      end
    end
    scenario_go();
    foreach (loops[i]) begin
      int loop = directed_loop(loops[i], "CTU start after a CONFIG packet", 1);
      if (loop > worst) worst = loop;
    end
    print_figure("mip_loop_config_max", worst);
  endtask

  // MIP CUs on the top edge of a CTU in the second row, each right after a 4x4 CU that follows a
  // CONFIG packet, at three alignments of x - 1 to the line-buffer word pairs (review T5). The
  // 64-wide ones sit in 128 CTUs and the others in 64 CTUs.
  task automatic budget_top_edge();
    int shapes[7][2] = '{'{64, 64}, '{64, 16}, '{32, 32}, '{32, 16}, '{32, 8}, '{16, 16}, '{16, 8}};
    int loops[$];
    int worst[4] = '{0, 0, 0, 0};              // 64x64, 64x16, 32 wide, 16 wide
    scenario_open();
    foreach (shapes[p]) begin
      cu_spec_t leaves[$];
      int w = shapes[p][0];
      int h = shapes[p][1];
      int size = w == 64 ? 128 : 64;
      int width = (6 * w + size - 1) / size * size;
      stream.configure(width, size + h, w == 64 ? 7 : 6);
      if (p == 0) stream.load_all_weights(1);
      stream.share = '{0, 0, 100};

      // the MIP CU at x = (2c + 1) * w, so x mod 24 takes the values 0, 8 and 16
      for (int c = 0; c < 3; c++) begin
        stream.pin(EXT, 2 * c * w, size, w, h);
        stream.pin(MIP, (2 * c + 1) * w, size, w, h, -1, -1, h / 4, w / 4);
      end
      stream.plan_picture(leaves);
      if (stream.pins.size() != 0) fail("the pinned CUs of the top-edge case do not fit the coding tree");
      foreach (leaves[i])
        if (leaves[i].pinned && leaves[i].kind == EXT) begin
          emit_toward_corner(leaves[i].x, leaves[i].y, leaves[i].w, leaves[i].h);
        end else begin
          if (leaves[i].pinned) loops.push_back(stream.cus.size());
          stream.emit(leaves[i]);
        end
    end
    scenario_go();
    if (loops.size() != 21) fail($sformatf("%0d top-edge MIP CUs were planned, 21 expected", loops.size()));
    foreach (loops[i]) begin
      cu_record_t cu = stream.cus[loops[i]];
      int loop = directed_loop(loops[i], "top edge after a CONFIG packet", 0);
      int group = cu.spec.w == 64 ? (cu.spec.h == 64 ? 0 : 1) : cu.spec.w == 32 ? 2 : 3;
      if (cu.avail_above != cu.spec.w / 4 || cu.avail_left != cu.spec.h / 4)
        fail($sformatf("the %0dx%0d MIP CU at (%0d,%0d) has avail_left %0d and avail_above %0d", cu.spec.w, cu.spec.h, cu.spec.x,
                       cu.spec.y, cu.avail_left, cu.avail_above));
      if (loop > worst[group]) worst[group] = loop;
    end
    print_figure("mip_loop_top64x64_max", worst[0]);
    print_figure("mip_loop_top64x16_max", worst[1]);
    print_figure("mip_loop_top32_max", worst[2]);
    print_figure("mip_loop_top16_max", worst[3]);
  endtask

  // 16x16 MIP CUs over 2x2 CTUs of 64, with no neighbour and then with every neighbour but the CU
  // ahead, so that the CTU row start and the corner of CTU (1,1) come into play, and over two CTU
  // rows of 128 with no neighbour (review T6)
  task automatic budget_ctu_corner();
    int first[3];
    int last[3];
    string names[3] = '{"corner_ctu64_cycles_per_cu", "corner_ctu64_neighbours_cycles_per_cu", "corner_ctu128_cycles_per_cu"};
    scenario_open();
    stream.load_all_weights(1);
    stream.force_kind = MIP;
    stream.tile_log2 = 4;
    for (int p = 0; p < 3; p++) begin
      stream.configure(p == 2 ? 256 : 128, p == 2 ? 144 : 128, p == 2 ? 7 : 6);
      stream.isolate = p != 1;
      stream.hide_previous = p == 1;
      first[p] = stream.cus.size();
      stream.fill_picture();
      last[p] = stream.cus.size() - 1;
    end
    scenario_go();
    for (int p = 0; p < 3; p++) void'(stream_rate(names[p], first[p], last[p], 32));
  endtask

  // LOST CYCLES ON REC_OUT

  function automatic string cycles_text(int count);
    return count == 1 ? "1 cycle" : $sformatf("%0d cycles", count);
  endfunction

  function automatic string cu_text(int index);
    cu_spec_t spec = stream.cus[index].spec;
    string kind = spec.kind == MIP ? "MIP" : spec.kind == ISP ? "ISP" : "EXTERNAL";
    return $sformatf("%0dx%0d %s CU at (%0d,%0d)", spec.w, spec.h, kind, spec.x, spec.y);
  endfunction

  // Samples a cycle on rec_out over CUs first to last, from the last beat of the first CTU, which
  // is left out as start-up. Every input is offered and rec_out_ready is high throughout, so a beat
  // is due every cycle and each gap between two beats is a lost cycle.
  function automatic real steady_rate(string what, int first, int last, output int lost);
    int start = first + 1;
    int from;
    int to;
    int listed = 0;
    lost = 0;
    if (cmd_mode != FULL || res_mode != FULL || out_mode != FULL) begin
      fail($sformatf("%s: an input or rec_out_ready is not driven at full rate", what));
      return -1.0;
    end
    while (start <= last && !stream.cus[start].new_ctu) start++;
    if (start > last) begin
      fail($sformatf("%s has no CTU after its first", what));
      return -1.0;
    end
    for (int c = start; c <= last; c++)
      if (stream.cus[c].reads_previous || stream.cus[c].after_packet)
        fail($sformatf("%s: the %s reads the CU ahead or follows a packet", what, cu_text(c)));
    from = stream.cus[start].first_beat;
    to = stream.cus[last].first_beat + stream.cus[last].beats - 1;
    if (out_edge.size() <= to) begin
      fail($sformatf("%s was not measured", what));
      return -1.0;
    end

    for (int k = from; k <= to; k++) begin
      int gap = out_edge[k] - out_edge[k - 1] - 1;
      if (stream.tags[k].first_of_block && stream.tags[k].block_width < 8)
        fail($sformatf("%s holds the %s, narrower than 8", what, cu_text(stream.tags[k].cu)));
      if (gap == 0) continue;
      lost += gap;
      if (listed++ < 16)
        $display("bench: %s loses %s before beat %0d of the %s%s after the %s", what, cycles_text(gap),
                 k - stream.cus[stream.tags[k].cu].first_beat, cu_text(stream.tags[k].cu),
                 stream.cus[stream.tags[k].cu].new_ctu && stream.tags[k].first_of_block ? ", first of its CTU," : ",",
                 cu_text(stream.tags[k - 1].cu));
    end
    return 8.0 * real'(to - from + 1) / real'(out_edge[to] - out_edge[from - 1]);
  endfunction

  // Samples a cycle of one picture, which fails on any lost cycle (interface, Timing at the ports)
  function automatic real picture_rate(string what, int first, int last, inout int lost_total);
    int lost;
    real rate = steady_rate(what, first, last, lost);
    lost_total += lost;
    if (lost != 0)
      fail($sformatf("%s loses %s after its first CTU, %0.3f samples a cycle", what, cycles_text(lost), rate));
    return rate;
  endfunction

  // 8x4 MIP and EXTERNAL CUs with no neighbour over 512x128 pictures of 64x64 CTUs. Every 32x32
  // area repeats one order of kinds, and each 8x8 of it splits into its top and bottom 8x4. The
  // order matters, because an EXTERNAL run that holds recon between two MIP CUs at a CTU start
  // costs a cycle, where the same kinds inside a CTU cost none.
  task automatic budget_ctu_mixed();
    string orders[2] = '{"MEEEMMMMMEEEMEMEMEMEMMMMMEMMEEEM", "MEMEMMMEMMMMMMEEEMEMEEEEMEMEEEEM"};
    int first[2];
    int last[2];
    int lost = 0;
    real worst = 1.0e9;
    scenario_open();
    stream.isolate = 1;
    for (int p = 0; p < 2; p++) begin
      stream.configure(512, 128, 6);
      if (p == 0) stream.load_all_weights(1);
      first[p] = stream.cus.size();
      for (int cy = 0; cy < 128; cy += 64)
        for (int cx = 0; cx < 512; cx += 64)
          for (int a = 0; a < 4; a++)
            for (int n = 0; n < 32; n++) begin
              int x = cx + 32 * (a % 2) + area_x(n / 2) / 2;
              int y = cy + 32 * (a / 2) + area_y(n / 2) / 2 + 4 * (n % 2);
              int kind = orders[p].getc(n) == "M" ? MIP : EXT;
              int mode = stream.rng.range(0, 7);
              bit transpose = stream.rng.chance(50);
              stream.emit(directed_leaf(kind, x, y, 8, 4, -1, -1, mode, transpose));
            end
      last[p] = stream.cus.size() - 1;
    end
    scenario_go();
    for (int p = 0; p < 2; p++) begin
      real rate = picture_rate($sformatf("8x4 order %s", orders[p]), first[p], last[p], lost);
      if (rate < worst) worst = rate;
    end
    print_figure("ctu_mixed_samples_per_cycle", worst);
    print_figure("ctu_mixed_lost_cycles", lost);
  endtask

  // 256x128 pictures of 64x64 CTUs whose 32x32 areas are each tiled with one shape 8 or more wide,
  // drawn at random, of MIP and EXTERNAL CUs drawn at random, with no neighbour
  task automatic budget_mip_external_random();
    int shapes[12][2] = '{'{8, 4}, '{8, 8}, '{8, 16}, '{8, 32}, '{16, 4}, '{16, 8}, '{16, 16}, '{16, 32}, '{32, 4},
                          '{32, 8}, '{32, 16}, '{32, 32}};
    int pictures = 6;
    int first[$];
    int last[$];
    int seen[12] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int lost = 0;
    real worst = 1.0e9;
    scenario_open();
    stream.isolate = 1;
    stream.force_kind = MIP;
    for (int p = 0; p < pictures; p++) begin
      stream.configure(256, 128, 6);
      if (p == 0) stream.load_all_weights(1);
      first.push_back(stream.cus.size());
      for (int cy = 0; cy < 128; cy += 64)
        for (int cx = 0; cx < 256; cx += 64)
          for (int a = 0; a < 4; a++) begin
            cu_spec_t leaves[$];

            // Half the areas hold 8x4 CUs, whose jobs keep the MIP engine only just in time. The
            // losses come in and after them.
            int s = stream.rng.chance(50) ? 0 : stream.rng.range(1, 11);
            seen[s]++;
            stream.tile_width = shapes[s][0];
            stream.tile_height = shapes[s][1];
            stream.plan_node(cx + 32 * (a % 2), cy + 32 * (a / 2), 32, 32, leaves);
            foreach (leaves[i]) begin
              cu_spec_t spec = leaves[i];
              spec.kind = stream.rng.chance(50) ? MIP : EXT;
              spec.mode = stream.rng.range(0, mip_size_id(spec.w, spec.h) == 1 ? 7 : 5);
              spec.transpose = stream.rng.chance(50);
              spec.pinned = 1;
              stream.emit(stream.finish_leaf(spec));
            end
          end
      last.push_back(stream.cus.size() - 1);
    end
    scenario_go();
    foreach (shapes[s])
      if (seen[s] == 0) fail($sformatf("no area of the random MIP and EXTERNAL stream holds %0dx%0d CUs", shapes[s][0], shapes[s][1]));
    for (int p = 0; p < pictures; p++) begin
      real rate = picture_rate($sformatf("random MIP and EXTERNAL picture %0d", p), first[p], last[p], lost);
      if (rate < worst) worst = rate;
    end
    print_figure("mip_external_random_samples_per_cycle", worst);
    print_figure("mip_external_random_lost_cycles", lost);
  endtask

  // MIP CUs only, with no neighbour, in 128x128 CTUs whose top-left and bottom-right 64x64 hold
  // 128 CUs of 8x4 each and whose other two quadrants hold one 64x64 CU, four 16x64 CUs or two
  // 32x64 CUs. Each run of 8x4 CUs leaves mip_mac no lead on the upsampler.
  task automatic budget_mip64_after_small();
    int widths[3] = '{64, 16, 32};
    int first[3];
    int last[3];
    int lost = 0;
    real worst = 1.0e9;
    scenario_open();
    stream.isolate = 1;
    for (int p = 0; p < 3; p++) begin
      int width = p == 2 ? 256 : 512;
      stream.configure(width, 128, 7);
      if (p == 0) stream.load_all_weights(1);
      first[p] = stream.cus.size();
      for (int cx = 0; cx < width; cx += 128)
        for (int q = 0; q < 4; q++) begin
          int qx = cx + 64 * (q % 2);
          int qy = 64 * (q / 2);
          if (q == 0 || q == 3) begin
            for (int n = 0; n < 128; n++) begin
              int x = qx + area_x(n / 8) + area_x((n / 2) % 4) / 2;
              int y = qy + area_y(n / 8) + area_y((n / 2) % 4) / 2 + 4 * (n % 2);
              int mode = stream.rng.range(0, 7);
              bit transpose = stream.rng.chance(50);
              stream.emit(directed_leaf(MIP, x, y, 8, 4, -1, -1, mode, transpose));
            end
          end else begin
            for (int x = qx; x < qx + 64; x += widths[p]) begin
              int mode = stream.rng.range(0, 5);
              bit transpose = stream.rng.chance(50);
              stream.emit(directed_leaf(MIP, x, qy, widths[p], 64, -1, -1, mode, transpose));
            end
          end
        end
      last[p] = stream.cus.size() - 1;
    end
    scenario_go();
    for (int p = 0; p < 3; p++) begin
      real rate = picture_rate($sformatf("MIP %0dx64 after 8x4 runs", widths[p]), first[p], last[p], lost);
      if (rate < worst) worst = rate;
    end
    print_figure("mip64_after_small_samples_per_cycle", worst);
    print_figure("mip64_after_small_lost_cycles", lost);
  endtask

  // MIP CUs only, with no neighbour, in 192x64 pictures whose CTUs hold 8x4 CUs but for one larger
  // CU at the bottom right of the last CTU. The run of 8x4 CUs starts from an empty engine, which
  // then gains no lead on the upsampler, so the larger CU starts late. The loss is a listed miss
  // and is printed, not checked.
  task automatic budget_mip_after_empty();
    int shapes[6][2] = '{'{64, 64}, '{32, 64}, '{16, 64}, '{32, 32}, '{16, 16}, '{8, 16}};
    int first[6];
    int last[6];
    int lost_total = 0;
    scenario_open();
    stream.load_all_weights(1);
    stream.isolate = 1;
    stream.force_kind = MIP;
    foreach (shapes[p]) begin
      stream.configure(192, 64, 6);
      stream.tile_width = 8;
      stream.tile_height = 4;
      stream.pin(MIP, 192 - shapes[p][0], 64 - shapes[p][1], shapes[p][0], shapes[p][1]);
      first[p] = stream.cus.size();
      stream.fill_picture();
      last[p] = stream.cus.size() - 1;
    end
    scenario_go();
    foreach (shapes[p]) begin
      int lost;
      void'(steady_rate($sformatf("MIP %0dx%0d after an 8x4 run from an empty engine", shapes[p][0], shapes[p][1]),
                        first[p], last[p], lost));
      lost_total += lost;
    end
    print_figure("mip_after_empty_lost_cycles", lost_total);
  endtask

  task automatic run_budgets();
    max_cycles = 240000;
    if (scenario_wanted("turnaround")) budget_turnaround();
    if (scenario_wanted("mip_rate")) budget_mip_rate();
    if (scenario_wanted("stream_rate")) budget_stream_rate();
    if (scenario_wanted("ctu_loop")) budget_ctu_loop();
    if (scenario_wanted("strip")) budget_strip();
    if (scenario_wanted("left_sample")) budget_left_sample();
    if (scenario_wanted("mip_mixed")) budget_mip_mixed();
    if (scenario_wanted("mip_mixed_random")) budget_mip_mixed_random();
    if (scenario_wanted("ptemp")) budget_ptemp();
    if (scenario_wanted("mip_reset")) budget_mip_reset();
    if (scenario_wanted("ctu_idle")) budget_ctu_idle();
    if (scenario_wanted("ctu_align")) budget_ctu_align();
    if (scenario_wanted("one_ctu")) budget_one_ctu();
    if (scenario_wanted("ctu_config")) budget_ctu_config();
    if (scenario_wanted("top_edge")) budget_top_edge();
    if (scenario_wanted("ctu_corner")) budget_ctu_corner();
    if (scenario_wanted("mip_after_empty")) budget_mip_after_empty();
    if (scenario_wanted("ctu_mixed")) budget_ctu_mixed();
    if (scenario_wanted("mip_external_random")) budget_mip_external_random();
    if (scenario_wanted("mip64_after_small")) budget_mip64_after_small();
    if (!scenario_running) fail($sformatf("no scenario of the budgets run is named %s", only_case));
    if (only_case == "") begin
      print_figure("isp_turnaround_max", turnaround_max);
      print_figure("mip_loop_max", mip_loop_max);
      print_figure("mip_loop_ctu_max", mip_loop_ctu_max);
    end
  endtask

  // MAIN

  initial begin
    // the opening reset is already applied, and the run's stream goes in while it lasts
    @(sampled);
    case (test)
      "smoke":        run_smoke();
      "mip":          run_mip();
      "isp":          run_isp();
      "external":     run_external();
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "reset":        run_reset();
      "edges":        run_edges();
      "throughput":   run_throughput();
      "idle":         run_idle();
      "partial":      run_partial();
      "budgets":      run_budgets();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    if (resets_done == 0 && reset_seen == 0) fail("reset never acted");
    finish_run();
  end

endmodule
