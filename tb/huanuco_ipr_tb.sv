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

  // LOADS FOR POWER

  // Half the full load's sample rate. The workload run fails when its measured rate moves more
  // than RATE_TOLERANCE from twice this pace, and the partial run when it runs above the pace.
  localparam real PARTIAL_SAMPLES_PER_NS = 2.199;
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
  logic [114:0] held_outputs;

  // MONITOR

  int  cycle;
  int  errors;
  bit  reset_seen;
  bit  rst_prev;
  int  reset_state;                             // 0 running, 1 in reset, 2 at E + 1, 3 at E + 2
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
  int  cu_done[int];
  int  turnaround_max;
  int  turnaround_count;
  int  mip_loop_max;
  int  mip_loop_count;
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
      end else if (cmd_taken < stream.commands.size()) begin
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
      end else if (res_taken < stream.residuals.size() && (res_mode != PACED || res_credit >= 1.0)) begin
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
    cu_done.delete();
    cmd_gap = 0;
    res_gap = 0;
    res_credit = 0.0;
    head_valid = 0;
    drop_block = -1;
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

  // A residual taken before its block could be predicted starts the loop only when it is reconstructed.
  function automatic int loop_start(int k);
    return res_edge[k] > out_edge[k] - LATENCY ? res_edge[k] : out_edge[k] - LATENCY;
  endfunction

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

    // a beat every cycle inside a block 8 or more wide
    if (!tag.first_of_block && tag.block_width >= 8 && condition_break < res_edge[tag.block_first]) begin
      gap_checks++;
      if (out_edge[k] != out_edge[k - 1] + 1)
        fail($sformatf("gap of %0d cycles inside the %0d-wide block of CU %0d at beat %0d", out_edge[k] - out_edge[k - 1] - 1,
                       tag.block_width, tag.cu, k));
    end

    // ISP turnaround
    if (tag.isp && tag.first_of_block && tag.block > 0 && condition_break < res_edge[stream.tags[k - 1].block_first]) begin
      int turnaround = (head_seen - 1) - loop_start(k - 1);
      turnaround_count++;
      if (turnaround > turnaround_max) turnaround_max = turnaround;
      if (turnaround > ISP_TURNAROUND)
        fail($sformatf("ISP turnaround of %0d cycles before block %0d of CU %0d (%0dx%0d, mode %0d), limit %0d", turnaround,
                       tag.block, tag.cu, cu.spec.w, cu.spec.h, cu.spec.mode, ISP_TURNAROUND));
    end

    // MIP loop
    if (tag.first_of_block && cu.spec.kind == MIP && mip_size_id(cu.spec.w, cu.spec.h) == 2 && cu.reads_previous
        && !cu.new_ctu && !cu.after_packet && tag.cu > 0 && cmd_edge[cu.header] <= res_edge[k - 1]
        && condition_break < res_edge[stream.cus[tag.cu - 1].first_beat]) begin
      int loop = (head_seen - 1) - loop_start(k - 1);
      mip_loop_count++;
      if (loop > mip_loop_max) mip_loop_max = loop;
      if (loop > MIP_LOOP)
        fail($sformatf("MIP loop of %0d cycles for CU %0d (%0dx%0d), limit %0d", loop, tag.cu, cu.spec.w, cu.spec.h, MIP_LOOP));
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

    // reset by edges
    if (reset_edge) begin
      busy_at_reset = {cmd_in_valid, res_in_valid, rec_out_valid === 1'b1};
      reset_seen = 1;
      reset_state = 1;
      flush();
    end else if (reset_state == 1) begin
      check_low("inside reset");
      if (rst_sampled) begin
        reset_state = 2;
        gate_checks_on = 1;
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
    stream = new(seed);
    model = new();
    timing_rng = new(seed + 1000);

    rst_request = 1'b0;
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
    cycle = 0;
    errors = 0;
    reset_seen = 0;
    rst_prev = 1;
    reset_state = 0;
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

    // 16x16 MIP CUs that skip the CU ahead, plain then transposed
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

    release_reset(4);
    end_of_run();
    plain = rate_over(plain_first, plain_last);
    transposed = rate_over(transposed_first, transposed_last);
    zorder = rate_over(zorder_first, zorder_last);
    if (plain < 0 || transposed < 0 || zorder < 0) fail("MIP rate streams were not measured");
    print_figure("mip16_cycles_per_cu", plain > transposed ? plain : transposed);
    print_figure("mip16_plain_cycles_per_cu", plain);
    print_figure("mip16_transposed_cycles_per_cu", transposed);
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
      default:        fail($sformatf("unknown test %s", test));
    endcase
    if (resets_done == 0 && reset_seen == 0) fail("reset never acted");
    finish_run();
  end

endmodule
