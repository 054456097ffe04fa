#!/usr/bin/env python3
"""Writes the testbench's cases (stimulus and expected results) from the reference model."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lds_ref import (BACKWARD, BANKS, BEATS, CONTROL, DWORDS, FORWARD, LANES, LOAD, REPLAYS, STORE,
                     Beat, LdsModel, RingNode, bank_of, lanes_of, pass_masks)

# Every record is one hex word of up to 528 bits, kind in bits 3:0:
#   header   7:4 format (1), 8 same expected results in revision b0, 47:16 watchdog cycles
#   beat     4 data record follows, 15:8 idle cycles before it, 17:16 op, 18 beat, 26:19 tag,
#            42:27 offset, 58:43 mask, 63:59 passes, 95:64 beat index, 351:96 addresses
#   data     519:8 sixteen lanes of 32 bits, after the beat or return that it belongs to
#   return   15:8 tag, 16 beat, 17 conflict-free load, 47:32 mask, 63:48 lanes to compare,
#            95:64 index of the beat whose acceptance times it, 103:96 latency from it
#   control  15:8 op, 47:16 first argument, 79:48 second argument
#   ring     4 valid, 5 write, 14:8 hop, 31:24 address, 71:40 data presented; 6 valid,
#            7 write, 22:16 hop, 39:32 address, 103:72 data expected one ring_clk later;
#            104 counter read whose data the testbench judges from the beats it has seen,
#            with data expected zero; 138 no packet, so every ring_out field is zero
#   ring control  15:8 op, 47:16 argument
# The core program, the return checker and the ring program each read the records of
# their own kinds in order.
KIND_BEAT = 1
KIND_DATA = 2
KIND_RETURN = 3
KIND_CONTROL = 4
KIND_RING = 5
KIND_RING_CONTROL = 6
KIND_END = 7
KIND_HEADER = 8

# core program controls
WAIT = 1
CORE_RESET = 2
RING_RUN = 3
RING_WAIT = 4
MARK = 5
MEASURE_START = 6
MEASURE_STOP = 7
DRAIN = 8
NOISE = 9
LOOSE = 10
TEST_MODE = 11

# ring program controls
SECTION_END = 1
RING_RESET = 2

MARK_BUSY_START = 1
MARK_BUSY_END = 2
MARK_IDLE_START = 3
MARK_IDLE_END = 4

MEASURE_WAVE = 1
MEASURE_PERMUTE = 2

# stores this many beats before a core reset may or may not be written
RESET_UNCERTAIN_BEATS = 20

# rst_n is held low for at least four ring_clk cycles, in clk cycles of 1 ns
MINIMUM_CORE_RESET = 45

# a read returns the exact counts once no beat has been accepted for ten ring_clk cycles
COUNTER_SETTLE_CYCLES = 300

LOAD_LATENCY = 9
PERMUTE_LATENCY = 10


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


def pack_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= field(value, width * lane, width)
    return word


def address_for(dword, offset, low=0):
    """Byte address whose dword, with this offset, is the given dword."""
    return ((dword - (offset >> 2)) % DWORDS) << 2 | low


class RingSection:
    """Ring packets run together, with the expected output of each one."""

    def __init__(self, program, quiet):
        self.program = program
        self.quiet = quiet
        self.records = []
        self.drop = 0
        self.cycles = 0

    def packet(self, write, hop, address, data, judged=False):
        if hop == 0 and not write and address in (BEATS, REPLAYS) and not judged:
            assert self.quiet, "counter read while core traffic runs"
        word = KIND_RING | field(1, 4, 1) | field(write, 5, 1)
        word |= field(hop, 8, 7) | field(address, 24, 8) | field(data, 40, 32)
        if self.drop > 0:
            self.drop -= 1
        else:
            counters = self.program.model.counters()
            out_write, out_hop, out_address, out_data = self.program.ring.forward(write, hop, address, data, counters)
            if judged:
                out_data = 0
                word |= field(1, 104, 1)
            word |= field(1, 6, 1) | field(out_write, 7, 1)
            word |= field(out_hop, 16, 7) | field(out_address, 32, 8) | field(out_data, 72, 32)
        self.records.append(word)
        self.cycles += 1

    def read(self, hop, address):
        self.packet(0, hop, address, self.program.rng.getrandbits(32))

    def judged_read(self, address):
        """A counter read in traffic, whose reply the testbench judges from the counts it has seen."""
        assert address in (BEATS, REPLAYS)
        self.packet(0, 0, address, self.program.rng.getrandbits(32), judged=True)

    def write(self, hop, address, data):
        self.packet(1, hop, address, data)

    def idle(self, cycles=1):
        """Cycles with no packet, in which every ring_out field must be zero."""
        for _ in range(cycles):
            assert self.drop == 0
            self.records.append(KIND_RING | field(1, 138, 1))
            self.cycles += 1

    def other_nodes(self, count):
        rng = self.program.rng
        for _ in range(count):
            self.packet(rng.getrandbits(1), rng.randrange(1, 128), rng.getrandbits(8), rng.getrandbits(32))

    def ring_reset(self, hold):
        """Assert ring_rst_n for hold ring cycles, with packets every cycle across it.

        The node drops every packet from the first edge after ring_rst_n falls up to the
        second edge after its release, and handles the packet at the third.
        """
        self.records.append(KIND_RING_CONTROL | field(RING_RESET, 8, 8) | field(hold, 16, 32))
        self.program.ring.ring_reset()
        self.drop = hold + 2
        self.other_nodes(1)
        self.write(0, CONTROL, 1)
        self.read(0, CONTROL)
        self.other_nodes(hold - 1)
        assert self.drop == 0
        self.read(0, CONTROL)
        self.read(0, self.program.rng.randrange(3, 256))

    def counter_reset(self, hold, addresses, reads):
        """Assert ring_rst_n for hold ring cycles, with counter reads at every edge across it.

        The reads are dropped up to the second edge after the release, and from the third on
        the node handles them in turn from the given addresses.
        """
        self.records.append(KIND_RING_CONTROL | field(RING_RESET, 8, 8) | field(hold, 16, 32))
        self.program.ring.ring_reset()
        self.drop = hold + 2
        for index in range(hold + 2 + reads):
            self.judged_read(addresses[index % len(addresses)])
        assert self.drop == 0


class Program:
    """One run's records, built operation by operation with the model alongside."""

    def __init__(self, revision, seed):
        self.model = LdsModel(revision)
        self.ring = RingNode()
        self.rng = random.Random(seed)
        self.records = []
        self.index = 0
        self.tag = 0
        self.recent_stores = collections.deque(maxlen=RESET_UNCERTAIN_BEATS)
        self.cycles = 0
        self.section_cycles = 0

    # encoding

    def emit(self, word):
        self.records.append(word)

    def emit_data(self, values):
        self.emit(KIND_DATA | field(pack_lanes(values, 32), 8, 512))

    def next_tag(self):
        self.tag = (self.tag + 1) % 256
        return self.tag

    def emit_beat(self, beat, passes, gap, has_data):
        word = KIND_BEAT | field(has_data, 4, 1) | field(gap, 8, 8) | field(beat.op, 16, 2)
        word |= field(beat.beat, 18, 1) | field(beat.tag, 19, 8) | field(beat.offset, 27, 16)
        word |= field(beat.mask, 43, 16) | field(passes, 59, 5) | field(self.index, 64, 32)
        word |= field(pack_lanes(beat.addresses, 16), 96, 256)
        self.emit(word)
        if has_data:
            self.emit_data(beat.data)
        self.index += 1
        self.cycles += gap + passes + 2

    def emit_return(self, result, reference, latency, figure):
        word = KIND_RETURN | field(result.tag, 8, 8) | field(result.beat, 16, 1) | field(figure, 17, 1)
        word |= field(result.mask, 32, 16) | field(result.care, 48, 16)
        word |= field(reference, 64, 32) | field(latency, 96, 8)
        self.emit(word)
        self.emit_data(result.data)

    def control(self, op, first=0, second=0):
        self.emit(KIND_CONTROL | field(op, 8, 8) | field(first, 16, 32) | field(second, 48, 32))

    # core operations

    def make_beat(self, op, mask, addresses, offset, beat, data, tag):
        if data is None:
            data = [self.rng.getrandbits(32) for _ in range(LANES)]
        if tag is None:
            tag = self.next_tag()
        return Beat(op, beat, tag, offset, mask, list(addresses), list(data))

    def load(self, mask, addresses, offset=0, gap=0, beat=0, tag=None):
        load = self.make_beat(LOAD, mask, addresses, offset, beat, [0] * LANES, tag)
        passes, result = self.model.access(load)
        reference = self.index
        self.emit_beat(load, passes, gap, 0)
        self.emit_return(result, reference, LOAD_LATENCY - 1 + passes, int(passes == 1))
        self.recent_stores.append([])
        return passes

    def store(self, mask, addresses, offset=0, gap=0, beat=0, data=None, tag=None):
        store = self.make_beat(STORE, mask, addresses, offset, beat, data, tag)
        passes, _ = self.model.access(store)
        self.emit_beat(store, passes, gap, 1)
        self.recent_stores.append([store.dwords[lane] for lane in lanes_of(mask)])
        return passes

    def permute(self, op, masks, addresses, offsets=(0, 0), gaps=(0, 0), data=(None, None)):
        beats = [self.make_beat(op, masks[b], addresses[b], offsets[b], b, data[b], None) for b in range(2)]
        results = self.model.permute(beats[0], beats[1])
        self.emit_beat(beats[0], 1, gaps[0], 1)
        self.emit_beat(beats[1], 1, gaps[1], 1)
        self.cycles += 2
        reference = self.index - 1
        for b in range(2):
            self.emit_return(results[b], reference, PERMUTE_LATENCY + b, 0)
        self.recent_stores.extend([[], []])
        return results

    def violation(self, beats):
        """Beats that break the permute protocol: each is taken, and nothing else is judged
        until the block has drained. The staging registers are undefined afterwards."""
        self.control(LOOSE, 1)
        for op, beat_number, mask, addresses in beats:
            beat = self.make_beat(op, mask, addresses, 0, beat_number, None, None)
            self.emit_beat(beat, 1, 0, 1)
            self.model.beats += 1
        self.recent_stores.extend([[]] * len(beats))
        self.wait(40)
        self.control(LOOSE, 0)

    def wait(self, cycles):
        self.control(WAIT, cycles)
        self.cycles += cycles

    def drain(self):
        self.control(DRAIN)
        self.cycles += 30

    def core_reset(self, hold):
        """Assert rst_n just after the last beat, with the next beat held valid across it.

        Returns the dwords of stores that may or may not have been written.
        """
        assert hold >= MINIMUM_CORE_RESET
        self.control(CORE_RESET, hold)
        unknown = [dword for dwords in self.recent_stores for dword in dwords]
        self.model.forget(unknown)
        self.recent_stores.clear()
        self.model.core_reset()
        self.cycles += hold + 12
        return unknown

    def mark(self, which):
        self.control(MARK, which)

    def measure_start(self, which):
        self.control(MEASURE_START, which)

    def measure_stop(self, which, count):
        self.control(MEASURE_STOP, which, count)

    # ring

    def ring_section(self, quiet=True):
        return RingSection(self, quiet)

    def ring_run(self, section, wait=True):
        self.control(RING_RUN)
        for word in section.records:
            self.emit(word)
        self.emit(KIND_RING_CONTROL | field(SECTION_END, 8, 8))
        cycles = 10 * (section.cycles + 4)
        if wait:
            self.control(RING_WAIT)
            self.cycles += cycles
        else:
            self.section_cycles += cycles

    def counter_reads(self):
        """Reads of BEATS and REPLAYS once the core is idle and a snapshot has crossed."""
        self.drain()
        self.wait(COUNTER_SETTLE_CYCLES)
        section = self.ring_section()
        section.read(0, BEATS)
        section.read(0, REPLAYS)
        self.ring_run(section)

    # files

    def words(self):
        watchdog = 2 * (self.cycles + self.section_cycles) + 5000
        return [KIND_HEADER | field(1, 4, 4) | field(watchdog, 16, 32)] + self.records + [KIND_END]


