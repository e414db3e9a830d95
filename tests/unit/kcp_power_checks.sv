// ---------------------------------------------------------------------------
// kcp_power_checks.sv : clock gate, idle and hold checks
// ---------------------------------------------------------------------------

// ---------------------------------------------------------------------------
// Shared state
// ---------------------------------------------------------------------------

package kcp_power_checks;

  localparam int LANES   = 8;
  localparam int REPORTS = 4;

  // set by the bench
  // Gates behind other gates lose their clock when idle, so every probe
  // runs on the bench's own clock instead. Pins, outputs and enables are
  // sampled at its falling edge, where they have settled, and the gate
  // checks run at the rising edge that ends the cycle. At the rising edge
  // itself, Verilator can already show the new value of a gated register.
  bit clock        = 1'b0;
  bit top_bench    = 1'b0;
  bit top_idle     = 1'b0;
  bit top_reset    = 1'b0;
  bit input_timing = 1'b0;
  time reset_change = 0;

  // lanes found
  string lane_path [$];
  bit    lane_idle           [LANES] = '{default: 1'b0};
  bit    lane_reset          [LANES] = '{default: 1'b0};
  int    lane_gates          [LANES] = '{default: 0};
  int    lane_idle_cycles    [LANES] = '{default: 0};
  int    lane_long_stretches [LANES] = '{default: 0};
  int    lane_jobs           [LANES] = '{default: 0};
  int    gates = 0;
  int    flattened_gates = 0;

  // counts
  int reset_checks = 0;
  int reset_misses = 0;
  int idle_checks = 0;
  int idle_misses = 0;
  int top_idle_checks = 0;
  int top_idle_misses = 0;
  int top_lane_misses = 0;
  int test_enable_misses = 0;
  int timing_misses = 0;
  int result_checks = 0;
  int result_misses = 0;
  int operand_checks = 0;
  int operand_misses = 0;
  int job_misses = 0;

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  function automatic int lane_of(string path);
    for (int l = 0; l < lane_path.size(); l++) begin
      int length;

      length = lane_path[l].len();
      if (path.len() > length && path.substr(0, length - 1) == lane_path[l] && path[length] == ".") begin
        return l;
      end
    end
    return -1;
  endfunction

  function automatic void miss(string rule, int count, string text);
    if (count <= REPORTS) begin
      $display("POWER MISS %s: %s at %0t", rule, text, $time);
    end
  endfunction

  // Verdict
  // Every check must have checked something, so a bind that found no gate
  // or a bench that never went idle fails instead of passing empty.
  function automatic int verdict(int top_idle_cycles, int top_long_stretches);
    int failed;

    failed = 0;
    $display("power: %0d clock gates, %0d lanes", gates, lane_path.size());
    if (top_bench && lane_path.size() == 0) begin
      $display("power: NOT CHECKED in this build: R3 per lane, R4, R5 and R4-14, since no kcp_lane is left");
      $display("power: in the netlist (%0d gates under u_lane), only R1 and R6 run on the lanes' gates",
               flattened_gates);
    end
    for (int l = 0; l < lane_path.size(); l++) begin
      $display("power: lane %s, %0d gates, %0d idle cycles, %0d stretches of 40 or more, %0d jobs",
               lane_path[l], lane_gates[l], lane_idle_cycles[l], lane_long_stretches[l], lane_jobs[l]);
    end
    $display("power: R1 %0d gate cycles in reset checked, %0d low", reset_checks, reset_misses);
    $display("power: R1 %0d test enables high with scan_en low", test_enable_misses);
    $display("power: R3 %0d gate cycles in lane idle checked, %0d high", idle_checks, idle_misses);
    $display("power: R4 %0d result cycles checked, %0d changes without a beat", result_checks, result_misses);
    if (top_bench) begin
      $display("power: R1 %0d enable changes between edges", timing_misses);
      $display("power: R5 %0d operand cycles checked, %0d changes without a beat", operand_checks, operand_misses);
      $display("power: R6 %0d top idle cycles, %0d stretches of 200 or more", top_idle_cycles, top_long_stretches);
      $display("power: R6 %0d gate cycles in top idle checked, %0d high, %0d lane cycles not idle",
               top_idle_checks, top_idle_misses, top_lane_misses);
      $display("power: R4-14 %0d JOB commands with reserved bits set", job_misses);
    end

    if (gates == 0) begin
      $display("POWER FAIL no clock gate found");
      failed++;
    end
    if (lane_path.size() == 0 && !(top_bench && flattened_gates != 0)) begin
      $display("POWER FAIL no lane found");
      failed++;
    end
    if (top_bench && lane_path.size() != 0 && lane_path.size() != 4) begin
      $display("POWER FAIL %0d lanes found in the top, expected 4", lane_path.size());
      failed++;
    end
    for (int l = 0; l < lane_path.size(); l++) begin
      if (lane_gates[l] == 0) begin
        $display("POWER FAIL no clock gate in lane %s", lane_path[l]);
        failed++;
      end
      if (!top_bench && lane_long_stretches[l] == 0) begin
        $display("POWER FAIL lane %s had no idle stretch of 40 cycles", lane_path[l]);
        failed++;
      end
      if (top_bench && lane_jobs[l] == 0) begin
        $display("POWER FAIL lane %s received no JOB", lane_path[l]);
        failed++;
      end
    end
    if (reset_checks == 0 || reset_misses != 0) begin
      $display("POWER FAIL R1 gate enable in reset");
      failed++;
    end
    if (test_enable_misses != 0) begin
      $display("POWER FAIL R1 gate test enable");
      failed++;
    end
    if ((lane_path.size() != 0 && idle_checks == 0) || idle_misses != 0) begin
      $display("POWER FAIL R3 lane idle");
      failed++;
    end
    if ((lane_path.size() != 0 && result_checks == 0) || result_misses != 0) begin
      $display("POWER FAIL R4 result hold");
      failed++;
    end
    if (top_bench) begin
      if (timing_misses != 0) begin
        $display("POWER FAIL R1 gate enable not from registers");
        failed++;
      end
      if ((lane_path.size() != 0 && operand_checks == 0) || operand_misses != 0) begin
        $display("POWER FAIL R5 operand hold");
        failed++;
      end
      if (top_long_stretches == 0 || top_idle_checks == 0 || top_idle_misses != 0 || top_lane_misses != 0) begin
        $display("POWER FAIL R6 top idle");
        failed++;
      end
      if (job_misses != 0) begin
        $display("POWER FAIL R4-14 reserved JOB bits");
        failed++;
      end
    end
    return failed;
  endfunction

