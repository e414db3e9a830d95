// ---------------------------------------------------------------------------
// kcp_power_checks.sv : clock gate, idle and hold checks
// ---------------------------------------------------------------------------

// ---------------------------------------------------------------------------
// Shared state
// ---------------------------------------------------------------------------

package kcp_power_checks;

  localparam int LANES          = 8;
  localparam int REPORTS        = 4;
  localparam int NO_INPUT       = 256;
  localparam int AFTER          = 16;
  localparam int S_BASE         = 234;
  localparam int S_INVERSE_BASE = 237;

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

  // lanes with no input, whatever sts_busy
  bit    lane_no_input        [LANES] = '{default: 1'b0};
  int    no_input_cycles      [LANES] = '{default: 0};
  int    no_input_busy_cycles [LANES] = '{default: 0};
  int    no_input_misses      [LANES] = '{default: 0};

  // Cholesky unit within a step
  string chol_path [$];
  int    sequencers = 0;
  int    chol_gates = 0;
  bit    step_cycle = 1'b0;
  bit    s_ready = 1'b0;
  int    since_inverse = -1;
  int    since_error = -1;
  int    chol_error_cycles = 0;
  longint probe_cycle = 0;
  longint last_write_cycle = -1;
  int    step_end_distances [$];
  int    chol_before_cycles = 0;
  int    chol_after_cycles = 0;
  int    chol_misses = 0;
  int    pivot_errors = 0;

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

  function automatic bit in_chol(string path);
    int length;

    if (chol_path.size() != 1) begin
      return 1'b0;
    end
    length = chol_path[0].len();
    return path.len() > length && path.substr(0, length - 1) == chol_path[0] && path[length] == ".";
  endfunction

  // 1 before the step's S ready bits are set, 2 from AFTER cycles after its
  // last S inverse word is written, 3 from AFTER cycles after a pivot error,
  // 0 elsewhere
  function automatic int chol_window();
    if (!step_cycle) begin
      return 0;
    end
    if (since_error >= AFTER) begin
      return 3;
    end
    if (!s_ready) begin
      return 1;
    end
    return since_inverse >= AFTER ? 2 : 0;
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
    string distances;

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
      if (lane_path.size() == 0) begin
        $display("power: NOT CHECKED in this build: R5-6, since no kcp_lane is left");
      end
      for (int l = 0; l < lane_path.size(); l++) begin
        $display("power: R5-6 lane %s, %0d cycles with no input for %0d checked, %0d of them busy, %0d gate cycles high",
                 lane_path[l], no_input_cycles[l], NO_INPUT, no_input_busy_cycles[l], no_input_misses[l]);
      end
      if (chol_path.size() == 0 && sequencers == 0) begin
        $display("power: NOT CHECKED in this build: R5-7, since no kcp_cholesky or kcp_sequencer is left");
      end else begin
        $display("power: R5-7 %0d Cholesky gates, %0d cycles before the S ready bits and %0d from %0d after the last S inverse write checked, %0d gate cycles high",
                 chol_gates, chol_before_cycles, chol_after_cycles, AFTER, chol_misses);
        $display("power: R5-7 %0d cycles from %0d after %0d pivot errors to the step end checked",
                 chol_error_cycles, AFTER, pivot_errors);
        distances = "";
        foreach (step_end_distances[e]) begin
          distances = {distances, $sformatf(" %0d", step_end_distances[e])};
        end
        $display("power: R6-1 %0d step ends, cycles from the last result write to the step-end event:%s",
                 step_end_distances.size(), distances);
      end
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
      begin
        int busy;
        int misses;

        busy   = 0;
        misses = 0;
        for (int l = 0; l < lane_path.size(); l++) begin
          busy   += no_input_busy_cycles[l];
          misses += no_input_misses[l];
        end
        if ((lane_path.size() != 0 && busy == 0) || misses != 0) begin
          $display("POWER FAIL R5-6 lane gates with a job and no input");
          failed++;
        end
      end
      if (chol_path.size() != 0 || sequencers != 0) begin
        if (chol_path.size() != 1 || sequencers != 1 || chol_gates == 0 || chol_before_cycles == 0
            || chol_after_cycles == 0 || chol_misses != 0 || (pivot_errors != 0 && chol_error_cycles == 0)) begin
          $display("POWER FAIL R5-7 Cholesky gates within a step (%0d units, %0d sequencers)",
                   chol_path.size(), sequencers);
          failed++;
        end
        // The step-end event falls three cycles after the last result write
        // (specification, section 4.4).
        if (step_end_distances.size() == 0) begin
          $display("POWER FAIL R6-1 no step end seen");
          failed++;
        end
        foreach (step_end_distances[e]) begin
          if (step_end_distances[e] != 3) begin
            $display("POWER FAIL R6-1 step end %0d came %0d cycles after the last result write",
                     e, step_end_distances[e]);
            failed++;
          end
        end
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
  int          no_input = 0;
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
    bit no_input_now;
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

    // No input, in this cycle and the 256 before, whatever sts_busy
    no_input_now = rst_n === 1'b1 && cmd_valid === 1'b0 && opd_s_valid === 1'b0 && opd_n_valid === 1'b0;
    lane_no_input[lane] = top_bench && no_input_now && no_input >= NO_INPUT;
    no_input = no_input_now ? no_input + 1 : 0;
    if (lane_no_input[lane]) begin
      no_input_cycles[lane]++;
      if (sts_busy === 1'b1) begin
        no_input_busy_cycles[lane]++;
      end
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
  bit    cholesky = 1'b0;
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
      cholesky = in_chol(path);
      if (cholesky) begin
        chol_gates++;
      end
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

    // Lane with no input
    if (lane >= 0 && lane_no_input[lane] && enable !== 1'b0) begin
      no_input_misses[lane]++;
      miss("R5-6", no_input_misses[lane], $sformatf("gate %s enable %b after %0d cycles with no input",
                                                     path, enable, NO_INPUT));
    end

    // Cholesky unit within a step
    if (cholesky && chol_window() != 0 && enable !== 1'b0) begin
      chol_misses++;
      miss("R5-7", chol_misses, $sformatf("gate %s enable %b %s", path, enable,
                                          chol_window() == 1 ? "before the S ready bits are set"
                                        : chol_window() == 2 ? "after the last S inverse write"
                                                             : "after a pivot error"));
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
// Sequencer probe
// ---------------------------------------------------------------------------

// Ready pulses are high in the cycle of their SRAM write edge, which is the
// cycle in which the ready bit counts as set.
module kcp_sequencer_probe (
  input logic            rst_n,
  input logic            step_start,
  input logic [3:0]      step_m,
  input logic            step_running,
  input logic            step_end,
  input logic [3:0]      rdy_set,
  input logic [3:0][7:0] rdy_slot,
  input logic            chol_rdy_set,
  input logic [7:0]      chol_rdy_slot,
  input logic            chol_error
);

  import kcp_power_checks::*;

  logic [2:0] s_needed = '0;
  logic [2:0] s_seen = '0;
  logic [2:0] inverse_seen = '0;

  initial begin
    sequencers++;
  end

  always @(negedge clock) begin
    if (rst_n !== 1'b1) begin
      s_needed      = '0;
      s_seen        = '0;
      inverse_seen  = '0;
      since_inverse = -1;
      since_error   = -1;
      step_cycle    = 1'b0;
      s_ready       = 1'b0;
    end else begin
      probe_cycle++;
      if (step_end === 1'b1) begin
        step_end_distances.push_back(int'(probe_cycle - last_write_cycle));
      end
      if (rdy_set !== 4'd0 || chol_rdy_set === 1'b1) begin
        last_write_cycle = probe_cycle;
      end
      if (step_start === 1'b1) begin
        s_needed      = step_m > 4'd4 ? 3'b111 : 3'b001;
        s_seen        = '0;
        inverse_seen  = '0;
        since_inverse = -1;
        since_error   = -1;
      end
      if (since_error >= 0) begin
        since_error++;
      end
      for (int l = 0; l < 4; l++) begin
        if (rdy_set[l] === 1'b1 && int'(rdy_slot[l]) >= S_BASE && int'(rdy_slot[l]) < S_BASE + 3) begin
          s_seen[int'(rdy_slot[l]) - S_BASE] = 1'b1;
        end
      end
      if (since_inverse >= 0) begin
        since_inverse++;
      end
      if (chol_rdy_set === 1'b1 && int'(chol_rdy_slot) >= S_INVERSE_BASE && int'(chol_rdy_slot) < S_INVERSE_BASE + 3) begin
        inverse_seen[int'(chol_rdy_slot) - S_INVERSE_BASE] = 1'b1;
        if (inverse_seen == 3'b111) begin
          since_inverse = 0;
        end
      end
      step_cycle = step_start === 1'b1 || step_running === 1'b1 || step_end === 1'b1;
      s_ready    = s_needed != '0 && (s_seen & s_needed) == s_needed;
      if (chol_error === 1'b1) begin
        pivot_errors++;
        since_error = 0;
      end
    end
  end

  // Cycles checked
  always @(posedge clock) begin
    if (chol_window() == 1) begin
      chol_before_cycles++;
    end else if (chol_window() == 2) begin
      chol_after_cycles++;
    end else if (chol_window() == 3) begin
      chol_error_cycles++;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Cholesky probe
// ---------------------------------------------------------------------------

module kcp_cholesky_probe;

  import kcp_power_checks::*;

  initial begin
    chol_path.push_back(parent($sformatf("%m")));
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

bind kcp_sequencer kcp_sequencer_probe u_power_sequencer_probe (
  .rst_n         (rst_n),
  .step_start    (step_start),
  .step_m        (step_m),
  .step_running  (step_running),
  .step_end      (step_end),
  .rdy_set       (rdy_set),
  .rdy_slot      (rdy_slot),
  .chol_rdy_set  (chol_rdy_set),
  .chol_rdy_slot (chol_rdy_slot),
  .chol_error    (chol_error)
);

bind kcp_cholesky kcp_cholesky_probe u_power_cholesky_probe ();

bind sky130_fd_sc_hd__sdlclkp_2 kcp_gate_probe u_power_gate_probe (
  .GATE (GATE),
  .SCE  (SCE)
);