# address helpers

def random_dwords(rng):
    """One dword per lane, every lane in its own bank."""
    return [rng.randrange(512) * BANKS + bank for bank in rng.sample(range(BANKS), LANES)]


def known_in_bank(program, bank):
    return program.model.known_by_bank[bank]


def known_conflict_free(program, rng, count=LANES, exclude=()):
    """Dwords holding known data, lane by lane in distinct banks."""
    banks = [bank for bank in range(BANKS) if known_in_bank(program, bank) and bank not in exclude]
    return [rng.choice(known_in_bank(program, bank)) for bank in rng.sample(banks, count)]


def conflict_free_including(program, rng, dword):
    """Conflict-free known dwords with the given one at a random lane."""
    dwords = known_conflict_free(program, rng, LANES - 1, exclude=(bank_of(dword),))
    dwords.insert(rng.randrange(LANES), dword)
    return dwords


def addresses_for(dwords, offset=0, rng=None):
    return [address_for(dword, offset, rng.randrange(4) if rng else 0) for dword in dwords]


def conflict_dwords(program, rng, op, passes, known=True):
    """Dwords for a full-mask beat that needs exactly the given number of passes.

    The conflicting lanes share one bank: a load gets that many distinct dwords there, some
    read by several lanes, and a store gets that many lanes there, sometimes on one dword.
    """
    if known:
        banks = [bank for bank in range(BANKS) if len(known_in_bank(program, bank)) >= passes]
    else:
        banks = list(range(BANKS))
    bank = rng.choice(banks)
    count = rng.randrange(passes, LANES + 1) if op == LOAD else passes
    lanes = rng.sample(range(LANES), count)
    others = rng.sample([b for b in range(BANKS) if b != bank], LANES - count)

    def pick(b):
        if known:
            return rng.choice(known_in_bank(program, b))
        return rng.randrange(512) * BANKS + b

    if op == LOAD:
        if known:
            rows = rng.sample(known_in_bank(program, bank), passes)
        else:
            rows = [row * BANKS + bank for row in rng.sample(range(512), passes)]
        slots = rows + [rng.choice(rows) for _ in range(count - passes)]
    else:
        slots = [pick(bank) for _ in range(count)]
        if count > 1 and rng.randrange(3) == 0:
            slots[1] = slots[0]
    rng.shuffle(slots)

    dwords = [None] * LANES
    for lane, dword in zip(lanes, slots):
        dwords[lane] = dword
    free = [lane for lane in range(LANES) if dwords[lane] is None]
    for lane, other in zip(free, others):
        dwords[lane] = pick(other) if known and known_in_bank(program, other) else rng.randrange(512) * BANKS + other
    assert len(pass_masks(op, 0xFFFF, dwords)) == passes
    return dwords


