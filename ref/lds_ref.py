"""Reference model of the LDS: address rule, memory, pass rule, permutes and ring node."""

LANES = 16
BANKS = 32
DWORDS = 1 << 14

LOAD = 0
STORE = 1
FORWARD = 2
BACKWARD = 3

CONTROL = 0x00
BEATS = 0x01
REPLAYS = 0x02


def dword_address(address, offset):
    return ((address >> 2) + (offset >> 2)) % DWORDS


def bank_of(dword):
    return dword % BANKS


def lanes_of(mask):
    return [lane for lane in range(LANES) if mask >> lane & 1]


def pass_masks(op, mask, dwords):
    """Served lanes of every pass of a load or store beat, by the pass rule."""
    pending = mask
    served_by_pass = []
    while True:
        leader = 0
        for i in lanes_of(pending):
            earlier = [j for j in lanes_of(pending) if j < i and bank_of(dwords[j]) == bank_of(dwords[i])]
            if not earlier:
                leader |= 1 << i

        if op == LOAD:
            served = 0
            for i in lanes_of(pending):
                if any(dwords[j] == dwords[i] for j in lanes_of(leader) if j <= i):
                    served |= 1 << i
        else:
            served = leader

        served_by_pass.append(served)
        pending &= ~served
        if pending == 0:
            return served_by_pass


def multi_pass_flag(op, mask, dwords):
    """The accepting cycle's flag, computed from the port without the pass loop."""
    if op not in (LOAD, STORE):
        return False
    active = lanes_of(mask)
    for i in active:
        for j in active:
            if i < j and bank_of(dwords[i]) == bank_of(dwords[j]):
                if op == STORE or dwords[i] != dwords[j]:
                    return True
    return False


class Return:
    def __init__(self, tag, beat, mask, data, care):
        self.tag = tag
        self.beat = beat
        self.mask = mask
        self.data = data
        self.care = care


class Beat:
    def __init__(self, op, beat, tag, offset, mask, addresses, data):
        assert len(addresses) == LANES and len(data) == LANES
        self.op = op
        self.beat = beat
        self.tag = tag
        self.offset = offset
        self.mask = mask
        self.addresses = addresses
        self.data = data
        self.dwords = [dword_address(address, offset) for address in addresses]


class LdsModel:
    """Core domain state. Memory dwords missing from the map are unknown."""

    def __init__(self, revision="a0"):
        assert revision in ("a0", "b0")
        self.revision = revision
        self.memory = {}
        self.known_by_bank = [[] for _ in range(BANKS)]
        self.core_reset()

    def core_reset(self):
        self.staging = [0] * BANKS
        self.staging_valid = [False] * BANKS
        self.beats = 0
        self.replays = 0

    def forget(self, dwords):
        for dword in dwords:
            if self.memory.pop(dword, None) is not None:
                self.known_by_bank[bank_of(dword)].remove(dword)

    def write(self, dword, value):
        if dword not in self.memory:
            self.known_by_bank[bank_of(dword)].append(dword)
        self.memory[dword] = value

    def known(self, dword):
        return dword in self.memory

    def access(self, beat):
        """Load or store beat: returns (passes, Return or None)."""
        assert beat.op in (LOAD, STORE)
        served_by_pass = pass_masks(beat.op, beat.mask, beat.dwords)
        passes = len(served_by_pass)
        assert (passes > 1) == multi_pass_flag(beat.op, beat.mask, beat.dwords)
        self.beats += 1
        self.replays += passes - 1

        data = [0] * LANES
        care = 0
        for served in served_by_pass:
            for bank in range(BANKS):
                lanes = [i for i in lanes_of(served) if bank_of(beat.dwords[i]) == bank]
                if not lanes:
                    continue
                selected = lanes[0]
                dword = beat.dwords[selected]
                if beat.op == STORE:
                    assert len(lanes) == 1
                    self.write(dword, beat.data[selected])
                    continue
                for lane in lanes:
                    assert beat.dwords[lane] == dword
                    if dword in self.memory:
                        data[lane] = self.memory[dword]
                        care |= 1 << lane

        if beat.op == STORE:
            return passes, None
        return passes, Return(beat.tag, beat.beat, beat.mask, data, care)

    def permute(self, first, second):
        """Both beats of a forward or backward permute: returns the two read-pass returns.

        The register that a lane's address names is bank_of(dword), so each beat's offset
        applies as it does to loads: (addr[15:2] + offset[15:2]) mod 32.
        """
        assert first.op == second.op and first.op in (FORWARD, BACKWARD)
        self.beats += 2

        for index, beat in enumerate((first, second)):
            written = [False] * BANKS
            for lane in lanes_of(beat.mask):
                register = bank_of(beat.dwords[lane]) if beat.op == FORWARD else 16 * index + lane
                self.staging[register] = beat.data[lane]
                written[register] = True
            for register in range(BANKS):
                if index == 0:
                    self.staging_valid[register] = written[register]
                else:
                    self.staging_valid[register] |= written[register]

        returns = []
        for index, beat in enumerate((first, second)):
            data = [0] * LANES
            for lane in lanes_of(beat.mask):
                register = 16 * index + lane if beat.op == FORWARD else bank_of(beat.dwords[lane])
                if self.revision == "b0" and not self.staging_valid[register]:
                    data[lane] = 0
                else:
                    data[lane] = self.staging[register]
            returns.append(Return(beat.tag, index, beat.mask, data, beat.mask))
        return returns

    def counters(self):
        """BEATS, and REPLAYS, which counts load and store passes after the first of each beat."""
        return self.beats, self.replays


class RingNode:
    """Ring domain state: one register stage, hop decremented on every packet."""

    def __init__(self):
        self.control = 0

    def ring_reset(self):
        self.control = 0

    def forward(self, write, hop, address, data, counters):
        out_data = data
        if hop == 0:
            if write:
                if address == CONTROL:
                    self.control = data & 1
            else:
                out_data = self.register(address, counters)
        return write, (hop - 1) % 128, address, out_data

    def register(self, address, counters):
        if address == CONTROL:
            return self.control
        if address == BEATS:
            return counters[0] & 0xFFFFFFFF
        if address == REPLAYS:
            return counters[1] & 0xFFFFFFFF
        return 0
