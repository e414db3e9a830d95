--- a/model/kcp_schedule.py
+++ b/model/kcp_schedule.py
@@ -6,9 +6,11 @@
 
     python3 model/kcp_schedule.py                 # n = 24, m = 8, COLUMNS 1 to 3
     python3 model/kcp_schedule.py -n 12 -m 4 --columns 2 --trace
+    python3 model/kcp_schedule.py -n 8 -m 2 --columns 2 --pivot 1
 
 Cycle 0 is the cycle in which the STEP_START header is accepted; the step
-count ends in the cycle in which irq rises.
+count ends in the cycle in which irq rises. With --pivot J the check of
+pivot J fails, and the error cycle is the cycle of that check.
 """
 
 import argparse
@@ -41,6 +43,7 @@
 PORT0_WRITE = 1        # port 0 grant to the SRAM write edge
 REGISTER_WRITE = 1     # read data to the register file
 END_TO_IRQ = 3         # step end to irq
+ABORT_CYCLES = 7       # failed pivot check to an empty multiply-add pipeline
 
 # ---------------------------------------------------------------------------
 # Operand tiles
@@ -126,10 +129,11 @@
 
 
 class Step:
-    def __init__(self, n, m, columns, program_info):
+    def __init__(self, n, m, columns, program_info, pivot=None):
         self.n = n
         self.m = m
         self.columns = columns
+        self.pivot = pivot
         self.jobs = km.job_list(n, m, columns)
         self.lanes = [Lane(number) for number in range(4)]
         self.ready = {}
@@ -140,7 +144,13 @@
 
     # ---- ready bits -------------------------------------------------------
 
+    def failed(self, cycle):
+        return self.error is not None and cycle >= self.error
+
     def tile_ready(self, tile, cycle):
+        # After a pivot error the fetch engines no longer wait for ready bits.
+        if self.failed(cycle):
+            return True
         region = tile[0]
         if region not in WRITTEN:
             return True
@@ -162,7 +172,7 @@
         return True
 
     def issue(self, cycle):
-        if self.next_job >= len(self.jobs) or cycle < DECODE:
+        if self.next_job >= len(self.jobs) or cycle < DECODE or self.failed(cycle):
             return
         job = self.jobs[self.next_job]
         for lane in self.lanes:
@@ -254,8 +264,9 @@
                 state['phase'] = 'read'
                 state['start'] = cycle + CHOL_START
                 state['s_written'] = max(self.ready[t] for t in self.s_tiles) - 1
-                state['reads'] = [(a, b) for a in range(8) for b in range(a, 8)
-                                  if a < self.m and b < self.m]
+                # Every element of the 8x8 block is read, also where
+                # the padding replaces it.
+                state['reads'] = [(a, b) for a in range(8) for b in range(a, 8)]
                 state['read_index'] = 0
                 state['last_data'] = cycle + CHOL_START
             return
@@ -270,11 +281,23 @@
                 return
             state['phase'] = 'program'
             state['program_start'] = max(cycle, state['last_data'] + 1)
+            if self.pivot is not None:
+                self.error = state['program_start'] + self.program['seeds'][self.pivot]
             state['queue'] = []
             for word_cycle, index in self.program['writes']:
                 state['queue'].append((state['program_start'] + word_cycle, index))
             state['written'] = {0: 0, 1: 0, 2: 0}
             return
+        if state['phase'] == 'program' and self.failed(cycle):
+            # No S inverse word is written before the last pivot check, so
+            # the queue is dropped whole.
+            state['phase'] = 'abort'
+            state['queue'] = []
+            state['abort_end'] = self.error + ABORT_CYCLES
+        if state['phase'] == 'abort':
+            if cycle >= state['abort_end']:
+                state['phase'] = 'idle'
+            return
         if state['phase'] == 'program':
             queue = state['queue']
             if queue and queue[0][0] < cycle:
@@ -299,6 +322,7 @@
     def run(self, limit=40000):
         self.next_job = 0
         self.last_write = 0
+        self.error = None
         self.chol = {'phase': 'wait'}
         for cycle in range(limit):
             self.issue(cycle)
@@ -307,8 +331,9 @@
             for lane in self.lanes:
                 self.compute(lane, cycle)
             self.cholesky(cycle)
-            if (self.next_job == len(self.jobs)
-                    and all(job.last_start is not None for job in self.jobs)
+            issued = self.jobs[:self.next_job]
+            if ((self.next_job == len(self.jobs) or self.failed(cycle))
+                    and all(job.last_start is not None for job in issued)
                     and self.chol['phase'] == 'idle'
                     and cycle > self.last_write):
                 self.end = cycle
@@ -320,24 +345,30 @@
         chol_state = self.chol
         lines = []
         phases = {}
-        for job in self.jobs:
+        for job in self.jobs[:self.next_job]:
             first, last = phases.get(job.phase, (None, 0))
             first = job.first_start if first is None else min(first, job.first_start)
             phases[job.phase] = (first, max(last, job.done))
         for phase in sorted(phases):
             lines.append('  phase %d: first k step %5d, last write %5d'
                          % (phase, phases[phase][0], phases[phase][1]))
-        lines.append('  inverse: last S word written %d, read start %d, program '
-                     'start %d, last S inverse word written %d'
-                     % (chol_state['s_written'], chol_state['start'],
-                        chol_state['program_start'], chol_state['last_edge']))
+        if self.error is None:
+            lines.append('  inverse: last S word written %d, read start %d, program '
+                         'start %d, last S inverse word written %d'
+                         % (chol_state['s_written'], chol_state['start'],
+                            chol_state['program_start'], chol_state['last_edge']))
+        else:
+            lines.append('  inverse: last S word written %d, read start %d, program '
+                         'start %d, pivot %d fails at %d'
+                         % (chol_state['s_written'], chol_state['start'],
+                            chol_state['program_start'], self.pivot, self.error))
         busy = [sum(KSTEP for k in lane.ksteps) for lane in self.lanes]
         lines.append('  lane k-step cycles: %s' % ', '.join(str(b) for b in busy))
         return lines
 
     def job_lines(self):
         lines = ['  job phase row col count lane issued first-kstep last-kstep written']
-        for number, job in enumerate(self.jobs):
+        for number, job in enumerate(self.jobs[:self.next_job]):
             lines.append('  %3d %5d %3d %3d %5d %4d %6d %11d %10d %7d'
                          % (number, job.phase, job.row, job.column, job.count,
                             job.lane, job.issued, job.first_start, job.last_start,
@@ -351,17 +382,20 @@
 def program_summary():
     program, info = chol.assemble()
     writes = []
+    seeds = []
     for cycle, word in enumerate(program):
         fields = chol.unpack(word)
         if fields['out_valid']:
             writes.append((cycle, fields['out_index']))
-    return {'length': info['length'], 'writes': writes}
+        if fields['seed_valid']:
+            seeds.append(cycle)
+    return {'length': info['length'], 'writes': writes, 'seeds': seeds}
 
 
-def simulate(n, m, columns, program_info=None):
+def simulate(n, m, columns, program_info=None, pivot=None):
     if program_info is None:
         program_info = program_summary()
-    step = Step(n, m, columns, program_info)
+    step = Step(n, m, columns, program_info, pivot)
     step.run()
     return step
 
@@ -380,6 +414,8 @@
     parser.add_argument('-m', type=int, default=8)
     parser.add_argument('--columns', type=int, choices=(1, 2, 3), action='append')
     parser.add_argument('--trace', action='store_true')
+    parser.add_argument('--pivot', type=int, choices=range(8), metavar='J',
+                        help='fail the step at pivot J of the Cholesky program')
     args = parser.parse_args()
     columns_list = args.columns or [1, 2, 3]
 
@@ -387,7 +423,17 @@
     print('Cholesky program: %d words' % program_info['length'])
     failed = False
     for columns in columns_list:
-        step = simulate(args.n, args.m, columns, program_info)
+        step = simulate(args.n, args.m, columns, program_info, args.pivot)
+        if args.pivot is not None:
+            issued = step.next_job
+            print('n = %d, m = %d, COLUMNS = %d, pivot %d fails: %d of %d jobs issued, '
+                  'error cycle %d, step %d cycles'
+                  % (args.n, args.m, columns, args.pivot, issued, len(step.jobs),
+                     step.error, step.irq))
+            if args.trace:
+                for line in step.report() + step.job_lines():
+                    print(line)
+            continue
         print('n = %d, m = %d, COLUMNS = %d: %d jobs, step %d cycles, inverse %d cycles'
               % (args.n, args.m, columns, len(step.jobs), step.irq,
                  step.inverse_cycles()))
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -828,6 +828,35 @@
     return bad
 
 
+@check
+def cycle_model_pivot():
+    info = sched.program_summary()
+    bad = []
+    for n, m in ((24, 8), (12, 4), (8, 2)):
+        normal = sched.simulate(n, m, 2, info)
+        errors = []
+        for pivot in range(m):
+            name = 'n = %d, m = %d, pivot %d' % (n, m, pivot)
+            step = sched.simulate(n, m, 2, info, pivot)
+            issued = step.jobs[:step.next_job]
+            if step.error <= step.chol['s_written']:
+                bad.append('%s: error cycle %d before the last S word' % (name, step.error))
+            if any(job.issued >= step.error for job in issued):
+                bad.append('%s: a job issued from the error cycle on' % name)
+            end = max(max(job.done for job in issued) + 1, step.error + sched.ABORT_CYCLES)
+            if step.end != end:
+                bad.append('%s: step end %d, expected %d' % (name, step.end, end))
+            if step.irq - step.end != normal.irq - normal.end:
+                bad.append('%s: step end to irq %d cycles' % (name, step.irq - step.end))
+            if not step.error < step.irq < normal.irq:
+                bad.append('%s: error cycle %d, step %d cycles, normal step %d'
+                           % (name, step.error, step.irq, normal.irq))
+            errors.append(step.error)
+        if errors != sorted(set(errors)):
+            bad.append('n = %d, m = %d: error cycles %s' % (n, m, errors))
+    return bad
+
+
 # ---------------------------------------------------------------------------
 # Runner
 # ---------------------------------------------------------------------------