def rewrite(program, rng, dwords):
    """Stores fresh data to dwords left unknown by a core reset, in conflict-free beats."""
    pending = sorted(set(dwords))
    while pending:
        beat = []
        for dword in list(pending):
            if all(bank_of(other) != bank_of(dword) for other in beat) and len(beat) < LANES:
                beat.append(dword)
                pending.remove(dword)
        mask = (1 << len(beat)) - 1
        padding = [beat[0]] * (LANES - len(beat))
        program.store(mask, addresses_for(beat + padding))


def recheck(program, rng, dwords):
    """Loads the given dwords back, in conflict-free beats."""
    pending = sorted(set(dwords))
    while pending:
        beat = []
        for dword in list(pending):
            if all(bank_of(other) != bank_of(dword) for other in beat) and len(beat) < LANES:
                beat.append(dword)
                pending.remove(dword)
        program.load(0xFFFF, addresses_for(beat + [beat[0]] * (LANES - len(beat))))


def one_bit_pairs(program, rng):
    """Full loads in which two lanes' addr[15:2] differ in one bit, for every lane pair and bit.

    A row bit puts the pair in one bank on two dwords, so the beat takes two passes and
    req_ready falls at once. A bank bit puts the pair in two banks, and a lower third lane
    holds the upper lane's bank on another dword, so the upper lane must wait for the second
    pass and read its own word there. Every other lane has a bank to itself.
    """
    offset = rng.getrandbits(16)
    row = rng.randrange(512)
    base = [row << 5 | bank for bank in range(BANKS)]
    flips = [0] + [1 << bit for bit in range(5, 14)]
    rewrite(program, rng, [((port ^ flip) + (offset >> 2)) % DWORDS for port in base for flip in flips])

    for low in range(LANES):
        for high in range(low + 1, LANES):
            for bit in range(14):
                bank = rng.randrange(BANKS)
                ports = [None] * LANES
                ports[low] = base[bank]
                ports[high] = base[bank] ^ 1 << bit
                if bit < 5:
                    # lane 1 always leads its bank in the first pass
                    if high == 1:
                        continue
                    third = rng.choice([lane for lane in range(high) if lane != low])
                    ports[third] = ports[high] ^ rng.choice(flips[1:])

                taken = {port % BANKS for port in ports if port is not None}
                spare = rng.sample([b for b in range(BANKS) if b not in taken], LANES)
                for lane in range(LANES):
                    if ports[lane] is None:
                        ports[lane] = base[spare[lane]] ^ rng.choice(flips)
                addresses = [port << 2 | rng.randrange(4) for port in ports]
                assert program.load(0xFFFF, addresses, offset=offset) == 2


def busy_all_groups(program, rng, beats):
    """Back-to-back stores and loads that reach all four bank groups."""
    for _ in range(beats // 2):
        program.store(0xFFFF, addresses_for(random_dwords(rng)))
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))


def fill(program, rng, waves):
    """Conflict-free wave32 stores over random dwords."""
    for _ in range(waves):
        for beat in range(2):
            dwords = random_dwords(rng)
            program.store(0xFFFF, addresses_for(dwords), beat=beat)


def random_permute(program, rng, op=None, masks=None, gaps=(0, 0)):
    if op is None:
        op = rng.choice((FORWARD, BACKWARD))
    if masks is None:
        masks = [rng.choice((0xFFFF, rng.getrandbits(16))) for _ in range(2)]
    offsets = [rng.getrandbits(16) for _ in range(2)]
    addresses = [[rng.getrandbits(16) for _ in range(LANES)] for _ in range(2)]
    return program.permute(op, masks, addresses, offsets, gaps)


def covering_permute(program, rng, op):
    """A permute with every lane active that writes all 32 staging registers."""
    targets = rng.sample(range(BANKS), BANKS)
    addresses = [addresses_for([rng.randrange(512) * BANKS + bank for bank in targets[16 * b:16 * b + 16]])
                 for b in range(2)]
    return program.permute(op, (0xFFFF, 0xFFFF), addresses)


# tests

