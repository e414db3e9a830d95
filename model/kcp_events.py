#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kcp_events.py : cycle model of events, error flags and irq
# ---------------------------------------------------------------------------
"""Cycle model of the event count, handled number, error flags and irq.

    import kcp_events as ke
    logic = ke.EventLogic()                   # overrun=False: frozen design
    logic.clock(ke.Cycle(packet_error=ke.CLASS))
    logic.clock(ke.Cycle(step_end=True, irq_clear=1))
    word = logic.status_word()

    python3 model/kcp_events.py cycles.txt    # one status word a cycle
    python3 model/kcp_events.py --frozen --trace cycles.txt

A cycle file holds one cycle a line, '#' starts a comment, and a leading
number repeats the line. The words of a line are:

    step      a step end
    pivot     a step end after a pivot error
    class, field, short, long
              a packet error
    nonfinite a lane's non-finite result (not an event)
    clear=N   an IRQ_CLEAR header with bits [7:0] = N
    error=W   an ERROR write of payload word W
    reset     the internal reset
    idle      none of these

The word printed for a cycle is the status word after its edge, which a
STATUS header decoded in the next cycle reports, with bits [2:1] as 0. Its
bit 14 is OVERRUN as held or as found in that next cycle.
"""

import argparse
import sys

# ---------------------------------------------------------------------------
# Flags
# ---------------------------------------------------------------------------

PIVOT = 0
NONFINITE = 1
CLASS = 2
FIELD = 3
SHORT = 4
LONG = 5
OVERRUN = 6

PACKET_ERRORS = (CLASS, FIELD, SHORT, LONG)
FROZEN_CLEAR = 0x3F
ECO_CLEAR = 0x7F

# ---------------------------------------------------------------------------
# One cycle
# ---------------------------------------------------------------------------


class Cycle:
    """Inputs of the event logic in one cycle."""

    def __init__(self, step_end=False, pivot=False, packet_error=None, nonfinite=False,
                 irq_clear=None, error_write=None, reset=False):
        self.step_end = step_end
        self.pivot = pivot
        self.packet_error = packet_error
        self.nonfinite = nonfinite
        self.irq_clear = irq_clear
        self.error_write = error_write
        self.reset = reset
        self.validate()

    def validate(self):
        if self.pivot and not self.step_end:
            raise ValueError('a pivot error comes with a step end')
        if self.packet_error is not None and self.packet_error not in PACKET_ERRORS:
            raise ValueError('packet error %r is not flag 2 to 5' % (self.packet_error,))
        if self.irq_clear is not None and not 0 <= self.irq_clear <= 0xFF:
            raise ValueError('IRQ_CLEAR number %r is not 0 to 255' % (self.irq_clear,))
        if self.error_write is not None and not 0 <= self.error_write <= 0xFFFFFFFF:
            raise ValueError('ERROR payload %r is not a 32-bit word' % (self.error_write,))

        # The decoder takes one word a cycle, so an IRQ_CLEAR header and an
        # ERROR payload word never meet, and the only packet error beside
        # either is that packet's own LONG.
        decoded = self.irq_clear is not None or self.error_write is not None
        if self.irq_clear is not None and self.error_write is not None:
            raise ValueError('an IRQ_CLEAR and an ERROR write in one cycle')
        if decoded and self.packet_error not in (None, LONG):
            raise ValueError('only LONG falls in the cycle of an IRQ_CLEAR or ERROR write')
        if self.reset and (self.step_end or self.nonfinite or self.packet_error is not None
                           or decoded):
            raise ValueError('a cycle in reset carries no other input')

    def events(self):
        return int(self.step_end) + int(self.packet_error is not None)

    def __repr__(self):
        words = []
        if self.reset:
            words.append('reset')
        if self.step_end:
            words.append('pivot' if self.pivot else 'step')
        if self.packet_error is not None:
            words.append(FLAG_NAMES[self.packet_error])
        if self.nonfinite:
            words.append('nonfinite')
        if self.irq_clear is not None:
            words.append('clear=%d' % self.irq_clear)
        if self.error_write is not None:
            words.append('error=0x%08x' % self.error_write)
        return 'Cycle(%s)' % ' '.join(words or ['idle'])


# ---------------------------------------------------------------------------
# Event logic
# ---------------------------------------------------------------------------


def overrun_found(count, handled, recorded):
    """OVERRUN rule, in the cycle after an edge that recorded `recorded`
    events and left the counts at `count` and `handled`: the count has
    reached or passed the handled number."""
    return ((recorded >= 1 and count == handled) or
            (recorded == 2 and count == (handled + 1) % 256))


