--- a/tests/unit/kcp_power_checks.sv
+++ b/tests/unit/kcp_power_checks.sv
@@ -8,8 +8,12 @@
 
 package kcp_power_checks;
 
-  localparam int LANES   = 8;
-  localparam int REPORTS = 4;
+  localparam int LANES          = 8;
+  localparam int REPORTS        = 4;
+  localparam int NO_INPUT       = 256;
+  localparam int AFTER          = 16;
+  localparam int S_BASE         = 234;
+  localparam int S_INVERSE_BASE = 237;
 
   // set by the bench
   // Gates behind other gates lose their clock when idle, so every probe
@@ -35,6 +39,29 @@
   int    gates = 0;
   int    flattened_gates = 0;
 
+  // lanes with no input, whatever sts_busy
+  bit    lane_no_input        [LANES] = '{default: 1'b0};
+  int    no_input_cycles      [LANES] = '{default: 0};
+  int    no_input_busy_cycles [LANES] = '{default: 0};
+  int    no_input_misses      [LANES] = '{default: 0};
+
+  // Cholesky unit within a step
+  string chol_path [$];
+  int    sequencers = 0;
+  int    chol_gates = 0;
+  bit    step_cycle = 1'b0;
+  bit    s_ready = 1'b0;
+  int    since_inverse = -1;
+  int    since_error = -1;
+  int    chol_error_cycles = 0;
+  longint probe_cycle = 0;
+  longint last_write_cycle = -1;
+  int    step_end_distances [$];
+  int    chol_before_cycles = 0;
+  int    chol_after_cycles = 0;
+  int    chol_misses = 0;
+  int    pivot_errors = 0;
+
   // counts
   int reset_checks = 0;
   int reset_misses = 0;
@@ -72,6 +99,32 @@
     return -1;
   endfunction
 
+  function automatic bit in_chol(string path);
+    int length;
+
+    if (chol_path.size() != 1) begin
+      return 1'b0;
+    end
+    length = chol_path[0].len();
+    return path.len() > length && path.substr(0, length - 1) == chol_path[0] && path[length] == ".";
+  endfunction
+
+  // 1 before the step's S ready bits are set, 2 from AFTER cycles after its
+  // last S inverse word is written, 3 from AFTER cycles after a pivot error,
+  // 0 elsewhere
+  function automatic int chol_window();
+    if (!step_cycle) begin
+      return 0;
+    end
+    if (since_error >= AFTER) begin
+      return 3;
+    end
+    if (!s_ready) begin
+      return 1;
+    end
+    return since_inverse >= AFTER ? 2 : 0;
+  endfunction
+
   function automatic void miss(string rule, int count, string text);
     if (count <= REPORTS) begin
       $display("POWER MISS %s: %s at %0t", rule, text, $time);
@@ -83,6 +136,7 @@
   // or a bench that never went idle fails instead of passing empty.
   function automatic int verdict(int top_idle_cycles, int top_long_stretches);
     int failed;
+    string distances;
 
     failed = 0;
     $display("power: %0d clock gates, %0d lanes", gates, lane_path.size());
@@ -106,6 +160,27 @@
       $display("power: R6 %0d gate cycles in top idle checked, %0d high, %0d lane cycles not idle",
                top_idle_checks, top_idle_misses, top_lane_misses);
       $display("power: R4-14 %0d JOB commands with reserved bits set", job_misses);