def test_basic(program, rng):
    # wave32 store and load, one dword apart per lane
    base = 0x100
    for beat in range(2):
        dwords = [base + 16 * beat + lane for lane in range(LANES)]
        program.store(0xFFFF, addresses_for(dwords), beat=beat)
    for beat in range(2):
        dwords = [base + 16 * beat + lane for lane in range(LANES)]
        program.load(0xFFFF, addresses_for(dwords), beat=beat)

    # every operation, back to back
    fill(program, rng, 8)
    for op in (LOAD, STORE, FORWARD, BACKWARD, LOAD):
        if op == LOAD:
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
        elif op == STORE:
            program.store(0xFFFF, addresses_for(random_dwords(rng)))
        else:
            random_permute(program, rng, op, (0xFFFF, 0xFFFF))

    # broadcast reads
    dword = known_conflict_free(program, rng, 1)[0]
    program.load(0xFFFF, addresses_for([dword] * LANES))
    pair = known_conflict_free(program, rng, 2)
    program.load(0xFFFF, addresses_for([pair[lane % 2] for lane in range(LANES)]))
    quad = known_conflict_free(program, rng, 4)
    program.load(0xFFFF, addresses_for([quad[lane // 4] for lane in range(LANES)], rng=rng))
    program.load(0x8001, addresses_for([dword] * LANES))

    # same-dword stores, the highest active lane wins
    target = 0x2345
    program.store(0xFFFF, addresses_for([target] * LANES))
    program.load(0x0001, addresses_for([target] * LANES))
    program.store(0x7FFF, addresses_for([target] * LANES))
    program.load(0xFFFF, addresses_for([target] * LANES))
    others = random_dwords(rng)
    dwords = [target if lane in (2, 7, 11) else others[lane] for lane in range(LANES)]
    program.store(0xFFFF, addresses_for(dwords))
    program.load(0xFFFF, addresses_for(dwords))

    # 0x1237 with offset 0x0106 is dword 0x4CE, and 0xFFFC with offset 0x0008 wraps round to dword 1
    program.store(0x0001, [0x1237] * LANES, offset=0x0106)
    program.store(0x0001, [0xFFFC] * LANES, offset=0x0008)
    program.load(0x0003, [0x4CE << 2, 1 << 2] + [0] * 14)

    # address bits 1:0 ignored (lane 0 at address 3 and lane 1 at 4 with offset 1)
    addresses = [3, 4] + [address_for(dword, 1, 1) for dword in random_dwords(rng)[2:]]
    program.store(0xFFFF, addresses, offset=1)
    program.load(0x0003, [0, 4] + [0] * 14)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng), 0x0007, rng), offset=0x0007)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng), 0xFFFF, rng), offset=0xFFFF)
    wrap = known_conflict_free(program, rng)
    program.load(0xFFFF, [address_for(dword, 0x8002, rng.randrange(4)) for dword in wrap], offset=0x8002)
    program.store(0xFFFF, addresses_for(random_dwords(rng), 0xFFFE, rng), offset=0xFFFE)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng), 0x1233, rng), offset=0x1233)

    # empty exec masks for every operation
    program.load(0x0000, addresses_for([dword] * LANES))
    program.load(0x0000, addresses_for([dword + BANKS * lane for lane in range(LANES)]))
    kept = known_conflict_free(program, rng)
    program.store(0x0000, addresses_for(kept))
    program.store(0x0000, addresses_for([kept[0] + BANKS * lane for lane in range(LANES)]))
    program.load(0xFFFF, addresses_for(kept))
    random_permute(program, rng, FORWARD, (0x0000, 0x0000))
    random_permute(program, rng, BACKWARD, (0x0000, 0x0000))
    random_permute(program, rng, BACKWARD, (0x0000, 0xFFFF))
    random_permute(program, rng, FORWARD, (0xFFFF, 0x0000))

    # inactive lanes read zero
    for _ in range(12):
        program.load(rng.getrandbits(16), addresses_for(known_conflict_free(program, rng)), beat=rng.getrandbits(1))

    # mixed, back to back
    for _ in range(40):
        choice = rng.randrange(4)
        if choice == 0:
            program.store(rng.getrandbits(16), addresses_for(random_dwords(rng), 0, rng))
        elif choice == 3:
            random_permute(program, rng)
        else:
            program.load(rng.getrandbits(16), addresses_for(known_conflict_free(program, rng)))
    program.drain()

    # permute protocol violations must not hang the block: beat 0 followed by a load, beat 1
    # alone, beats of two ops, beat 0 twice; loads and stores then run as usual, and a core
    # reset clears the staging registers for the permutes after it
    def anywhere():
        return [rng.getrandbits(16) for _ in range(LANES)]
    load_dwords = known_conflict_free(program, rng)
    program.violation([(FORWARD, 0, 0xFFFF, anywhere()), (LOAD, 0, 0xFFFF, addresses_for(load_dwords))])
    program.violation([(BACKWARD, 1, 0xFFFF, anywhere()), (LOAD, 0, 0xFFFF, addresses_for(load_dwords))])
    program.violation([(FORWARD, 0, 0xFFFF, anywhere()), (BACKWARD, 1, 0xFFFF, anywhere())])
    program.violation([(BACKWARD, 0, 0xFFFF, anywhere()), (BACKWARD, 0, 0x00FF, anywhere()),
                       (BACKWARD, 1, 0xFFFF, anywhere()), (LOAD, 0, 0xFFFF, addresses_for(load_dwords))])
    for _ in range(6):
        program.store(0xFFFF, addresses_for(random_dwords(rng)))
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.core_reset(50)
    for _ in range(4):
        random_permute(program, rng)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.drain()


