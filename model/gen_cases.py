import os
import sys

import numpy as np

from model import engine, eqp_model
from model.eqp_model import (BURSTS_DONE, CTX_FREE, CTX_USED, DESC, DROPPED_BURSTS, FRAMING_ERRORS, ID,
                             IDCODE, IRQ_ENABLE, IRQ_STATUS, LATE_BURSTS, MAX_CYCLES_8PSK, MAX_CYCLES_GMSK,
                             MISMATCHES, STATUS)

COMMAND = "python3 -m model.gen_cases"
FOLDER = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")

# step codes, as read by the bench
LIMIT = 0x17
AT = 0x01
WAIT = 0x02
SEND = 0x03
SENT = 0x04
WRITE = 0x05
READ = 0x06
RECORDS = 0x07
CORE_RESET = 0x08
REG_RESET = 0x09
TEST_MODE = 0x0A
TAP_IR = 0x0B
TAP_DR = 0x0C
TAP_RESET = 0x0D
READY = 0x0E
STORE = 0x0F
WRITE_LATER = 0x10
READ_EITHER = 0x11
JOIN = 0x12
IRQ = 0x13
TAP_POLL = 0x14
FIGURES = 0x16
RECORD = 0x18
HOLD = 0x19
POWER = 0x1A
READ_RESET = 0x1B
REG_CLOCK = 0x1C
TAP_PAUSED = 0x1D
STUCK_BIT = 0x1E
MARK = 0x1F
AFTER = 0x20
END = 0xFF

# record flags, as read by the bench
OPTIONAL = 1 << 20
MEASURED = 1 << 21
CLOSED_BY = 1 << 22
HEADER = 1 << 23
MARKER = 0xA5 << 24

GMSK = engine.GMSK
PSK8 = engine.PSK8

TIMESLOT_CYCLES = 67_500
LONG_DEADLINE = 1_000_000
SHORT_WAIT = 40_000

IR_START = 0b1000
IR_STATUS = 0b1001
IR_IDCODE = 0b0001
IR_BYPASS = 0b1111
IR_CAPTURE = 0b0001


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = eqp_model.Eqp()
        self.steps = []
        self.beats = []
        self.records = []
        self.pending = None
        self.sent_bursts = 0

    # steps

    def step(self, code, a=0, b=0, c=0, d=0):
        self.flush()
        self.steps.append((code, a, b, c, d))

    def flush(self):
        if self.pending is not None:
            first, count = self.pending
            self.pending = None
            self.steps.append((SEND, 0, first, count, 0))

    def write(self, address, value):
        self.step(WRITE, b=address, c=value)
        self.model.write(address, value)

    def read(self, address, expect=None, mask=0xFFFF_FFFF):
        self.step(READ, b=address, c=self.model.read(address) if expect is None else expect, d=mask)

    def irq(self):
        self.step(IRQ, b=self.model.irq)

    def sent(self, settle=50):
        """Wait until the intake has taken every beat, and a little for the block to act on them."""
        self.step(SENT, b=SHORT_WAIT)
        self.step(WAIT, b=settle)

    def check_registers(self, addresses=(IRQ_STATUS, FRAMING_ERRORS, DROPPED_BURSTS, LATE_BURSTS,
                                         BURSTS_DONE, MISMATCHES, CTX_USED, STATUS)):
        for address in addresses:
            self.read(address)

    def wait_all(self, timeout=SHORT_WAIT, stop=True):
        """Wait for every expected record so far, then for stray ones. Without stop, a missing record
        is left for the end step to report, and the steps between still run."""
        self.step(RECORDS, a=int(not stop), b=len(self.records), c=timeout)
        self.step(WAIT, b=2000)

    def end(self):
        self.step(END)

    # bursts

    def make(self, carrier, timeslot, position=0, deadline=LONG_DEADLINE, mod=PSK8, tsc=None,
             profile="urban", snr_db=25.0):
        tsc = int(self.rng.integers(0, 8)) if tsc is None else tsc
        return eqp_model.synthesize(self.rng, carrier, timeslot, tsc, position, deadline, mod, profile, snr_db)

    def add_beats(self, beats):
        """beats: (data, tlast, idle cycles before) of one stretch sent without a break in the steps."""
        first = len(self.beats)
        self.beats.extend(beats)
        if self.pending is None:
            self.pending = (first, len(beats))
        else:
            self.pending = (self.pending[0], self.pending[1] + len(beats))
        return first

    def framed(self, burst, gaps=None):
        words = burst.words
        gaps = gaps or [0] * len(words)
        return [(word, int(k == len(words) - 1), gaps[k]) for k, word in enumerate(words)]

    def send(self, burst, fate="done", measured=False, late_known=True, optional=False, gaps=None):
        """Send a burst. fate: done, late, dropped (at its deadline in the queue) or lost (in a core reset)."""
        first = self.add_beats(self.framed(burst, gaps))
        return self.settle(burst, first, fate, measured, late_known, optional)

    def settle(self, burst, first, fate="done", measured=False, late_known=True, optional=False, held=0):
        """The model's part of send, for a burst whose beats from index first are already queued."""
        self.sent_bursts += 1
        if fate == "lost":
            return None
        if fate == "dropped":
            for record in self.model.drop(burst):
                self.expect(record, optional=optional)
            return None
        records = self.model.equalize(burst, late=int(fate == "late"), held=held)
        main = None
        for record in records:
            index = self.expect(record, measured=measured, late_known=late_known, optional=optional,
                                header=first if record.kind == "burst" else None,
                                closed_by=main if record.kind == "block" else None)
            if record.kind == "burst":
                main = index
        return main

    def flush_intake(self):
        """After a core reset the intake drops everything up to the next tlast, so send it a lone last beat."""
        self.add_beats([(0, 1, 0)])

    def send_raw(self, beats, framing_error=True):
        self.add_beats(beats)
        if framing_error:
            self.model.framing_error()

    def expect(self, record, measured=False, late_known=True, optional=False, header=None, closed_by=None):
        flags = MARKER | len(record.beats) - 1 << 9 | record.tuser
        mask = 0xFFFF_FFFF if late_known else 0xFFFF_FFFF & ~(1 << 14)
        link = 0
        if optional:
            flags |= OPTIONAL
        if measured:
            flags |= MEASURED
        if header is not None:
            flags |= HEADER
            link = header
        if closed_by is not None:
            flags |= CLOSED_BY
            link = closed_by
        self.records.append([flags, link, record.beats[0], mask] + record.beats[1:])
        return len(self.records) - 1

    # test access port

    def tap_ir(self, code, capture=IR_CAPTURE):
        self.step(TAP_IR, b=code, c=capture, d=0xF)

    def tap_dr(self, length, data=0, expect=0, mask=None):
        self.step(TAP_DR, a=length, b=data, c=expect, d=(1 << length) - 1 if mask is None else mask)

    # output

    def write_files(self):
        self.flush()
        folder = os.path.join(FOLDER, self.name)
        os.makedirs(folder, exist_ok=True)
        title = f"// generated by {COMMAND} {self.name}\n"
        with open(os.path.join(folder, "steps.hex"), "w") as handle:
            handle.write(title)
            for code, a, b, c, d in self.steps:
                handle.write(f"{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}\n")
        with open(os.path.join(folder, "beats.hex"), "w") as handle:
            handle.write(title)
            for data, last, idle in self.beats:
                handle.write(f"{idle:02x}0{last:01x}{data:016x}\n")
        with open(os.path.join(folder, "records.hex"), "w") as handle:
            handle.write(title)
            handle.write(f"{len(self.records):08x}\n")
            for record in self.records:
                handle.write("".join(f"{word:08x}\n" for word in record))


