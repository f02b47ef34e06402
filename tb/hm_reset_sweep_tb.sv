`timescale 1ns/1ps

module hm_reset_sweep_tb;

  localparam real RCLK_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 11.26;
  localparam real DRIVE_DELAY = 0.5;
  localparam int ANSWER_BOUND = 4;
  localparam int SERVE_BOUND = 40;

  logic        rclk = 1'b0;
  logic        rclk_rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        pclk_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        test_enable = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_wdata;
  logic        access_done = 1'b0;
  logic        access_error = 1'b0;
  logic [31:0] access_rdata = '0;

  hm_reg_port dut (.*);

  always #(RCLK_PERIOD / 2.0) rclk = ~rclk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // register file stand-in
  // It answers each access it is given once its answer time has come, and keeps the answer word afterwards as
  // the register file does. The pclk reset drops an answer that is still due.
  real answer_time;
  logic [31:0] answer_word;
  bit answer_due;
  int takes;

  always @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      answer_due = 1'b0;
      access_done <= #(DRIVE_DELAY) 1'b0;
    end else begin
      access_done <= #(DRIVE_DELAY) 1'b0;
      if (access_valid === 1'b1) begin
        answer_due = 1'b1;
        takes++;
      end else if (answer_due && $realtime >= answer_time) begin
        answer_due = 1'b0;
        access_done <= #(DRIVE_DELAY) 1'b1;
        access_error <= #(DRIVE_DELAY) 1'b0;
        access_rdata <= #(DRIVE_DELAY) answer_word;
      end
    end
  end

  // answers seen by the master, in the middle of each rclk cycle
  int acks;
  int unknowns;
  real ack_time;
  logic ack_error;
  logic [31:0] ack_data;

  always @(negedge rclk) begin
    if ($isunknown(reg_ack)) begin
      unknowns++;
    end else if (reg_ack) begin
      acks++;
      ack_time = $realtime - RCLK_PERIOD / 2.0;
      ack_error = reg_err;
      ack_data = reg_rdata;
      reg_req <= #(DRIVE_DELAY) 1'b0;
    end
  end

  task automatic rclk_cycles(input int count);
    repeat (count) @(posedge rclk);
  endtask

  task automatic request(input logic [15:0] address);
    @(negedge rclk);
    acks = 0;
    unknowns = 0;
    takes = 0;
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
  endtask

  task automatic release_pclk_reset();
    @(negedge pclk);
    pclk_rst_n = 1'b1;
  endtask

  // one step: both resets, an access, and the pclk reset falling at the given offset from an rclk edge
  // The fall is placed against the edge that samples the request (window) or against the fourth edge after it,
  // with the answer not yet given (pending) or due 40 ns before the fall (answered).
  int failures;
  int steps;
  int normal_answers;
  real latest_answer;

  task automatic sweep_step(input int step, input string family, input real offset);
    real edge_time;
    real fall_time;
    logic [31:0] word;
    string fault;

    @(negedge rclk);
    rclk_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    reg_req = 1'b0;
    answer_time = 1.0e9;
    rclk_cycles(4);
    @(negedge rclk);
    rclk_rst_n = 1'b1;
    release_pclk_reset();
    rclk_cycles(6);

    word = {16'hA5C3, 16'(step)};
    answer_word = word;
    request(16'(4 * step));
    edge_time = $realtime + RCLK_PERIOD / 2.0;
    if (family != "window") begin
      edge_time += ANSWER_BOUND * RCLK_PERIOD;
    end
    fall_time = edge_time + offset;
    if (family == "answered") begin
      answer_time = fall_time - 40.0;
    end
    #(fall_time - $realtime);
    pclk_rst_n = 1'b0;
    #(ANSWER_BOUND * RCLK_PERIOD + 1.0);

    fault = "";
    if (unknowns > 0) begin
      fault = "reg_ack unknown";
    end else if (acks == 0) begin
      fault = $sformatf("no answer within %0d rclk cycles of the fall", ANSWER_BOUND);
    end else if (acks > 1) begin
      fault = $sformatf("%0d answers", acks);
    end else if (ack_error === 1'b1 && ack_data !== '0) begin
      fault = $sformatf("refused with reg_rdata %h", ack_data);
    end else if (ack_error === 1'b0 && (family != "answered" || ack_data !== word)) begin
      fault = $sformatf("answered without reg_err, reg_rdata %h", ack_data);
    end
    if (acks == 1) begin
      normal_answers += ack_error === 1'b0;
      if (ack_time - fall_time > latest_answer) begin
        latest_answer = ack_time - fall_time;
      end
    end

    // The reset stays low 30 pclk cycles, above its minimum, and a late answer counts here too.
    #(30.0 * PCLK_PERIOD - (ANSWER_BOUND * RCLK_PERIOD + 1.0));
    release_pclk_reset();
    reg_req = 1'b0;
    rclk_cycles(12);
    if (fault == "" && (acks != 1 || unknowns > 0)) begin
      fault = $sformatf("%0d answers by the end of the reset", acks);
    end else if (fault == "" && takes != (family == "window" ? 0 : 1)) begin
      fault = $sformatf("access taken %0d times by the pclk side", takes);
    end

    // next access after the resets
    if (fault == "") begin
      word = ~word;
      answer_word = word;
      answer_time = 0.0;
      request(16'(4 * step + 2));
      rclk_cycles(SERVE_BOUND);
      if (unknowns > 0 || acks != 1 || ack_error !== 1'b0 || ack_data !== word) begin
        fault = $sformatf("next access: %0d answers, reg_err %b, reg_rdata %h", acks, ack_error, ack_data);
      end
    end

    steps++;
    if (fault != "") begin
      failures++;
      $display("step %0d %s %.3f ns: %s", step, family, offset, fault);
    end
  endtask

  int sweep_steps = 400;
  int start_ps = -3000;
  int step_ps = 10;

  initial begin
    void'($value$plusargs("sweep_steps=%d", sweep_steps));
    void'($value$plusargs("start_ps=%d", start_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    for (int k = 0; k < sweep_steps; k++) begin
      sweep_step(3 * k, "pending", (start_ps + k * step_ps) / 1000.0);
      sweep_step(3 * k + 1, "answered", (start_ps + k * step_ps) / 1000.0);
      sweep_step(3 * k + 2, "window", (start_ps + k * step_ps) / 1000.0);
    end
    if (steps == 0) begin
      $display("SWEEP FAIL: no steps");
      $error("no steps");
    end else if (failures > 0) begin
      $display("SWEEP FAIL: %0d of %0d steps", failures, steps);
      $error("%0d of %0d steps failed", failures, steps);
    end else begin
      $display("SWEEP PASS: %0d steps, offsets %0d to %0d ps by %0d ps", steps, start_ps,
               start_ps + (sweep_steps - 1) * step_ps, step_ps);
      $display("%0d answers without reg_err, the latest reg_ack raised %.1f ns after the fall", normal_answers,
               latest_answer);
    end
    $finish;
  end

endmodule