def test_conflicts(program, rng):
    # three dwords of bank 0 with lane 2 on lane 0's dword: a load of three passes, a store of four
    example = [0x0000, 0x0080, 0x0000, 0x0100, 0x0084, 0x0104, 0x0008] + [0xFFFF] * 9
    program.store(0x007F, [0x0000, 0x0080, 0x0004, 0x0100, 0x0084, 0x0104, 0x0008] + [0] * 9)
    assert program.load(0x007F, example) == 3
    assert program.store(0x007F, example) == 4
    program.load(0x007F, example)

    fill(program, rng, 24)
    for passes in range(1, 17):
        program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, passes), 0, rng))
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))

        stored = conflict_dwords(program, rng, STORE, passes, known=False)
        program.store(0xFFFF, addresses_for(stored))
        program.load(0xFFFF, addresses_for(conflict_free_including(program, rng, stored[-1])))
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
        program.load(0xFFFF, addresses_for(stored))

    # every pair of lanes alone in one bank: a load on two dwords and a store take two passes,
    # and the same load with either lane inactive takes one
    swept = []
    for first in range(LANES):
        for second in range(first + 1, LANES):
            bank = rng.choice([b for b in range(BANKS) if len(known_in_bank(program, b)) >= 2])
            pair = rng.sample(known_in_bank(program, bank), 2)
            dwords = known_conflict_free(program, rng, exclude=(bank,))
            dwords[first], dwords[second] = pair
            assert program.load(0xFFFF, addresses_for(dwords, 0, rng)) == 2
            if rng.getrandbits(1):
                program.load(0xFFFF & ~(1 << rng.choice((first, second))), addresses_for(dwords))
            dwords = random_dwords(rng)
            dwords[second] = dwords[first] if rng.getrandbits(1) else rng.randrange(512) * BANKS + bank_of(dwords[first])
            assert program.store(0xFFFF, addresses_for(dwords)) == 2
            swept += dwords
    recheck(program, rng, swept)

    # a same-dword store of n lanes takes n passes
    for passes in (2, 9, 16):
        target = rng.randrange(DWORDS)
        mask = (1 << passes) - 1 << rng.randrange(LANES - passes + 1)
        program.store(mask, addresses_for([target] * LANES, 0, rng))
        program.load(0xFFFF, addresses_for(conflict_free_including(program, rng, target)))

    # multi-pass beats back to back, and beside permutes
    sequence = [(LOAD, 3), (LOAD, 5), (STORE, 4), (LOAD, 16), (STORE, 16), (LOAD, 2), (STORE, 2)]
    for op, passes in sequence:
        dwords = conflict_dwords(program, rng, op, passes, known=(op == LOAD))
        if op == LOAD:
            program.load(0xFFFF, addresses_for(dwords))
        else:
            program.store(0xFFFF, addresses_for(dwords))
    random_permute(program, rng)
    program.store(0xFFFF, addresses_for(conflict_dwords(program, rng, STORE, 16, known=False)))
    random_permute(program, rng)
    program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, 16)))
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))

    # conflicts across several banks, broadcast lanes among them, inactive lanes ignored
    for _ in range(30):
        banks = rng.sample(range(BANKS), rng.randrange(1, 5))
        dwords = []
        for lane in range(LANES):
            pool = known_in_bank(program, rng.choice(banks))
            dwords.append(rng.choice(pool[:6]))
        mask = rng.choice((0xFFFF, rng.getrandbits(16)))
        op = rng.choice((LOAD, LOAD, STORE))
        if op == LOAD:
            program.load(mask, addresses_for(dwords, 0, rng))
        else:
            program.store(mask, addresses_for(dwords, 0, rng))
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))

    # lane pairs one address bit apart
    one_bit_pairs(program, rng)
    program.drain()


def test_gaps(program, rng):
    fill(program, rng, 8)
    for gap in range(1, 51):
        kind = gap % 5
        if kind == 0:
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)), gap=gap)
        elif kind == 1:
            dwords = random_dwords(rng)
            program.store(0xFFFF, addresses_for(dwords), gap=gap)
            program.load(0xFFFF, addresses_for(dwords))
        elif kind == 2:
            program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, 3)), gap=gap)
        elif kind == 3:
            random_permute(program, rng, gaps=(gap, 0))
        else:
            random_permute(program, rng, gaps=(gap, gap % 7))
        program.load(rng.getrandbits(16), addresses_for(known_conflict_free(program, rng)), gap=rng.randrange(51))
    program.drain()