class EventLogic:
    """Event count, handled number, error flags 0 to 6 and irq."""

    def __init__(self, overrun=True):
        self.overrun = overrun
        self.reset()

    def reset(self):
        self.count = 0
        self.handled = 0
        self.recorded = 0
        self.flags = 0
        self.irq = 0

    def found(self):
        """OVERRUN found in this cycle, from the counts of the last edge"""
        return int(self.overrun and overrun_found(self.count, self.handled, self.recorded))

    def clock(self, cycle):
        """One rising edge at the end of the cycle."""
        if cycle.reset:
            self.reset()
            return
        events = cycle.events()
        handled = self.handled if cycle.irq_clear is None else cycle.irq_clear

        raised = 0
        if cycle.pivot:
            raised |= 1 << PIVOT
        if cycle.nonfinite:
            raised |= 1 << NONFINITE
        if cycle.packet_error is not None:
            raised |= 1 << cycle.packet_error
        if self.found():
            raised |= 1 << OVERRUN

        mask = ECO_CLEAR if self.overrun else FROZEN_CLEAR
        cleared = 0 if cycle.error_write is None else cycle.error_write & mask
        self.flags = (self.flags & ~cleared) | raised
        self.count = (self.count + events) % 256
        self.handled = handled
        self.recorded = events
        self.irq = int(self.count != self.handled)

    def flag(self, index):
        return (self.flags >> index) & 1

    def unhandled(self):
        return (self.count - self.handled) % 256

    def reported_overrun(self):
        """Status bit 14 of a STATUS decoded in this cycle"""
        return self.flag(OVERRUN) | self.found()

    def status_word(self, copy=0, running=0):
        return ((self.count << 24) | (self.handled << 16) | (self.reported_overrun() << 14) |
                ((self.flags & 0x3F) << 8) | (copy << 2) | (running << 1) | self.irq)


def status_words(cycles, overrun=True):
    """Status word after each cycle, from reset."""
    logic = EventLogic(overrun)
    words = []
    for cycle in cycles:
        logic.clock(cycle)
        words.append(logic.status_word())
    return words


# ---------------------------------------------------------------------------
# Cycle files
# ---------------------------------------------------------------------------

FLAG_NAMES = {PIVOT: 'pivot', NONFINITE: 'nonfinite', CLASS: 'class', FIELD: 'field',
              SHORT: 'short', LONG: 'long', OVERRUN: 'overrun'}
PACKET_WORDS = {FLAG_NAMES[flag]: flag for flag in PACKET_ERRORS}


def parse_line(line):
    """Cycles of one line of a cycle file."""
    words = line.split('#', 1)[0].split()
    if not words:
        return []
    repeat = 1
    if words[0].isdigit():
        repeat = int(words.pop(0))
    fields = {}
    for word in words:
        if word in ('step', 'pivot'):
            if 'step_end' in fields:
                raise ValueError('two step ends in one cycle: %r' % line)
            fields['step_end'] = True
            fields['pivot'] = word == 'pivot'
        elif word in PACKET_WORDS:
            if 'packet_error' in fields:
                raise ValueError('two packet errors in one cycle: %r' % line)
            fields['packet_error'] = PACKET_WORDS[word]
        elif word == 'nonfinite':
            fields['nonfinite'] = True
        elif word == 'reset':
            fields['reset'] = True
        elif word.startswith('clear='):
            fields['irq_clear'] = int(word[6:], 0)
        elif word.startswith('error='):
            fields['error_write'] = int(word[6:], 0)
        elif word != 'idle':
            raise ValueError('unknown word %r in %r' % (word, line))
    return [Cycle(**fields) for _ in range(repeat)]


def read_cycles(lines):
    cycles = []
    for number, line in enumerate(lines, 1):
        try:
            cycles += parse_line(line)
        except ValueError as error:
            raise ValueError('line %d: %s' % (number, error))
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('cycles', nargs='?', help='cycle file, standard input if left out')
    parser.add_argument('--frozen', action='store_true', help='the frozen design, without OVERRUN')
    parser.add_argument('--trace', action='store_true', help='print the fields beside each word')
    args = parser.parse_args()

    if args.cycles:
        with open(args.cycles) as source:
            lines = source.readlines()
    else:
        lines = sys.stdin.readlines()
    try:
        cycles = read_cycles(lines)
    except ValueError as error:
        print('kcp_events: %s' % error, file=sys.stderr)
        return 1

    logic = EventLogic(overrun=not args.frozen)
    for index, cycle in enumerate(cycles):
        logic.clock(cycle)
        word = logic.status_word()
        if args.trace:
            print('%08x  cycle %d  count %3d  handled %3d  flags %s  found %d  irq %d  %r'
                  % (word, index, logic.count, logic.handled, format(logic.flags, '07b'),
                     logic.found(), logic.irq, cycle))
        else:
            print('%08x' % word)
    return 0


if __name__ == '__main__':
    sys.exit(main())