def start(case, limit):
    case.step(LIMIT, b=limit)
    case.flush_intake()
    case.write(IRQ_ENABLE, eqp_model.IRQ_BITS)


def plain_burst(case, index, mod=PSK8, deadline=LONG_DEADLINE, **options):
    return case.make(16 + index % 16, index % 8, deadline=deadline, mod=mod, **options)


def detected_psk8(case, carrier, timeslot, position=0, deadline=LONG_DEADLINE):
    while True:
        burst = case.make(carrier, timeslot, position, deadline=deadline)
        if engine.equalize(burst.samples, burst.tsc)[0] == PSK8:
            return burst


# With the output held, soft_out keeps one record under way and two record jobs, and the combiner
# four written-back bursts. Of bursts sent back to back, the first seven are therefore written back,
# the next three stay in the engines until the output runs again, and the rest wait in the queue.
HELD_OUTPUT_TAKES = 7
ENGINES = 3


def hold_output(case, bursts, hold, during=None):
    """Send bursts back to back while m_axis_tready is held low for hold cycles, and let them drain."""
    assert hold > max(burst.deadline for burst in bursts) + 50_000
    case.step(READY, b=2)
    case.step(MARK)
    firsts = [case.add_beats(case.framed(burst)) for burst in bursts]
    in_engines = range(HELD_OUTPUT_TAKES, HELD_OUTPUT_TAKES + ENGINES)
    for number, burst in enumerate(bursts):
        if number not in in_engines:
            case.settle(burst, firsts[number], "done" if number < in_engines.start else "dropped")
    if during:
        during()
    case.step(AFTER, b=hold - 2000)
    case.read(STATUS, 0x007, 0x3FF)
    case.read(BURSTS_DONE)
    case.read(DROPPED_BURSTS)
    case.step(AFTER, b=hold)
    case.step(READY, b=0)

    # the engines were dispatched well within the first half of the hold
    for number in in_engines:
        case.settle(bursts[number], firsts[number], "late", held=hold // 2)
    case.wait_all(stop=False)


# sustained load at on-air timing

def workload():
    case = Case("workload", 1)
    start(case, 700_000)

    # Each timeslot's 32 bursts arrive together as the timeslot ends, and each has a deadline of one
    # timeslot, so the pool must finish a timeslot before the next arrives and the queue never holds
    # more than one timeslot. Cluster 0 is the warm-up (timeslot 7 of the frame before), clusters 1
    # to 8 are timeslots 0 to 7 of the measured frame.
    first_cluster = 1000
    streams = [
        # carrier, timeslot, mcs, first block, second block: (schemes, contexts, new)
        (0, 1, 9, ((0, 0), (0, 1), (1, 1)), ((1, 2), (0, 1), (0, 0))),
        (1, 2, 8, ((0, 0), (2, 3), (1, 1)), ((0, 0), (4, 5), (1, 1))),
        (2, 3, 7, ((0, 1), (6, 7), (1, 1)), ((2, 0), (6, 7), (0, 0))),
        (3, 5, 6, ((0, 0), (8, 0), (1, 0)), ((1, 0), (8, 0), (0, 0))),
        (4, 0, 5, ((1, 0), (9, 0), (1, 0)), ((0, 0), (10, 0), (1, 0))),
    ]
    last_of_stream = {}
    for cluster in range(9):
        if cluster in (1, 5):
            block = 0 if cluster == 1 else 1
            for number, (carrier, timeslot, mcs, *blocks) in enumerate(streams):
                if number in last_of_stream:
                    case.step(RECORD, b=last_of_stream[number], c=TIMESLOT_CYCLES)
                schemes, contexts, new = blocks[block]
                case.write(DESC + 4 * number, eqp_model.descriptor(carrier, timeslot, mcs, schemes, contexts, new))
        case.step(AT, b=first_cluster + cluster * TIMESLOT_CYCLES)
        on_air = (cluster + 7) % 8
        for carrier in range(32):
            stream = carrier < len(streams) and cluster >= 1
            if stream:
                _, timeslot, _, _, _ = streams[carrier]
                position = (cluster - 1) % 4
            else:
                timeslot = on_air
                position = cluster % 4
            burst = case.make(carrier, timeslot, position, deadline=TIMESLOT_CYCLES, profile="urban", snr_db=24.0)
            while engine.equalize(burst.samples, burst.tsc)[0] != PSK8:
                burst = case.make(carrier, timeslot, position, deadline=TIMESLOT_CYCLES, profile="urban", snr_db=24.0)
            index = case.send(burst, measured=cluster >= 1, late_known=False)
            if stream:
                last_of_stream[carrier] = index
    # every fate is settled one timeslot and one engine run after the last cluster
    case.step(RECORDS, a=1, b=len(case.records), c=TIMESLOT_CYCLES + 10_000)
    case.step(WAIT, b=2000)
    for slot, address in enumerate((MAX_CYCLES_8PSK, DROPPED_BURSTS, LATE_BURSTS, BURSTS_DONE)):
        case.step(STORE, a=slot, b=address)
    case.step(FIGURES, b=case.sent_bursts)
    for context in range(11):
        case.write(CTX_FREE, context)
    case.read(CTX_USED)
    case.read(FRAMING_ERRORS)
    case.read(MISMATCHES)
    case.end()
    return case


# all engines, every bank and the output busy together

def power_virus():
    case = Case("power_virus", 2)
    start(case, 150_000)

    # eight MCS-7 streams add both RLC blocks of every burst into contexts on all four combining
    # banks, the first round clears every context as it opens new blocks, and a stream is armed
    # again for a retransmission as soon as its block has closed, while the full queue keeps the
    # engines running back to back
    streams = [(8 + number, number % 8, (2 * number, 2 * number + 1)) for number in range(8)]
    closing = {}

    def send_round(round_number):
        for position in range(4):
            for number, (carrier, timeslot, contexts) in enumerate(streams):
                if position == 0:
                    if round_number:
                        case.step(RECORD, b=closing[number], c=TIMESLOT_CYCLES)
                    schemes = ((number + round_number) % 3, (number + round_number + 1) % 3)
                    new = (0, 0) if round_number else (1, 1)
                    case.write(DESC + 4 * number, eqp_model.descriptor(carrier, timeslot, 7, schemes, contexts, new))
                burst = case.make(carrier, timeslot, position, snr_db=22.0)
                while engine.equalize(burst.samples, burst.tsc)[0] != PSK8:
                    burst = case.make(carrier, timeslot, position, snr_db=22.0)
                closing[number] = case.send(burst)

    # the window opens once write-back, combining and output have started, and every engine must
    # still be busy when it closes
    send_round(0)
    case.step(AT, b=5000)
    case.step(POWER, b=0)
    send_round(1)
    for at in (60_000, 75_000, 87_500):
        case.step(AT, b=at)
        case.read(STATUS, 0x7, 0xF)
    case.step(AT, b=88_000)
    case.step(POWER, b=1)
    case.wait_all(100_000)
    case.check_registers()
    case.end()
    return case


# traffic, then memory BIST through the TAP, then traffic after a core reset

def mbist():
    case = Case("mbist", 3)
    start(case, 200_000)

    # the run must pass whatever the macros held before it, so traffic first fills queue slots, the
    # first context of each combining bank, the path memories and the output buffer
    case.write(DESC, eqp_model.descriptor(6, 2, 9, (0, 1), (0, 1)))
    case.write(DESC + 4, eqp_model.descriptor(7, 3, 9, (2, 0), (2, 3)))
    for position in range(4):
        case.send(case.make(6, 2, position))
        case.send(case.make(7, 3, position))
    for index in range(6):
        case.send(plain_burst(case, index))
    case.wait_all()
    case.check_registers()

    case.step(TAP_RESET)
    case.step(TEST_MODE, b=1)
    case.model.reset()

    # in test mode the register port runs on clk_core, so it answers with clk_reg stopped
    case.step(REG_CLOCK, b=0)
    case.read(ID)
    case.write(IRQ_ENABLE, 0x2A)
    case.read(IRQ_ENABLE)
    case.step(REG_CLOCK, b=1)

    case.tap_ir(IR_START)
    case.tap_dr(1, 1, 0)
    case.tap_ir(IR_STATUS)
    case.step(TAP_POLL, a=400 << 8 | 14, c=1, d=1)
    case.tap_dr(14, 0, 0b11)
    case.step(TEST_MODE, b=0)
    case.model.reset()
    case.flush_intake()
    case.tap_dr(14, 0, 0b11)
    case.write(IRQ_ENABLE, eqp_model.IRQ_BITS)
    case.read(ID)

    # contexts hold March patterns, so the block opens them as new
    case.write(DESC, eqp_model.descriptor(6, 2, 6, (1, 0), (5, 0), (1, 0)))
    for position in range(4):
        case.send(case.make(6, 2, position))
    case.send(plain_burst(case, 1, GMSK, snr_db=20.0))
    case.send(plain_burst(case, 2))
    case.wait_all()
    case.check_registers()
    case.read(DESC)
    case.end()
    return case


# memory BIST with a stuck bit in some of the macros

def mbist_fault():
    case = Case("mbist_fault", 12)
    case.step(LIMIT, b=100_000)
    case.step(TAP_RESET)
    case.step(TEST_MODE, b=1)

    # one macro of each kind stuck at 1 and one at 0, each at a word and bit of its own, and the
    # macros between them left whole
    faulty = {0: 1, 5: 0, 9: 1, 10: 0, 11: 1}
    for macro, level in faulty.items():
        word = int(case.rng.integers(0, eqp_model.MACRO_WORDS[macro]))
        position = int(case.rng.integers(0, eqp_model.MACRO_BITS[macro]))
        case.step(STUCK_BIT, a=macro, b=word, c=position, d=level)

    case.tap_ir(IR_START)
    case.tap_dr(1, 1, 0)
    case.tap_ir(IR_STATUS)
    case.step(TAP_POLL, a=400 << 8 | 14, c=1, d=1)
    status = eqp_model.mbist_status(faulty)
    case.tap_dr(14, 0, status)

    # the TAP keeps the result through the core reset that must follow a run
    case.step(TEST_MODE, b=0)
    case.model.reset()
    case.tap_dr(14, 0, status)
    case.read(ID)
    case.end()
    return case


# incremental redundancy

def ir_combine():
    case = Case("ir_combine", 4)
    start(case, 400_000)

    def one_by_one(bursts, fates=None):
        for number, burst in enumerate(bursts):
            fate = fates[number] if fates else "done"
            case.send(burst, fate)
            case.wait_all()

    # MCS-9, new block in contexts 0 and 1, then a retransmission under P2 and P3
    case.write(DESC, eqp_model.descriptor(5, 2, 9, (0, 0), (0, 1)))
    case.read(CTX_USED)
    bursts = [case.make(5, 2, position) for position in range(4)]
    one_by_one(bursts[:2] + [case.make(5, 2, 0)] + bursts[2:])
    case.read(DESC)
    case.write(DESC, eqp_model.descriptor(5, 2, 9, (1, 2), (0, 1), (0, 0)))
    one_by_one([case.make(5, 2, position, snr_db=18.0) for position in range(4)])
    case.read(DESC)

    # MCS-7: both RLC blocks spread over all four bursts
    case.write(DESC + 4, eqp_model.descriptor(9, 4, 7, (0, 1), (2, 3)))
    one_by_one([case.make(9, 4, position) for position in range(4)])

    # burst for a channel without a descriptor
    one_by_one([case.make(20, 1)])

    # MCS-8 with a GMSK burst at position 1: nothing added, block 0 still closes
    case.write(DESC + 8, eqp_model.descriptor(12, 3, 8, (2, 1), (4, 5)))
    gmsk = case.make(12, 3, 1, mod=GMSK, snr_db=30.0)
    one_by_one([case.make(12, 3, 0), gmsk, case.make(12, 3, 2), case.make(12, 3, 3)])
    case.read(MISMATCHES)
    case.write(MISMATCHES, 0)
    case.read(MISMATCHES)

    # MCS-9 with position 1 dropped in the queue and position 2 never sent
    case.write(DESC + 12, eqp_model.descriptor(14, 5, 9, (0, 1), (6, 7)))
    one_by_one([case.make(14, 5, 0)])
    for filler in range(3):
        case.send(plain_burst(case, filler))
    case.step(WAIT, b=200)
    case.send(case.make(14, 5, 1, deadline=300), "dropped")
    case.wait_all()
    one_by_one([case.make(14, 5, 3)])
    case.read(DESC + 12)

    # MCS-5 and MCS-6 under each of their schemes, and a second descriptor on a busy channel
    case.write(DESC + 16, eqp_model.descriptor(22, 6, 5, (1, 0), (8, 0), (1, 0)))
    case.write(DESC + 20, eqp_model.descriptor(22, 6, 6, (0, 0), (9, 0), (1, 0)))
    one_by_one([case.make(22, 6, position) for position in range(4)])
    one_by_one([case.make(22, 6, position) for position in range(4)])

    # A block record must hold its context as it stood at the close, although the next event, taken
    # from bursts sent directly behind the closing one, clears or adds into that context. Two
    # descriptors on context 7 first, then both MCS-8 blocks on context 5, and last block 0 of MCS-8
    # closed by position 1 before position 0 adds into it.
    deadline = 0xFFFFF
    case.write(DESC + 4, eqp_model.descriptor(3, 5, 6, (0, 0), (7, 0), (1, 0)))
    case.write(DESC + 8, eqp_model.descriptor(4, 5, 6, (1, 0), (7, 0), (1, 0)))
    for position in range(3):
        case.send(detected_psk8(case, 3, 5, position, deadline))
    case.step(RECORDS, b=len(case.records), c=SHORT_WAIT)
    case.step(WAIT, b=1000)
    case.send(detected_psk8(case, 3, 5, 3, deadline))
    case.send(detected_psk8(case, 4, 5, 0, deadline))
    case.wait_all(stop=False)

    case.write(DESC + 16, eqp_model.descriptor(3, 5, 8, (0, 1), (5, 5)))
    for position in range(4):
        case.send(detected_psk8(case, 3, 5, position, deadline))
    case.wait_all(stop=False)

    case.write(DESC + 16, eqp_model.descriptor(3, 5, 8, (0, 1), (5, 6)))
    for position in (1, 0):
        case.send(detected_psk8(case, 3, 5, position, deadline))
    case.wait_all(stop=False)
    case.read(DESC + 8)
    case.read(DESC + 16)

    # descriptors refused as bad
    for value in (eqp_model.descriptor(1, 1, 4), eqp_model.descriptor(1, 1, 9, (3, 0), (10, 11)),
                  eqp_model.descriptor(1, 1, 6, (2, 0), (10, 0)), eqp_model.descriptor(1, 1, 8, (0, 0), (12, 12))):
        case.write(DESC + 28, value)
        case.read(DESC + 28)
        case.read(IRQ_STATUS)
        case.write(IRQ_STATUS, eqp_model.IRQ_DESCRIPTOR)
    case.read(CTX_USED)
    for context in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9):
        case.write(CTX_FREE, context)
    case.check_registers()
    case.end()
    return case