def test_permutes(program, rng):
    fill(program, rng, 4)

    # staging cleared at reset: registers 16 to 31 unwritten since power-on
    sources = [16 + (lane * 5) % 16 for lane in range(LANES)]
    program.permute(BACKWARD, (0xFFFF, 0x0000), (addresses_for(sources), addresses_for(sources)))

    # every register preloaded with 0xDEAD0000 + r, then a backward permute in which each lane
    # reads the next with wave lane 17 inactive, and a reversing forward permute in which
    # lanes 3 and 5 of beat 0 both target register 26 and none targets register 28
    preload = ([0xDEAD0000 + lane for lane in range(LANES)], [0xDEAD0010 + lane for lane in range(LANES)])
    anywhere = addresses_for(list(range(LANES)))
    program.permute(BACKWARD, (0xFFFF, 0xFFFF), (anywhere, anywhere), data=preload)
    program.permute(BACKWARD, (0xFFFF, 0xFFFD),
                    ([4 * (lane + 1) for lane in range(LANES)], [4 * ((17 + lane) % 32) for lane in range(LANES)]),
                    data=([0x100 + lane for lane in range(LANES)], [0x110 + lane for lane in range(LANES)]))
    program.permute(BACKWARD, (0xFFFF, 0xFFFF), (anywhere, anywhere), data=preload)
    reverse = [4 * (31 - lane) for lane in range(LANES)]
    reverse[3] = 4 * 26
    program.permute(FORWARD, (0xFFFF, 0xFFFF), (reverse, [4 * (15 - lane) for lane in range(LANES)]),
                    data=([0x200 + lane for lane in range(LANES)], [0x210 + lane for lane in range(LANES)]))

    # full permutes, forward lanes colliding on their banks
    for op in (FORWARD, BACKWARD, FORWARD, BACKWARD):
        random_permute(program, rng, op, (0xFFFF, 0xFFFF))
    same_bank = [5 + BANKS * lane for lane in range(LANES)]
    program.permute(FORWARD, (0xFFFF, 0xFFFF), (addresses_for(same_bank), addresses_for(same_bank)))
    program.permute(FORWARD, (0x00FF, 0x0F0F), (addresses_for(same_bank), addresses_for(same_bank)))
    program.permute(BACKWARD, (0xFFFF, 0xFFFF), (addresses_for(same_bank), addresses_for([9] * LANES)))

    # inactive lanes and reads of registers this permute did not write
    for _ in range(16):
        random_permute(program, rng, masks=(rng.getrandbits(16), rng.getrandbits(16)))

    # after a permute that writes every register and an idle gap, one that writes registers
    # 0 to 15 only, with lane 0 of the backward one reading register 20
    for op in (BACKWARD, FORWARD):
        random_permute(program, rng, BACKWARD, (0xFFFF, 0xFFFF))
        program.wait(60)
        low = [rng.randrange(16) for _ in range(LANES)]
        high = [16 + (lane + 4) % 16 for lane in range(LANES)]
        if op == BACKWARD:
            reads = [20] + high[1:]
            program.permute(BACKWARD, (0xFFFF, 0x0000), (addresses_for(reads), addresses_for(low)))
        else:
            program.permute(FORWARD, (0xFFFF, 0xFFFF), (addresses_for(low), addresses_for(low)))
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))

    # A load leaves its word on the output of bank 5's lower SRAM, then of its upper one, and
    # a backward permute with lane 5 of beat 0 inactive has lane 0 read register 5. A forward
    # permute that targets no register 5 follows a load in the same way. Register 5 keeps
    # 0xDEAD0005, which revision a0 returns and b0 replaces by zero, never by the SRAM's word.
    program.permute(BACKWARD, (0xFFFF, 0xFFFF), (anywhere, anywhere), data=preload)
    sources = addresses_for([5] + [16 + lane for lane in range(1, LANES)])
    for row, word in ((3, 0x1234), (300, 0x5678)):
        dword = row * BANKS + 5
        program.store(0x0001, addresses_for([dword] * LANES), data=[word] * LANES)
        program.load(0xFFFF, addresses_for([dword] * LANES))
        program.permute(BACKWARD, (0xFFDF, 0xFFFF), (sources, anywhere))
    program.load(0x0020, addresses_for([3 * BANKS + 5] * LANES))
    upper = addresses_for([16 + lane for lane in range(LANES)])
    lower = addresses_for([register for register in range(LANES) if register != 5] + [6])
    program.permute(FORWARD, (0xFFFF, 0xFFFF), (upper, lower))

    # The offset applies to permutes as to loads, each beat with its own: register =
    # (addr[15:2] + offset[15:2]) mod 32, with bits 1:0 of both ignored. Adding before the
    # shift, or leaving the offset out, would pick another register for every lane here.
    backward = ([4 * (3 * lane % BANKS) | 2 for lane in range(LANES)],
                [4 * ((5 * lane + 7) % BANKS) | 3 for lane in range(LANES)])
    program.permute(BACKWARD, (0xFFFF, 0xFFFF), backward, offsets=(0x0006, 0xFFFB))
    forward = ([4 * (15 - lane) | 1 for lane in range(LANES)], [4 * (31 - lane) | 2 for lane in range(LANES)])
    program.permute(FORWARD, (0xFFFF, 0xFFFF), forward, offsets=(0x0043, 0xFFC2))
    program.permute(BACKWARD, (0x5A5A, 0xFFFF), forward, offsets=(0x7F87, 0x0001))
    program.permute(FORWARD, (0xFFFF, 0x0FF0), backward, offsets=(0x8003, 0x3FFE))

    # permutes never touch the SRAMs
    kept = known_conflict_free(program, rng)
    random_permute(program, rng, FORWARD, (0xFFFF, 0xFFFF))
    program.load(0xFFFF, addresses_for(kept))
    random_permute(program, rng, BACKWARD, (0xFFFF, 0xFFFF))
    program.store(0xFFFF, addresses_for(kept))
    random_permute(program, rng, FORWARD, (0xFFFF, 0xFFFF))
    program.load(0xFFFF, addresses_for(kept))

    # back to back, then mixed with loads and stores
    for _ in range(12):
        random_permute(program, rng)
    for _ in range(30):
        choice = rng.randrange(3)
        if choice == 0:
            random_permute(program, rng, gaps=(rng.choice((0, 0, 1, 4)), rng.choice((0, 0, 2))))
        elif choice == 1:
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
        else:
            program.store(rng.getrandbits(16), addresses_for(random_dwords(rng)))

    # staging cleared by a core reset
    program.drain()
    program.core_reset(50)
    everywhere = [(lane * 7) % BANKS for lane in range(LANES)]
    program.permute(BACKWARD, (0x0000, 0xFFFF), (addresses_for(everywhere), addresses_for(everywhere)))
    program.permute(FORWARD, (0x0000, 0x0000), (addresses_for(everywhere), addresses_for(everywhere)))
    random_permute(program, rng, masks=(rng.getrandbits(16), rng.getrandbits(16)))
    program.drain()


def test_ring(program, rng):
    # counters before any traffic, once a snapshot has crossed
    program.counter_reads()

    # registers and unknown addresses, then packets for other nodes
    section = program.ring_section()
    section.read(0, CONTROL)
    for address in (0x03, 0x10, 0x7F, 0x80, 0xFF):
        section.read(0, address)
    section.idle(2)
    for hop in range(1, 128):
        section.packet(hop % 2, hop, rng.getrandbits(8), rng.getrandbits(32))
    section.idle(3)

    # writes: other nodes, this node, bit 0 only, read-only and unknown registers
    section.write(2, CONTROL, 1)
    section.write(127, CONTROL, 0xFFFFFFFF)
    section.read(0, CONTROL)
    section.write(0, CONTROL, 0xFFFFFFFF)
    section.read(0, CONTROL)
    section.read(1, CONTROL)
    section.write(0, CONTROL, 0xFFFFFFFE)
    section.read(0, CONTROL)
    section.write(0, CONTROL, 0x00000003)
    section.idle(1)
    section.read(0, CONTROL)
    for address in (BEATS, REPLAYS, 0x05, 0xFF):
        section.write(0, address, rng.getrandbits(32))
    section.read(0, BEATS)
    section.read(0, REPLAYS)
    section.read(0, 0x05)
    section.write(0, CONTROL, 0)
    section.read(0, CONTROL)
    program.ring_run(section)

    # counters after traffic with conflicts
    fill(program, rng, 20)
    for passes in (1, 2, 5, 16):
        program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, passes)))
        program.store(0xFFFF, addresses_for(conflict_dwords(program, rng, STORE, passes, known=False)))
    program.counter_reads()
    random_permute(program, rng)
    program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, 7)))
    program.counter_reads()

    # FORCE_ON set, traffic with gaps, then cleared
    section = program.ring_section()
    section.write(0, CONTROL, 1)
    section.read(0, CONTROL)
    program.ring_run(section)
    for _ in range(20):
        gap = rng.choice((0, 1, 5, 20))
        if rng.getrandbits(1):
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)), gap=gap)
        else:
            random_permute(program, rng, gaps=(gap, 0))
    section = program.ring_section()
    section.write(0, CONTROL, 0)
    section.read(0, CONTROL)
    program.ring_run(section)
    for _ in range(10):
        program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)), gap=rng.choice((0, 3, 30)))

    # test_mode high opens every clock gate, the SRAMs' own included, and changes no data: a
    # store to one SRAM of a bank leaves the same word of the other SRAM as it was
    program.drain()
    program.control(TEST_MODE, 1)
    for _ in range(4):
        low = [rng.randrange(256) * BANKS + bank for bank in rng.sample(range(BANKS), LANES)]
        high = [dword + (1 << 13) for dword in low]
        program.store(0xFFFF, addresses_for(low))
        program.store(0xFFFF, addresses_for(high))
        program.load(0xFFFF, addresses_for(low))
        program.store(0xFFFF, addresses_for(low))
        program.load(0xFFFF, addresses_for(high), gap=rng.choice((0, 9)))
        random_permute(program, rng)
    program.drain()
    program.control(TEST_MODE, 0)

    # ring packets while the core is busy
    section = program.ring_section(quiet=False)
    for _ in range(12):
        section.read(0, CONTROL)
        section.other_nodes(2)
        section.read(0, rng.randrange(3, 256))
    program.ring_run(section, wait=False)
    for _ in range(250):
        if rng.randrange(6) == 0:
            program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, rng.randrange(2, 6))))
        else:
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.control(RING_WAIT)
    program.counter_reads()