+      if (lane_path.size() == 0) begin
+        $display("power: NOT CHECKED in this build: R5-6, since no kcp_lane is left");
+      end
+      for (int l = 0; l < lane_path.size(); l++) begin
+        $display("power: R5-6 lane %s, %0d cycles with no input for %0d checked, %0d of them busy, %0d gate cycles high",
+                 lane_path[l], no_input_cycles[l], NO_INPUT, no_input_busy_cycles[l], no_input_misses[l]);
+      end
+      if (chol_path.size() == 0 && sequencers == 0) begin
+        $display("power: NOT CHECKED in this build: R5-7, since no kcp_cholesky or kcp_sequencer is left");
+      end else begin
+        $display("power: R5-7 %0d Cholesky gates, %0d cycles before the S ready bits and %0d from %0d after the last S inverse write checked, %0d gate cycles high",
+                 chol_gates, chol_before_cycles, chol_after_cycles, AFTER, chol_misses);
+        $display("power: R5-7 %0d cycles from %0d after %0d pivot errors to the step end checked",
+                 chol_error_cycles, AFTER, pivot_errors);
+        distances = "";
+        foreach (step_end_distances[e]) begin
+          distances = {distances, $sformatf(" %0d", step_end_distances[e])};
+        end
+        $display("power: R6-1 %0d step ends, cycles from the last result write to the step-end event:%s",
+                 step_end_distances.size(), distances);
+      end
     end
 
     if (gates == 0) begin
@@ -167,6 +242,42 @@
         $display("POWER FAIL R4-14 reserved JOB bits");
         failed++;
       end
+      begin
+        int busy;
+        int misses;
+
+        busy   = 0;
+        misses = 0;
+        for (int l = 0; l < lane_path.size(); l++) begin
+          busy   += no_input_busy_cycles[l];
+          misses += no_input_misses[l];
+        end
+        if ((lane_path.size() != 0 && busy == 0) || misses != 0) begin
+          $display("POWER FAIL R5-6 lane gates with a job and no input");
+          failed++;
+        end
+      end
+      if (chol_path.size() != 0 || sequencers != 0) begin
+        if (chol_path.size() != 1 || sequencers != 1 || chol_gates == 0 || chol_before_cycles == 0
+            || chol_after_cycles == 0 || chol_misses != 0 || (pivot_errors != 0 && chol_error_cycles == 0)) begin
+          $display("POWER FAIL R5-7 Cholesky gates within a step (%0d units, %0d sequencers)",
+                   chol_path.size(), sequencers);
+          failed++;
+        end
+        // The step-end event falls three cycles after the last result write
+        // (specification, section 4.4).
+        if (step_end_distances.size() == 0) begin
+          $display("POWER FAIL R6-1 no step end seen");
+          failed++;
+        end
+        foreach (step_end_distances[e]) begin
+          if (step_end_distances[e] != 3) begin
+            $display("POWER FAIL R6-1 step end %0d came %0d cycles after the last result write",
+                     e, step_end_distances[e]);
+            failed++;
+          end
+        end
+      end
     end
     return failed;
   endfunction
@@ -202,6 +313,7 @@
   string       path;
   int          quiet = 0;
   int          stretch = 0;
+  int          no_input = 0;
   logic [2:0]  reset_history = '0;
   bit          armed = 1'b0;
   logic [40:0] south_last;
@@ -218,6 +330,7 @@
   always @(negedge clock) begin
     bit quiet_now;
     bit idle;
+    bit no_input_now;
     bit lane_reset_edge;
     bit block_reset_edge;
 
@@ -237,6 +350,17 @@
       stretch = 0;
     end
 
