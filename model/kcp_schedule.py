#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kcp_schedule.py : cycle model of one step
# ---------------------------------------------------------------------------
"""Cycle model of one step under the dispatch rule of the specification.

    python3 model/kcp_schedule.py                 # n = 24, m = 8, COLUMNS 1 to 3
    python3 model/kcp_schedule.py -n 12 -m 4 --columns 2 --trace
    python3 model/kcp_schedule.py -n 8 -m 2 --columns 2 --pivot 1

Cycle 0 is the cycle in which the STEP_START header is accepted; the step
count ends in the cycle in which irq rises. With --pivot J the check of
pivot J fails, and the error cycle is the cycle of that check.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kcp_model as km
import kcp_chol_gen as chol

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

DECODE = 2             # header accepted to the first possible job issue
COMMAND_DELAY = 2      # job issue to the lane's input register
COMMAND_SPACING = 5    # cycles between two commands to one lane
READY_CAPTURE = 1      # lane cmd_ready register to the sequencer's copy
TILE_READS = 8         # read cycles per tile
READ_PATH = 7          # read request to the lane's operand register
KSTEP = 64             # cycles per k step
FREE_DELAY = 2         # last multiply-add of a k step to a free buffer at the top
FMA_LATENCY = 6
RESULT_STAGES = 1      # completed element to the first result beat
BEATS_PER_TILE = 8
WRITE_TO_READY = 4     # last result beat to a ready bit that fetch sees
CHOL_START = 2         # S ready bits to the Cholesky unit's first read request
PORT0_READ = 3         # port 0 grant to read data
PORT0_WRITE = 1        # port 0 grant to the SRAM write edge
REGISTER_WRITE = 1     # read data to the register file
END_TO_IRQ = 3         # step end to irq
ABORT_CYCLES = 7       # failed pivot check to an empty multiply-add pipeline

# ---------------------------------------------------------------------------
# Operand tiles
# ---------------------------------------------------------------------------

SYMMETRIC = {'Pp', 'S', 'Sinv'}
WRITTEN = {'A', 'Pp', 'U', 'S', 'Sinv', 'K'}
# Phase 7 writes into the slots of P', whose ready bits are already set and
# stay set, so its tiles are kept apart here.
RESULT = {1: 'A', 2: 'Pp', 3: 'U', 4: 'S', 6: 'K', 7: 'P'}


def operand(region, i, j):
    """Tile key of a read; a lower tile of a symmetric matrix is its partner."""
    if region in SYMMETRIC and i > j:
        i, j = j, i
    return (region, i, j)


def kstep_tiles(job, k):
    """Tiles of one k step in fetch order: X, Y per column, then I."""
    i = job.row
    columns = [job.column + c for c in range(job.count)]
    phase = job.phase
    if phase == 1:
        x = ('F', i, k)
        ys = [('P', k, j) for j in columns]
        inits = []
    elif phase == 2:
        x = ('A', i, k)
        ys = [('F', j, k) for j in columns]
        inits = [('Q', i, j) for j in columns]
    elif phase == 3:
        x = operand('Pp', i, k)
        ys = [('H', j, k) for j in columns]
        inits = []
    elif phase == 4:
        x = ('H', i, k)
        ys = [('U', k, j) for j in columns]
        inits = [('R', i, j) for j in columns]
    elif phase == 6:
        x = ('U', i, k)
        ys = [operand('Sinv', k, j) for j in columns]
        inits = []
    else:
        x = ('K', i, k)
        ys = [('U', j, k) for j in columns]
        inits = [('Pp', i, j) for j in columns]
    tiles = [x] + ys
    if k == 0 and job.init:
        tiles += inits
    return tiles


# ---------------------------------------------------------------------------
# Step simulation
# ---------------------------------------------------------------------------


class Lane:
    def __init__(self, number):
        self.number = number
        self.jobs = []
        self.last_command = -COMMAND_SPACING
        self.ksteps = []
        self.next_fetch = 0
        self.fetch_busy_until = 0
        self.next_compute = 0
        self.compute_free = 0
        self.writeback_free = 0
        self.beats = set()


class KStep:
    def __init__(self, job, k, tiles):
        self.job = job
        self.k = k
        self.tiles = tiles
        self.next_tile = 0
        self.fetch_start = None
        self.operands_done = None
        self.start = None


class Step:
    def __init__(self, n, m, columns, program_info, pivot=None):
        self.n = n
        self.m = m
        self.columns = columns
        self.pivot = pivot
        self.jobs = km.job_list(n, m, columns)
        self.lanes = [Lane(number) for number in range(4)]
        self.ready = {}
        self.program = program_info
        self.log = []
        self.s_tiles = [('S', i, j) for i in range(km.ceil_tiles(m))
                        for j in range(i, km.ceil_tiles(m))]

    # ---- ready bits -------------------------------------------------------

    def failed(self, cycle):
        return self.error is not None and cycle >= self.error

    def tile_ready(self, tile, cycle):
        # After a pivot error the fetch engines no longer wait for ready bits.
        if self.failed(cycle):
            return True
        region = tile[0]
        if region not in WRITTEN:
            return True
        return tile in self.ready and self.ready[tile] <= cycle

    # ---- sequencer --------------------------------------------------------

    def lane_accepts(self, lane, cycle):
        if cycle < lane.last_command + COMMAND_SPACING:
            return False
        # captured cmd_ready: the lane's register one cycle back
        seen = cycle - READY_CAPTURE
        for job in lane.jobs:
            queued_from = job.taken + 2
            if not job.queued or queued_from > seen:
                continue
            if job.first_start is None or job.first_start >= seen:
                return False
        return True

    def issue(self, cycle):
        if self.next_job >= len(self.jobs) or cycle < DECODE or self.failed(cycle):
            return
        job = self.jobs[self.next_job]
        for lane in self.lanes:
            if self.lane_accepts(lane, cycle):
                break
        else:
            return
        job.lane = lane.number
        job.issued = cycle
        job.taken = cycle + COMMAND_DELAY
        previous = lane.jobs[-1] if lane.jobs else None
        job.queued = previous is not None and (
            previous.last_start is None or previous.last_start + KSTEP > job.taken)
        job.first_start = None
        job.last_start = None
        lane.jobs.append(job)
        lane.last_command = cycle
        for k in range(job.ksteps):
            lane.ksteps.append(KStep(job, k, kstep_tiles(job, k)))
        self.next_job += 1

    # ---- fetch engines ----------------------------------------------------

    def fetch(self, lane, cycle):
        if cycle < lane.fetch_busy_until or lane.next_fetch >= len(lane.ksteps):
            return
        kstep = lane.ksteps[lane.next_fetch]
        if cycle < kstep.job.issued + 1:
            return
        if kstep.next_tile == 0:
            in_use = sum(1 for other in lane.ksteps[:lane.next_fetch]
                         if other.start is None
                         or other.start + KSTEP - 1 + FREE_DELAY > cycle)
            if in_use >= 2:
                return
        tile = kstep.tiles[kstep.next_tile]
        if not self.tile_ready(tile, cycle):
            return
        if kstep.next_tile == 0:
            kstep.fetch_start = cycle
        lane.fetch_busy_until = cycle + TILE_READS
        kstep.next_tile += 1
        if kstep.next_tile == len(kstep.tiles):
            last_read = cycle + TILE_READS - 1
            kstep.operands_done = last_read + READ_PATH + 1
            lane.next_fetch += 1

    # ---- lane compute and writeback ---------------------------------------

    def compute(self, lane, cycle):
        if cycle < lane.compute_free or lane.next_compute >= lane.next_fetch:
            return
        kstep = lane.ksteps[lane.next_compute]
        job = kstep.job
        if kstep.operands_done > cycle or job.taken > cycle:
            return
        kstep.start = cycle
        lane.compute_free = cycle + KSTEP
        lane.next_compute += 1
        if kstep.k == 0:
            job.first_start = cycle
        if kstep.k == job.ksteps - 1:
            job.last_start = cycle
            complete = cycle + KSTEP - 1 + FMA_LATENCY
            first_beat = max(complete + RESULT_STAGES, lane.writeback_free)
            for c, (ti, tj) in enumerate(job.tiles()):
                last_beat = first_beat + BEATS_PER_TILE * c + BEATS_PER_TILE - 1
                key = (RESULT[job.phase], ti, tj)
                self.ready[key] = last_beat + WRITE_TO_READY
            lane.writeback_free = first_beat + BEATS_PER_TILE * job.count
            for beat in range(first_beat, lane.writeback_free):
                lane.beats.add(beat)
            job.done = lane.writeback_free - 1 + WRITE_TO_READY - 1
            self.last_write = max(self.last_write, job.done)

    # ---- Cholesky unit ----------------------------------------------------

    def lane_on_pair(self, pair, cycle):
        # lane L owns bank pair (L + cycle) mod 4 for its result beats
        for lane in self.lanes:
            if cycle in lane.beats and (lane.number + cycle) % 4 == pair:
                return True
        return False

    def cholesky(self, cycle):
        state = self.chol
        if state['phase'] == 'wait':
            if all(self.tile_ready(tile, cycle) for tile in self.s_tiles):
                state['phase'] = 'read'
                state['start'] = cycle + CHOL_START
                state['s_written'] = max(self.ready[t] for t in self.s_tiles) - 1
                # Every element of the 8x8 block is read, also where
                # the padding replaces it.
                state['reads'] = [(a, b) for a in range(8) for b in range(a, 8)]
                state['read_index'] = 0
                state['last_data'] = cycle + CHOL_START
            return
        if state['phase'] == 'read':
            if cycle < state['start']:
                return
            if state['read_index'] < len(state['reads']):
                a, b = state['reads'][state['read_index']]
                if not self.lane_on_pair(b % 4, cycle):
                    state['read_index'] += 1
                    state['last_data'] = cycle + PORT0_READ + REGISTER_WRITE
                return
            state['phase'] = 'program'
            state['program_start'] = max(cycle, state['last_data'] + 1)
            if self.pivot is not None:
                self.error = state['program_start'] + self.program['seeds'][self.pivot]
            state['queue'] = []
            for word_cycle, index in self.program['writes']:
                state['queue'].append((state['program_start'] + word_cycle, index))
            state['written'] = {0: 0, 1: 0, 2: 0}
            return
        if state['phase'] == 'program' and self.failed(cycle):
            # No S inverse word is written before the last pivot check, so
            # the queue is dropped whole.
            state['phase'] = 'abort'
            state['queue'] = []
            state['abort_end'] = self.error + ABORT_CYCLES
        if state['phase'] == 'abort':
            if cycle >= state['abort_end']:
                state['phase'] = 'idle'
            return
        if state['phase'] == 'program':
            queue = state['queue']
            if queue and queue[0][0] < cycle:
                _, index = queue[0]
                column = index % 4
                if not self.lane_on_pair(column, cycle):
                    queue.pop(0)
                    edge = cycle + PORT0_WRITE
                    tile_number = index // 16
                    state['written'][tile_number] += 1
                    if state['written'][tile_number] == 16:
                        ti, tj = {0: (0, 0), 1: (0, 1), 2: (1, 1)}[tile_number]
                        self.ready[('Sinv', ti, tj)] = edge + 1
                    state['last_edge'] = edge
                    self.last_write = max(self.last_write, edge)
            program_end = state['program_start'] + self.program['length']
            if not queue and cycle >= program_end:
                state['phase'] = 'idle'

    # ---- whole step -------------------------------------------------------

    def run(self, limit=40000):
        self.next_job = 0
        self.last_write = 0
        self.error = None
        self.chol = {'phase': 'wait'}
        for cycle in range(limit):
            self.issue(cycle)
            for lane in self.lanes:
                self.fetch(lane, cycle)
            for lane in self.lanes:
                self.compute(lane, cycle)
            self.cholesky(cycle)
            issued = self.jobs[:self.next_job]
            if ((self.next_job == len(self.jobs) or self.failed(cycle))
                    and all(job.last_start is not None for job in issued)
                    and self.chol['phase'] == 'idle'
                    and cycle > self.last_write):
                self.end = cycle
                self.irq = cycle + END_TO_IRQ
                return self.irq
        raise RuntimeError('step did not end within %d cycles' % limit)

    def report(self):
        chol_state = self.chol
        lines = []
        phases = {}
        for job in self.jobs[:self.next_job]:
            first, last = phases.get(job.phase, (None, 0))
            first = job.first_start if first is None else min(first, job.first_start)
            phases[job.phase] = (first, max(last, job.done))
        for phase in sorted(phases):
            lines.append('  phase %d: first k step %5d, last write %5d'
                         % (phase, phases[phase][0], phases[phase][1]))
        if self.error is None:
            lines.append('  inverse: last S word written %d, read start %d, program '
                         'start %d, last S inverse word written %d'
                         % (chol_state['s_written'], chol_state['start'],
                            chol_state['program_start'], chol_state['last_edge']))
        else:
            lines.append('  inverse: last S word written %d, read start %d, program '
                         'start %d, pivot %d fails at %d'
                         % (chol_state['s_written'], chol_state['start'],
                            chol_state['program_start'], self.pivot, self.error))
        busy = [sum(KSTEP for k in lane.ksteps) for lane in self.lanes]
        lines.append('  lane k-step cycles: %s' % ', '.join(str(b) for b in busy))
        return lines

    def job_lines(self):
        lines = ['  job phase row col count lane issued first-kstep last-kstep written']
        for number, job in enumerate(self.jobs[:self.next_job]):
            lines.append('  %3d %5d %3d %3d %5d %4d %6d %11d %10d %7d'
                         % (number, job.phase, job.row, job.column, job.count,
                            job.lane, job.issued, job.first_start, job.last_start,
                            job.done))
        return lines

    def inverse_cycles(self):
        return self.chol['last_edge'] - self.chol['s_written']


def program_summary():
    program, info = chol.assemble()
    writes = []
    seeds = []
    for cycle, word in enumerate(program):
        fields = chol.unpack(word)
        if fields['out_valid']:
            writes.append((cycle, fields['out_index']))
        if fields['seed_valid']:
            seeds.append(cycle)
    return {'length': info['length'], 'writes': writes, 'seeds': seeds}


def simulate(n, m, columns, program_info=None, pivot=None):
    if program_info is None:
        program_info = program_summary()
    step = Step(n, m, columns, program_info, pivot)
    step.run()
    return step


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

LIMIT_AT_TWO = 5500
INVERSE_LIMIT = 700


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('-n', type=int, default=24)
    parser.add_argument('-m', type=int, default=8)
    parser.add_argument('--columns', type=int, choices=(1, 2, 3), action='append')
    parser.add_argument('--trace', action='store_true')
    parser.add_argument('--pivot', type=int, choices=range(8), metavar='J',
                        help='fail the step at pivot J of the Cholesky program')
    args = parser.parse_args()
    columns_list = args.columns or [1, 2, 3]

    program_info = program_summary()
    print('Cholesky program: %d words' % program_info['length'])
    failed = False
    for columns in columns_list:
        step = simulate(args.n, args.m, columns, program_info, args.pivot)
        if args.pivot is not None:
            issued = step.next_job
            print('n = %d, m = %d, COLUMNS = %d, pivot %d fails: %d of %d jobs issued, '
                  'error cycle %d, step %d cycles'
                  % (args.n, args.m, columns, args.pivot, issued, len(step.jobs),
                     step.error, step.irq))
            if args.trace:
                for line in step.report() + step.job_lines():
                    print(line)
            continue
        print('n = %d, m = %d, COLUMNS = %d: %d jobs, step %d cycles, inverse %d cycles'
              % (args.n, args.m, columns, len(step.jobs), step.irq,
                 step.inverse_cycles()))
        if args.trace:
            for line in step.report() + step.job_lines():
                print(line)
        if step.inverse_cycles() > INVERSE_LIMIT:
            print('  inverse over its %d-cycle allowance' % INVERSE_LIMIT)
            failed = True
        if columns == 2 and args.n == 24 and args.m == 8 and step.irq > LIMIT_AT_TWO:
            print('  step over the %d-cycle bound' % LIMIT_AT_TWO)
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