# framing errors, deadline drop and lateness

def errors():
    case = Case("errors", 5)
    start(case, 200_000)
    good = [plain_burst(case, n, mod=PSK8 if n % 2 else GMSK, snr_db=22.0) for n in range(8)]

    def framed(burst):
        return case.framed(burst)

    case.send(good[0])
    short = framed(case.make(1, 1))[:30]
    short[-1] = (short[-1][0], 1, 0)
    case.send_raw(short)
    case.send(good[1])
    long_burst = framed(case.make(2, 2))
    long_burst[-1] = (long_burst[-1][0], 0, 0)
    long_burst += [(int(case.rng.integers(0, 1 << 60)), int(k == 5), 0) for k in range(6)]
    case.send_raw(long_burst)
    case.send(good[2])
    bad_sync = framed(case.make(3, 3))
    bad_sync[0] = (eqp_model.header(3, 3, 0, 0, LONG_DEADLINE, sync=0xE4), 0, 0)
    case.send_raw(bad_sync)
    case.send(good[3])
    case.send_raw([(eqp_model.header(4, 4, 0, 0, LONG_DEADLINE), 1, 0)])
    case.send(good[4])
    for reserved in (1 << 20, 1 << 53):
        wrong = framed(case.make(5, 5))
        wrong[0] = (eqp_model.header(5, 5, 0, 0, LONG_DEADLINE, reserved=reserved), 0, 0)
        case.send_raw(wrong)
    gaps = [int(g) for g in case.rng.integers(0, 4, size=54)]
    case.send(good[5], gaps=gaps)
    case.wait_all()
    case.read(FRAMING_ERRORS)
    case.write(FRAMING_ERRORS, 0)
    case.read(FRAMING_ERRORS)

    # three bursts hold the engines while the fourth waits past its deadline
    for filler in range(3):
        case.send(plain_burst(case, 8 + filler))
    case.step(WAIT, b=200)
    case.send(case.make(6, 6, deadline=300), "dropped")
    case.send(good[6])
    case.wait_all()

    # an idle engine takes the burst at once, but equalizing outlasts the deadline
    case.send(case.make(7, 7, deadline=1000), "late")
    case.wait_all()
    case.send(good[7])
    case.wait_all()
    case.check_registers()
    for address in (DROPPED_BURSTS, LATE_BURSTS):
        case.write(address, 0xFFFF_FFFF)
        case.read(address)
    case.write(IRQ_ENABLE, eqp_model.IRQ_FRAMING)
    case.irq()
    case.write(IRQ_STATUS, eqp_model.IRQ_FRAMING)
    case.irq()
    case.read(IRQ_STATUS)
    case.end()
    return case