endpackage

// ---------------------------------------------------------------------------
// Lane probe
// ---------------------------------------------------------------------------

module kcp_lane_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_valid,
  input logic [3:0]  cmd_code,
  input logic [31:0] cmd_data,
  input logic        sts_busy,
  input logic        opd_s_valid,
  input logic [31:0] opd_s_data,
  input logic        opd_n_valid,
  input logic [31:0] opd_n_data,
  input logic        res_s_valid,
  input logic [8:0]  res_s_addr,
  input logic [31:0] res_s_data,
  input logic        res_n_valid,
  input logic [8:0]  res_n_addr,
  input logic [31:0] res_n_data
);

  import kcp_power_checks::*;

  int          lane = -1;
  string       path;
  int          quiet = 0;
  int          stretch = 0;
  logic [2:0]  reset_history = '0;
  bit          armed = 1'b0;
  logic [40:0] south_last;
  logic [40:0] north_last;
  logic [31:0] s_operand_last;
  logic [31:0] n_operand_last;

  initial begin
    path = parent($sformatf("%m"));
    lane = lane_path.size();
    lane_path.push_back(path);
  end

  always @(negedge clock) begin
    bit quiet_now;
    bit idle;
    bit lane_reset_edge;
    bit block_reset_edge;

    // Lane idle, in this cycle and the 16 before
    quiet_now = rst_n === 1'b1 && sts_busy === 1'b0 && cmd_valid === 1'b0
                && opd_s_valid === 1'b0 && opd_n_valid === 1'b0;
    idle = quiet_now && quiet >= 16;
    quiet = quiet_now ? quiet + 1 : 0;
    lane_idle[lane] = idle;
    if (idle) begin
      lane_idle_cycles[lane]++;
      stretch++;
      if (stretch == 40) begin
        lane_long_stretches[lane]++;
      end
    end else begin
      stretch = 0;
    end

    // Reset windows
    // The lane's own reset register follows rst_n one edge later. The hold
    // rules skip the edge that starts this cycle when it falls in the
    // reset or is the first edge after it. The lane's reset is asserted at
    // that edge if rst_n was low two cycles ago, and the block's reset, which
    // drives rst_n, if rst_n was low in the cycle before.
    lane_reset[lane] = reset_history[0];
    lane_reset_edge  = reset_history[1] || reset_history[2];
    block_reset_edge = reset_history[0] || reset_history[1];
    if (rst_n === 1'b0) begin
      armed = 1'b1;
    end

    // Result hold
    if (armed && !lane_reset_edge) begin
      result_checks++;
      if ({res_s_addr, res_s_data} != south_last && res_s_valid !== 1'b1) begin
        result_misses++;
        miss("R4", result_misses, $sformatf("lane %s res_s changed from %h to %h without res_s_valid",
                                              path, south_last, {res_s_addr, res_s_data}));
      end
      if ({res_n_addr, res_n_data} != north_last && res_n_valid !== 1'b1) begin
        result_misses++;
        miss("R4", result_misses, $sformatf("lane %s res_n changed from %h to %h without res_n_valid",
                                              path, north_last, {res_n_addr, res_n_data}));
      end
    end
    south_last = {res_s_addr, res_s_data};
    north_last = {res_n_addr, res_n_data};

    // Operand hold and reserved JOB bits, as the top drives them
    if (top_bench && armed && !block_reset_edge) begin
      operand_checks++;
      if (opd_s_data != s_operand_last && opd_s_valid !== 1'b1) begin
        operand_misses++;
        miss("R5", operand_misses, $sformatf("lane %s opd_s_data changed from %h to %h without opd_s_valid",
                                               path, s_operand_last, opd_s_data));
      end
      if (opd_n_data != n_operand_last && opd_n_valid !== 1'b1) begin
        operand_misses++;
        miss("R5", operand_misses, $sformatf("lane %s opd_n_data changed from %h to %h without opd_n_valid",
                                               path, n_operand_last, opd_n_data));
      end
    end
    s_operand_last = opd_s_data;
    n_operand_last = opd_n_data;

    if (top_bench && rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_code == 4'd1) begin
      lane_jobs[lane]++;
      if (cmd_data[31:16] != 16'h0000) begin
        job_misses++;
        miss("R4-14", job_misses, $sformatf("lane %s JOB %h with reserved bits set", path, cmd_data));
      end
    end

    reset_history = {reset_history[1:0], rst_n !== 1'b1};
  end

  // Top idle covers the lane
  always @(posedge clock) begin
    if (top_idle && !lane_idle[lane]) begin
      top_lane_misses++;
      miss("R6", top_lane_misses, $sformatf("lane %s not idle in a top idle cycle", path));
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Gate probe
// ---------------------------------------------------------------------------

// Bound to the kit cell inside kcp_clock_gate rather than to the wrapper, so
// that the checks still find every gate in a flattened netlist.
module kcp_gate_probe (
  input logic GATE,
  input logic SCE
);

  import kcp_power_checks::*;

  int    lane = -2;
  string path;
  time   last_edge = 0;
  logic  enable;
  logic  test_enable;
  bit    sampled = 1'b0;

  always @(negedge clock) begin
    enable      = GATE;
    test_enable = SCE;
    sampled     = 1'b1;
  end

  // Checks of the cycle that this edge ends
  always @(posedge clock) begin
    last_edge = $time;
    if (lane == -2) begin
      path = parent($sformatf("%m"));
      lane = lane_of(path);
      gates++;
      if (lane >= 0) begin
        lane_gates[lane]++;
      end else if (top_bench && path.len() > 0) begin
        for (int i = 0; i + 7 <= path.len(); i++) begin
          if (path.substr(i, i + 6) == ".u_lane") begin
            flattened_gates++;
            break;
          end
        end
      end
    end

    if (sampled && test_enable !== 1'b0) begin
      test_enable_misses++;
      miss("R1", test_enable_misses, $sformatf("gate %s test enable %b in functional mode", path, test_enable));
    end

    // Reset
    if (sampled && (top_reset || (lane >= 0 && lane_reset[lane]))) begin
      reset_checks++;
      if (enable !== 1'b1) begin
        reset_misses++;
        miss("R1", reset_misses, $sformatf("gate %s enable %b in reset", path, enable));
      end
    end

    // Idle
    if (lane >= 0 && lane_idle[lane]) begin
      idle_checks++;
      if (enable !== 1'b0) begin
        idle_misses++;
        miss("R3", idle_misses, $sformatf("gate %s enable %b in a lane idle cycle", path, enable));
      end
    end
    if (top_idle) begin
      top_idle_checks++;
      if (enable !== 1'b0) begin
        top_idle_misses++;
        miss("R6", top_idle_misses, $sformatf("gate %s enable %b in a top idle cycle", path, enable));
      end
    end
  end

  // Enables from registers
  // The bench moves its inputs between edges, so an enable that follows an
  // input through logic changes away from an edge. A reset edge is exempt,
  // since the synchronizer asserts the reset at once. The command and
  // operand input gates of a lane take their valid pins, which the top
  // drives from registers, so they change only at edges too.
  always @(GATE) begin
    if (input_timing && $time != last_edge && $time != reset_change && lane != -2) begin
      timing_misses++;
      miss("R1", timing_misses, $sformatf("gate %s enable changed between edges", path));
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Binds
// ---------------------------------------------------------------------------

bind kcp_lane kcp_lane_probe u_power_lane_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .cmd_valid   (cmd_valid),
  .cmd_code    (cmd_code),
  .cmd_data    (cmd_data),
  .sts_busy    (sts_busy),
  .opd_s_valid (opd_s_valid),
  .opd_s_data  (opd_s_data),
  .opd_n_valid (opd_n_valid),
  .opd_n_data  (opd_n_data),
  .res_s_valid (res_s_valid),
  .res_s_addr  (res_s_addr),
  .res_s_data  (res_s_data),
  .res_n_valid (res_n_valid),
  .res_n_addr  (res_n_addr),
  .res_n_data  (res_n_data)
);

bind sky130_fd_sc_hd__sdlclkp_2 kcp_gate_probe u_power_gate_probe (
  .GATE (GATE),
  .SCE  (SCE)
);
