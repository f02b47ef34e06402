`timescale 1ns/1ps

module hawkmoth_tb;

  import hm_model_pkg::*;
  import hm_scene_pkg::*;

  localparam int T = TELLTALES;
  localparam real RCLK_PERIOD = 20.0;
  localparam real RCLK_PHASE = 7.3;
  localparam int ACCESS_LIMIT = 40;
  localparam int ANSWER_RCLK = 6;
  localparam int ANSWER_PCLK = 43;
  localparam int MAX_OUTCOMES = 12;
  localparam int PRST_PCLK_CYCLES = 24;
  localparam int PRST_RCLK_CYCLES = 4;
  localparam int RRST_RCLK_CYCLES = 4;
  localparam int RRST_PCLK_CYCLES = 8;

  logic pclk;
  logic rclk;
  logic prst_n;
  logic rrst_n;
  logic [127:0] layer_argb;
  logic layer_de;
  logic layer_ls;
  logic layer_fs;
  logic [23:0] tap_rgb;
  logic fault_strobe;
  logic [T-1:0] fail_vec;
  logic irq;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hawkmoth dut (
    .pclk(pclk),
    .prst_n(prst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .layer_argb(layer_argb),
    .layer_de(layer_de),
    .layer_ls(layer_ls),
    .layer_fs(layer_fs),
    .tap_rgb(tap_rgb),
    .fault_strobe(fault_strobe),
    .fail_vec(fail_vec),
    .irq(irq),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  real pclk_period;
  int errors;
  int checks;
  longint pclk_edge;
  longint rclk_edge;
  bit checking;

  // possible states of the block; more than one while an order is free
  hm_model outcomes[$];

  // pixel source
  hm_scene scene_next;
  hm_scene scene_now;
  hm_scene plan[$];
  longint start_edge_of[int];
  int source_frame;
  int source_cycle;
  int source_length;
  longint frame_start_edge;
  logic [23:0] prediction_queue[64];
  logic [23:0] fault_queue[64];
  int tap_shift;
  longint frame_de_cycles;
  longint last_frame_de_cycles;

  // resets
  bit prst_low;
  bit rrst_low;
  longint prst_release_edge;
  real prst_fall_time;
  real prst_rise_time;
  real rrst_fall_time;
  real rrst_rise_time;
  longint output_free_until;
  bit irq_free;
  longint irq_free_until;

  // register access in flight
  bit access_pending;
  bit access_sampled;
  bit access_taken;
  real access_sample_time;
  longint access_sample_edge;
  longint access_sample_rcyc;
  longint access_request_edge;
  bit access_we;
  logic [15:0] access_address;
  logic [31:0] access_data;
  bit access_prst_hit;
  bit access_in_reset;
  bit access_abort;
  bit access_expect_ack;
  real access_ack_time;
  bit answer_taken;
  real access_prst_fall;
  int access_slack;
  bit last_ack;
  int access_latency_max;

  // test lengths
  int checked_frames = 1;
  int normal_frames = 2;
  int fetch_reads = 24;
  int commit_steps = 4;
  int prst_sweep_steps = 165;
  int rrst_sweep_steps = 40;

  // template style last written for each telltale, which a pclk reset keeps
  int loaded_style[T];
  logic [7:0] display_zorder = 8'hE4;
  int display_width = 128;
  int slot[4] = '{0, 1, 2, 3};
  int display_height = 72;

  // strobe latency
  longint strobe_tap_edge;
  bit strobe_watch;
  int strobe_latency;

  // clocks and start state
  initial begin
    pclk = 1'b0;
    rclk = 1'b0;
    prst_n = 1'b1;
    rrst_n = 1'b1;
    layer_argb = '0;
    layer_de = 1'b0;
    layer_ls = 1'b0;
    layer_fs = 1'b0;
    tap_rgb = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    checks = 0;
    pclk_edge = 0;
    rclk_edge = 0;
    checking = 1'b0;
    source_frame = 0;
    source_cycle = 0;
    source_length = 0;
    frame_start_edge = 0;
    tap_shift = 0;
    frame_de_cycles = 0;
    last_frame_de_cycles = 0;
    prst_low = 1'b1;
    rrst_low = 1'b1;
    prst_release_edge = 0;
    prst_fall_time = 0.0;
    prst_rise_time = -1000.0;
    rrst_fall_time = 0.0;
    rrst_rise_time = -1000.0;
    output_free_until = 4;
    irq_free = 1'b0;
    irq_free_until = 0;
    access_pending = 1'b0;
    access_sampled = 1'b0;
    access_taken = 1'b0;
    access_sample_time = 0.0;
    access_sample_edge = 0;
    for (int i = 0; i < 64; i++) begin
      edge_time[i] = 0.0;
    end
    access_sample_rcyc = 0;
    access_request_edge = 0;
    access_we = 1'b0;
    access_address = '0;
    access_data = '0;
    access_prst_hit = 1'b0;
    access_in_reset = 1'b0;
    access_abort = 1'b0;
    access_expect_ack = 1'b0;
    access_ack_time = 0.0;
    answer_taken = 1'b0;
    access_prst_fall = 0.0;
    access_slack = 0;
    last_ack = 1'b0;
    access_latency_max = 0;
    strobe_tap_edge = -1;
    strobe_watch = 1'b0;
    strobe_latency = -1;
    for (int i = 0; i < 64; i++) begin
      prediction_queue[i] = '0;
      fault_queue[i] = '0;
    end
    for (int t = 0; t < T; t++) begin
      loaded_style[t] = -1;
    end
    scene_next = new();
    scene_now = scene_next.copy();
    begin
      hm_model first;
      first = new();
      outcomes.push_back(first);
    end
    pclk_period = 11.26;
    if (!$value$plusargs("period_ns=%f", pclk_period)) begin
      pclk_period = 11.26;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "normal";
    end
    #0.001;
    prst_n = 1'b0;
    rrst_n = 1'b0;
  end

  initial begin
    #(pclk_period / 2.0);
    forever begin
      pclk = ~pclk;
      #(pclk_period / 2.0);
    end
  end

  initial begin
    #(RCLK_PHASE);
    forever begin
      rclk = ~rclk;
      #(RCLK_PERIOD / 2.0);
    end
  end

  // messages
  function automatic void fail(string message);
    errors++;
    $display("ERROR %.1f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void pass_note(string message);
    checks++;
    $display("check %.1f ns: %s", $realtime, message);
  endfunction

  // keep the outcomes that agree with the block; report when none does
  function automatic void settle(bit agree[$], string message);
    hm_model kept[$];
    foreach (outcomes[i]) begin
      if (agree[i]) begin
        kept.push_back(outcomes[i]);
      end
    end
    if (kept.size() == 0) begin
      fail(message);
      return;
    end
    outcomes = kept;
  endfunction

  function automatic void merge_outcomes();
    hm_model kept[$];
    bit duplicate;
    foreach (outcomes[i]) begin
      duplicate = 1'b0;
      foreach (kept[k]) begin
        if (kept[k].same(outcomes[i])) begin
          duplicate = 1'b1;
        end
      end
      if (!duplicate) begin
        kept.push_back(outcomes[i]);
      end
    end
    outcomes = kept;
    if (outcomes.size() > MAX_OUTCOMES) begin
      fail($sformatf("bench: %0d open outcomes", outcomes.size()));
      outcomes = outcomes[0:MAX_OUTCOMES-1];
    end
  endfunction

  logic drive_de;
  logic drive_line_start;
  logic drive_frame_start;
  logic [127:0] drive_planes;
  logic [23:0] drive_tap;

  // the last pclk edge at or before a time in the recent past
  real edge_time[64];

  function automatic longint edge_at(real at);
    longint e;
    e = pclk_edge;
    while (e > 0 && pclk_edge - e < 63 && edge_time[e % 64] > at) begin
      e--;
    end
    return e;
  endfunction

  // pixel edge: model, then the next pixel and tap
  function automatic void pixel_edge();
    logic de;
    logic line_start;
    logic frame_start;
    logic [127:0] planes;
    logic [23:0] tap;
    logic [23:0] prediction;
    logic [23:0] value;
    bit ignore;
    bit uncertain;
    bit frame_start_event;
    bit closure_event;
    hm_model extra[$];
    hm_model c;
    bit agree[$];
    string message;
    string first_message;
    logic next_de;
    logic next_line_start;
    logic next_frame_start;
    logic [127:0] next_planes;
    logic [23:0] next_fault;
    longint pixel;
    pclk_edge++;
    edge_time[pclk_edge % 64] = $realtime;
    de = layer_de;
    line_start = layer_ls;
    frame_start = layer_fs;
    planes = layer_argb;
    tap = tap_rgb;
    ignore = prst_low || (pclk_edge - prst_release_edge <= 2);
    uncertain = !ignore && (pclk_edge - prst_release_edge <= 6);

    // a write in flight may fall before or after this edge's events, once its request has been sampled
    foreach (outcomes[i]) begin
      outcomes[i].coming_events(pclk_edge, ignore, de, frame_start, frame_start_event, closure_event);
      if (access_taken && outcomes[i].write_sensitive(frame_start_event, closure_event)) begin
        c = outcomes[i].copy();
        c.perform_write(pclk_edge);
        extra.push_back(c);
      end
    end
    foreach (extra[i]) begin
      outcomes.push_back(extra[i]);
    end
    extra.delete();

    // a frame start just after the pclk reset ends may be seen or not
    if (uncertain && de && frame_start) begin
      foreach (outcomes[i]) begin
        c = outcomes[i].copy();
        c.step(pclk_edge, 1'b1, de, line_start, frame_start, planes, tap, value);
        extra.push_back(c);
      end
    end
    prediction = '0;
    foreach (outcomes[i]) begin
      outcomes[i].step(pclk_edge, ignore, de, line_start, frame_start, planes, tap, value);
      if (i == 0) begin
        prediction = value;
      end
    end
    foreach (extra[i]) begin
      outcomes.push_back(extra[i]);
    end
    if (extra.size() > 0) begin
      merge_outcomes();
    end

    // read checks whose window has ended
    first_message = "";
    foreach (outcomes[i]) begin
      agree.push_back(outcomes[i].run_read_checks(pclk_edge, message));
      if (!agree[i] && first_message == "") begin
        first_message = message;
      end
    end
    if (first_message != "") begin
      settle(agree, first_message);
    end
    if (outcomes[0].failure != "") begin
      fail(outcomes[0].failure);
      outcomes[0].failure = "";
    end
    if (outcomes[0].strobe_rise_edge > 0 && !strobe_watch && strobe_latency < 0) begin
      strobe_watch = 1'b1;
      strobe_tap_edge = outcomes[0].strobe_rise_edge - STROBE_LATENCY;
    end

    // next cycle of the source
    if (source_cycle >= source_length) begin
      if (plan.size() > 0) begin
        scene_now = plan.pop_front();
      end else begin
        scene_now = scene_next.copy();
      end
      source_frame++;
      source_cycle = 0;
      source_length = scene_now.frame_cycles();
      frame_start_edge = pclk_edge + 1;
      start_edge_of[source_frame] = frame_start_edge;
      last_frame_de_cycles = frame_de_cycles;
      frame_de_cycles = 0;
    end
    scene_now.cycle(source_cycle, source_frame, next_de, next_line_start, next_frame_start, next_planes,
                    next_fault);
    source_cycle++;
    if (next_de) begin
      frame_de_cycles++;
    end
    prediction_queue[pclk_edge % 64] = prediction;
    fault_queue[(pclk_edge + 1) % 64] = next_fault;
    pixel = pclk_edge + 1 - TAP_LATENCY - tap_shift;
    drive_de = next_de;
    drive_line_start = next_line_start;
    drive_frame_start = next_frame_start;
    drive_planes = next_planes;
    drive_tap = prediction_queue[pixel % 64] ^ fault_queue[pixel % 64];
  endfunction

  always @(posedge pclk) begin
    pixel_edge();
    layer_de <= drive_de;
    layer_ls <= drive_line_start;
    layer_fs <= drive_frame_start;
    layer_argb <= drive_planes;
    tap_rgb <= drive_tap;
  end

  // outputs against every open outcome
  function automatic void check_outputs();
    bit agree[$];
    logic strobe;
    logic interrupt;
    logic [T-1:0] fails;
    bit free_irq;
    bit ok;
    bit all_agree;
    all_agree = 1'b1;
    if (!checking || pclk_edge <= output_free_until) begin
      return;
    end
    strobe = fault_strobe;
    interrupt = irq;
    fails = fail_vec;
    free_irq = irq_free || pclk_edge <= irq_free_until;
    foreach (outcomes[i]) begin
      ok = outcomes[i].pin(OUT_STROBE) === 32'(strobe) && outcomes[i].pin(OUT_FAIL) === 32'(fails);
      if (!free_irq) begin
        ok = ok && outcomes[i].pin(OUT_IRQ) === 32'(interrupt);
      end
      agree.push_back(ok);
      all_agree = all_agree && ok;
    end
    if (!all_agree) begin
      settle(agree, $sformatf("pclk edge %0d: fault_strobe %b fail_vec %h irq %b, expected %0b %h %0b",
                              pclk_edge, strobe, fails, interrupt, outcomes[0].pin(OUT_STROBE)[0],
                              outcomes[0].pin(OUT_FAIL)[T-1:0], outcomes[0].pin(OUT_IRQ)[0]));
    end
    if (strobe_watch && strobe === 1'b1 && strobe_latency < 0) begin
      // the failing tap pixel is at the pins after edge strobe_tap_edge - 1
      strobe_latency = int'(pclk_edge - (strobe_tap_edge - 1));
      strobe_watch = 1'b0;
    end
  endfunction

  always @(negedge pclk) begin
    check_outputs();
  end

  // register port monitor
  // the answer stops being expected from the next rising edge on
  always @(posedge rclk) begin
    rclk_edge++;
    if (answer_taken) begin
      access_expect_ack = 1'b0;
      answer_taken = 1'b0;
    end
    if (access_pending && !access_sampled && !rrst_low && reg_req === 1'b1) begin
      access_sampled = 1'b1;
      access_taken = 1'b1;
      access_sample_time = $realtime;
      access_sample_edge = edge_at($realtime - 0.001);
      access_sample_rcyc = rclk_edge;
      access_in_reset = prst_low;
    end
  end

  always @(negedge rclk) begin
    if (checking) begin
      if (rrst_low && $realtime - rrst_fall_time > 1.0) begin
        if (reg_ack !== 1'b0 || reg_err !== 1'b0 || reg_rdata !== '0) begin
          fail($sformatf("rrst_n low: reg_ack %b reg_err %b reg_rdata %h, all must be low", reg_ack, reg_err,
                         reg_rdata));
        end
      end else if (!rrst_low && $realtime - rrst_rise_time > 1.0) begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
          fail("reg_ack unknown");
        end
        if (reg_ack === 1'b1 && !access_expect_ack) begin
          fail("reg_ack without an access to answer");
        end
        if (reg_ack === 1'b1 && last_ack) begin
          fail("reg_ack high for more than one cycle");
        end
        if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
          fail($sformatf("reg_rdata %h without reg_ack, must be 0", reg_rdata));
        end
      end
    end
    last_ack = reg_ack === 1'b1;
  end

  // model side of an access
  function automatic void access_open(bit we, logic [15:0] address, logic [31:0] data);
    access_pending = 1'b1;
    access_sampled = 1'b0;
    access_taken = 1'b0;
    access_request_edge = pclk_edge;
    access_we = we;
    access_address = address;
    access_data = data;
    access_prst_hit = prst_low;
    access_in_reset = prst_low;
    access_abort = 1'b0;
    access_expect_ack = 1'b1;
    if (we) begin
      foreach (outcomes[i]) begin
        outcomes[i].write_valid = 1'b1;
        outcomes[i].write_done = 1'b0;
        outcomes[i].write_address = address;
        outcomes[i].write_data = data;
        outcomes[i].write_request_edge = pclk_edge;
      end
      if ((address & 16'hFFFC) == ADDR_IRQ_MASK || (address & 16'hFFFC) == ADDR_IRQ_STATUS) begin
        irq_free = 1'b1;
      end
    end
  endfunction

  function automatic void access_close(bit error, logic [31:0] rdata);
    bit agree[$];
    bit may_refuse;
    bit perr;
    logic [31:0] pdata;
    bit unknown;
    bit ok;
    string message;
    read_check_t check;
    logic [15:0] a;
    a = access_address & 16'hFFFC;
    access_pending = 1'b0;
    if (irq_free) begin
      irq_free = 1'b0;
      irq_free_until = pclk_edge;
    end
    if (!access_we && error && rdata !== '0) begin
      fail($sformatf("refused read of 0x%04h returned reg_rdata %h, must be 0", access_address, rdata));
    end
    if (access_prst_hit && !access_in_reset && access_prst_fall > access_ack_time - 4.0 * RCLK_PERIOD - 0.5
        && !error) begin
      // answered normally before prst_n fell, or within four rclk cycles after it when the pclk domain had
      // completed the access; a template write then stands, other effects went with the reset
      if (access_we && a >= ADDR_TEMPLATE && !error) begin
        foreach (outcomes[i]) begin
          agree.push_back(outcomes[i].write_done);
        end
        settle(agree, "bench: no outcome with the template write done");
      end
      foreach (outcomes[i]) begin
        outcomes[i].write_valid = 1'b0;
      end
      return;
    end
    if (access_prst_hit && !access_in_reset && access_ack_time > access_prst_fall + 4.0 * RCLK_PERIOD + 0.5) begin
      fail($sformatf("access to 0x%04h in flight when prst_n fell was answered %0.1f ns after the fall", access_address,
                     access_ack_time - access_prst_fall));
    end
    if (access_prst_hit || access_in_reset) begin
      if (!error) begin
        fail($sformatf("access to 0x%04h in flight or started while prst_n was low was answered without reg_err",
                       access_address));
      end
      foreach (outcomes[i]) begin
        outcomes[i].write_valid = 1'b0;
      end
      return;
    end
    may_refuse = access_sample_time >= prst_rise_time
                 && access_sample_time <= prst_rise_time + 4.0 * pclk_period + 4.0 * RCLK_PERIOD + 0.5;
    if (may_refuse && error) begin
      foreach (outcomes[i]) begin
        agree.push_back(!(access_we && outcomes[i].write_done));
        outcomes[i].write_valid = 1'b0;
      end
      settle(agree, "bench: no outcome without the write");
      return;
    end
    message = "";
    foreach (outcomes[i]) begin
      ok = 1'b1;
      if (access_we) begin
        if (!outcomes[i].write_done) begin
          outcomes[i].perform_write(pclk_edge);
        end
        ok = outcomes[i].write_error == error;
        if (!ok && message == "") begin
          message = $sformatf("write 0x%08h to 0x%04h: reg_err %0b, expected %0b", access_data, access_address,
                              error, outcomes[i].write_error);
        end
        outcomes[i].write_valid = 1'b0;
      end else begin
        outcomes[i].read_register(access_address, perr, pdata, unknown);
        if (perr != error) begin
          ok = 1'b0;
          message = $sformatf("read of 0x%04h: reg_err %0b, expected %0b", access_address, error, perr);
        end else if (!error && outcomes[i].is_dynamic(access_address)) begin
          check.address = access_address;
          check.data = rdata;
          // the value of any pclk edge between the sampled request and the answer
          check.low = 64'(access_sampled ? access_sample_edge : access_request_edge);
          check.high = 64'(edge_at(access_ack_time));
          outcomes[i].read_checks.push_back(check);
        end else if (!error && unknown) begin
          outcomes[i].learn(a, rdata);
        end else if (!error && rdata !== pdata) begin
          ok = 1'b0;
          message = $sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", access_address, rdata, pdata);
        end
      end
      agree.push_back(ok);
    end
    settle(agree, message);
    if (access_we) begin
      merge_outcomes();
    end
  endfunction

  // register port master: one process, so that the handshake exists once in the compiled bench
  bit request_go;
  event request_start;
  event request_done;
  bit request_we;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit request_now;
  int request_hold;
  bit result_answered;
  bit result_error;
  logic [31:0] result_data;

  initial begin
    int latency;
    int limit;
    request_go = 1'b0;
    request_we = 1'b0;
    request_address = '0;
    request_data = '0;
    request_now = 1'b0;
    request_hold = 0;
    result_answered = 1'b0;
    result_error = 1'b0;
    result_data = '0;
    forever begin
      if (!request_go) begin
        @(request_start);
      end
      // requests change on the falling rclk edge, half a cycle before the block samples them
      if (!request_now) begin
        @(negedge rclk);
      end
      reg_req = 1'b1;
      reg_we = request_we;
      reg_addr = request_address;
      reg_wdata = request_data;
      access_open(request_we, request_address, request_data);
      result_answered = 1'b0;
      result_error = 1'b0;
      result_data = '0;
      forever begin
        @(negedge rclk);
        if (access_abort) begin
          break;
        end
        if (!rrst_low && reg_ack === 1'b1) begin
          result_answered = 1'b1;
          result_error = reg_err;
          result_data = reg_rdata;
          access_ack_time = $realtime - RCLK_PERIOD / 2.0;
          break;
        end
        limit = ACCESS_LIMIT + access_slack;
        if (access_sampled && !rrst_low && rclk_edge - access_sample_rcyc > limit) begin
          fail($sformatf("no reg_ack for the access to 0x%04h within %0d rclk cycles", request_address, limit));
          break;
        end
      end
      if (result_answered) begin
        latency = int'(rclk_edge - access_sample_rcyc);
        if (latency > access_latency_max && access_slack == 0) begin
          access_latency_max = latency;
        end
        access_close(result_error, result_data);
      end else begin
        access_pending = 1'b0;
        foreach (outcomes[i]) begin
          outcomes[i].write_valid = 1'b0;
        end
      end
      if (!access_abort) begin
        repeat (request_hold) @(negedge rclk);
        reg_req = 1'b0;
      end
      answer_taken = 1'b1;
      access_abort = 1'b0;
      if (!rrst_low && !prst_low && $realtime - rrst_rise_time > 400.0 && $realtime - prst_rise_time > 400.0) begin
        access_slack = 0;
      end
      request_go = 1'b0;
      -> request_done;
    end
  end

  // one access; now drives the request at once instead of after the next rclk edge
  task automatic access(input bit we, input logic [15:0] address, input logic [31:0] data, input bit now,
                        input int hold_after_ack, output bit answered, output bit error, output logic [31:0] rdata);
    request_we = we;
    request_address = address;
    request_data = data;
    request_now = now;
    request_hold = hold_after_ack;
    request_go = 1'b1;
    -> request_start;
    @(request_done);
    answered = result_answered;
    error = result_error;
    rdata = result_data;
  endtask

  function automatic void expect_write(logic [15:0] address, logic [31:0] data, bit refused, string why);
    if (!result_answered || result_error !== refused) begin
      fail($sformatf("%s: write 0x%08h to 0x%04h answered %0b reg_err %b, the specification asks reg_err %0b", why,
                     data, address, result_answered, result_error, refused));
    end else begin
      pass_note($sformatf("%s: write to 0x%04h reg_err %0b", why, address, result_error));
    end
  endfunction

  function automatic void expect_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, bit refused,
                                      string why);
    if (!result_answered || result_error !== refused || (result_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of 0x%04h gave reg_err %b data 0x%08h, the specification asks reg_err %0b data 0x%08h",
                     why, address, result_error, result_data, refused, expected & mask));
    end else begin
      pass_note($sformatf("%s: read of 0x%04h gave 0x%08h", why, address, result_data));
    end
  endfunction

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    bit answered;
    bit error;
    logic [31:0] rdata;
    access(1'b1, address, data, 1'b0, 0, answered, error, rdata);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input bit refused,
                              input string why);
    bit answered;
    bit error;
    logic [31:0] rdata;
    access(1'b1, address, data, 1'b0, 0, answered, error, rdata);
    expect_write(address, data, refused, why);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit answered;
    bit error;
    access(1'b0, address, '0, 1'b0, 0, answered, error, data);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input bit refused, input string why);
    bit answered;
    bit error;
    logic [31:0] data;
    access(1'b0, address, '0, 1'b0, 0, answered, error, data);
    expect_read(address, expected, mask, refused, why);
  endtask

  // resets
  task automatic reset_pclk(input real length);
    hm_model extra[$];
    hm_model c;
    logic [15:0] a;
    prst_n = 1'b0;
    prst_low = 1'b1;
    prst_fall_time = $realtime;
    output_free_until = pclk_edge + 2;
    if (access_pending) begin
      access_prst_hit = 1'b1;
      access_prst_fall = $realtime;
      access_slack = 20;
      a = access_address & 16'hFFFC;
      foreach (outcomes[i]) begin
        if (outcomes[i].write_valid && !outcomes[i].write_done && a >= ADDR_TEMPLATE) begin
          // a template write in flight is written whole or not at all
          c = outcomes[i].copy();
          c.perform_write(pclk_edge);
          c.write_valid = 1'b0;
          extra.push_back(c);
        end
        outcomes[i].write_valid = 1'b0;
      end
      foreach (extra[i]) begin
        outcomes.push_back(extra[i]);
      end
    end
    foreach (outcomes[i]) begin
      outcomes[i].reset_pclk(pclk_edge);
    end
    merge_outcomes();
    #(length);
    prst_n = 1'b1;
    prst_low = 1'b0;
    prst_rise_time = $realtime;
    prst_release_edge = pclk_edge;
    access_slack = 20;
  endtask

  task automatic reset_rclk(input real length, input bit drop_request);
    hm_model extra[$];
    hm_model c;
    rrst_n = 1'b0;
    rrst_low = 1'b1;
    rrst_fall_time = $realtime;
    access_slack = 20;
    if (access_pending) begin
      if (access_sampled) begin
        // taken by the pclk side or not; if taken, it completes whole
        foreach (outcomes[i]) begin
          if (outcomes[i].write_valid && !outcomes[i].write_done && drop_request) begin
            c = outcomes[i].copy();
            c.perform_write(pclk_edge);
            c.write_valid = 1'b0;
            extra.push_back(c);
          end
        end
        foreach (extra[i]) begin
          outcomes.push_back(extra[i]);
        end
      end
      if (drop_request) begin
        foreach (outcomes[i]) begin
          outcomes[i].write_valid = 1'b0;
        end
        access_abort = 1'b1;
        access_pending = 1'b0;
        reg_req = 1'b0;
        irq_free = 1'b0;
      end
      access_sampled = 1'b0;
    end
    #(length);
    rrst_n = 1'b1;
    rrst_low = 1'b0;
    rrst_rise_time = $realtime;
  endtask

  function automatic real prst_minimum();
    real a;
    real b;
    a = PRST_PCLK_CYCLES * pclk_period;
    b = PRST_RCLK_CYCLES * RCLK_PERIOD;
    return ((a > b) ? a : b) + 0.01;
  endfunction

  function automatic real rrst_minimum();
    real a;
    real b;
    a = RRST_RCLK_CYCLES * RCLK_PERIOD;
    b = RRST_PCLK_CYCLES * pclk_period;
    return ((a > b) ? a : b) + 0.01;
  endfunction

  // first reset of every run, both at their minimum length from the start state
  task automatic power_on();
    fork
      begin
        #(prst_minimum());
        prst_n = 1'b1;
        prst_low = 1'b0;
        prst_rise_time = $realtime;
        prst_release_edge = pclk_edge;
      end
      begin
        #(rrst_minimum());
        rrst_n = 1'b1;
        rrst_low = 1'b0;
        rrst_rise_time = $realtime;
      end
      begin
        repeat (3) @(posedge pclk);
        checking = 1'b1;
      end
    join
    access_slack = 20;
    repeat (8) @(posedge rclk);
  endtask

  // waiting on the pixel source
  task automatic wait_frames(input int count);
    int target;
    target = source_frame + count;
    while (source_frame < target) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // wait until the next frame start is a given number of pclk edges away
  task automatic wait_before_frame_start(input int edges);
    longint target;
    target = frame_start_edge + source_length - edges;
    if (pclk_edge >= target) begin
      wait_frames(1);
      target = frame_start_edge + source_length - edges;
    end
    while (pclk_edge < target) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_in_frame(input int edges);
    wait_frames(1);
    while (pclk_edge < frame_start_edge + edges) begin
      @(posedge pclk);
    end
  endtask

  // configuration helpers
  task automatic set_geometry(input int width, input int height);
    write_expect(ADDR_GEOMETRY, (32'(height) << 16) | 32'(width), 1'b0, "geometry");
  endtask

  task automatic set_window(input int plane, input bit enable, input int x0, input int y0, input int x1, input int y1);
    write(window_address(plane, 0), {enable, 4'd0, 11'(y0), 5'd0, 11'(x0)});
    write(window_address(plane, 1), {5'd0, 11'(y1), 5'd0, 11'(x1)});
  endtask

  task automatic commit_and_wait();
    logic [31:0] data;
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit");
    wait_frames(1);
    wait_edges(50);
    read_expect(ADDR_CONTROL, 32'd0, '1, 1'b0, "commit taken at the frame start");
  endtask

  task automatic load_template(input int t);
    for (int i = 0; i < TEMPLATE_WORDS; i++) begin
      write(template_address(t, i / 4, i % 4), scene_next.template_word[t * TEMPLATE_WORDS + i]);
    end
    loaded_style[t] = -1;
  endtask

  task automatic program_telltale(input int t, input int x, input int y, input int plane, input logic [31:0] colour,
                                  input int tolerance, input int occlusion, input int threshold);
    write_expect(telltale_address(t, TT_ORIGIN), (32'(plane) << 28) | (32'(y) << 16) | 32'(x), 1'b0, "origin");
    write(telltale_address(t, TT_COLOUR), colour);
    write(telltale_address(t, TT_LIMITS), (32'(occlusion) << 8) | 32'(tolerance));
    write(telltale_address(t, TT_THRESHOLD), 32'(threshold));
  endtask

  task automatic place_icon(input int t, input int x, input int y, input int plane, input logic [31:0] colour,
                            input int noise);
    scene_next.icon_on[t] = 1'b1;
    scene_next.icon_x[t] = x;
    scene_next.icon_y[t] = y;
    scene_next.icon_plane[t] = plane;
    scene_next.icon_colour[t] = colour;
    scene_next.icon_noise[t] = noise;
    scene_next.inject_x[t] = x;
    scene_next.inject_y[t] = y;
  endtask

  // counts of one frame of a scene, from a copy of the model
  function automatic void dry_run(hm_scene s, telltale_bits_t mask, output int counts[T], output telltale_bits_t unscanned);
    hm_model m;
    logic [23:0] predictions[64];
    logic [23:0] faults[64];
    logic [23:0] value;
    logic [23:0] tap;
    logic de;
    logic line_start;
    logic frame_start;
    logic [127:0] planes;
    logic [23:0] fault;
    longint e;
    longint pixel;
    int n;
    m = outcomes[0].copy();
    m.clear_frames();
    m.enable = mask;
    m.pending = 1'b1;
    for (int i = 0; i < icon_rows; i++) begin
      predictions[i] = '0;
      faults[i] = '0;
    end
    n = s.frame_cycles();
    e = 100;
    for (int c = 0; c < n + 16; c++) begin
      if (c < n) begin
        s.cycle(c, 0, de, line_start, frame_start, planes, fault);
      end else if (c == n) begin
        s.cycle(0, 0, de, line_start, frame_start, planes, fault);
      end else begin
        de = 1'b0;
        line_start = 1'b0;
        frame_start = 1'b0;
        fault = '0;
      end
      pixel = e - TAP_LATENCY - tap_shift;
      tap = predictions[pixel % 64] ^ faults[pixel % 64];
      faults[e % 64] = fault;
      m.step(e, 1'b0, de, line_start, frame_start, planes, tap, value);
      predictions[e % 64] = value;
      e++;
    end
    for (int t = 0; t < telltale_loop; t++) begin
      counts[t] = int'(m.last_count[t][12:0]);
      unscanned[t] = m.last_count[t][16];
    end
  endfunction

  // checks of the last closed frame, in the middle of the next one
  task automatic check_last_frame(input string why);
    logic [31:0] data;
    hm_model m;
    m = outcomes[0];
    read_expect(ADDR_FAIL_VECTOR, 32'(m.fail_vector), 32'hFFFF_FFFF, 1'b0, {why, ": fail vector"});
    for (int t = 0; t < telltale_loop; t++) begin
      read(telltale_address(t, TT_LAST_COUNT), data);
    end
    read(ADDR_STATUS, data);
    read(ADDR_FRAME_COUNT, data);
    read(ADDR_PIXEL_COUNT, data);
    read(ADDR_IRQ_STATUS, data);
    pass_note($sformatf("%s: frame %0d closed, verdicts %h, model counts read back", why, m.frame_count,
                        m.fail_vector));
  endtask

  function automatic void report_stats(string why, telltale_bits_t mask);
    hm_model m;
    int colour;
    int occlusion;
    int prediction;
    int edge_pixels;
    int dont_care;
    int background;
    int core;
    int passes;
    int failures;
    int at_threshold;
    m = outcomes[0];
    colour = 0;
    occlusion = 0;
    prediction = 0;
    edge_pixels = 0;
    dont_care = 0;
    background = 0;
    core = 0;
    passes = 0;
    failures = 0;
    at_threshold = 0;
    for (int t = 0; t < telltale_loop; t++) begin
      if (mask[t]) begin
        colour += m.stat_colour_fail[t];
        occlusion += m.stat_occlusion_fail[t];
        prediction += m.stat_prediction_fail[t];
        edge_pixels += m.stat_edge[t];
        dont_care += m.stat_dont_care[t];
        background += m.stat_checked_background[t];
        core += m.stat_checked_core[t];
        passes += m.stat_pass_frames[t];
        failures += m.stat_fail_frames[t];
        at_threshold += m.stat_at_threshold[t];
      end
    end
    $display("%s: pixels background %0d core %0d edge %0d don't-care %0d; failed checks colour %0d occlusion %0d prediction %0d; verdicts pass %0d fail %0d, at threshold %0d",
             why, background, core, edge_pixels, dont_care, colour, occlusion, prediction, passes, failures, at_threshold);
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) begin
      fail({"test content: ", what});
    end
  endfunction

  // the frame and scene used by most runs
  task automatic base_display(input int width, input int height);
    scene_next.width = width;
    scene_next.lines = height;
    scene_next.hblank = 8;
    scene_next.vblank = 40;
    scene_next.plane_style[0] = PLANE_GRADIENT;
    scene_next.plane_style[1] = PLANE_CLEAR;
    scene_next.plane_style[2] = PLANE_OPAQUE;
    scene_next.plane_style[3] = PLANE_BLOCKS;
    set_geometry(width, height);
    write_expect(ADDR_ZORDER, 32'h72, 1'b0, "z-order");
    write(ADDR_BACKGROUND, 32'h0020_3040);
    set_window(2, 1'b1, 0, 0, width - 9, height - 1);
    set_window(0, 1'b1, 4, 2, width - 5, height - 3);
    set_window(3, 1'b1, 48, 24, width - 33, height - 17);
    set_window(1, 1'b1, 0, 0, width - 1, height - 1);
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit");
  endtask

  // a telltale with its icon drawn where it is checked
  task automatic add_telltale(input int t, input int x, input int y, input int plane, input int style,
                              input logic [31:0] colour, input int tolerance, input int noise, input int occlusion,
                              input int threshold);
    scene_next.make_template(t, style);
    place_icon(t, x, y, plane, colour, noise);
    if (loaded_style[t] != style) begin
      load_template(t);
      loaded_style[t] = style;
    end
    program_telltale(t, x, y, plane, colour, tolerance, occlusion, threshold);
  endtask

  task automatic set_thresholds(input telltale_bits_t mask, input bit odd_fail);
    int counts[T];
    telltale_bits_t unscanned;
    int threshold;
    dry_run(scene_next, mask, counts, unscanned);
    for (int t = 0; t < telltale_loop; t++) begin
      if (mask[t]) begin
        threshold = counts[t];
        if (odd_fail && t % 2 == 1 && counts[t] > 0) begin
          threshold = counts[t] - 1;
        end
        write(telltale_address(t, TT_THRESHOLD), 32'(threshold));
        $display("telltale %2d: %0d mismatches a frame, threshold %0d", t, counts[t], threshold);
      end
    end
  endtask

  task automatic enable_and_wait(input telltale_bits_t mask);
    logic [31:0] data;
    write_expect(ADDR_ENABLE, 32'(mask), 1'b0, "enable");
    wait_frames(1);
    wait_edges(200);
    read_expect(ADDR_ACTIVE, 32'(mask), 32'hFFFF_FFFF, 1'b0, "active after a frame start");
    read_expect(ADDR_CONTROL, 32'd0, '1, 1'b0, "no commit pending");
  endtask

  // runs

  task automatic run_normal();
    telltale_bits_t mask;
    logic [31:0] data;
    int n[12];
    n = '{0, 3, 4, 7, 9, 11, 12, 15, 16, T - 1, 13, 17};
    base_display(144, 80);
    add_telltale(n[0], 0, 0, 1, STYLE_DISC, 32'hFFC0_2020, 0, 0, 0, 0);
    add_telltale(n[1], 64, 0, 1, STYLE_FRAME, 32'hFF20_C020, 4, 6, 0, 0);
    add_telltale(n[2], 32, 8, 0, STYLE_DISC, 32'hFF10_10F0, 2, 4, 128, 0);
    add_telltale(n[3], 48, 12, 3, STYLE_CHECKED, 32'hFFF0_F000, 2, 4, 255, 0);
    add_telltale(n[4], 80, 16, 2, STYLE_MIXED, 32'hFF80_8080, 8, 10, 255, 0);
    add_telltale(n[5], 80, 16, 1, STYLE_DISC, 32'hC040_A0E0, 3, 5, 0, 0);

    // the second telltales of lanes 6 and 8 are programmed before their lane partners
    add_telltale(n[10], 8, 8, 2, STYLE_DISC, 32'hFF30_A0D0, 4, 5, 255, 0);
    add_telltale(n[11], 80, 0, 2, STYLE_FRAME, 32'hFFD0_9040, 4, 6, 160, 0);
    add_telltale(n[6], 0, 16, 0, STYLE_CORE, 32'hFF60_6060, 10, 12, 200, 0);
    add_telltale(n[7], 72, 0, 2, STYLE_BACKGROUND, 32'h0000_0000, 0, 2, 0, 0);
    add_telltale(n[8], 56, 10, 0, STYLE_MIXED, 32'hFFFF_FF00, 1, 3, 32, 0);
    add_telltale(n[9], 80, 0, 3, STYLE_DISC, 32'hFF40_C0C0, 6, 8, 255, 0);
    mask = '0;
    for (int k = 0; k < 12; k++) begin
      mask[n[k]] = 1'b1;
      scene_next.inject_rate[n[k]] = 1;
    end
    scene_next.inject_rate[n[1]] = 8;
    scene_next.inject_rate[n[7]] = 4;
    scene_next.icon_x[n[8]] = 54;

    // tap faults on core pixels of telltale 13 whose colour and occlusion checks pass
    scene_next.inject_rate[n[10]] = 6;
    set_thresholds(mask, 1'b1);
    write(ADDR_IRQ_MASK, 32'hAAAA_AAAA & MASK_TELLTALES);
    enable_and_wait(mask);
    for (int f = 0; f < normal_frames; f++) begin
      wait_in_frame(3000);
      check_last_frame($sformatf("normal frame %0d", f));
      read(template_address(n[f], 5, 1), data);
      read(template_address(n[9 - f], 63, 3), data);
    end
    write_expect(ADDR_IRQ_STATUS, 32'h0000_00FF, 1'b0, "clear the low interrupt bits");
    read(ADDR_IRQ_STATUS, data);
    write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0, "clear every interrupt bit");
    read(ADDR_IRQ_STATUS, data);
    write(ADDR_IRQ_MASK, 32'h5555_5555 & MASK_TELLTALES);

    // more tap faults and a varying picture
    scene_next.inject_rate[n[3]] = 3;
    scene_next.inject_rate[n[8]] = 9;
    scene_next.vary_by_frame = 1'b1;
    wait_frames(1);
    wait_in_frame(5000);
    check_last_frame("normal frame with more faults");
    wait_edges(200);
    report_stats("normal", mask);
    require(outcomes[0].stat_closures >= 5, "frames closed");
    begin
      int colour;
      int occlusion;
      int prediction;
      int edge_pixels;
      int dont_care;
      int background;
      int core;
      int passes;
      int failures;
      int at_threshold_pass;
      colour = 0;
      occlusion = 0;
      prediction = 0;
      edge_pixels = 0;
      dont_care = 0;
      background = 0;
      core = 0;
      passes = 0;
      failures = 0;
      at_threshold_pass = 0;
      for (int t = 0; t < telltale_loop; t++) begin
        colour += outcomes[0].stat_colour_fail[t];
        occlusion += outcomes[0].stat_occlusion_fail[t];
        prediction += outcomes[0].stat_prediction_fail[t];
        edge_pixels += outcomes[0].stat_edge[t];
        dont_care += outcomes[0].stat_dont_care[t];
        background += outcomes[0].stat_checked_background[t];
        core += outcomes[0].stat_checked_core[t];
        passes += outcomes[0].stat_pass_frames[t];
        failures += outcomes[0].stat_fail_frames[t];
        if (t % 2 == 0) begin
          at_threshold_pass += outcomes[0].stat_at_threshold[t];
        end
      end
      require(colour > 0 && occlusion > 0 && prediction > 0, "every check fails somewhere");
      require(edge_pixels > 0 && dont_care > 0 && background > 0 && core > 0, "every class is present");
      require(passes > 0 && failures > 0, "passing and failing verdicts");
      require(at_threshold_pass > 0, "a count equal to its threshold");
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern[4];
    logic [15:0] a;
    logic [15:0] unmapped[$];
    bit answered;
    bit error;
    pattern[0] = 32'hFFFF_FFFF;
    pattern[1] = 32'h0000_0000;
    pattern[2] = 32'hA5A5_A5A5;
    pattern[3] = 32'h5A5A_5A5A;

    // reset values
    read_expect(ADDR_ID, outcomes[0].id_value(), '1, 1'b0, "ID reset value");
    read_expect(ADDR_CONTROL, 32'd0, '1, 1'b0, "CONTROL reset value");
    read_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFEF, 1'b0, "STATUS reset value");
    read_expect(ADDR_GEOMETRY, GEOMETRY_RESET, '1, 1'b0, "GEOMETRY reset value");
    read_expect(ADDR_ENABLE, 32'd0, '1, 1'b0, "ENABLE reset value");
    read_expect(ADDR_ACTIVE, 32'd0, '1, 1'b0, "ACTIVE reset value");
    read_expect(ADDR_IRQ_STATUS, 32'd0, '1, 1'b0, "IRQ_STATUS reset value");
    read_expect(ADDR_IRQ_MASK, 32'd0, '1, 1'b0, "IRQ_MASK reset value");
    read_expect(ADDR_BACKGROUND, 32'd0, '1, 1'b0, "BACKGROUND reset value");
    read_expect(ADDR_ZORDER, ZORDER_RESET, '1, 1'b0, "ZORDER reset value");
    read_expect(ADDR_WATCHDOG, WATCHDOG_RESET, '1, 1'b0, "WATCHDOG reset value");
    read(ADDR_FRAME_COUNT, data);
    read(ADDR_PIXEL_COUNT, data);
    read_expect(ADDR_FAIL_VECTOR, 32'd0, '1, 1'b0, "FAIL_VECTOR reset value");
    for (int p = 0; p < plane_loop; p++) begin
      read_expect(window_address(p, 0), 32'd0, '1, 1'b0, "WINDOW_START reset value");
      read_expect(window_address(p, 1), 32'd0, '1, 1'b0, "WINDOW_END reset value");
    end
    for (int t = 0; t < telltale_loop; t++) begin
      for (int f = 0; f < plane_loop + 1; f++) begin
        read_expect(telltale_address(t, f), 32'd0, '1, 1'b0, "telltale register reset value");
      end
    end

    // addresses outside the map, and the ignored low address bits
    unmapped = '{16'h0038, 16'h003C, 16'h0080, 16'h00FC, 16'h0120, 16'h0124, 16'h0200, 16'h03FC, 16'h0414, 16'h0418,
                 16'h041C, telltale_address(T - 1, 5), telltale_address(T - 1, 6), telltale_address(T - 1, 7),
                 telltale_address(T, 0), 16'h1000, 16'h3FFC, template_address(T, 0, 0), 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, '1, 1'b1, "read outside the map");
      write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1, "write outside the map");
    end
    read_expect(16'h0001, outcomes[0].id_value(), '1, 1'b0, "address bit 0 ignored");
    read_expect(16'h0002, outcomes[0].id_value(), '1, 1'b0, "address bit 1 ignored");
    read_expect(16'h0003, outcomes[0].id_value(), '1, 1'b0, "address bits 1 and 0 ignored");
    write_expect(16'h0013, 32'h0000_0000, 1'b0, "ENABLE written at a byte address");

    // read-only registers
    write_expect(ADDR_ID, 32'h0, 1'b1, "write to ID");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    write_expect(ADDR_ACTIVE, 32'hFFFF_FFFF, 1'b1, "write to ACTIVE");
    write_expect(ADDR_FRAME_COUNT, 32'h1234_5678, 1'b1, "write to FRAME_COUNT");
    write_expect(ADDR_PIXEL_COUNT, 32'h1234_5678, 1'b1, "write to PIXEL_COUNT");
    write_expect(ADDR_FAIL_VECTOR, 32'hFFFF_FFFF, 1'b1, "write to FAIL_VECTOR");
    for (int t = 0; t < telltale_loop; t += 5) begin
      write_expect(telltale_address(t, TT_LAST_COUNT), 32'h1FFF, 1'b1, "write to TT_LAST_COUNT");
    end
    read_expect(ADDR_ID, outcomes[0].id_value(), '1, 1'b0, "ID unchanged");

    // writable registers keep their named bits; every origin distinct, read back after the other writes
    for (int t = 0; t < telltale_loop; t++) begin
      write(telltale_address(t, TT_ORIGIN), (32'(t % 4) << 28) | (32'(2 * t) << 16) | 32'(3 * t + 1));
    end
    for (int k = 0; k < plane_loop; k++) begin
      write(ADDR_IRQ_MASK, pattern[k]);
      read_expect(ADDR_IRQ_MASK, pattern[k] & MASK_TELLTALES, '1, 1'b0, "IRQ_MASK bits");
      write(ADDR_BACKGROUND, pattern[k]);
      read_expect(ADDR_BACKGROUND, pattern[k] & MASK_BACKGROUND, '1, 1'b0, "BACKGROUND written copy");
      write(ADDR_GEOMETRY, pattern[k]);
      read_expect(ADDR_GEOMETRY, pattern[k] & MASK_GEOMETRY, '1, 1'b0, "GEOMETRY written copy");
      write(ADDR_WATCHDOG, pattern[k] | 32'h0010_0000);
      read_expect(ADDR_WATCHDOG, (pattern[k] | 32'h0010_0000) & MASK_WATCHDOG, '1, 1'b0, "WATCHDOG bits");
      write(ADDR_ENABLE, 32'h0);
      for (int p = 0; p < plane_loop; p++) begin
        write(window_address(p, 0), pattern[k] ^ 32'(p));
        read_expect(window_address(p, 0), (pattern[k] ^ 32'(p)) & MASK_WINDOW_START, '1, 1'b0, "WINDOW_START bits");
        write(window_address(p, 1), pattern[k] ^ 32'(p));
        read_expect(window_address(p, 1), (pattern[k] ^ 32'(p)) & MASK_WINDOW_END, '1, 1'b0, "WINDOW_END bits");
      end
      for (int t = 0; t < telltale_loop; t++) begin
        // every telltale's registers once, the first and the last with every pattern
        if (k != 2 && t != 0 && t != T - 1) begin
          continue;
        end
        write(telltale_address(t, TT_COLOUR), pattern[k] ^ 32'(t));
        read_expect(telltale_address(t, TT_COLOUR), pattern[k] ^ 32'(t), '1, 1'b0, "TT_COLOUR bits");
        write(telltale_address(t, TT_LIMITS), pattern[k] ^ 32'(t));
        read_expect(telltale_address(t, TT_LIMITS), (pattern[k] ^ 32'(t)) & MASK_LIMITS, '1, 1'b0, "TT_LIMITS bits");
        write(telltale_address(t, TT_THRESHOLD), pattern[k] ^ 32'(t));
        read_expect(telltale_address(t, TT_THRESHOLD), (pattern[k] ^ 32'(t)) & MASK_THRESHOLD, '1, 1'b0,
                    "TT_THRESHOLD bits");
      end
    end
    for (int t = 0; t < telltale_loop; t++) begin
      read_expect(telltale_address(t, TT_ORIGIN), (32'(t % 4) << 28) | (32'(2 * t) << 16) | 32'(3 * t + 1), '1, 1'b0,
                  "origin kept through the other writes");
    end

    // origins again from the last telltale down, so that each lane's second origin is written before its first
    for (int t = telltale_loop - 1; t >= 0; t--) begin
      write(telltale_address(t, TT_ORIGIN), (32'((t + 1) % 4) << 28) | (32'(3 * t + 5) << 16) | 32'(5 * t + 2));
    end
    for (int t = 0; t < telltale_loop; t++) begin
      read_expect(telltale_address(t, TT_ORIGIN), (32'((t + 1) % 4) << 28) | (32'(3 * t + 5) << 16) | 32'(5 * t + 2),
                  '1, 1'b0, "origin kept through the lane partner's write");
    end
    write(ADDR_WATCHDOG, WATCHDOG_RESET);
    write(ADDR_IRQ_MASK, 32'h0);
    write_expect(ADDR_ZORDER, 32'hFFFF_FF1B, 1'b0, "z-order with high bits set");
    read_expect(ADDR_ZORDER, 32'h1B, '1, 1'b0, "ZORDER bits");
    write_expect(ADDR_ZORDER, 32'h0000_0000, 1'b1, "z-order with one plane at every level");
    write_expect(ADDR_ZORDER, 32'h0000_00E5, 1'b1, "z-order with plane 1 twice");
    write_expect(ADDR_ZORDER, 32'h0000_00FF, 1'b1, "z-order with plane 3 at every level");
    write_expect(ADDR_ZORDER, 32'h0000_001A, 1'b1, "z-order without plane 3");
    write_expect(ADDR_ZORDER, 32'h0000_0050, 1'b1, "z-order without plane 2 and 3");
    read_expect(ADDR_ZORDER, 32'h1B, '1, 1'b0, "ZORDER unchanged after refusals");
    write_expect(ADDR_ZORDER, 32'h0000_004E, 1'b0, "z-order 1, 0, 3, 2 from the bottom");
    write_expect(ADDR_CONTROL, 32'h0000_0000, 1'b0, "CONTROL written with 0");
    read_expect(ADDR_CONTROL, 32'd0, '1, 1'b0, "no commit requested");

    // sane settings in force, then origins against the geometry in force
    set_geometry(128, 72);
    write(ADDR_ZORDER, 32'hE4);
    for (int p = 0; p < plane_loop; p++) begin
      set_window(p, 1'b1, 0, 0, 127, 71);
    end
    commit_and_wait();
    write_expect(telltale_address(0, TT_ORIGIN), (32'd8 << 16) | 32'd64, 1'b0, "origin on the bottom right corner");
    write_expect(telltale_address(1, TT_ORIGIN), 32'd65, 1'b1, "origin one pixel right of the frame");
    write_expect(telltale_address(1, TT_ORIGIN), (32'd9 << 16), 1'b1, "origin one line below the frame");
    write_expect(telltale_address(1, TT_ORIGIN), 32'h07FF_07FF, 1'b1, "origin far outside the frame");
    write_expect(telltale_address(1, TT_ORIGIN), 32'h3000_0000 | (32'd8 << 16), 1'b0, "origin on plane 3");
    read_expect(telltale_address(1, TT_ORIGIN), 32'h3008_0000, '1, 1'b0, "origin read back");
    set_geometry(200, 100);
    write_expect(telltale_address(2, TT_ORIGIN), 32'd65, 1'b1, "origin against the geometry in force, not the copy");
    commit_and_wait();
    write_expect(telltale_address(2, TT_ORIGIN), 32'd65, 1'b0, "origin after the wider geometry is in force");
    set_geometry(128, 72);
    commit_and_wait();

    // shadowed registers while a commit is pending
    wait_in_frame(100);
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit request");
    read_expect(ADDR_CONTROL, 32'd1, '1, 1'b0, "commit pending");
    read_expect(ADDR_STATUS, 32'd1, 32'h1, 1'b0, "STATUS shows the commit pending");
    write_expect(ADDR_GEOMETRY, 32'h0050_0081, 1'b1, "GEOMETRY while a commit is pending");
    write_expect(ADDR_BACKGROUND, 32'h0011_2233, 1'b1, "BACKGROUND while a commit is pending");
    write_expect(ADDR_ZORDER, 32'h0000_001B, 1'b1, "ZORDER while a commit is pending");
    for (int p = 0; p < plane_loop; p++) begin
      write_expect(window_address(p, 0), 32'h0, 1'b1, "WINDOW_START while a commit is pending");
      write_expect(window_address(p, 1), 32'h0, 1'b1, "WINDOW_END while a commit is pending");
    end
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit again while pending");
    write_expect(ADDR_ENABLE, 32'h0, 1'b0, "ENABLE while a commit is pending");
    write_expect(ADDR_WATCHDOG, WATCHDOG_RESET, 1'b0, "WATCHDOG while a commit is pending");
    read_expect(ADDR_GEOMETRY, 32'h0048_0080, '1, 1'b0, "GEOMETRY unchanged by the refused write");
    wait_frames(1);
    wait_edges(100);
    read_expect(ADDR_CONTROL, 32'd0, '1, 1'b0, "commit done at the frame start");
    write_expect(ADDR_BACKGROUND, 32'h0011_2233, 1'b0, "BACKGROUND after the commit");

    // templates: every word of the last telltale, two words of the others
    for (int t = T - 1; t < telltale_loop; t++) begin
      for (int i = 0; i < TEMPLATE_WORDS; i++) begin
        write(template_address(t, i / 4, i % 4), mix32(32'(t * 1000 + i)));
      end
      for (int i = 0; i < TEMPLATE_WORDS; i++) begin
        read_expect(template_address(t, i / 4, i % 4), mix32(32'(t * 1000 + i)), '1, 1'b0, "template word");
      end
    end
    for (int t = 0; t < telltale_loop - 1; t++) begin
      write(template_address(t, t, t % 4), ~mix32(32'(t)));
      write(template_address(t, 63 - t, 3 - t % 4), mix32(32'(t)));
      read_expect(template_address(t, t, t % 4), ~mix32(32'(t)), '1, 1'b0, "template word");
      read_expect(template_address(t, 63 - t, 3 - t % 4), mix32(32'(t)), '1, 1'b0, "template word");
    end

    // telltale settings and templates against ENABLE and ACTIVE
    scene_next.plane_style[0] = PLANE_OPAQUE;
    add_telltale(3, 32, 4, 0, STYLE_DISC, 32'hFF40_8020, 3, 0, 255, 5);
    add_telltale(4, 0, 0, 0, STYLE_FRAME, 32'hFF20_8040, 3, 0, 255, 0);
    scene_next.inject_rate[4] = 3;
    set_thresholds(32'h18, 1'b0);
    begin
      int counts[T];
      telltale_bits_t unscanned;
      dry_run(scene_next, 32'h10, counts, unscanned);
      require(counts[4] > 0, "tap faults in telltale 4");
      write(telltale_address(4, TT_THRESHOLD), 32'(counts[4] - 1));
    end
    wait_in_frame(100);
    write_expect(ADDR_ENABLE, 32'h18, 1'b0, "enable telltales 3 and 4");
    read_expect(ADDR_ACTIVE, 32'h0, '1, 1'b0, "not active before the frame start");
    write_expect(telltale_address(3, TT_COLOUR), 32'h0, 1'b1, "TT_COLOUR while enabled, not yet active");
    write_expect(template_address(3, 0, 0), 32'h0, 1'b1, "template while enabled, not yet active");
    wait_in_frame(100);
    read_expect(ADDR_ACTIVE, 32'h18, '1, 1'b0, "active after the frame start");
    for (int f = 0; f < plane_loop; f++) begin
      write_expect(telltale_address(3, f), 32'h0, 1'b1, "telltale setting while enabled and active");
    end
    write_expect(template_address(3, 10, 2), 32'h0, 1'b1, "template while enabled and active");
    write_expect(ADDR_ENABLE, 32'h10, 1'b0, "disable telltale 3");
    write_expect(telltale_address(3, TT_LIMITS), 32'h0, 1'b1, "TT_LIMITS while disabled, still active");
    write_expect(template_address(3, 63, 3), 32'h0, 1'b1, "template while disabled, still active");
    write_expect(telltale_address(5, TT_LIMITS), 32'h0000_FF07, 1'b0, "TT_LIMITS of an idle telltale");

    // template reads while the lanes fetch
    for (int i = 0; i < fetch_reads; i++) begin
      read(template_address(4, i * 2, i % 4), data);
      read(template_address(3, 63 - i, i % 4), data);
    end
    wait_in_frame(100);
    read_expect(ADDR_ACTIVE, 32'h10, '1, 1'b0, "telltale 3 no longer active");
    write_expect(telltale_address(3, TT_THRESHOLD), 32'h0, 1'b0, "TT_THRESHOLD once inactive");
    write_expect(template_address(3, 63, 3), scene_next.template_word[3 * TEMPLATE_WORDS + 255], 1'b0,
                 "template once inactive");

    // a request held high after its answer is not served again
    access(1'b0, ADDR_FRAME_COUNT, '0, 1'b0, 12, answered, error, data);
    pass_note("request held for 12 cycles after reg_ack was not served again");
    read_expect(ADDR_ID, outcomes[0].id_value(), '1, 1'b0, "next access after the held request");

    for (int f = 0; f < checked_frames; f++) begin
      wait_in_frame(4000);
      check_last_frame("register run frame");
      read_expect(ADDR_PIXEL_COUNT, 32'(128 * 72), '1, 1'b0, "PIXEL_COUNT of a full frame");
    end
    write_expect(ADDR_IRQ_MASK, 32'h10, 1'b0, "interrupt of telltale 4");
    wait_edges(50);
    write_expect(ADDR_IRQ_STATUS, 32'h10, 1'b0, "clear telltale 4's interrupt");
    read(ADDR_IRQ_STATUS, data);
    wait_in_frame(1000);
    read(ADDR_IRQ_STATUS, data);
    report_stats("registers", 32'h18);
  endtask

  // small display with up to four telltales, for most runs
  function automatic telltale_bits_t slots(logic [3:0] used);
    telltale_bits_t bits;
    bits = '0;
    for (int k = 0; k < plane_loop; k++) begin
      if (used[k]) begin
        bits[slot[k]] = 1'b1;
      end
    end
    return bits;
  endfunction

  task automatic small_display(input logic [3:0] used, input int failing);
    int width;
    int height;
    width = display_width;
    height = display_height;
    scene_next.width = width;
    scene_next.lines = height;
    scene_next.hblank = 8;
    scene_next.vblank = 40;
    scene_next.plane_style[0] = PLANE_GRADIENT;
    scene_next.plane_style[1] = PLANE_CLEAR;
    scene_next.plane_style[2] = PLANE_OPAQUE;
    scene_next.plane_style[3] = PLANE_BLOCKS;
    set_geometry(width, height);
    write(ADDR_BACKGROUND, 32'h0040_4040);
    write(ADDR_ZORDER, 32'(display_zorder));
    set_window(0, 1'b1, 0, 0, width - 1, height - 1);
    set_window(1, 1'b1, 0, 0, width - 1, height - 1);
    set_window(2, 1'b1, 0, 0, width - 1, height - 1);
    set_window(3, 1'b1, 40, 10, width - 38, height - 12);
    // the commit lands at a frame start during the template writes below
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit");

    // colour noise past the tolerance and a few tap faults, so that every class shows in the counts
    if (used[0]) add_telltale(slot[0], 0, 0, 1, STYLE_DISC, 32'hFFE0_2020, 2, 3, 0, 0);
    if (used[1]) add_telltale(slot[1], width - 64, height - 64, 1, STYLE_FRAME, 32'hFF20_E020, 2, 3, 0, 0);
    if (used[2]) add_telltale(slot[2], 32, 4, 1, STYLE_CHECKED, 32'hFF20_20E0, 2, 3, 0, 0);
    if (used[3]) add_telltale(slot[3], 16, 8, 2, STYLE_MIXED, 32'hFFE0_E020, 4, 5, 255, 0);
    for (int k = 0; k < plane_loop; k++) begin
      if (used[k]) begin
        scene_next.inject_rate[slot[k]] = 1;
      end
    end
    if (failing >= 0) begin
      scene_next.inject_rate[slot[failing]] = 4;
    end
    set_thresholds(slots(used), 1'b0);
    if (failing >= 0) begin
      write(telltale_address(slot[failing], TT_THRESHOLD), 32'd2);
    end
  endtask

  task automatic run_geometry();
    int frame;
    int long_frame;
    telltale_bits_t used;
    telltale_bits_t wide;
    slot = '{T - 2, 1, 2, 3};
    used = slots(4'h3);
    wide = used;
    wide[16] = 1'b1;
    wide[17] = 1'b1;
    display_width = 96;
    display_height = 64;

    // rectangles right of the 96-pixel lines, placed while the reset geometry is in force; only the pixels of a
    // line whose line start is missing reach them, at columns that count data-enable pixels alone
    add_telltale(16, 96, 0, 1, STYLE_CORE, 32'hFF80_8080, 0, 0, 0, 4096);
    add_telltale(17, 140, 0, 1, STYLE_CORE, 32'hFF80_8080, 0, 0, 0, 4096);
    small_display(4'h3, -1);
    write(ADDR_IRQ_MASK, 32'(used));
    enable_and_wait(wide);
    frame = 104 * 64 + 40;

    // faulty frames back to back, each checked early in the next one
    scene_next.lines = 52;
    wait_frames(1);
    scene_next.lines = 64;
    scene_next.line_start_skip_from = 30;
    scene_next.line_start_skip_to = 34;
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("short frame");
    require(outcomes[0].status_geometry && outcomes[0].fail_vector == wide, "short frame fails every telltale");
    scene_next.line_start_skip_from = -1;
    scene_next.line_start_skip_to = -1;
    scene_next.de_off_from = 40;
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("frame with four line starts missing");
    require(outcomes[0].last_count[16][12:0] > 0 && outcomes[0].last_count[17][12:0] > 0,
            "lines without a line start reach the rectangles right of the frame");
    scene_next.de_off_from = -1;
    scene_next.lines = 70;
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("data enable low from line 40");
    scene_next.lines = 64;
    scene_next.width = 97;
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("frame of six extra lines");
    scene_next.width = 96;
    scene_next.short_line = 63;
    scene_next.short_line_width = 40;
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("frame with one pixel too many in every line");
    scene_next.short_line = -1;
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("frame whose last line ends after 40 pixels");
    require(outcomes[0].last_count[slot[0]][16] && outcomes[0].last_count[slot[1]][16],
            "rectangles whose last row is cut short are not scanned to their end");
    write_expect(ADDR_IRQ_STATUS, 32'(used), 1'b0, "clear interrupts");

    // frame starts stop while lines go on; the limit ends in the second frame's blanking
    long_frame = 104 * 64 + 200;
    write_expect(ADDR_WATCHDOG, 32'(2 * long_frame - 100), 1'b0, "watchdog two frames");
    scene_next.vblank = 200;
    wait_frames(1);
    scene_next.frame_start_missing = 1'b1;
    wait_frames(1);
    scene_next.frame_start_missing = 1'b0;
    scene_next.vblank = 40;
    wait_frames(1);
    wait_edges(1500);
    read_expect(ADDR_STATUS, 32'h14, 32'h16, 1'b0, "frame open and closed by the watchdog last");
    check_last_frame("watchdog closure with lines going on");
    require(outcomes[0].status_watchdog && outcomes[0].fail_vector == wide, "watchdog closure fails every telltale");

    // the source stops altogether
    write(ADDR_WATCHDOG, 32'(frame + 1000));
    scene_next.lines = 0;
    scene_next.vblank = 6000;
    wait_frames(1);
    scene_next.lines = 64;
    scene_next.vblank = 40;
    wait_edges(3000);
    read_expect(ADDR_STATUS, 32'h0C, 32'h1E, 1'b0, "no frame open, strobe high after the watchdog");
    check_last_frame("watchdog closure with the source stopped");
    wait_frames(1);
    wait_edges(1500);
    read_expect(ADDR_STATUS, 32'h10, 32'h18, 1'b0, "frame open, strobe low after the frame start");

    // a lower limit applies to the open frame at once
    write(ADDR_WATCHDOG, WATCHDOG_RESET);
    scene_next.vblank = 200;
    wait_frames(1);
    scene_next.vblank = 40;
    wait_edges(3000);
    write_expect(ADDR_WATCHDOG, 32'(long_frame - 100), 1'b0, "watchdog lowered in the open frame");
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("watchdog lowered during the frame");
    require(outcomes[0].status_watchdog, "lowered limit closes the frame");

    // limit 0 turns the watchdog off; data enable low for longer than a frame
    write_expect(ADDR_WATCHDOG, 32'd0, 1'b0, "watchdog off");
    wait_frames(1);
    scene_next.lines = 0;
    scene_next.vblank = frame + 2000;
    wait_frames(1);
    scene_next.lines = 64;
    scene_next.vblank = 40;
    wait_frames(1);
    wait_edges(1500);
    check_last_frame("data enable low for a whole frame period, watchdog off");
    require(!outcomes[0].status_watchdog && !outcomes[0].status_geometry && (outcomes[0].fail_vector & used) == 32'h0,
            "a pause is no fault when the watchdog is off");
    report_stats("geometry", used);
    require(outcomes[0].stat_geometry_faults >= 5 && outcomes[0].stat_watchdog_closures >= 3,
            "geometry faults and watchdog closures");
  endtask

  task automatic run_reconfig();
    logic [31:0] data;
    bit answered;
    bit error;
    logic [31:0] windows[2][4];
    logic [7:0] zorders[2];
    longint next_start;
    int commit_offsets[4];
    commit_offsets = '{10, 4, 2, 1};
    slot = '{4, 11, 12, 15};
    small_display(4'hF, 1);
    write(ADDR_IRQ_MASK, 32'(slots(4'hF)));
    enable_and_wait(slots(4'hF));

    // disable, wait for ACTIVE, rewrite, enable
    wait_in_frame(500);
    write_expect(ADDR_ENABLE, 32'(slots(4'hB)), 1'b0, "disable the third telltale");
    write_expect(telltale_address(slot[2], TT_COLOUR), 32'h0, 1'b1, "TT_COLOUR while still active");
    write_expect(template_address(slot[2], 0, 0), 32'h0, 1'b1, "template while still active");
    do begin
      read(ADDR_ACTIVE, data);
    end while (data[slot[2]] === 1'b1);
    pass_note("ACTIVE dropped the third telltale at the frame start");
    scene_next.make_template(slot[2], STYLE_DISC);
    scene_next.icon_colour[slot[2]] = 32'hFF80_40C0;
    load_template(slot[2]);
    program_telltale(slot[2], 40, 8, 1, 32'hFF80_40C0, 3, 0, 0);
    place_icon(slot[2], 40, 8, 1, 32'hFF80_40C0, 4);
    set_thresholds(slots(4'h4), 1'b0);
    write_expect(ADDR_ENABLE, 32'(slots(4'hF)), 1'b0, "enable the third telltale again");
    write_expect(telltale_address(slot[2], TT_COLOUR), 32'h0, 1'b1, "TT_COLOUR once enabled, not yet active");
    write_expect(template_address(slot[2], 5, 1), 32'h0, 1'b1, "template once enabled, not yet active");

    // two sets of shadowed settings
    zorders[0] = 8'hE4;
    zorders[1] = 8'h1B;
    windows[0][0] = 32'h8000_0000;
    windows[0][1] = {5'd0, 11'd71, 5'd0, 11'd127};
    windows[0][2] = 32'h8000_0000;
    windows[0][3] = {5'd0, 11'd71, 5'd0, 11'd127};
    windows[1][0] = {1'b1, 4'd0, 11'd6, 5'd0, 11'd10};
    windows[1][1] = {5'd0, 11'd66, 5'd0, 11'd100};
    windows[1][2] = {1'b1, 4'd0, 11'd20, 5'd0, 11'd30};
    windows[1][3] = {5'd0, 11'd71, 5'd0, 11'd120};
    for (int k = 0; k < commit_steps; k++) begin
      write(ADDR_ZORDER, 32'(zorders[(k + 1) % 2]));
      write(window_address(2, 0), windows[(k + 1) % 2][0]);
      write(window_address(2, 1), windows[(k + 1) % 2][1]);
      write(window_address(0, 0), windows[(k + 1) % 2][2]);
      write(window_address(0, 1), windows[(k + 1) % 2][3]);
      write(ADDR_BACKGROUND, 32'(mix32(32'(k)) & 32'hFFFFFF));
      // the commit request straddles the frame start at a different point each time
      wait_before_frame_start(commit_offsets[k]);
      next_start = frame_start_edge + source_length;
      access(1'b1, ADDR_CONTROL, 32'd1, 1'b1, 0, answered, error, data);
      while (pclk_edge < next_start + 40) begin
        @(posedge pclk);
      end
      read(ADDR_CONTROL, data);
      pass_note($sformatf("commit issued %0d edges before a frame start: taken at %s", commit_offsets[k],
                          choose(data[0], "the next one", "that one")));
      write_expect(ADDR_ZORDER, 32'h4E, data[0], "ZORDER while the commit may still be pending");
      if (data[0]) begin
        wait_frames(1);
      end
      wait_edges(1500);
      check_last_frame("frame after a commit across a frame start");
    end

    // enable change and commit at one frame start
    wait_in_frame(200);
    write(ADDR_ZORDER, 32'hE4);
    write(window_address(3, 0), 32'h0);
    write_expect(ADDR_ENABLE, 32'(slots(4'h7)), 1'b0, "disable the fourth telltale");
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit with an enable change");
    write_expect(window_address(3, 0), 32'h8000_0000, 1'b1, "window while the commit is pending");
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit again while pending");
    wait_frames(1);
    wait_edges(300);
    read_expect(ADDR_ACTIVE, 32'(slots(4'h7)), '1, 1'b0, "enable change taken at the commit's frame start");
    read_expect(ADDR_CONTROL, 32'h0, '1, 1'b0, "commit taken at the same frame start");
    wait_in_frame(3000);
    check_last_frame("frame after the enable change and commit");
    report_stats("reconfig", slots(4'hF));
  endtask

  task automatic run_visibility();
    int counts[T];
    telltale_bits_t unscanned;
    int v[7];
    telltale_bits_t first;
    telltale_bits_t all;
    telltale_bits_t failing;
    v = '{12, 3, 7, 10, T - 2, 16, 1};
    first = '0;
    for (int k = 1; k < 7; k++) begin
      first[v[k]] = 1'b1;
    end
    all = first;
    all[v[0]] = 1'b1;
    failing = '0;
    failing[v[2]] = 1'b1;
    failing[v[3]] = 1'b1;
    failing[v[4]] = 1'b1;
    failing[v[6]] = 1'b1;
    scene_next.width = 192;
    scene_next.lines = 72;
    scene_next.hblank = 8;
    scene_next.vblank = 40;
    scene_next.plane_style[0] = PLANE_OPAQUE;
    scene_next.plane_style[1] = PLANE_CLEAR;
    scene_next.plane_style[2] = PLANE_OPAQUE;
    scene_next.plane_style[3] = PLANE_CLEAR;
    set_geometry(192, 72);
    set_window(0, 1'b1, 0, 0, 191, 71);
    set_window(1, 1'b1, 0, 0, 191, 71);
    set_window(2, 1'b0, 0, 0, 191, 71);
    set_window(3, 1'b1, 130, 52, 191, 71);
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit");

    // the telltale at the origin is enabled later; the others first
    scene_next.make_template(v[0], STYLE_CORE);
    place_icon(v[0], 0, 0, 1, 32'hFFD0_3030, 0);
    load_template(v[0]);
    program_telltale(v[0], 0, 0, 1, 32'hFFD0_3030, 2, 0, 0);
    // its edge pixels are drawn up to 15 off the colour, within twice the tolerance, so it matches in both revisions
    add_telltale(v[1], 64, 0, 1, STYLE_DISC, 32'hFF30_D030, 8, 0, 0, 0);
    add_telltale(v[2], 128, 0, 1, STYLE_DISC, 32'hFF30_30D0, 2, 0, 0, 0);
    scene_next.icon_alpha_zero[v[2]] = 1'b1;
    add_telltale(v[3], 0, 8, 3, STYLE_FRAME, 32'hFFD0_D030, 2, 0, 0, 0);
    add_telltale(v[4], 64, 8, 2, STYLE_FRAME, 32'hFF30_D0D0, 2, 0, 255, 0);
    add_telltale(v[5], 128, 8, 0, STYLE_CHECKED, 32'hFFD0_30D0, 2, 0, 255, 0);
    add_telltale(v[6], 0, 8, 0, STYLE_DISC, 32'hFFD0_D0D0, 4, 1, 255, 0);
    scene_next.icon_x[v[6]] = 2;
    dry_run(scene_next, first, counts, unscanned);
    $display("visibility counts: alpha 0 %0d, uncovered window %0d, disabled window %0d, misplaced %0d, visible %0d %0d",
             counts[v[2]], counts[v[3]], counts[v[4]], counts[v[6]], counts[v[1]], counts[v[5]]);
    require(counts[v[2]] > 1000 && counts[v[3]] > 1000 && counts[v[4]] > 1000, "invisible icons mismatch");
    require(counts[v[1]] == 0 && counts[v[5]] == 0, "visible icons match");
    require(counts[v[6]] > 0, "a misplaced icon mismatches");
    write(ADDR_IRQ_MASK, 32'(all));
    enable_and_wait(first);
    wait_in_frame(3000);
    check_last_frame("invisible icons");
    require(outcomes[0].fail_vector == failing, "alpha 0, uncovered window and misplaced icon fail; visible pass");

    // the telltale at the origin needs its first mask word at the frame-start pixel
    dry_run(scene_next, all & ~first, counts, unscanned);
    require(counts[v[0]] == 0, "clean telltale at the origin");
    // the icon one column to the right misses column 0 of every row and overlaps 63 columns
    scene_next.icon_x[v[0]] = 1;
    dry_run(scene_next, all & ~first, counts, unscanned);
    write(telltale_address(v[0], TT_THRESHOLD), 32'(counts[v[0]] - 1));
    $display("telltale %0d at the origin: %0d mismatches, threshold %0d", v[0], counts[v[0]], counts[v[0]] - 1);
    write_expect(ADDR_ENABLE, 32'(all), 1'b0, "enable the telltale at the origin in the open frame");
    wait_frames(1);
    wait_in_frame(3000);
    check_last_frame("telltale at the origin, enabled at the frame start");
    require(outcomes[0].fail_vector[v[0]], "telltale at the origin fails one count above its threshold");
    report_stats("visibility", all);
  endtask

  task automatic run_tap_shift(input int shift);
    int checked[T];
    int cls;
    logic [31:0] data;
    telltale_bits_t mask;
    scene_next.vary_by_frame = 1'b1;
    // the random opaque plane on top, so that neighbouring predictions differ
    display_zorder = 8'hB4;
    small_display(4'h0, -1);
    scene_next.plane_style[1] = PLANE_NOISE;
    add_telltale(0, 0, 0, 1, STYLE_CORE, 32'hFFE0_2020, 255, 0, 255, 4095);
    add_telltale(5, 64, 8, 2, STYLE_BACKGROUND, 32'h0, 0, 0, 255, 100);
    add_telltale(10, 32, 4, 0, STYLE_CHECKED, 32'hFF20_20E0, 255, 0, 255, 0);
    add_telltale(14, 16, 8, 3, STYLE_MIXED, 32'hFFE0_E020, 255, 0, 255, 0);
    add_telltale(19, 60, 6, 1, STYLE_DISC, 32'hFF80_8080, 255, 0, 255, 8191);
    mask = '0;
    mask[0] = 1'b1;
    mask[5] = 1'b1;
    mask[10] = 1'b1;
    mask[14] = 1'b1;
    mask[19] = 1'b1;
    for (int t = 0; t < telltale_loop; t++) begin
      checked[t] = 0;
      if (mask[t]) begin
        for (int r = 0; r < icon_rows; r++) begin
          for (int c = 0; c < icon_rows; c++) begin
            cls = scene_next.icon_class(t, r, c);
            if (cls <= 1) begin
              checked[t]++;
            end
          end
        end
      end
    end
    tap_shift = shift;
    write(ADDR_IRQ_MASK, 32'(mask));
    enable_and_wait(mask);
    for (int f = 0; f < checked_frames; f++) begin
      wait_in_frame(3000);
      check_last_frame({"tap ", choose(shift < 0, "one clock early", "one clock late")});
      for (int t = 0; t < telltale_loop; t++) begin
        if (mask[t]) begin
          read_expect(telltale_address(t, TT_LAST_COUNT), 32'(checked[t]), '1, 1'b0,
                      $sformatf("telltale %0d counts every checked pixel", t));
        end
      end
    end
    require(outcomes[0].fail_vector == (mask & ~(telltale_bits_t'(1) << 19)), "every telltale but the one at 8191 fails");
    report_stats(choose(shift < 0, "tap_early", "tap_late"), mask);
  endtask

  // frames shorter than the verdict pipeline
  function automatic hm_scene short_frame(int pixels);
    hm_scene s;
    s = scene_next.copy();
    s.width = pixels;
    s.lines = 1;
    s.hblank = 0;
    s.vblank = 0;
    return s;
  endfunction

  function automatic hm_scene pause_frame(int cycles);
    hm_scene s;
    s = scene_next.copy();
    s.lines = 0;
    s.vblank = cycles;
    return s;
  endfunction

  function automatic telltale_bits_t pick(int a, int b = -1, int c = -1);
    telltale_bits_t bits;
    bits = '0;
    bits[a] = 1'b1;
    if (b >= 0) begin
      bits[b] = 1'b1;
    end
    if (c >= 0) begin
      bits[c] = 1'b1;
    end
    return bits;
  endfunction

  task automatic wait_source_frame(input int index);
    while (source_frame < index || pclk_edge < start_edge_of[index]) begin
      @(posedge pclk);
    end
  endtask

  task automatic load_rows(input int t, input int rows);
    for (int i = 0; i < 4 * rows; i++) begin
      write(template_address(t, i / 4, i % 4), scene_next.template_word[t * TEMPLATE_WORDS + i]);
    end
  endtask

  task automatic check_gap(input string why);
    logic [31:0] data;
    read(ADDR_ACTIVE, data);
    read(ADDR_FAIL_VECTOR, data);
    read(ADDR_STATUS, data);
    read(ADDR_FRAME_COUNT, data);
    read(ADDR_IRQ_STATUS, data);
    read(telltale_address(12, TT_LAST_COUNT), data);
    pass_note($sformatf("%s: %0d frames closed, frame enables %h, verdicts %h", why, outcomes[0].frame_count,
                        outcomes[0].active, outcomes[0].fail_vector));
  endtask

  // a chain of short frames copies its first frame's enables while ENABLE changes under it
  task automatic chain_case(input int count, input int length, input int last, input int last_count,
                            input telltale_bits_t first_enables, input telltale_bits_t next_enables, input string why);
    int first;
    telltale_bits_t expected;
    write_expect(ADDR_ENABLE, 32'(first_enables), 1'b0, why);
    write(ADDR_IRQ_STATUS, MASK_TELLTALES);
    first = source_frame + 1;
    for (int k = 0; k < count; k++) begin
      plan.push_back(short_frame(length));
    end
    for (int k = 0; k < last_count; k++) begin
      plan.push_back(short_frame(last));
    end
    wait_source_frame(first);
    write_expect(ADDR_ENABLE, 32'(next_enables), 1'b0, {why, ": ENABLE changed under the chain"});
    require(source_frame < first + count, "ENABLE written before the chain's last frames");
    wait_source_frame(first + count + last_count);
    expected = (last >= ENABLE_HOLD + 1) ? next_enables : first_enables;
    require(outcomes[0].active == expected, $sformatf("%s: frame after the chain takes %h", why, expected));
    wait_edges(20);
    check_gap(why);
  endtask

  // a frame start a few pixels after a real one, with an ENABLE write sampled between the two
  task automatic glitch_case(input int glitch, input telltale_bits_t first_enables, input telltale_bits_t next_enables,
                             input string why);
    int first;
    hm_scene s;
    bit answered;
    bit error;
    logic [31:0] data;
    int failed[T];
    longint start;
    real at;
    real gap;
    real best;
    real start_time;
    int delay;
    write_expect(ADDR_ENABLE, 32'(first_enables), 1'b0, why);
    write(ADDR_IRQ_STATUS, MASK_TELLTALES);

    // the frame start just ahead of an rclk edge, so that the write is sampled right after it
    s = scene_next.copy();
    start = start_edge_of[source_frame] + source_length + s.frame_cycles();
    best = RCLK_PERIOD;
    delay = 0;
    for (int k = 0; k < 4; k++) begin
      at = edge_time[pclk_edge % 64] + real'(start + k - pclk_edge) * pclk_period;
      gap = RCLK_PHASE + RCLK_PERIOD * $ceil((at + 0.5 - RCLK_PHASE) / RCLK_PERIOD) - at;
      if (gap < best) begin
        best = gap;
        delay = k;
        start_time = at;
      end
    end
    s.vblank = s.vblank + delay;
    first = source_frame + 2;
    plan.push_back(s);
    s = scene_next.copy();
    s.glitch_cycle = glitch;
    plan.push_back(s);
    wait_source_frame(first - 1);
    wait_edges(20);
    failed = outcomes[0].stat_fail_frames;
    wait_source_frame(first - 1);
    #(start_time + 0.01 - $realtime);
    access(1'b1, ADDR_ENABLE, 32'(next_enables), 1'b1, 0, answered, error, data);
    require(access_sample_edge == start_edge_of[first], "ENABLE write sampled right after the frame start");
    expect_write(ADDR_ENABLE, 32'(next_enables), 1'b0, {why, ": ENABLE written after the frame start"});
    wait_source_frame(first + 1);
    wait_edges(20);
    require(outcomes.size() == 1, "one outcome");
    for (int t = 0; t < telltale_loop; t++) begin
      require(outcomes[0].stat_fail_frames[t] - failed[t] == (first_enables[t] ? 3 : 0),
              $sformatf("%s: telltale %0d fails in the frames before and after the glitch only when active first", why, t));
    end
    require(outcomes[0].active == next_enables, "ENABLE copied at the next real frame start");
    check_gap(why);
  endtask

  task automatic run_frames();
    hm_scene s;
    int first;
    logic [31:0] data;
    scene_next.width = 64;
    scene_next.lines = 4;
    scene_next.hblank = 8;
    scene_next.vblank = 200;
    scene_next.plane_style[0] = PLANE_GRADIENT;
    scene_next.plane_style[1] = PLANE_CLEAR;
    scene_next.plane_style[2] = PLANE_OPAQUE;
    scene_next.plane_style[3] = PLANE_BLOCKS;
    set_geometry(64, 64);
    write(ADDR_BACKGROUND, 32'h0030_5070);
    for (int p = 0; p < plane_loop; p++) begin
      set_window(p, 1'b1, 0, 0, 63, 63);
    end
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit");

    // every rectangle at the origin; telltale 8 matches its icon, the others see tap faults in their first rows
    scene_next.make_template(8, STYLE_CORE);
    place_icon(8, 0, 0, 2, 32'hFF50_A0F0, 0);
    load_template(8);
    program_telltale(8, 0, 0, 2, 32'hFF50_A0F0, 0, 255, 8191);
    scene_next.make_template(3, STYLE_CORE);
    scene_next.make_template(5, STYLE_BACKGROUND);
    scene_next.make_template(12, STYLE_CORE);
    scene_next.make_template(13, STYLE_MIXED);
    load_rows(3, 4);
    load_rows(5, 4);
    load_rows(12, 4);
    load_rows(13, 4);
    program_telltale(3, 0, 0, 1, 32'hFF20_4060, 8, 255, 0);
    program_telltale(5, 0, 0, 0, 32'hFF20_4060, 8, 255, 8191);
    program_telltale(12, 0, 0, 3, 32'hFF20_4060, 8, 0, 0);
    program_telltale(13, 0, 0, 0, 32'hFF20_4060, 8, 0, 3);
    scene_next.inject_rate[3] = 60;
    scene_next.inject_x[3] = 0;
    scene_next.inject_y[3] = 0;
    write(ADDR_IRQ_MASK, 32'(pick(3, 5, 12) | pick(13)));
    enable_and_wait(pick(8));

    // consecutive frame starts, and chains that end in frames of 12, 13, 11 and 1 pixels
    chain_case(80, 1, 12, 1, pick(8, 3, 12), pick(8, 5, 13), "frames of 1 pixel, then 12");
    chain_case(40, 2, 13, 2, pick(8, 5), pick(8, 12, 13), "frames of 2 pixels, then two of 13");
    chain_case(80, 1, 11, 1, pick(8, 12, 13), pick(8), "frames of 1 pixel, then 11");
    chain_case(40, 2, 1, 1, pick(3, 13), pick(8, 12), "frames of 2 pixels, then 1");
    chain_case(40, 2, 13, 2, pick(8, 12), pick(3, 5), "frames of 2 pixels, then two of 13, lane 6 active first");

    // ENABLE written between a frame start and a glitch 5 or 9 pixels later
    glitch_case(5, pick(3, 8), pick(8), "telltale 3 disabled after the frame start, glitch 5 pixels later");
    glitch_case(5, pick(8), pick(5, 8), "telltale 5 enabled after the frame start, glitch 5 pixels later");
    glitch_case(9, pick(3, 12), pick(5, 13), "lane 6 swapped after the frame start, glitch 9 pixels later");

    // a passing frame, then the watchdog against frame starts L+1 and L edges after the last
    write(ADDR_ENABLE, 32'(pick(8)));
    write(ADDR_IRQ_STATUS, MASK_TELLTALES);
    scene_next.inject_rate[3] = 0;
    s = scene_next.copy();
    s.lines = 64;
    first = source_frame + 1;
    plan.push_back(s);
    s = scene_next.copy();
    s.lines = 2;
    s.vblank = 0;
    plan.push_back(s);
    plan.push_back(pause_frame(157));
    plan.push_back(s);
    plan.push_back(pause_frame(156));
    plan.push_back(s);
    plan.push_back(pause_frame(600));
    wait_source_frame(first + 1);
    wait_edges(20);
    require(outcomes[0].stat_pass_frames[8] > 0 && outcomes[0].fail_vector == '0, "telltale 8 passes a whole frame");
    write_expect(ADDR_WATCHDOG, 32'd300, 1'b0, "watchdog of 300 cycles");
    wait_source_frame(first + 7);
    write_expect(ADDR_WATCHDOG, 32'd0, 1'b0, "watchdog off");
    check_gap("watchdog closures");
    report_stats("frames", pick(3, 5, 8) | pick(12, 13));
    require(outcomes[0].stat_watchdog_closures == 2, "two watchdog closures");
    require(outcomes[0].stat_strobe_rises > 20, "strobe rises in short frames");
    lane_cases();
    lane_memories();
    lane_reads();
  endtask

  // short lines and template reads in the template lanes
  // Every plane word is 0 and every window closed, so a core pixel fails its colour check and the tap matches the
  // background. The frames between the cases are single pixels at (0, 0).
  localparam logic [31:0] LANE_COLOUR = 32'h1234_5678;
  localparam logic [31:0] LANE_CORE = 32'h5555_5555;
  localparam logic [31:0] LANE_DONT_CARE = 32'hFFFF_FFFF;

  function automatic hm_scene lane_frame(int width, int lines, int hblank, int vblank);
    hm_scene s;
    s = scene_next.copy();
    s.width = width;
    s.lines = lines;
    s.hblank = hblank;
    s.vblank = vblank;
    return s;
  endfunction

  task automatic lane_rows(input int t, input int rows, input int words);
    for (int i = 0; i < rows * words; i++) begin
      write(template_address(t, i / words, i % words), LANE_DONT_CARE);
    end
  endtask

  task automatic lane_idle();
    write_expect(ADDR_ENABLE, 32'h0, 1'b0, "lanes: every telltale disabled");
    wait_in_frame(20);
    read_expect(ADDR_ACTIVE, 32'h0, '1, 1'b0, "lanes: no telltale active");
  endtask

  // the frame under test, or the short one right before it, copies ENABLE, so that no earlier frame fetches the words
  // written for it
  task automatic lane_frame_case(input telltale_bits_t enables, input hm_scene test, input hm_scene lead = null);
    int first;
    wait_in_frame(20);
    write_expect(ADDR_ENABLE, 32'(enables), 1'b0, "lanes: enables of the next frame");
    if (lead != null) begin
      plan.push_back(lead);
    end
    first = source_frame + plan.size() + 1;
    plan.push_back(test);
    wait_source_frame(first + 1);
    wait_edges(30);
  endtask

  task automatic lane_count(input int t, input logic [31:0] expected, input string why);
    read_expect(telltale_address(t, TT_LAST_COUNT), expected, '1, 1'b0,
                $sformatf("%s: TT_LAST_COUNT of telltale %0d", why, t));
  endtask

  task automatic lane_cases();
    int dropped;
    write(ADDR_IRQ_MASK, 32'h0);
    lane_idle();
    scene_next = new();
    scene_next.width = 1;
    scene_next.lines = 1;
    scene_next.hblank = 0;
    scene_next.vblank = 400;
    for (int p = 0; p < plane_loop; p++) begin
      scene_next.plane_style[p] = PLANE_FLAT;
      scene_next.plane_colour[p] = '0;
      set_window(p, 1'b0, 0, 0, 63, 63);
    end
    set_geometry(64, 64);
    write(ADDR_BACKGROUND, 32'h0);
    write(ADDR_ZORDER, 32'hE4);
    commit_and_wait();
    for (int t = 0; t < telltale_loop; t++) begin
      program_telltale(t, 0, 0, 0, LANE_COLOUR, 0, 255, 8191);
    end

    // lines of 36 pixels: column 35 of row 0 is don't-care, column 3 of row 1 core
    lane_rows(1, 2, 4);
    write(template_address(1, 1, 0), 32'hFFFF_FF7F);
    lane_frame_case(pick(1), lane_frame(36, 2, 0, 10));
    lane_count(1, 32'h0001_0001, "two lines of 36 pixels");
    lane_idle();

    // two lines of 10 pixels back to back, row 1 core
    lane_rows(0, 10, 1);
    write(template_address(0, 1, 0), LANE_CORE);
    lane_frame_case(pick(0), lane_frame(10, 2, 0, 10));
    lane_count(0, 32'h0001_000A, "two lines of 10 pixels");
    lane_idle();

    // ten lines of one pixel, row 9 core
    write(template_address(0, 1, 0), LANE_DONT_CARE);
    write(template_address(0, 9, 0), LANE_CORE);
    lane_frame_case(pick(0), lane_frame(1, 10, 0, 10));
    lane_count(0, 32'h0001_0001, "ten lines of one pixel");
    lane_idle();

    // both telltales of lane 1 on ten lines of one pixel: telltale 3 gets row 0 in the second cycle, and each later
    // fetch of it is dropped, so its core row 3 counts nothing
    lane_rows(2, 10, 1);
    lane_rows(3, 10, 1);
    write(template_address(2, 2, 0), LANE_CORE);
    write(template_address(3, 3, 0), LANE_CORE);
    dropped = outcomes[0].stat_dropped[3];
    lane_frame_case(pick(2, 3), lane_frame(1, 10, 0, 10));
    lane_count(2, 32'h0001_0001, "ten lines of one pixel, both telltales of lane 1");
    lane_count(3, 32'h0001_0000, "ten lines of one pixel, both telltales of lane 1");
    require(outcomes[0].stat_dropped[3] - dropped == 9, "rows 1 to 9 of telltale 3 dropped");
    lane_idle();

    // the same with telltale 3's core on row 0, after frames that left don't-care words in its buffers
    write(template_address(3, 3, 0), LANE_DONT_CARE);
    write(template_address(3, 0, 0), LANE_CORE);
    lane_frame_case(pick(2, 3), lane_frame(1, 10, 0, 10));
    lane_count(2, 32'h0001_0001, "ten lines of one pixel, telltale 3's row 0 core");
    lane_count(3, 32'h0001_0001, "ten lines of one pixel, telltale 3's row 0 core");
    lane_idle();

    // a frame of one pixel, and right after it two lines of 36 pixels that keep their own fetches
    lane_rows(2, 2, 4);
    lane_rows(3, 2, 4);
    write(template_address(2, 0, 0), LANE_CORE);
    write(template_address(3, 0, 0), LANE_CORE);
    lane_frame_case(pick(2, 3), lane_frame(36, 2, 0, 10), lane_frame(1, 1, 0, 0));
    lane_count(2, 32'h0001_0010, "two lines of 36 pixels after a frame of one pixel");
    lane_count(3, 32'h0001_0010, "two lines of 36 pixels after a frame of one pixel");
    lane_idle();
    lane_frame_ends();
  endtask

  // a fetch left over from the last pixel of a frame, at the next frame's first pixel
  // The frames under test end right before a frame of one pixel at (0, 0). Origins up to X = 37 need a wider geometry.
  task automatic lane_frame_ends();
    set_geometry(120, 70);
    commit_and_wait();

    // one line of 38 pixels with telltales 2 and 3 at X = 5 and 37, and a next first pixel outside both rectangles
    program_telltale(2, 5, 0, 0, LANE_COLOUR, 0, 255, 8191);
    program_telltale(3, 37, 0, 0, LANE_COLOUR, 0, 255, 8191);
    for (int w = 0; w < 4; w++) begin
      write(template_address(2, 0, w), LANE_CORE);
      write(template_address(3, 0, w), LANE_CORE);
    end
    lane_frame_case(pick(2, 3), lane_frame(38, 1, 0, 0));
    lane_count(2, 32'h0001_0021, "one line of 38 pixels, next first pixel outside both rectangles");
    lane_count(3, 32'h0001_0001, "one line of 38 pixels, next first pixel outside both rectangles");
    lane_idle();

    // two lines of 17 pixels with telltales 0 and 1 at X = 0 and 16, and a next first pixel that fetches for telltale 0
    program_telltale(1, 16, 0, 0, LANE_COLOUR, 0, 255, 8191);
    for (int r = 0; r < 2; r++) begin
      write(template_address(0, r, 0), LANE_CORE);
      write(template_address(0, r, 1), LANE_CORE);
      write(template_address(1, r, 0), LANE_CORE);
    end
    lane_frame_case(pick(0, 1), lane_frame(17, 2, 0, 0));
    lane_count(0, 32'h0001_0022, "two lines of 17 pixels, next first pixel fetches for telltale 0");
    lane_count(1, 32'h0001_0002, "two lines of 17 pixels, next first pixel fetches for telltale 0");
    lane_idle();

    // one line of 17 pixels with telltales 4 and 5 at the origin, and a next first pixel that fetches for both
    // Three fetches meet in two cycles there. Telltale 5 loses its last word of the old frame, and the new frame keeps
    // both of its first words.
    for (int t = 4; t < 6; t++) begin
      write(template_address(t, 0, 0), LANE_CORE);
      write(template_address(t, 0, 1), LANE_CORE);
    end
    lane_frame_case(pick(4, 5), lane_frame(17, 1, 0, 0));
    lane_count(4, 32'h0001_0011, "one line of 17 pixels, next first pixel fetches for both");
    lane_count(5, 32'h0001_0010, "one line of 17 pixels, next first pixel fetches for both");
    wait_frames(1);
    wait_edges(30);
    lane_count(4, 32'h0001_0001, "frame of one pixel after a line of 17 pixels");
    lane_count(5, 32'h0001_0001, "frame of one pixel after a line of 17 pixels");
    lane_idle();

    for (int t = 1; t < 4; t++) begin
      program_telltale(t, 0, 0, 0, LANE_COLOUR, 0, 255, 8191);
    end
  endtask

  function automatic telltale_bits_t lane_parity(int parity);
    telltale_bits_t bits;
    bits = '0;
    for (int t = parity; t < telltale_loop; t += 2) begin
      bits[t] = 1'b1;
    end
    return bits;
  endfunction

  task automatic lane_counts(input int parity, input logic [31:0] expected, input string why);
    for (int t = parity; t < telltale_loop; t += 2) begin
      lane_count(t, expected, why);
    end
  endtask

  task automatic lane_drops(input int dropped[T], input int odd, input string why);
    for (int t = 0; t < telltale_loop; t++) begin
      require(outcomes[0].stat_dropped[t] - dropped[t] == (t % 2 == 1 ? odd : 0),
              $sformatf("%s: %0d fetches of telltale %0d dropped", why, t % 2 == 1 ? odd : 0, t));
    end
  endtask

  // the port's order in every memory, both telltales at (0, 0)
  task automatic lane_memories();
    int dropped[T];
    int first;
    for (int t = 0; t < telltale_loop; t++) begin
      lane_rows(t, 10, 1);
      for (int i = 0; i < 6; i++) begin
        write(template_address(t, i / 3, i % 3 + 1), LANE_DONT_CARE);
      end
    end

    // frames of one pixel on consecutive edges, telltale 2m+1 alone, each fetch served in its pixel's own cycle
    for (int t = 1; t < telltale_loop; t += 2) begin
      write(template_address(t, 0, 0), LANE_CORE);
    end
    dropped = outcomes[0].stat_dropped;
    lane_frame_case(lane_parity(1), lane_frame(1, 1, 0, 0), lane_frame(1, 1, 0, 0));
    lane_counts(1, 32'h0001_0001, "frames of one pixel on consecutive edges, odd telltales");
    lane_drops(dropped, 0, "frames of one pixel on consecutive edges, odd telltales");
    lane_idle();

    // two lines of 33 pixels with telltale 2m+1 alone, then a frame whose first pixel fetches for both
    // That frame start drops a leftover of the last pixel, so the last fetch of 2m+1 must be served in its own cycle.
    // ENABLE is written within the first frame and taken by the second.
    for (int t = 1; t < telltale_loop; t += 2) begin
      write(template_address(t, 1, 2), LANE_CORE);
    end
    write_expect(ADDR_ENABLE, 32'(lane_parity(1)), 1'b0, "lanes: odd telltales");
    wait_in_frame(20);
    dropped = outcomes[0].stat_dropped;
    first = source_frame + 1;
    plan.push_back(lane_frame(33, 2, 0, 0));
    wait_source_frame(first);
    write_expect(ADDR_ENABLE, MASK_TELLTALES, 1'b0, "lanes: every telltale from the next frame");
    require(source_frame == first, "ENABLE written within the two lines of 33 pixels");
    wait_source_frame(first + 1);
    wait_edges(30);
    lane_counts(1, 32'h0001_0011, "two lines of 33 pixels, odd telltales, then a first pixel that fetches for both");
    lane_drops(dropped, 0, "two lines of 33 pixels, odd telltales, then a first pixel that fetches for both");
    lane_idle();

    // ten lines of one pixel: 2m takes every row, 2m+1 row 0 in the second cycle and no later row
    for (int t = 0; t < telltale_loop; t += 2) begin
      write(template_address(t, 2, 0), LANE_CORE);
      write(template_address(t + 1, 3, 0), LANE_CORE);
    end
    dropped = outcomes[0].stat_dropped;
    lane_frame_case('1, lane_frame(1, 10, 0, 10));
    lane_counts(0, 32'h0001_0001, "ten lines of one pixel, every telltale");
    lane_counts(1, 32'h0001_0001, "ten lines of one pixel, every telltale");
    lane_drops(dropped, 9, "ten lines of one pixel, every telltale");
    lane_idle();

    // two lines of 64 pixels: each fetch of 2m+1 is left over and served in the next cycle
    for (int t = 0; t < telltale_loop; t += 2) begin
      write(template_address(t, 1, 2), LANE_CORE);
      for (int w = 0; w < 4; w++) begin
        write(template_address(t + 1, 1, w), LANE_CORE);
      end
    end
    dropped = outcomes[0].stat_dropped;
    lane_frame_case('1, lane_frame(64, 2, 0, 10));
    lane_counts(0, 32'h0001_0010, "two lines of 64 pixels, every telltale");
    lane_counts(1, 32'h0001_0050, "two lines of 64 pixels, every telltale");
    lane_drops(dropped, 0, "two lines of 64 pixels, every telltale");
    lane_idle();
  endtask

  // the bound of 6 rclk and 43 pclk cycles is the tighter one at both grades
  task automatic lane_read(input int t, input int row, input logic [31:0] word, input string why);
    int latency;
    real bound;
    read_expect(template_address(t, row, 0), word, '1, 1'b0, why);
    latency = int'(rclk_edge - access_sample_rcyc);
    bound = real'(ANSWER_RCLK) * RCLK_PERIOD + real'(ANSWER_PCLK) * pclk_period;
    if (!result_answered || latency > ACCESS_LIMIT || real'(latency) * RCLK_PERIOD > bound) begin
      fail($sformatf("%s: template read %s, the specification asks an answer within %0d rclk cycles and within %s", why,
                     result_answered ? $sformatf("answered after %0d rclk cycles", latency) : "not answered",
                     ACCESS_LIMIT, $sformatf("%0d rclk and %0d pclk cycles (%0.1f ns)", ANSWER_RCLK, ANSWER_PCLK, bound)));
    end else begin
      pass_note($sformatf("%s: template read answered after %0d rclk cycles", why, latency));
    end
  endtask

  // template reads while fetches of both telltales of a memory take every cycle of its read port
  // A read may take the place of a fetch of telltale 2m+1 there, so column 0 of every odd telltale is don't-care.
  task automatic lane_reads();
    logic [31:0] words[2][64];
    logic [31:0] read_words[T];
    logic [31:0] data;
    hm_scene idle;
    for (int r = 0; r < 64; r++) begin
      words[0][r] = mix32(32'(r + 4400));
      words[1][r] = mix32(32'(r + 4500)) | 32'h3;
      write(template_address(0, r, 0), words[0][r]);
      write(template_address(1, r, 0), words[1][r]);
    end
    for (int t = 2; t < telltale_loop; t++) begin
      read_words[t] = mix32(32'(t + 4600)) | 32'(t % 2 == 1 ? 3 : 0);
      write(template_address(t, 0, 0), mix32(32'(t + 4700)) | 32'(t % 2 == 1 ? 3 : 0));
      write(template_address(t, 1 + t % 7, 0), read_words[t]);
    end
    write_expect(ADDR_ENABLE, MASK_TELLTALES, 1'b0, "lanes: every telltale");
    wait_in_frame(20);
    read_expect(ADDR_ACTIVE, MASK_TELLTALES, '1, 1'b0, "lanes: every telltale active");

    // frames of one pixel on every second edge
    idle = scene_next;
    scene_next = lane_frame(1, 1, 0, 1);
    wait_frames(2);
    for (int k = 0; k < 4; k++) begin
      lane_read(k % 2, 5 * k + 1, words[k % 2][5 * k + 1], "frames of one pixel on every second edge");
      wait_edges(k + 1);
    end
    for (int t = 2; t < telltale_loop; t++) begin
      lane_read(t, 1 + t % 7, read_words[t], $sformatf("frames of one pixel on every second edge, memory %0d", t / 2));
      wait_edges(t % 4 + 1);
    end
    scene_next = idle;
    wait_frames(2);
    write_expect(ADDR_ENABLE, 32'h3, 1'b0, "lanes: telltales 0 and 1");
    wait_in_frame(20);
    read_expect(ADDR_ACTIVE, 32'h3, '1, 1'b0, "lanes: telltales 0 and 1 active");

    // frames of 66 lines of one pixel, one blank edge after each line
    scene_next = lane_frame(1, 66, 1, 0);
    wait_frames(2);
    for (int k = 0; k < 4; k++) begin
      lane_read(1 - k % 2, 63 - 7 * k, words[1 - k % 2][63 - 7 * k], "frames of 66 lines of one pixel");
      read(telltale_address(k % 2, TT_LAST_COUNT), data);
    end
    scene_next = idle;
    wait_frames(2);
    lane_idle();
    lane_full_frames();
    lane_run_reads();
    lane_single_reads();
    report_stats("lanes", pick(0, 1, 2) | pick(3));
  endtask

  // template reads at the first fetches of a full frame
  // Telltales 0, 1, 18 and 19 sit at the origin with FAIL 15, and only row 0, word 0 of their templates is core, so
  // each counts 16 in a 64 x 64 frame. The frame follows 24 lines of one pixel, which keep the read ports busy, and
  // the read of a word of memory 0 or 9 is sampled a set number of pclk edges before the frame start. The read word
  // holds background and don't-care pixels only, so it changes no count.
  localparam logic [31:0] LANE_READ_WORD = 32'h3CF0_0FC3;

  function automatic real edge_time_ahead(longint index);
    return edge_time[pclk_edge % 64] + real'(index - pclk_edge) * pclk_period;
  endfunction

  // a pause, lines of one pixel and a test frame, with a read of telltale t's word sampled offset edges before the
  // test frame starts
  // The read is sampled at the rclk edge whose phase is nearest half a pclk period, so that every offset crosses to
  // pclk in the same number of edges.
  task automatic lane_race(input int t, input int row, input int offset, input int lines, input hm_scene test,
                           input string why);
    longint next_start;
    longint sample_edge;
    longint index;
    real sample_time;
    real at;
    real distance;
    real best;
    int first;
    if (start_edge_of[source_frame] + source_length - pclk_edge < 40) begin
      wait_frames(1);
    end
    next_start = start_edge_of[source_frame] + source_length;
    at = RCLK_PHASE + RCLK_PERIOD * $ceil((edge_time_ahead(next_start + lines) - RCLK_PHASE) / RCLK_PERIOD);
    best = pclk_period;
    for (int i = 0; i < 16; i++) begin
      index = pclk_edge + longint'($floor((at - edge_time_ahead(pclk_edge)) / pclk_period));
      distance = at - edge_time_ahead(index) - pclk_period / 2.0;
      distance = distance < 0.0 ? -distance : distance;
      if (distance < best) begin
        best = distance;
        sample_time = at;
        sample_edge = index;
      end
      at += RCLK_PERIOD;
    end

    first = source_frame + 1;
    plan.push_back(pause_frame(int'(sample_edge + offset - lines - next_start)));
    plan.push_back(lane_frame(1, lines, 0, 0));
    plan.push_back(test);
    #(sample_time - RCLK_PERIOD + 1.0 - $realtime);
    lane_read(t, row, LANE_READ_WORD, why);
    require(access_sample_edge == sample_edge, $sformatf("%s: read sampled on edge %0d", why, sample_edge));
    wait_source_frame(first + 3);
    wait_edges(20);
    require(start_edge_of[first + 2] == sample_edge + offset, $sformatf("%s: frame start on the planned edge", why));
  endtask

  task automatic lane_full_frame(input int t, input int row, input int offset);
    string why;
    why = $sformatf("full frame, read of telltale %0d sampled %0d edges before its start", t, offset);
    lane_race(t, row, offset, 24, lane_frame(64, 64, 0, 0), why);
    if (fail_vec !== T'(32'h000C_0003)) begin
      fail($sformatf("%s: fail_vec %h, the specification asks C0003", why, fail_vec));
    end
    lane_count(0, 32'h0000_0010, why);
    lane_count(1, 32'h0000_0010, why);
    lane_count(18, 32'h0000_0010, why);
    lane_count(19, 32'h0000_0010, why);
  endtask

  task automatic lane_full_frames();
    hm_scene idle;
    int counted[4] = '{0, 1, 18, 19};
    set_geometry(64, 64);
    commit_and_wait();
    foreach (counted[k]) begin
      for (int i = 0; i < TEMPLATE_WORDS; i++) begin
        write(template_address(counted[k], i / 4, i % 4), i == 0 ? LANE_CORE : LANE_DONT_CARE);
      end
      program_telltale(counted[k], 0, 0, 0, LANE_COLOUR, 0, 255, 15);
    end
    write(template_address(1, 23, 0), LANE_READ_WORD);
    write(template_address(18, 40, 0), LANE_READ_WORD);
    idle = scene_next;
    scene_next = lane_frame(1, 1, 0, 200);
    write_expect(ADDR_ENABLE, 32'h000C_0003, 1'b0, "lanes: telltales 0, 1, 18 and 19");

    // offsets round the two at which a read that has waited four cycles meets the frame's first fetches
    // A read reaches lane m after m + 1 bus stages, so the two offsets are 5 + m and 6 + m.
    for (int offset = 3; offset <= 8; offset++) begin
      lane_full_frame(1, 23, offset);
    end
    for (int offset = 12; offset <= 17; offset++) begin
      lane_full_frame(18, 40, offset);
    end
    lane_idle();

    // the same in every memory with a frame of one line of 20 pixels, at those two offsets
    // Row 0, word 0 is core, and the rest of the line and the six lines of one pixel before it are don't-care.
    for (int t = 0; t < telltale_loop; t++) begin
      if (!(t inside {counted})) begin
        for (int r = 0; r < 6; r++) begin
          write(template_address(t, r, 0), r == 0 ? LANE_CORE : LANE_DONT_CARE);
        end
        write(template_address(t, 0, 1), LANE_DONT_CARE);
      end
      if (t % 2 == 0) begin
        write(template_address(t, 63, 0), LANE_READ_WORD);
      end
    end
    scene_next = lane_frame(1, 1, 0, 120);
    write_expect(ADDR_ENABLE, MASK_TELLTALES, 1'b0, "lanes: every telltale");
    for (int m = 0; m < telltale_loop / 2; m++) begin
      for (int offset = 5 + m; offset <= 6 + m; offset++) begin
        lane_line_race(m, offset);
      end
    end
    scene_next = idle;
    lane_idle();
  endtask

  // template reads in frames of one-pixel lines with no blanking, on every memory
  // Both telltales of each memory sit at the origin, so every cycle of each read port holds a leftover and a fetch,
  // and a read goes ahead of them only once it has waited four cycles. A read that waited for a free cycle instead
  // would miss the answer bound. The read of memory m is sampled m + 1 edges before the frame start, which brings it to
  // its lane with the fetches of row 1, so it takes the place of the leftover of row 4 of telltale 2m, or of row 5 if
  // the crossing takes a cycle more. Row 2 of 2m is core and counts unless the read goes ahead too early.
  // The other rows up to row 5 keep the words of the cases before, with row 0 core and the rest don't-care. Fetches
  // of 2m + 1 after its row 0 are dropped, so its rows 6 to 9 keep older words too.
  localparam int LANE_RUN_LINES = 44;

  task automatic lane_run_reads();
    hm_scene idle;
    string why;
    for (int t = 0; t < telltale_loop; t++) begin
      if (t % 2 == 0) begin
        write(template_address(t, 2, 0), LANE_CORE);
      end
      if (!(t inside {0, 1, 18, 19})) begin
        for (int r = t % 2 == 0 ? 6 : 10; r < LANE_RUN_LINES; r++) begin
          write(template_address(t, r, 0), LANE_DONT_CARE);
        end
      end
    end
    idle = scene_next;
    scene_next = lane_frame(1, 1, 0, 120);
    write_expect(ADDR_ENABLE, MASK_TELLTALES, 1'b0, "lanes: every telltale");
    for (int m = 0; m < telltale_loop / 2; m++) begin
      why = $sformatf("%0d lines of one pixel, read of memory %0d", LANE_RUN_LINES, m);
      lane_race(2 * m, 63, m + 1, 1, lane_frame(1, LANE_RUN_LINES, 0, 20), why);
      lane_count(2 * m, 32'h0001_0002, why);
      lane_count(2 * m + 1, 32'h0001_0001, why);
    end
    scene_next = idle;
    lane_idle();
  endtask

  task automatic lane_line_race(input int m, input int offset);
    string why;
    why = $sformatf("line of 20 pixels, read of memory %0d sampled %0d edges before its start", m, offset);
    lane_race(2 * m, 63, offset, 6, lane_frame(20, 1, 0, 0), why);
    lane_count(2 * m, 32'h0001_0010, why);
    lane_count(2 * m + 1, 32'h0001_0010, why);
  endtask

  // template reads while telltale 2m alone fetches on every edge, on every memory
  // Only the even telltales are enabled and each sits at the origin, so in lines of one pixel the read port of memory
  // m holds a fetch of telltale 2m in every cycle and no leftover. The read of memory m is sampled 20 edges into a
  // frame of 40 such lines and reaches its lane within it. It waits four cycles and then goes ahead of the fetch of
  // its cycle, which is left over, and each later fetch of the frames that follow without a blank edge is served in
  // the cycle after its pixel's, so no fetch is dropped. A read taken together with the fetch of its cycle is never
  // answered. The frame under test is one pixel at (0, 0), whose row 0 is core.
  localparam int LANE_SINGLE_LINES = 40;

  task automatic lane_single_reads();
    hm_scene idle;
    string why;
    int dropped[T];
    idle = scene_next;
    scene_next = lane_frame(1, 1, 0, 120);
    write_expect(ADDR_ENABLE, 32'(lane_parity(0)), 1'b0, "lanes: even telltales");
    dropped = outcomes[0].stat_dropped;
    for (int m = 0; m < telltale_loop / 2; m++) begin
      why = $sformatf("%0d lines of one pixel with telltale %0d alone, read of memory %0d", LANE_SINGLE_LINES, 2 * m,
                      m);
      lane_race(2 * m, 63, LANE_SINGLE_LINES / 2, LANE_SINGLE_LINES, lane_frame(1, 1, 0, 20), why);
      lane_count(2 * m, 32'h0001_0001, why);
    end
    lane_drops(dropped, 0, "lines of one pixel with the even telltales alone");
    scene_next = idle;
    lane_idle();
  endtask

  task automatic run_workload();
    int width;
    int height;
    telltale_bits_t mask;
    logic [31:0] pixels;
    logic [31:0] data;
    real start_ns;
    longint start_edge;
    longint measured_de;
    int x[T];
    width = 640;
    height = 64;

    // settings and templates while the source still sends small frames, every origin first
    set_geometry(width, height);
    write(ADDR_ZORDER, 32'h9C);
    write(ADDR_BACKGROUND, 32'h0010_2030);
    set_window(0, 1'b1, 0, 0, width - 1, height - 1);
    set_window(1, 1'b1, 100, 3, width - 101, height - 4);
    set_window(2, 1'b1, 0, 0, width / 2 - 1, height - 1);
    set_window(3, 1'b1, 300, 0, 600, height - 1);
    for (int t = 0; t < telltale_loop; t++) begin
      x[t] = (t * (width - 64)) / (T - 1);
      write_expect(telltale_address(t, TT_ORIGIN), (32'(t % 4) << 28) | 32'(x[t]), 1'b0, "origin");
    end
    for (int t = 0; t < telltale_loop; t++) begin
      scene_next.make_template(t, t % 6);
      // colour noise just past the tolerance; even telltales are never occluded, so many core pixels pass every
      // check but the tap's, and the class of every pixel shows in the count
      place_icon(t, x[t], 0, t % 4, {8'hFF, 24'(mix32(32'(t)))}, 6 + t % 5);
      load_template(t);
      write(telltale_address(t, TT_COLOUR), {8'hFF, 24'(mix32(32'(t)))});
      write(telltale_address(t, TT_LIMITS), (32'((t % 2 == 0) ? 255 : 128 + t) << 8) | 32'(4 + t % 5));
      scene_next.inject_rate[t] = 1;
    end
    scene_next.vary_by_frame = 1'b1;
    scene_next.plane_style[0] = PLANE_GRADIENT;
    scene_next.plane_style[1] = PLANE_NOISE;
    scene_next.plane_style[2] = PLANE_OPAQUE;
    scene_next.plane_style[3] = PLANE_BLOCKS;
    scene_next.inject_rate[5] = 2;
    scene_next.inject_rate[11] = 3;
    mask = '1;
    begin
      hm_scene long_lines;
      int counts[T];
      telltale_bits_t unscanned;
      long_lines = scene_next.copy();
      long_lines.width = width;
      long_lines.lines = height;
      dry_run(long_lines, mask, counts, unscanned);
      for (int t = 0; t < telltale_loop; t++) begin
        write(telltale_address(t, TT_THRESHOLD), 32'((t % 2 == 1 && counts[t] > 0) ? counts[t] - 1 : counts[t]));
      end
    end
    write(telltale_address(0, TT_THRESHOLD), 32'd0);
    write(ADDR_IRQ_MASK, MASK_TELLTALES);

    // long lines from the next frame start, every telltale active, the new settings committed there
    wait_frames(1);
    write_expect(ADDR_ENABLE, 32'(mask), 1'b0, "enable every telltale");
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit the long-line geometry");
    scene_next.width = width;
    scene_next.lines = height;
    strobe_latency = -1;
    strobe_watch = 1'b0;
    wait_frames(1);
    start_ns = $realtime;
    start_edge = pclk_edge;

    // template reads on every lane while the lanes fetch, then a short frame after this one
    for (int t = 0; t < telltale_loop; t++) begin
      read(template_address(t, (3 * t) % 64, t % 4), data);
    end
    scene_next.lines = 8;
    wait_frames(1);
    measured_de = last_frame_de_cycles;
    $display("FIGURE workload_from_ns %0d", longint'(start_ns));
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", pclk_edge - start_edge);
    scene_next.lines = height;
    wait_edges(300);
    read(ADDR_PIXEL_COUNT, pixels);
    check_last_frame("workload frame");
    read_expect(ADDR_ACTIVE, 32'(mask), '1, 1'b0, "every telltale active");
    $display("FIGURE pixels_per_kcycle %0d", (longint'(pixels) * 1000) / measured_de);
    if (strobe_latency < 0) begin
      fail("no fault strobe in the workload");
    end else begin
      $display("FIGURE strobe_latency_cycles %0d", strobe_latency);
    end
    require(longint'(pixels) == measured_de, "every driven pixel counted");

    // the short frame fails every telltale, then each interrupt bit is cleared
    wait_frames(1);
    wait_edges(300);
    check_last_frame("short frame of long lines");
    require(outcomes[0].fail_vector == mask && outcomes[0].status_geometry, "short frame fails every telltale");
    write_expect(ADDR_IRQ_STATUS, 32'h5555_5555, 1'b0, "clear the even interrupt bits");
    read(ADDR_IRQ_STATUS, data);
    write_expect(ADDR_IRQ_STATUS, 32'hAAAA_AAAA, 1'b0, "clear the odd interrupt bits");
    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, 1'b0, "every interrupt bit cleared");
    report_stats("workload", mask);
  endtask

  // resets of the pclk domain
  task automatic run_reset_pclk();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [15:0] address;
    bit answered;
    bit error;
    real offset;
    int kind;
    slot = '{6, 13, 2, 3};
    small_display(4'h3, 1);
    write(ADDR_IRQ_MASK, 32'(slots(4'h3)));
    enable_and_wait(slots(4'h3));

    // alone, in mid-frame, at the minimum length
    wait_in_frame(4000);
    reset_pclk(prst_minimum());
    pass_note("prst_n low for its minimum length in mid-frame");
    access(1'b0, ADDR_ENABLE, '0, 1'b1, 0, answered, error, data);
    pass_note($sformatf("read in the first rclk cycle after prst_n rose: reg_err %0b", error));
    // past the window in which an access may still be refused
    wait_edges(12);
    read_expect(ADDR_ENABLE, 32'h0, '1, 1'b0, "ENABLE reset");
    read_expect(ADDR_ACTIVE, 32'h0, '1, 1'b0, "ACTIVE reset");
    read_expect(ADDR_GEOMETRY, GEOMETRY_RESET, '1, 1'b0, "GEOMETRY reset");
    read_expect(ADDR_IRQ_STATUS, 32'h0, '1, 1'b0, "IRQ_STATUS reset");
    read_expect(ADDR_FRAME_COUNT, 32'h0, '1, 1'b0, "FRAME_COUNT reset");
    read_expect(ADDR_STATUS, 32'h0, '1, 1'b0, "STATUS reset, no frame open");
    read_expect(telltale_address(slot[1], TT_ORIGIN), 32'h0, '1, 1'b0, "TT_ORIGIN reset");
    read_expect(template_address(slot[1], 0, 0), scene_next.template_word[slot[1] * TEMPLATE_WORDS], '1, 1'b0,
                "template kept through prst_n");
    read_expect(template_address(slot[0], 63, 3), scene_next.template_word[slot[0] * TEMPLATE_WORDS + 255], '1, 1'b0,
                "template kept through prst_n");

    // the same again with a write in the first cycle after it ends
    wait_in_frame(7000);
    reset_pclk(prst_minimum());
    access(1'b1, ADDR_IRQ_MASK, 32'h3, 1'b1, 0, answered, error, data);
    pass_note($sformatf("write in the first rclk cycle after prst_n rose: reg_err %0b", error));
    read(ADDR_IRQ_MASK, data);

    // access started while prst_n is low
    fork
      reset_pclk(prst_minimum());
      begin
        #(60.0);
        write_expect(ADDR_BACKGROUND, 32'h0012_3456, 1'b1, "write while prst_n is low");
        read_expect(ADDR_ID, 32'h0, '1, 1'b1, "read while prst_n is low");
      end
    join
    wait_edges(20);
    read_expect(ADDR_BACKGROUND, 32'h0, '1, 1'b0, "refused write had no effect");

    // reset swept over a template write, a template read and a register write
    for (int i = 0; i < 8; i++) begin
      write(template_address(7, i, i % 4), mix32(32'(i + 7000)));
      write(template_address(6, i, i % 4), mix32(32'(i + 6000)));
    end
    for (int k = 0; k < prst_sweep_steps; k++) begin
      kind = k % 3;
      offset = 2.7 + 7.3 * (k / 3);
      old_word = mix32(32'(k));
      if (kind == 0) begin
        address = template_address(9, k % 64, k % 4);
        write(address, old_word);
      end else if (kind == 1) begin
        address = template_address(7, k % 8, k % 8 % 4);
      end else begin
        address = telltale_address(8, TT_COLOUR);
      end
      fork
        access(kind != 1, address, ~old_word, 1'b0, 0, answered, error, data);
        begin
          @(posedge rclk);
          #(offset);
          reset_pclk(prst_minimum());
        end
      join
      wait_edges(20);
      read(address, data);
      if (kind == 0) begin
        if (data !== old_word && data !== ~old_word) begin
          fail($sformatf("template word after prst_n during its write is %h, neither old %h nor new %h", data,
                         old_word, ~old_word));
        end else begin
          pass_note($sformatf("prst_n %.1f ns into a template write: reg_err %0b, word %s", offset, error,
                              choose(data === old_word, "old", "new")));
        end
      end else begin
        // a later read on the same lane, which a stale answer would spoil
        read(template_address(6, k % 8, k % 8 % 4), data);
        pass_note($sformatf("prst_n %.1f ns into a %s: reg_err %0b", offset,
                            choose(kind == 1, "template read", "register write"), error));
      end
    end

    // normal work after the resets
    wait_edges(20);
    small_display(4'h3, 0);
    enable_and_wait(slots(4'h3));
    wait_in_frame(3000);
    check_last_frame("frames after pclk resets");
  endtask

  // resets of the rclk domain, and both together
  task automatic run_reset_rclk();
    logic [31:0] data;
    logic [31:0] value;
    bit answered;
    bit error;
    real offset;
    slot = '{10, 17, 2, 3};
    small_display(4'h3, 1);
    write(ADDR_IRQ_MASK, 32'(slots(4'h2)));
    enable_and_wait(slots(4'h3));

    // alone, between accesses, with frames checked on
    wait_in_frame(3000);
    @(posedge rclk);
    #(3.0);
    reset_rclk(rrst_minimum(), 1'b1);
    access(1'b0, ADDR_ENABLE, '0, 1'b1, 0, answered, error, data);
    if (!answered || error || data !== 32'(slots(4'h3))) begin
      fail($sformatf("read in the first rclk cycle after rrst_n rose gave reg_err %b data %h, expected %h",
                     error, data, slots(4'h3)));
    end else begin
      pass_note("read in the first rclk cycle after rrst_n rose is held and served");
    end
    read_expect(ADDR_GEOMETRY, 32'h0048_0080, '1, 1'b0, "settings unchanged by rrst_n");
    read_expect(ADDR_ACTIVE, 32'(slots(4'h3)), '1, 1'b0, "ACTIVE unchanged by rrst_n");
    wait_in_frame(3000);
    check_last_frame("frame across rrst_n");

    // reset swept over a write, request dropped or held through the reset
    for (int k = 0; k < rrst_sweep_steps; k++) begin
      value = mix32(32'(k + 100));
      offset = 1.9 + 6.1 * k;
      fork
        access(1'b1, telltale_address(5, TT_COLOUR), value, 1'b0, 0, answered, error, data);
        begin
          @(posedge rclk);
          #(offset);
          reset_rclk(rrst_minimum(), k % 2 == 0);
          if (k % 2 == 0) begin
            access(1'b0, telltale_address(5, TT_COLOUR), '0, 1'b1, 0, answered, error, data);
            if (!answered || error) begin
              fail("read in the first rclk cycle after rrst_n rose was not served");
            end
          end
        end
      join
      read(telltale_address(5, TT_COLOUR), data);
      pass_note($sformatf("rrst_n %.1f ns into a write, request %s: register %s", offset,
                          choose(k % 2 == 0, "dropped", "held"), choose(data === value, "written", "not written")));
      if (k % 2 == 1 && data !== value) begin
        fail("write held through rrst_n was not served after it");
      end
    end
    wait_in_frame(3000);
    check_last_frame("frames during rrst_n sweep");

    // both resets together at their minimum lengths, in mid-traffic and mid-access
    wait_in_frame(2000);
    fork
      access(1'b1, ADDR_IRQ_MASK, 32'h0, 1'b0, 0, answered, error, data);
      begin
        @(posedge rclk);
        #(25.0);
        fork
          reset_pclk(prst_minimum());
          reset_rclk(rrst_minimum(), 1'b1);
        join
        access(1'b0, ADDR_ID, '0, 1'b1, 0, answered, error, data);
        pass_note($sformatf("read in the first rclk cycle after both resets: reg_err %0b", error));
      end
    join
    wait_edges(20);
    read_expect(ADDR_ENABLE, 32'h0, '1, 1'b0, "ENABLE reset by both resets");
    read_expect(ADDR_IRQ_MASK, 32'h0, '1, 1'b0, "IRQ_MASK reset by both resets");
    read_expect(ADDR_ZORDER, ZORDER_RESET, '1, 1'b0, "ZORDER reset by both resets");
    read_expect(ADDR_WATCHDOG, WATCHDOG_RESET, '1, 1'b0, "WATCHDOG reset by both resets");
    read_expect(ADDR_FAIL_VECTOR, 32'h0, '1, 1'b0, "FAIL_VECTOR reset by both resets");
    read_expect(ADDR_STATUS, 32'h0, '1, 1'b0, "STATUS reset by both resets");

    // both again, rrst_n released first
    wait_edges(500);
    fork
      reset_pclk(prst_minimum());
      begin
        #(5.0);
        reset_rclk(rrst_minimum(), 1'b1);
        access(1'b0, ADDR_ID, '0, 1'b1, 0, answered, error, data);
        if (!answered || !error) begin
          fail("access while prst_n is still low was not refused");
        end else begin
          pass_note("access after rrst_n while prst_n is low is refused");
        end
      end
    join
    wait_edges(20);
    small_display(4'h3, 0);
    enable_and_wait(slots(4'h3));
    wait_in_frame(3000);
    check_last_frame("frames after both resets");
  endtask

  // edge pixels in the ECO revision, off in one channel by once, twice and twice plus one the tolerance
  task automatic run_eco();
    int telltale[6];
    int x[6];
    int y[6];
    int plane[6];
    int tolerance[6];
    int occlusion[6];
    logic [31:0] colour[6];
    logic [31:0] template_word[TEMPLATE_WORDS];
    logic [31:0] word;
    int column;
    int cls;
    telltale_bits_t mask;
    int edge_fail[6];
    if (outcomes[0].revision != REVISION_ECO) begin
      fail($sformatf("run eco needs the ECO revision, and the block shows revision 0x%02h", outcomes[0].revision));
      return;
    end
    read_expect(ADDR_ID, {ID_NAME, REVISION_ECO, 8'(T)}, '1, 1'b0, "ID of the ECO revision");

    // plane 1 leaves the last eight rows of its rectangles uncovered, plane 2 the outer eight columns
    scene_next.width = 128;
    scene_next.lines = 72;
    scene_next.hblank = 8;
    scene_next.vblank = 40;
    scene_next.plane_style[0] = PLANE_OPAQUE;
    scene_next.plane_style[1] = PLANE_CLEAR;
    scene_next.plane_style[2] = PLANE_CLEAR;
    scene_next.plane_style[3] = PLANE_BLOCKS;
    set_geometry(128, 72);
    write(ADDR_ZORDER, 32'hE4);
    set_window(0, 1'b1, 0, 0, 127, 71);
    set_window(1, 1'b1, 0, 0, 127, 55);
    set_window(2, 1'b1, 8, 0, 119, 71);
    set_window(3, 1'b1, 0, 0, 127, 71);
    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit");

    // mostly edge pixels, with edges in the first and the last word of nearly every row
    for (int row = 0; row < icon_rows; row++) begin
      for (int w = 0; w < icon_words; w++) begin
        word = '0;
        for (int i = 0; i < word_pixels; i++) begin
          column = 16 * w + i;
          cls = 2;
          if (column % 5 == 2) begin
            cls = 1;
          end else if (column % 7 == 3) begin
            cls = 0;
          end else if ((row + column) % 31 == 17) begin
            cls = 3;
          end
          word[2*i +: 2] = 2'(cls);
        end
        template_word[row * 4 + w] = word;
      end
    end

    // tolerance 0 at the origin and 127 at the end of the lines; 128 and 255 reach no edge failure, and the telltale at
    // 128 is occluded wherever a plane above covers it. The other runs have no failing edge pixel in telltales 2, 5,
    // 8 and 14, so these take the tolerances that fail. Twice each of their tolerances plus one is all ones (1, 3,
    // 127, 255), so a failing difference that loses any one bit passes.
    telltale = '{2, 5, 7, 19, 8, 14};
    x = '{0, 64, 64, 0, 0, 64};
    y = '{0, 8, 0, 8, 4, 4};
    plane = '{1, 2, 1, 2, 0, 0};
    tolerance = '{0, 127, 128, 255, 1, 63};
    occlusion = '{128, 200, 0, 255, 255, 0};
    colour = '{32'h0080_8080, 32'hFF00_FF00, 32'hFF00_FF00, 32'h00FF_00FF, 32'h8080_8080, 32'h00FF_00FF};
    mask = '0;
    for (int k = 0; k < 6; k++) begin
      mask[telltale[k]] = 1'b1;
      for (int i = 0; i < TEMPLATE_WORDS; i++) begin
        scene_next.template_word[telltale[k] * TEMPLATE_WORDS + i] = template_word[i];
      end
      load_template(telltale[k]);
      program_telltale(telltale[k], x[k], y[k], plane[k], colour[k], tolerance[k], occlusion[k], 0);
      place_icon(telltale[k], x[k], y[k], plane[k], colour[k], 1);
      scene_next.icon_edge_tolerance[telltale[k]] = tolerance[k];
      scene_next.inject_rate[telltale[k]] = 16;
    end
    set_thresholds(mask, 1'b1);
    write(ADDR_IRQ_MASK, 32'(mask));
    enable_and_wait(mask);
    wait_in_frame(3000);
    check_last_frame("edge rule, counts at and one over the thresholds");

    // other tap faults and plane colours
    scene_next.vary_by_frame = 1'b1;
    wait_frames(1);
    wait_in_frame(3000);
    check_last_frame("edge rule, varied frame");
    report_stats("eco", mask);
    for (int k = 0; k < 6; k++) begin
      edge_fail[k] = outcomes[0].stat_edge_fail[telltale[k]];
      $display("eco: telltale %0d, tolerance %0d, %0d edge pixels failing", telltale[k], tolerance[k], edge_fail[k]);
    end
    require(edge_fail[0] > 0 && edge_fail[1] > 0 && edge_fail[4] > 0 && edge_fail[5] > 0,
            "edge pixels fail beyond twice the tolerance");
    require(edge_fail[2] == 0 && edge_fail[3] == 0, "no edge pixel fails at tolerance 128 or 255");
  endtask

  // test watchdog
  initial begin
    real limit_ms;
    limit_ms = 30.0;
    if (test_name == "workload") begin
      limit_ms = 40.0;
    end
    #(limit_ms * 1.0e6);
    fail($sformatf("bench watchdog: run %s did not finish within %.0f ms of simulated time", test_name, limit_ms));
    $display("BENCH FAIL");
    $finish;
  end

  // each run in a process of its own, which keeps the compiled bench small
  event run_start;
  event run_done;

  initial begin
    logic [31:0] id;
    #0.002;
    power_on();
    pass_note($sformatf("run %s: resets released at their minimum lengths", test_name));

    // the revision that the block shows decides the model's rule for edge pixels
    read(ADDR_ID, id);
    if (id[31:16] !== ID_NAME || id[7:0] !== 8'(T) || !(id[15:8] inside {REVISION_BASE, REVISION_ECO})) begin
      fail($sformatf("ID reads 0x%08h, which names no revision of the block", id));
    end else begin
      pass_note($sformatf("ID 0x%08h, revision 0x%02h", id, id[15:8]));
    end
    if (!(test_name inside {"normal", "registers", "geometry", "reconfig", "visibility", "tap_early", "tap_late",
                            "reset_pclk", "reset_rclk", "workload", "frames", "eco"})) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    -> run_start;
    @(run_done);
    wait_edges(200);
    if (outcomes.size() > 1) begin
      $display("note: %0d outcomes still open at the end", outcomes.size());
    end
    $display("run %s: %0d checks, %0d errors, longest access %0d rclk cycles", test_name, checks, errors,
             access_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    @(run_start);
    if (test_name == "normal") begin
      run_normal();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "registers") begin
      run_registers();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "geometry") begin
      run_geometry();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reconfig") begin
      run_reconfig();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "visibility") begin
      run_visibility();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "tap_early" || test_name == "tap_late") begin
      run_tap_shift(test_name == "tap_early" ? -1 : 1);
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reset_pclk") begin
      run_reset_pclk();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reset_rclk") begin
      run_reset_rclk();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "frames") begin
      run_frames();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      -> run_done;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "eco") begin
      run_eco();
      -> run_done;
    end
  end

endmodule