# core reset alone in mid-traffic

def reset_core():
    case = Case("reset_core", 6)
    start(case, 200_000)
    case.write(DESC, eqp_model.descriptor(7, 6, 9, (0, 0), (4, 5)))
    case.send(case.make(7, 6, 0))
    case.send(plain_burst(case, 0))
    case.wait_all()
    case.send_raw(case.framed(case.make(9, 1))[:10] + [(0, 1, 0)])
    case.sent()
    case.irq()

    # records crawl out while three more bursts are in the engines
    case.step(READY, b=1, c=250, d=0x1234)
    for n in range(3):
        case.send(plain_burst(case, 1 + n), optional=True)
    case.step(SENT, b=1000)
    case.step(WAIT, b=3000)
    for n in range(3):
        case.send(case.make(7, 6, 1 + n), "lost")
    case.step(SENT, b=1000)
    case.step(WAIT, b=2000)

    # the reset lands in mid-burst, with a register write not yet acknowledged
    interrupted = case.framed(case.make(10, 2))
    case.add_beats(interrupted[:21])
    case.step(SENT, b=1000)
    written = eqp_model.descriptor(30, 7, 9, (1, 2), (12, 13), (0, 1), armed=0)
    case.step(WRITE_LATER, b=DESC + 36, c=written)
    case.step(CORE_RESET, b=1)
    case.model.reset()

    # what follows the reset looks like a whole burst, but it is the tail of the interrupted one
    tail = case.framed(case.make(11, 3))
    case.add_beats(tail)
    case.step(WAIT, b=20)
    case.step(CORE_RESET, b=0)
    case.step(READY, b=0)
    case.read(ID)
    case.step(JOIN, b=2000)
    case.step(READ_RESET, b=DESC + 36, c=0, d=written)
    case.model.write(DESC + 36, written)
    case.irq()
    case.send(case.make(7, 6, 0, deadline=9000))
    case.send(case.make(12, 4, 0, deadline=9000))
    case.wait_all()
    case.write(DESC + 36, 0)
    case.check_registers()

    # a second reset in mid-burst, with a register write and a burst in the first cycle after it
    case.send(plain_burst(case, 5), optional=True)
    case.step(WAIT, b=1500)
    case.step(CORE_RESET, b=1)
    case.model.reset()
    case.step(WAIT, b=12)
    case.step(CORE_RESET, b=0)
    case.add_beats(case.framed(case.make(13, 5, deadline=300)))
    case.write(IRQ_ENABLE, eqp_model.IRQ_FRAMING | eqp_model.IRQ_LATE)
    case.read(IRQ_ENABLE)
    case.send(case.make(14, 6, deadline=6000))
    case.wait_all()
    case.read(DESC)
    case.step(TAP_IR, b=IR_STATUS, c=IR_CAPTURE, d=0xF)
    case.tap_dr(14, 0, 0)
    case.end()
    return case