def test_resets(program, rng):
    fill(program, rng, 12)
    section = program.ring_section()
    section.write(0, CONTROL, 1)
    section.read(0, CONTROL)
    program.ring_run(section)

    # core reset with the ring busy, FORCE_ON set, and req_valid held high across it
    section = program.ring_section(quiet=False)
    for _ in range(8):
        section.read(0, CONTROL)
        section.other_nodes(2)
        section.read(0, rng.randrange(3, 256))
    program.ring_run(section, wait=False)
    busy_all_groups(program, rng, 60)
    unknown = program.core_reset(60)
    first = random_dwords(rng)
    program.store(0xFFFF, addresses_for(first))
    program.load(0xFFFF, addresses_for(first))
    busy_all_groups(program, rng, 6)
    program.control(RING_WAIT)
    section = program.ring_section()
    section.read(0, CONTROL)
    section.write(0, CONTROL, 0)
    section.read(0, CONTROL)
    program.ring_run(section)
    rewrite(program, rng, unknown)

    # staging registers cleared by the core reset
    program.permute(BACKWARD, (0xFFFF, 0xFFFF), (addresses_for(list(range(16, 32))), addresses_for(list(range(16)))))

    # core resets with the root gates free to close: in mid-traffic, after a 16-pass store,
    # after a permute's beat 1, after a load, and after idle; stores caught in flight are
    # written again afterwards and read back once every group has run again
    busy_all_groups(program, rng, 40)
    unknown = program.core_reset(45)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    rewrite(program, rng, unknown)
    busy_all_groups(program, rng, 20)
    recheck(program, rng, unknown)

    program.store(0xFFFF, addresses_for(conflict_dwords(program, rng, STORE, 16, known=False)))
    unknown = program.core_reset(48)
    random_permute(program, rng, masks=(0xFFFF, 0xFFFF))
    rewrite(program, rng, unknown)
    busy_all_groups(program, rng, 10)
    recheck(program, rng, unknown)

    random_permute(program, rng, masks=(0xFFFF, 0xFFFF))
    unknown = program.core_reset(45)
    random_permute(program, rng, masks=(rng.getrandbits(16), 0xFFFF))
    program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, 4)))
    rewrite(program, rng, unknown)

    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.core_reset(46)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.wait(50)
    program.core_reset(50)
    program.store(0xFFFF, addresses_for(random_dwords(rng)))
    busy_all_groups(program, rng, 10)

    # counters across a core reset: last snapshot or zero while held, then counting again
    for _ in range(10):
        program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, 3)))
    program.counter_reads()
    section = program.ring_section()
    for _ in range(3):
        section.read(0, BEATS)
        section.read(0, REPLAYS)
        section.read(0, CONTROL)
        section.idle(2)
    program.core_reset(150)
    program.ring_run(section, wait=False)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.control(RING_WAIT)
    program.counter_reads()
    for _ in range(5):
        program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, 2)))
    program.counter_reads()

    # ring reset alone while the core runs mixed traffic; it clears CONTROL
    section = program.ring_section(quiet=False)
    section.write(0, CONTROL, 1)
    section.read(0, CONTROL)
    section.other_nodes(4)
    section.ring_reset(4)
    section.other_nodes(4)
    program.ring_run(section, wait=False)
    for _ in range(120):
        choice = rng.randrange(8)
        if choice == 0:
            random_permute(program, rng)
        elif choice == 1:
            program.load(0xFFFF, addresses_for(conflict_dwords(program, rng, LOAD, rng.randrange(2, 5))))
        elif choice == 2:
            program.store(0xFFFF, addresses_for(random_dwords(rng)))
        else:
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.control(RING_WAIT)
    program.counter_reads()
    section = program.ring_section()
    section.read(0, CONTROL)
    program.ring_run(section)

    # a last core reset with nothing in flight, and the first access after it
    program.drain()
    program.core_reset(45)
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.drain()


def test_random(program, rng):
    fill(program, rng, 16)
    for count in range(700):
        if count % 170 == 169:
            rewrite(program, rng, program.core_reset(rng.randrange(MINIMUM_CORE_RESET, 70)))
        choice = rng.randrange(12)
        gap = rng.choice((0,) * 8 + (1, 2, 3, rng.randrange(4, 40)))
        mask = rng.choice((0xFFFF, 0xFFFF, rng.getrandbits(16), 0))
        if choice < 5:
            program.load(mask, addresses_for(known_conflict_free(program, rng), 0, rng), gap=gap,
                         beat=rng.getrandbits(1))
        elif choice < 7:
            program.store(mask, addresses_for(random_dwords(rng), 0, rng), gap=gap, beat=rng.getrandbits(1))
        elif choice < 9:
            op = rng.choice((LOAD, LOAD, STORE))
            dwords = conflict_dwords(program, rng, op, rng.randrange(2, 17), known=(op == LOAD))
            if op == LOAD:
                program.load(mask, addresses_for(dwords, 0, rng), gap=gap)
            else:
                program.store(mask, addresses_for(dwords, 0, rng), gap=gap)
        else:
            random_permute(program, rng, masks=(mask, rng.choice((0xFFFF, rng.getrandbits(16)))),
                           gaps=(gap, rng.choice((0, 0, 0, 1, 3))))
    program.drain()