+    // No input, in this cycle and the 256 before, whatever sts_busy
+    no_input_now = rst_n === 1'b1 && cmd_valid === 1'b0 && opd_s_valid === 1'b0 && opd_n_valid === 1'b0;
+    lane_no_input[lane] = top_bench && no_input_now && no_input >= NO_INPUT;
+    no_input = no_input_now ? no_input + 1 : 0;
+    if (lane_no_input[lane]) begin
+      no_input_cycles[lane]++;
+      if (sts_busy === 1'b1) begin
+        no_input_busy_cycles[lane]++;
+      end
+    end
+
     // Reset windows
     // The lane's own reset register follows rst_n one edge later. The hold
     // rules skip the edge that starts this cycle when it falls in the
@@ -319,6 +443,7 @@
   import kcp_power_checks::*;
 
   int    lane = -2;
+  bit    cholesky = 1'b0;
   string path;
   time   last_edge = 0;
   logic  enable;
@@ -338,6 +463,10 @@
       path = parent($sformatf("%m"));
       lane = lane_of(path);
       gates++;
+      cholesky = in_chol(path);
+      if (cholesky) begin
+        chol_gates++;
+      end
       if (lane >= 0) begin
         lane_gates[lane]++;
       end else if (top_bench && path.len() > 0) begin
@@ -379,6 +508,22 @@
         miss("R6", top_idle_misses, $sformatf("gate %s enable %b in a top idle cycle", path, enable));
       end
     end
+
+    // Lane with no input
+    if (lane >= 0 && lane_no_input[lane] && enable !== 1'b0) begin
+      no_input_misses[lane]++;
+      miss("R5-6", no_input_misses[lane], $sformatf("gate %s enable %b after %0d cycles with no input",
+                                                     path, enable, NO_INPUT));
+    end
+
+    // Cholesky unit within a step
+    if (cholesky && chol_window() != 0 && enable !== 1'b0) begin
+      chol_misses++;
+      miss("R5-7", chol_misses, $sformatf("gate %s enable %b %s", path, enable,
+                                          chol_window() == 1 ? "before the S ready bits are set"
+                                        : chol_window() == 2 ? "after the last S inverse write"
+                                                             : "after a pivot error"));
+    end
   end
 
   // Enables from registers
@@ -397,6 +542,112 @@
 endmodule
 
 // ---------------------------------------------------------------------------
+// Sequencer probe
+// ---------------------------------------------------------------------------
+
+// Ready pulses are high in the cycle of their SRAM write edge, which is the
+// cycle in which the ready bit counts as set.
+module kcp_sequencer_probe (
+  input logic            rst_n,
+  input logic            step_start,
+  input logic [3:0]      step_m,
+  input logic            step_running,
+  input logic            step_end,
+  input logic [3:0]      rdy_set,
+  input logic [3:0][7:0] rdy_slot,
+  input logic            chol_rdy_set,
+  input logic [7:0]      chol_rdy_slot,
+  input logic            chol_error
+);
+
+  import kcp_power_checks::*;
+
+  logic [2:0] s_needed = '0;
+  logic [2:0] s_seen = '0;
+  logic [2:0] inverse_seen = '0;
+
+  initial begin
+    sequencers++;
+  end
+
+  always @(negedge clock) begin
+    if (rst_n !== 1'b1) begin
+      s_needed      = '0;
+      s_seen        = '0;
+      inverse_seen  = '0;
+      since_inverse = -1;
+      since_error   = -1;
+      step_cycle    = 1'b0;
+      s_ready       = 1'b0;
+    end else begin
+      probe_cycle++;
+      if (step_end === 1'b1) begin
+        step_end_distances.push_back(int'(probe_cycle - last_write_cycle));
+      end
+      if (rdy_set !== 4'd0 || chol_rdy_set === 1'b1) begin
+        last_write_cycle = probe_cycle;
+      end
+      if (step_start === 1'b1) begin
+        s_needed      = step_m > 4'd4 ? 3'b111 : 3'b001;
+        s_seen        = '0;
+        inverse_seen  = '0;
+        since_inverse = -1;
+        since_error   = -1;
+      end
+      if (since_error >= 0) begin
+        since_error++;
+      end
+      for (int l = 0; l < 4; l++) begin
+        if (rdy_set[l] === 1'b1 && int'(rdy_slot[l]) >= S_BASE && int'(rdy_slot[l]) < S_BASE + 3) begin
+          s_seen[int'(rdy_slot[l]) - S_BASE] = 1'b1;
+        end
+      end
+      if (since_inverse >= 0) begin
+        since_inverse++;
+      end
+      if (chol_rdy_set === 1'b1 && int'(chol_rdy_slot) >= S_INVERSE_BASE && int'(chol_rdy_slot) < S_INVERSE_BASE + 3) begin
+        inverse_seen[int'(chol_rdy_slot) - S_INVERSE_BASE] = 1'b1;
+        if (inverse_seen == 3'b111) begin
+          since_inverse = 0;
+        end
+      end
+      step_cycle = step_start === 1'b1 || step_running === 1'b1 || step_end === 1'b1;
+      s_ready    = s_needed != '0 && (s_seen & s_needed) == s_needed;
+      if (chol_error === 1'b1) begin
+        pivot_errors++;
+        since_error = 0;
+      end
+    end
+  end
+
+  // Cycles checked
+  always @(posedge clock) begin
+    if (chol_window() == 1) begin
+      chol_before_cycles++;
+    end else if (chol_window() == 2) begin
+      chol_after_cycles++;
+    end else if (chol_window() == 3) begin
+      chol_error_cycles++;
+    end
+  end
+
+endmodule
+
+// ---------------------------------------------------------------------------
+// Cholesky probe
+// ---------------------------------------------------------------------------
+
+module kcp_cholesky_probe;
+
+  import kcp_power_checks::*;
+
+  initial begin
+    chol_path.push_back(parent($sformatf("%m")));
+  end
+
+endmodule
+
+// ---------------------------------------------------------------------------
 // Binds
 // ---------------------------------------------------------------------------
 
@@ -419,6 +670,21 @@
   .res_n_data  (res_n_data)
 );
 
+bind kcp_sequencer kcp_sequencer_probe u_power_sequencer_probe (
+  .rst_n         (rst_n),
+  .step_start    (step_start),
+  .step_m        (step_m),
+  .step_running  (step_running),
+  .step_end      (step_end),
+  .rdy_set       (rdy_set),
+  .rdy_slot      (rdy_slot),
+  .chol_rdy_set  (chol_rdy_set),
+  .chol_rdy_slot (chol_rdy_slot),
+  .chol_error    (chol_error)
+);
+
+bind kcp_cholesky kcp_cholesky_probe u_power_cholesky_probe ();
+
 bind sky130_fd_sc_hd__sdlclkp_2 kcp_gate_probe u_power_gate_probe (
   .GATE (GATE),
   .SCE  (SCE)
--- a/tests/unit/kcp_top_power_tb.sv
+++ b/tests/unit/kcp_top_power_tb.sv
@@ -59,6 +59,13 @@
   int         idle_cycles = 0;
   int         stretch = 0;
   int         long_stretches = 0;
+  bit         pivot_watch = 1'b0;
+  int         pivot_errors_seen = 0;
+  int         pivot_error_cycle = -1;
+  int         pivot_idle_cycles = 0;
+  int         pivot_idle_first = -1;
+  int         pivot_idle_last = -1;
+  int         lane_at_error [kcp_power_checks::LANES];
 
   task automatic fail(string text);
     failed++;
@@ -69,6 +76,15 @@
     cycle <= cycle + 1;
   end
 
+  // The probes count at the falling edge, so the error is taken here.
+  always @(posedge clk) begin
+    if (kcp_power_checks::pivot_errors != pivot_errors_seen) begin
+      pivot_errors_seen = kcp_power_checks::pivot_errors;
+      pivot_error_cycle = cycle;
+      lane_at_error     = kcp_power_checks::lane_idle_cycles;
+    end
+  end
+
   // A cycle is idle when it and the 64 cycles before it had no step running,
   // s_axis_tvalid and m_axis_tvalid low and no reset. A step runs from the
   // cycle after its STEP_START word is taken up to its irq. Gates of the top
@@ -95,6 +111,15 @@
       stretch = 0;
     end
 
+    // Pivot step and the stretch after it
+    if (pivot_watch && kcp_power_checks::top_idle) begin
+      pivot_idle_cycles++;
+      pivot_idle_last = cycle;
+      if (pivot_idle_first < 0) begin
+        pivot_idle_first = cycle;
+      end
+    end
+
     if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && start_sent) begin
       step_running = 1'b1;
       start_sent   = 1'b0;
@@ -168,6 +193,10 @@
   int          check_at;
   logic [31:0] check_header;
   logic [5:0]  check_flags;
+  int          pivot_count;
+  int          pivot_at;
+  logic [31:0] pivot_header;
+  logic [5:0]  pivot_flags;
 
   task automatic load_case();
     string path;
@@ -185,6 +214,10 @@
     check_at       = readback_at + 17 * readback_count + 1;
     check_header   = words[check_at + 17 * check_count];
     check_flags    = words[check_at + 17 * check_count + 1][5:0];
+    pivot_count    = int'(words[check_at + 17 * check_count + 2]);
+    pivot_at       = check_at + 17 * check_count + 3;
+    pivot_header   = words[pivot_at + 17 * pivot_count];
+    pivot_flags    = words[pivot_at + 17 * pivot_count + 1][5:0];
   endtask
 
   task automatic load_tile(int at, int index);
@@ -217,6 +250,11 @@
     logic [31:0] data;
     logic        last;
     logic [31:0] status;
+    logic        copy;
+    int          start_cycle;
+    int          end_cycle;
+    int          lane_start [kcp_power_checks::LANES];
+    int          lane_end   [kcp_power_checks::LANES];
 
     kcp_power_checks::top_bench    = 1'b1;
     kcp_power_checks::input_timing = 1'b1;
@@ -283,6 +321,7 @@
       fail($sformatf("error flags %h after the step with a non-finite S element, expected %h",
                      status[13:8], check_flags));
     end
+    copy = status[2];
     send({24'h6000_00, status[31:24]}, 1'b1);
 
     // idle stretch, then a load of the next step's F
@@ -293,6 +332,56 @@
       fail("irq high after the load");
     end
 
+    // Pivot error at the last pivot, the phase 6 drain and a quiet stretch.
+    // F is sent whole, since the load above left one tile of it in the next
+    // step's buffer.
+    for (int t = 0; t < pivot_count; t++) begin
+      load_tile(pivot_at, t);
+    end
+    lane_start    = kcp_power_checks::lane_idle_cycles;
+    lane_at_error = lane_start;
+    start_cycle   = cycle;
+    pivot_watch = 1'b1;
+    run_step(pivot_header);
+    end_cycle = cycle;
+    lane_end  = kcp_power_checks::lane_idle_cycles;
+    send(32'h5000_0000, 1'b1);
+    receive(data, last);
+    receive(status, last);
+    receive(data, last);
+    if ((status[13:8] & ~6'h02) != pivot_flags || status[1] != 1'b0 || status[2] != copy) begin
+      fail($sformatf("status %h after the step with a pivot error, expected flags %h and copy %0d of P",
+                     status, pivot_flags, copy));
+    end
+    $display("pivot step: STEP_START at cycle %0d, error at cycle %0d, irq at cycle %0d, cycle word %0d",
+             start_cycle, pivot_error_cycle, end_cycle, data[15:0]);
+    send({24'h6000_00, status[31:24]}, 1'b1);
+    wait_cycles(300);
+    pivot_watch = 1'b0;
+
+    // The error's cycle comes from the sequencer probe, which a flattened
+    // build does not have; the status above holds PIVOT in every build.
+    if (kcp_power_checks::sequencers == 0) begin
+      $display("pivot step: NOT CHECKED in this build: the cycle of the pivot error, since no kcp_sequencer is left");
+    end else if (pivot_error_cycle < start_cycle || pivot_error_cycle > end_cycle) begin
+      fail("no pivot error during the third step");
+    end
+    $display("pivot step: %0d top idle cycles, from cycle %0d to %0d", pivot_idle_cycles,
+             pivot_idle_first, pivot_idle_last);
+    if (pivot_idle_cycles == 0) begin
+      fail("no top idle cycle after the step with a pivot error");
+    end
+    for (int l = 0; l < kcp_power_checks::lane_path.size(); l++) begin
+      int after;
+
+      after = kcp_power_checks::lane_idle_cycles[l] - lane_end[l];
+      $display("pivot step: lane %0d, %0d idle cycles before the error, %0d from the error to irq, %0d after irq",
+               l, lane_at_error[l] - lane_start[l], lane_end[l] - lane_at_error[l], after);
+      if (after == 0) begin
+        fail($sformatf("lane %0d not idle after the step with a pivot error", l));
+      end
+    end
+
     if (kcp_power_checks::verdict(idle_cycles, long_stretches) != 0) begin
       fail("clock gate, idle and operand hold checks");
     end
--- a/tests/unit/top_power_case.py
+++ b/tests/unit/top_power_case.py
@@ -5,8 +5,9 @@
 """Writes the case that kcp_top_power_tb reads with $readmemh: one step of
 n = 8 states and m = 1 measurement from the top-level testbench's inputs, and
 the model's P after it, then a second step whose only non-finite result is
-one padding element of S. The output is a comment line that names the
-generator, then one hexadecimal word per line:
+one padding element of S, then a third step whose last Cholesky pivot fails.
+The output is a comment line that names the generator, then one hexadecimal
+word per line:
 
   load count L, then L TILE_LOAD packets of 17 words (header, 16 elements)
   STEP_START header
@@ -15,6 +16,9 @@
   load count C, then C TILE_LOAD packets of the second step's H and R
   STEP_START header of the second step
   error flags expected after the second step
+  load count D, then D TILE_LOAD packets of the third step's F, H and R
+  STEP_START header of the third step
+  error flags expected after the third step, NONFINITE aside
 
     python3 tests/unit/top_power_case.py tests/cases/top_power/top_power.hex
 """
@@ -30,6 +34,7 @@
 
 import kcp_model as km                       # noqa: E402
 import gen_cases                             # noqa: E402
+from kcp_fp32 import to_bits                 # noqa: E402
 
 STATES = 8
 MEASUREMENTS = 1
@@ -47,6 +52,16 @@
 CHECK_ELEMENT = (6, 6)
 NONFINITE = 0x02
 
+# Third step
+# S is built from all eight measurements and R(7, 7) is far below zero, so
+# the factor passes pivots 0 to 6 and fails at pivot 7, late in the inverse.
+# The phase 6 jobs are then waiting at the lanes and drain after the error.
+# F is sent again because the bench's last load leaves one tile of F in the
+# next step's buffer.
+PIVOT_MEASUREMENTS = 8
+PIVOT_NOISE = -64.0
+PIVOT = 0x01
+
 
 def header(kind, code, i, j):
     return (kind << 28) | (code << 24) | (i << 8) | j
@@ -129,6 +144,34 @@
     words.append((0x3 << 28) | (STATES << 8) | CHECK_MEASUREMENTS)
     words.append(NONFINITE)
 
+    failing = gen_cases.inputs(rng, STATES, PIVOT_MEASUREMENTS)
+    last = PIVOT_MEASUREMENTS - 1
+    failing['R'][last][last] = to_bits(PIVOT_NOISE)
+    third = km.step(matrices['F'], second['P'], matrices['Q'], failing['H'], failing['R'],
+                    STATES, PIVOT_MEASUREMENTS)
+    if not third['pivot_error']:
+        raise SystemExit('the third step has no pivot error')
+    s8 = [[km.POS_ZERO if w is None else w for w in row] for row in third['S']]
+    if km.cholesky_inverse(s8, last)[1]:
+        raise SystemExit('the third step fails before its last pivot')
+
+    pivot_tiles = km.ceil_tiles(PIVOT_MEASUREMENTS)
+    pivot_loads = []
+    for i in range(state_tiles):
+        for j in range(state_tiles):
+            pivot_loads.append([header(0x2, CODES['F'], i, j)] + km.tile(matrices['F'], i, j))
+    for i in range(pivot_tiles):
+        for j in range(state_tiles):
+            pivot_loads.append([header(0x2, CODES['H'], i, j)] + km.tile(failing['H'], i, j))
+    for i in range(pivot_tiles):
+        for j in range(i, pivot_tiles):
+            pivot_loads.append([header(0x2, CODES['R'], i, j)] + km.tile(failing['R'], i, j))
+    words.append(len(pivot_loads))
+    for packet in pivot_loads:
+        words += packet
+    words.append((0x3 << 28) | (STATES << 8) | PIVOT_MEASUREMENTS)
+    words.append(PIVOT)
+
     with open(args.output, 'w') as handle:
         handle.write(f'// Generated by tests/unit/top_power_case.py --seed {args.seed}; do not edit.\n')
         for word in words:
--- a/tests/cases/top_power/top_power.hex
+++ b/tests/cases/top_power/top_power.hex
@@ -396,3 +396,193 @@
 00000000
 30000805
 00000002
+0000000b
+20000000
+3f76a3c5
+3d0e4f11
+3cd8158c
+bcc8a5c0
+bd265ae9
+3f73ecfa
+3d098786
+bbdc4f12
+bcde32af
+3d366204
+3f852366
+bd404535
+bce8296a
+bbff355a
+bd40e7a7
+3f78e014
+20000001
+b9ef5539
+bba581f7
+3c785eb4
+3cec85ad
+3cd6dc1f
+bd4beff7
+bbb2f48b
+3cb57c50
+bd42609c
+3b87b34d
+3d33e021
+bc42a28e
+bbcb87aa
+b9db8f25
+bcdaa83f
+bcdc7961
+20000100
+bce65fe4
+bb845f12
+bcac35fe
+bd43ff71
+3d49beec
+3d136f21
+bd1b4892
+bc890e5d
+3d072ec0
+3c8b83aa
+bca1149d
+3c0f7df8
+bd3ea881
+bcd2bf57
+3cf3a231
+bc0c6350
+20000101
+3f84522d
+3bb8fd51
+3c692295
+bd00a71d
+3cb570a6
+3f82b408
+3d32c41d
+bbff3d62
+3d1ca9d4
+3d0dcd6e
+3f801150
+3c11d241
+bd05efa9
+3b9fe75e
+3ca654bc
+3f823bc1
+22000000
+bf29b357
+3e9cbd98
+3eda8f3a
+3f214822
+bf27c00a
+3f145c6c
+3f3bc272
+beae71eb
+bf705dc9
+3f4c7d48
+3e7ac825
+bebbdfc8
+3e80e864
+bf2b329b
+3f723396
+bde71c45
+22000001
+beebc3de
+3e6098be
+bf09285f
+3dfa09fb
+bf0e2c43
+3f6d75ad
+3ed3a6a0
+3f300596
+be0bbe77
+3f05ef84
+3f122184
+bf1ec550
+3f5387be
+3ee9b9ce
+3e599ecb
+bef3ba75
+22000100
+3d59d825
+bf3906d5
+bf394b38
+3edced82
+3edfb86a
+bec72c16
+bf4987d9
+be52ed8c
+3e47b532
+3f471ac5
+bf111f56
+bf6e3a0a
+bea15694
+3f2cfd1e
+bf438cb5
+3ec5429e
+22000101
+be8e3e7c
+3f00b465
+bf04de06
+3edf64d9
+bc7a4c61
+bf4cd02e
+bf2060d4
+bf63aa13
+3ed0d159
+3f213bf5
+3f6da158
+3e67ca5e
+bf4f3de7
+be4d6713
+bc231719
+be7a1291
+23000000
+3f052f87
+bb3c2210
+3b9da08f
+bb681b69
+bb3c2210
+3f0a3ec2
+bb9fbb3b
+bc857e6a
+3b9da08f
+bb9fbb3b
+3f0ab76e
+bb93591f
+bb681b69
+bc857e6a
+bb93591f
+3f0903b8
+23000001
+3cb1d3cd
+bb51cadd
+bb54b8d7
+bba33101
+3b643d34
+ba76edab
+bcce5a09
+bbf9e813
+bc594a6a
+3bc46932
+3c15d28e
+bcbff3ba
+bc2e259a
+3b08322f
+3b723ef9
+3bc3765f
+23000101
+3f0f39d2
+bcc587a0
+bc77e4fa
+3b11f38e
+bcc587a0
+3f05dea4
+3b90febc
+bc099571
+bc77e4fa
+3b90febc
+3f05ed04
+3b30c273
+3b11f38e
+bc099571
+3b30c273
+c2800000
+30000808
+00000001