# register-port reset alone in mid-traffic

def reset_reg():
    case = Case("reset_reg", 7)
    start(case, 200_000)
    case.send_raw(case.framed(case.make(9, 1))[:5] + [(0, 1, 0)])
    case.sent()
    for n in range(9):
        case.send(plain_burst(case, n, mod=PSK8 if n % 3 else GMSK))
    address = DESC + 60
    before = eqp_model.descriptor(31, 7, 9, (0, 1), (14, 15), (1, 0), armed=0)
    for delay in range(10):
        after = eqp_model.descriptor(delay, delay % 8, 5 + delay % 5, (delay % 2, 1), (delay, 15 - delay),
                                     (delay % 2, 1), armed=0)
        case.write(address, before)
        case.step(WRITE_LATER, b=address, c=after)
        case.step(WAIT, b=delay * 2)
        case.step(REG_RESET, b=2 + delay % 3)
        case.step(READ_EITHER, b=address, c=before, d=after)
        case.step(JOIN, b=100)
    case.write(address, before)
    case.read(address)
    case.irq()
    case.step(REG_RESET, b=4)
    case.read(ID)
    case.irq()
    case.wait_all()
    case.check_registers()
    case.end()
    return case


# test access port

def jtag():
    case = Case("jtag", 8)
    start(case, 200_000)
    case.step(TAP_RESET)
    case.tap_dr(32, 0, IDCODE)
    case.tap_ir(IR_IDCODE)
    case.tap_dr(32, 0xFFFF_FFFF, IDCODE)
    pattern = 0x9C3A_5E71
    for code in (IR_BYPASS, 0b0101, 0b0000):
        case.tap_ir(code)
        case.tap_dr(32, pattern, pattern << 1 & 0xFFFF_FFFF)
    case.step(TAP_RESET, b=1)
    case.tap_dr(32, 0, IDCODE)

    # tms low at the two edges that release trst_n leaves the TAP in Test-Logic-Reset
    case.step(TAP_RESET, b=2)
    case.tap_dr(32, 0, IDCODE)

    # scans that pause before and after shifting
    case.step(TAP_PAUSED, a=1 << 8 | 4, b=IR_BYPASS, c=IR_CAPTURE, d=0xF)
    case.step(TAP_PAUSED, a=32, b=pattern, c=pattern << 1 & 0xFFFF_FFFF, d=0xFFFF_FFFF)
    case.step(TAP_PAUSED, a=1 << 8 | 4, b=IR_IDCODE, c=IR_CAPTURE, d=0xF)
    case.step(TAP_PAUSED, a=32, b=0, c=IDCODE, d=0xFFFF_FFFF)

    case.write(DESC, eqp_model.descriptor(3, 3, 9, (0, 0), (1, 2)))
    for position in range(4):
        case.send(case.make(3, 3, position))
        case.send(plain_burst(case, position))
        case.send(plain_burst(case, position + 4))
    case.step(WAIT, b=500)
    case.tap_ir(IR_START)
    case.tap_dr(1, 1, 0)
    case.tap_ir(IR_STATUS)
    case.tap_dr(14, 0, 0)
    case.wait_all(60_000)
    case.tap_dr(14, 0, 0)
    case.check_registers()
    case.end()
    return case