def test_workload(program, rng):
    # request fields hold still between beats, as in the power windows
    program.control(NOISE, 0)
    program.wait(70)

    # sustained wave32 loads and stores, conflict-free
    waves = 1024
    program.mark(MARK_BUSY_START)
    program.measure_start(MEASURE_WAVE)
    for wave in range(waves):
        store = wave < 32 or rng.randrange(5) < 2
        for beat in range(2):
            if store:
                program.store(0xFFFF, addresses_for(random_dwords(rng)), beat=beat)
            else:
                program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)), beat=beat)
    program.measure_stop(MEASURE_WAVE, waves)
    program.mark(MARK_BUSY_END)

    # permutes back to back, every lane active so that no register is read stale
    permutes = 200
    program.measure_start(MEASURE_PERMUTE)
    for index in range(permutes):
        covering_permute(program, rng, (FORWARD, BACKWARD)[index % 2])
    program.measure_stop(MEASURE_PERMUTE, permutes)

    # mixed: conflicts followed at once by conflict-free loads, gaps and permutes
    for _ in range(150):
        choice = rng.randrange(6)
        if choice == 0:
            op = rng.choice((LOAD, STORE))
            dwords = conflict_dwords(program, rng, op, rng.randrange(2, 17), known=(op == LOAD))
            if op == LOAD:
                program.load(0xFFFF, addresses_for(dwords))
            else:
                program.store(0xFFFF, addresses_for(dwords))
        elif choice == 1:
            covering_permute(program, rng, rng.choice((FORWARD, BACKWARD)))
        else:
            gap = rng.choice((0, 0, 0, 1, 7, 30))
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)), gap=gap)
    program.drain()

    # idle window, clock running
    program.wait(40)
    program.mark(MARK_IDLE_START)
    program.wait(2000)
    program.mark(MARK_IDLE_END)


def test_interleave(program, rng):
    # Permute A's beat 0, permute B's beat 0, then A's beat 1. The staging registers are
    # shared, so this breaks the protocol, and the block must still take every beat and
    # drain. The testbench's request checks report B's beat 0 only with +check_violations.
    fill(program, rng, 2)
    random_permute(program, rng, BACKWARD, (0xFFFF, 0xFFFF))
    program.drain()
    program.violation([(BACKWARD, 0, 0xFFFF, [rng.getrandbits(16) for _ in range(LANES)]) for _ in range(2)] +
                      [(BACKWARD, 1, 0xFFFF, [rng.getrandbits(16) for _ in range(LANES)])])
    random_permute(program, rng, BACKWARD, (0xFFFF, 0xFFFF))
    program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)))
    program.drain()


def counting_traffic(program, rng, cycles):
    """Conflict-free loads every other cycle, with every fourth beat a conflicting load or store.

    Replay passes then issue at least every twenty cycles, so a REPLAYS count twelve ring_clk
    cycles old falls below the testbench's window, as a BEATS count does.
    """
    spent = 0
    count = 0
    while spent < cycles:
        if count % 4 == 3:
            op = rng.choice((LOAD, STORE))
            passes = rng.randrange(2, 6)
            dwords = conflict_dwords(program, rng, op, passes, known=(op == LOAD))
            if op == LOAD:
                program.load(0xFFFF, addresses_for(dwords), gap=1)
            else:
                program.store(0xFFFF, addresses_for(dwords), gap=1)
            spent += passes + 1
        elif rng.randrange(12) == 0:
            covering_permute(program, rng, rng.choice((FORWARD, BACKWARD)))
            spent += 4
        else:
            program.load(0xFFFF, addresses_for(known_conflict_free(program, rng)), gap=1)
            spent += 2
        count += 1


def test_counters(program, rng):
    fill(program, rng, 16)
    counting_traffic(program, rng, 300)

    # reads in steady traffic, then ring resets of two and sixteen cycles alone, each
    # followed by reads of one counter or both at every edge from the release
    section = program.ring_section(quiet=False)
    for _ in range(10):
        section.judged_read(BEATS)
        section.judged_read(REPLAYS)
    for hold in (2, 16):
        for addresses in ((BEATS,), (REPLAYS,), (BEATS, REPLAYS)):
            section.counter_reset(hold, addresses, 24)
    section.read(0, CONTROL)
    program.ring_run(section, wait=False)
    counting_traffic(program, rng, 10 * section.cycles + 200)
    program.control(RING_WAIT)

    # exact counts once the core is quiet
    program.counter_reads()


TESTS = {
    "basic": test_basic,
    "conflicts": test_conflicts,
    "gaps": test_gaps,
    "permutes": test_permutes,
    "ring": test_ring,
    "resets": test_resets,
    "counters": test_counters,
    "random": test_random,
    "workload": test_workload,
    "interleave": test_interleave,
}


def build(name, revision):
    program = Program(revision, seed=sum(map(ord, name)))
    TESTS[name](program, program.rng)
    return program.words()


def write(path, command, words):
    with open(path, "w") as out:
        out.write("// generated by: %s\n" % command)
        for word in words:
            out.write("%x\n" % word)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", default=sorted(TESTS))
    args = parser.parse_args()
    command = "python3 ref/lds_cases.py --out %s" % args.out
    os.makedirs(args.out, exist_ok=True)
    for name in args.only:
        words = build(name, "a0")
        changed = build(name, "b0")
        same = changed == words
        revision_file = os.path.join(args.out, name + ".b0.hex")
        if same:
            words[0] |= field(1, 8, 1)
            if os.path.exists(revision_file):
                os.remove(revision_file)
        else:
            write(revision_file, command, changed)
        write(os.path.join(args.out, name + ".hex"), command, words)
        print("%-10s %6d records%s" % (name, len(words), "" if same else ", b0 differs"))


if __name__ == "__main__":
    main()