# modulation detection over every training code

def gmsk():
    case = Case("gmsk", 9)
    start(case, 200_000)
    profiles = ("static", "urban", "two_path", "rural")
    for tsc in range(8):
        for mod in (GMSK, PSK8):
            case.send(case.make(tsc, tsc, tsc % 4, mod=mod, tsc=tsc, profile=profiles[tsc % 4],
                                snr_db=12.0 + 3 * (tsc % 4)))
    case.wait_all(80_000)

    # At the ratios above every GMSK reliability saturates at 7, so these bursts come in at 3 dB, where
    # close merges give graded soft values. Sent together, they reach every engine.
    for number in range(3):
        while True:
            burst = case.make(8 + number, number, mod=GMSK, profile=profiles[number], snr_db=3.0)
            detected, values = engine.equalize(burst.samples, burst.tsc)
            if detected == GMSK and any(0 < abs(value) < 7 for value in values):
                break
        case.send(burst)
    case.wait_all()
    case.step(STORE, a=4, b=MAX_CYCLES_GMSK)
    case.check_registers()
    case.write(MAX_CYCLES_GMSK, 0)
    case.read(MAX_CYCLES_GMSK, 0)
    case.end()
    return case


# output stalls back up into the queue and the intake

def backpressure():
    case = Case("backpressure", 10)
    start(case, 300_000)
    case.step(READY, b=1, c=200, d=0xACE1)
    case.write(DESC, eqp_model.descriptor(13, 5, 9, (0, 1), (3, 4)))
    for position in range(4):
        case.send(case.make(13, 5, position))
        for n in range(3):
            case.send(plain_burst(case, 3 * position + n, mod=PSK8 if n else GMSK))
    case.wait_all(100_000)

    # with the output held, a burst with a short deadline waits in a full queue and is dropped
    case.step(READY, b=2)
    for n in range(12):
        case.send(plain_burst(case, n + 20))
    case.step(WAIT, b=20_000)
    case.send(case.make(1, 1, deadline=2000), "dropped")
    for n in range(24):
        case.send(plain_burst(case, n + 40))
    case.step(WAIT, b=10_000)
    case.step(READY, b=1, c=100, d=0x5EED)
    case.wait_all(200_000)

    # Slot 15 gets the earliest deadline, so with the output held it is written back while slots 1 and 2
    # wait as record jobs. Once the output runs it becomes a job while headers wait for a slot, and it
    # must keep its soft values until its record has been read.
    case.step(READY, b=2)
    for n in range(40):
        case.send(plain_burst(case, n + 70, mod=GMSK, deadline=200_000 if n == 15 else LONG_DEADLINE))
    case.step(WAIT, b=25_000)
    case.step(READY, b=0)
    case.wait_all(200_000)
    case.check_registers()

    # Bursts held in the engines past 2^20 cycles after their deadlines are still late. During the
    # hold a sender pauses inside a burst for longer than 2^20 cycles, so its deadline has passed
    # by then as well, and the burst must be dropped when its last beat arrives.
    hold = (1 << 20) + 150_000
    case.step(LIMIT, b=300_000 + hold + 100_000)
    case.write(IRQ_STATUS, eqp_model.IRQ_BITS)
    case.write(LATE_BURSTS, 0)
    case.write(DESC + 4, eqp_model.descriptor(20, 4, 6, (0, 0), (10, 0), (1, 0)))
    paused = case.make(20, 4, deadline=60_000)

    def pause_inside_burst():
        beats = case.framed(paused)
        first = case.add_beats(beats[:20])
        case.step(SENT, b=SHORT_WAIT)
        case.step(WAIT, b=(1 << 20) + 100_000)
        case.add_beats(beats[20:])
        case.settle(paused, first, "dropped")
        case.step(SENT, b=SHORT_WAIT)

    hold_output(case, [detected_psk8(case, carrier, 2, 0, 60_000) for carrier in range(18)], hold,
                pause_inside_burst)
    case.check_registers()
    case.read(DESC + 4)
    case.end()
    return case


# reset values and access types of every register

def registers():
    case = Case("registers", 11)
    case.step(LIMIT, b=100_000)
    case.flush_intake()

    # the controller holds each request for three cycles after reg_ack rises
    case.step(HOLD, b=3)
    addresses = [ID, STATUS, IRQ_STATUS, IRQ_ENABLE, FRAMING_ERRORS, DROPPED_BURSTS, LATE_BURSTS,
                 BURSTS_DONE, MAX_CYCLES_8PSK, MAX_CYCLES_GMSK, MISMATCHES, CTX_FREE, CTX_USED]
    addresses += [DESC + 4 * d for d in range(16)]
    for address in addresses:
        case.read(address, 0 if address in (MAX_CYCLES_8PSK, MAX_CYCLES_GMSK) else None)
    for address in (0x002C, 0x0030, 0x00FC, 0x0140, 0x0208, 0x0300, 0x8000, 0xFFFC):
        case.write(address, 0xFFFF_FFFF)
        case.read(address, 0)
    for address in (ID, STATUS, CTX_USED):
        case.write(address, 0xFFFF_FFFF)
        case.read(address)
    case.read(ID | 3)

    case.write(IRQ_ENABLE, 0xFFFF_FFFF)
    case.read(IRQ_ENABLE)
    case.write(IRQ_ENABLE | 1, 0x15)
    case.read(IRQ_ENABLE | 2)
    case.irq()
    case.send_raw(case.framed(case.make(1, 1))[:3] + [(0, 1, 0)])
    case.sent()
    case.read(IRQ_STATUS)
    case.irq()
    case.write(IRQ_STATUS, 0)
    case.read(IRQ_STATUS)
    case.read(FRAMING_ERRORS)
    case.read(FRAMING_ERRORS)
    case.write(IRQ_STATUS, 0xFFFF_FFFE)
    case.read(IRQ_STATUS)
    case.write(IRQ_STATUS, 1)
    case.read(IRQ_STATUS)
    case.irq()

    for value in (0xFFFF_FFFF, 0x5A5A_5A5A, 0x0000_0001 | 9 << 9 | 3 << 17 | 5 << 21, 0):
        case.write(DESC + 24, value)
        case.read(DESC + 24)
    case.read(CTX_USED)
    case.read(STATUS)
    case.write(CTX_FREE, 3)
    case.write(CTX_FREE, 5)
    case.read(CTX_USED)
    case.read(CTX_FREE, 0)

    for n in range(2):
        case.send(plain_burst(case, n, mod=(GMSK, PSK8)[n]))
    case.wait_all()
    case.check_registers()

    # an output held for longer than 2^21 cycles saturates MAX_CYCLES_8PSK
    hold = (1 << 21) + 40_000
    case.step(LIMIT, b=100_000 + hold + 100_000)
    case.write(MAX_CYCLES_8PSK, 0)
    hold_output(case, [detected_psk8(case, carrier, 3, 0, 0xFFFFF) for carrier in range(12)], hold)
    case.read(MAX_CYCLES_8PSK)
    case.check_registers()
    for address in (BURSTS_DONE, FRAMING_ERRORS, MAX_CYCLES_8PSK, MAX_CYCLES_GMSK):
        case.write(address, 0)
        case.read(address, 0)
    case.write(IRQ_STATUS, eqp_model.IRQ_BITS)
    case.read(IRQ_STATUS)
    case.end()
    return case


CASES = {function.__name__: function for function in (workload, power_virus, mbist, mbist_fault, ir_combine, errors,
                                                       reset_core, reset_reg, jtag, gmsk, backpressure, registers)}


def main(names):
    for name in names or CASES:
        CASES[name]().write_files()


if __name__ == "__main__":
    main(sys.argv[1:])
