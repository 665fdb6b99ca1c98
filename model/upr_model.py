"""UIO router reference model"""

from dataclasses import dataclass, field

PORTS = 6
TAGS = 256
BANK_SIZE = 128
GENERATIONS = 4
QUEUE_CREDITS = 128
MAX_EGRESS_CREDITS = 255
TIMEOUT_TICKS = 3
QUARANTINE_TICKS = 3
RESET_QUARANTINE_TICKS = 6
DEFAULT_RANGES = 8
MISS = 7

# Opcodes
MEM_READ = 0x0
MEM_WRITE = 0x1
FENCE = 0x2
CPL = 0x8
CPL_DATA = 0x9

# Completion status
STATUS_SUCCESS = 0b000
STATUS_UNSUPPORTED = 0b001
STATUS_TIMEOUT = 0b101

# Way count of each RANGE_CTRL code; 6 and 7 are taken as one way
WAYS = {0: 1, 1: 2, 2: 4, 3: 8, 4: 3, 5: 6, 6: 1, 7: 1}

# Slice register offsets
TAGS_IN_USE = 0x000
UR_COUNT = 0x004
CPL_DROP_COUNT = 0x008
SRC_DROP_COUNT = 0x00C
TIMEOUT_COUNT = 0x010
RANGE_BASE = 0x100
RANGE_STRIDE = 0x20
COUNTER_MAX = 0xFFFF_FFFF


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low, field_value):
    mask = ((1 << (high - low + 1)) - 1) << low
    return (value & ~mask) | ((field_value << low) & mask)


# Header fields

@dataclass
class Header:
    opcode: int = 0
    traffic_class: int = 0
    length: int = 0
    requester: int = 0
    tag: int = 0
    handle_valid: bool = False
    handle: int = 0
    address: int = 0
    completer: int = 0
    status: int = 0
    byte_count: int = 0
    reserved: int = 0


def encode_request(h: Header) -> int:
    word = 0
    word = put(word, 3, 0, h.opcode)
    word = put(word, 5, 4, h.traffic_class)
    word = put(word, 15, 6, h.length)
    word = put(word, 31, 16, h.requester)
    word = put(word, 45, 32, h.tag)
    word = put(word, 46, 46, int(h.handle_valid))
    word = put(word, 47, 47, bits(h.reserved, 0, 0))
    word = put(word, 63, 48, h.handle)
    word = put(word, 127, 64, h.address)
    return word


def decode_request(word: int) -> Header:
    return Header(opcode=bits(word, 3, 0), traffic_class=bits(word, 5, 4),
                  length=bits(word, 15, 6), requester=bits(word, 31, 16),
                  tag=bits(word, 45, 32), handle_valid=bool(bits(word, 46, 46)),
                  reserved=bits(word, 47, 47), handle=bits(word, 63, 48),
                  address=bits(word, 127, 64))


def encode_completion(h: Header) -> int:
    word = 0
    word = put(word, 3, 0, h.opcode)
    word = put(word, 5, 4, h.traffic_class)
    word = put(word, 15, 6, h.length)
    word = put(word, 31, 16, h.requester)
    word = put(word, 45, 32, h.tag)
    word = put(word, 46, 46, int(h.handle_valid))
    word = put(word, 47, 47, bits(h.reserved, 0, 0))
    word = put(word, 63, 48, h.handle)
    word = put(word, 79, 64, h.completer)
    word = put(word, 82, 80, h.status)
    word = put(word, 95, 83, h.byte_count)
    word = put(word, 127, 96, h.reserved >> 1)
    return word


def decode_completion(word: int) -> Header:
    return Header(opcode=bits(word, 3, 0), traffic_class=bits(word, 5, 4),
                  length=bits(word, 15, 6), requester=bits(word, 31, 16),
                  tag=bits(word, 45, 32), handle_valid=bool(bits(word, 46, 46)),
                  handle=bits(word, 63, 48), completer=bits(word, 79, 64),
                  status=bits(word, 82, 80), byte_count=bits(word, 95, 83),
                  reserved=bits(word, 47, 47) | (bits(word, 127, 96) << 1))


def forwarded_tag(write, generation, source, index):
    return (int(write) << 13) | ((generation & 3) << 11) | ((source & 7) << 8) | (index & 0xFF)


def split_tag(tag):
    return {"write": bool(bits(tag, 13, 13)), "generation": bits(tag, 12, 11),
            "source": bits(tag, 10, 8), "index": bits(tag, 7, 0)}


# HDM decode

@dataclass
class Range:
    base: int = 0
    limit: int = 0
    ways_code: int = 0
    granularity: int = 0
    targets: int = 0
    committed: bool = False


def way_index(address, ways_code, granularity):
    g = min(granularity, 6)
    ways = WAYS[ways_code & 7]
    if ways == 1:
        return 0
    if ways in (2, 4, 8):
        return bits(address, 8 + g + ways.bit_length() - 2, 8 + g)
    if ways == 3:
        return bits(address, 51, 8 + g) % 3
    return 2 * (bits(address, 51, 9 + g) % 3) + bits(address, 8 + g, 8 + g)


def hdm_decode(ranges, address):
    """Target port of an address, or MISS."""
    upper = bits(address, 63, 28)
    for entry in ranges:
        if entry.committed and entry.base <= upper <= entry.limit:
            way = way_index(address, entry.ways_code, entry.granularity)
            target = bits(entry.targets, 3 * way + 2, 3 * way)
            return target if target < PORTS else MISS
    return MISS


# Tags

@dataclass
class TagEntry:
    valid: bool = False
    generation: int = 0
    age: int = 0
    quarantine: int = 0
    requester: int = 0
    requester_tag: int = 0
    target: int = 0
    kind: str = ""
    forwarded: bool = False
    handle_valid: bool = False
    handle: int = 0


@dataclass
class Waiting:
    index: int
    word: int
    target: int


@dataclass
class Slice:
    port: int
    ranges: list
    programmed: list
    tags: list = field(default_factory=lambda: [TagEntry() for _ in range(TAGS)])
    waiting: list = field(default_factory=list)
    held: list = field(default_factory=list)
    fence_index: int = -1
    outstanding: list = field(default_factory=lambda: [0] * PORTS)
    counters: dict = field(default_factory=lambda: {
        UR_COUNT: 0, CPL_DROP_COUNT: 0, SRC_DROP_COUNT: 0, TIMEOUT_COUNT: 0})

    def count(self, register):
        self.counters[register] = min(self.counters[register] + 1, COUNTER_MAX)

    def tags_in_use(self):
        return sum(1 for entry in self.tags if entry.valid)

    def free_index(self):
        # Find-first over bank 0, then bank 1
        for index, entry in enumerate(self.tags):
            if not entry.valid and entry.quarantine == 0:
                return index
        return None


class Router:
    """Transaction-level model of the six-port router.

    Outputs are collected in lists that the caller reads and clears:
    requests_out[port], completions_out[port], request_releases[port],
    completion_releases[port] and ingress_credits[port][channel].
    """

    def __init__(self, hdm_ranges=DEFAULT_RANGES):
        self.hdm_ranges = hdm_ranges
        self.slices = []
        self.egress_credits = {}
        self.reset()

    # Reset

    def reset(self):
        self.slices = [Slice(port, [Range() for _ in range(self.hdm_ranges)],
                             [Range() for _ in range(self.hdm_ranges)])
                       for port in range(PORTS)]
        for s in self.slices:
            for entry in s.tags:
                entry.quarantine = RESET_QUARANTINE_TICKS
        self.egress_credits = {(port, channel): 0 for port in range(PORTS) for channel in ("rq", "cp")}
        self.requests_out = [[] for _ in range(PORTS)]
        self.completions_out = [[] for _ in range(PORTS)]
        self.request_releases = [[] for _ in range(PORTS)]
        self.completion_releases = [[] for _ in range(PORTS)]
        self.ingress_credits = [{"rq": QUEUE_CREDITS, "cp": QUEUE_CREDITS} for _ in range(PORTS)]
        self.pending_completions = [[] for _ in range(PORTS)]

    # Registers

    def write_register(self, port, offset, value):
        s = self.slices[port]
        if offset in s.counters:
            s.counters[offset] = 0
            return
        if offset < RANGE_BASE:
            return
        number, register = divmod(offset - RANGE_BASE, RANGE_STRIDE)
        if number >= self.hdm_ranges:
            return
        entry = s.programmed[number]
        if register == 0x00:
            entry.base = put(entry.base, 3, 0, bits(value, 31, 28))
        elif register == 0x04:
            entry.base = put(entry.base, 35, 4, value)
        elif register == 0x08:
            entry.limit = put(entry.limit, 3, 0, bits(value, 31, 28))
        elif register == 0x0C:
            entry.limit = put(entry.limit, 35, 4, value)
        elif register == 0x10:
            entry.ways_code = bits(value, 2, 0)
            entry.granularity = bits(value, 6, 4)
            if bits(value, 16, 16):
                s.ranges[number] = Range(entry.base, entry.limit, entry.ways_code,
                                         entry.granularity, entry.targets, True)
            if bits(value, 17, 17):
                s.ranges[number].committed = False
        elif register == 0x14:
            entry.targets = bits(value, 23, 0)

    def read_register(self, port, offset):
        s = self.slices[port]
        if offset == TAGS_IN_USE:
            return s.tags_in_use()
        if offset in s.counters:
            return s.counters[offset]
        number, register = divmod(offset - RANGE_BASE, RANGE_STRIDE)
        entry = s.programmed[number]
        return {0x00: bits(entry.base, 3, 0) << 28, 0x04: bits(entry.base, 35, 4),
                0x08: bits(entry.limit, 3, 0) << 28, 0x0C: bits(entry.limit, 35, 4),
                0x10: entry.ways_code | (entry.granularity << 4) | (int(s.ranges[number].committed) << 24),
                0x14: entry.targets}[register]

    def program_range(self, port, number, base, limit, ways_code, granularity, targets):
        """Program and commit one range; base and limit are addr[63:28]."""
        offset = RANGE_BASE + RANGE_STRIDE * number
        self.write_register(port, offset + 0x00, bits(base, 3, 0) << 28)
        self.write_register(port, offset + 0x04, bits(base, 35, 4))
        self.write_register(port, offset + 0x08, bits(limit, 3, 0) << 28)
        self.write_register(port, offset + 0x0C, bits(limit, 35, 4))
        self.write_register(port, offset + 0x14, targets)
        self.write_register(port, offset + 0x10, ways_code | (granularity << 4) | (1 << 16))

    # Credits

    def egress_credit(self, port, channel, count=1):
        key = (port, channel)
        self.egress_credits[key] = min(self.egress_credits[key] + count, MAX_EGRESS_CREDITS)
        self._progress()

    # Request channel

    def request(self, port, word):
        self.slices[port].held.append(word)
        self._progress()

    def _accept_request(self, s, word):
        header = decode_request(word)
        if header.opcode == FENCE:
            return self._accept_fence(s, header)
        target = hdm_decode(s.ranges, header.address) if header.opcode in (MEM_READ, MEM_WRITE) else MISS
        if target == MISS:
            s.count(UR_COUNT)
            if header.handle_valid:
                self.request_releases[s.port].append(header.handle)
            self._own_completion(s.port, header.requester, header.tag, STATUS_UNSUPPORTED)
            return True
        index = s.free_index()
        if index is None:
            return False
        entry = s.tags[index]
        entry.valid = True
        entry.generation = (entry.generation + 1) % GENERATIONS
        entry.age = 0
        entry.requester = header.requester
        entry.requester_tag = header.tag
        entry.target = target
        entry.kind = "write" if header.opcode == MEM_WRITE else "read"
        entry.forwarded = False
        entry.handle_valid = header.handle_valid
        entry.handle = header.handle
        tag = forwarded_tag(header.opcode == MEM_WRITE, entry.generation, s.port, index)
        s.waiting.append(Waiting(index, put(word, 45, 32, tag), target))
        return True

    def _accept_fence(self, s, header):
        index = s.free_index()
        if index is None:
            return False
        entry = s.tags[index]
        entry.valid = True
        entry.generation = (entry.generation + 1) % GENERATIONS
        entry.age = 0
        entry.requester = header.requester
        entry.requester_tag = header.tag
        entry.target = s.port
        entry.kind = "fence"
        entry.forwarded = False
        entry.handle_valid = False
        s.fence_index = index
        # A fence is never forwarded, so the block releases the handle it carried
        if header.handle_valid:
            self.request_releases[s.port].append(header.handle)
        return True

    # Completion channel

    def completion(self, port, word):
        header = decode_completion(word)
        fields = split_tag(header.tag)
        if fields["source"] >= PORTS:
            self.slices[port].count(SRC_DROP_COUNT)
            if header.handle_valid:
                self.completion_releases[port].append(header.handle)
            return
        self._check(fields["source"], word)
        self._progress()

    def _check(self, owner, word):
        s = self.slices[owner]
        header = decode_completion(word)
        fields = split_tag(header.tag)
        entry = s.tags[fields["index"]]

        # Pass only a tag whose request has crossed the crossbar
        # A fence is never forwarded, so a completer's completion for its tag
        # is dropped here. Own completions do not come through this check.
        if not entry.valid or entry.generation != fields["generation"] or not entry.forwarded:
            s.count(CPL_DROP_COUNT)
            if header.handle_valid:
                self.completion_releases[owner].append(header.handle)
            return False
        word = put(word, 31, 16, entry.requester)
        word = put(word, 45, 32, entry.requester_tag)
        self.pending_completions[owner].append(word)
        self._retire(s, fields["index"], timed_out=False)
        return True

    def _retire(self, s, index, timed_out):
        entry = s.tags[index]
        if entry.kind == "write" and entry.forwarded:
            self.slices[entry.target].outstanding[s.port] -= 1
            assert self.slices[entry.target].outstanding[s.port] >= 0
        if entry.kind == "fence":
            s.fence_index = -1
        entry.valid = False
        entry.quarantine = QUARANTINE_TICKS if timed_out else 0

    def _own_completion(self, port, requester, tag, status):
        self.pending_completions[port].append(encode_completion(Header(
            opcode=CPL, requester=requester, tag=tag, completer=port, status=status)))

    # Timeout tick

    def tick(self):
        for s in self.slices:
            for index, entry in enumerate(s.tags):
                if entry.valid:
                    entry.age += 1
                    if entry.age >= TIMEOUT_TICKS:
                        self._time_out(s, index)
                elif entry.quarantine > 0:
                    entry.quarantine -= 1
        self._progress()

    def _time_out(self, s, index):
        entry = s.tags[index]
        s.count(TIMEOUT_COUNT)
        for waiting in list(s.waiting):
            if waiting.index == index:
                s.waiting.remove(waiting)
                if bits(waiting.word, 46, 46):
                    self.request_releases[s.port].append(bits(waiting.word, 63, 48))
        self._own_completion(s.port, entry.requester, entry.requester_tag, STATUS_TIMEOUT)
        self._retire(s, index, timed_out=True)

    # Forward progress

    def _progress(self):
        moved = True
        while moved:
            moved = False
            for s in self.slices:
                moved |= self._send_requests(s)
                moved |= self._release_hold(s)
                moved |= self._complete_fence(s)
                moved |= self._send_completions(s)

    def _send_requests(self, s):
        moved = False
        for waiting in list(s.waiting):
            key = (waiting.target, "rq")
            if self.egress_credits[key] == 0:
                continue
            self.egress_credits[key] -= 1
            s.waiting.remove(waiting)
            entry = s.tags[waiting.index]
            entry.forwarded = True
            if entry.kind == "write":
                target = self.slices[waiting.target]
                target.outstanding[s.port] += 1
                assert target.outstanding[s.port] <= TAGS
            self.requests_out[waiting.target].append(waiting.word)
            moved = True
        return moved

    def _release_hold(self, s):
        moved = False
        while s.held and s.fence_index < 0:
            if not self._accept_request(s, s.held[0]):
                break
            s.held.pop(0)
            moved = True
        return moved

    def fence_drained(self, port):
        return all(self.slices[t].outstanding[port] == 0 for t in range(PORTS))

    def _complete_fence(self, s):
        if s.fence_index < 0 or s.waiting or not self.fence_drained(s.port):
            return False
        entry = s.tags[s.fence_index]
        self._own_completion(s.port, entry.requester, entry.requester_tag, STATUS_SUCCESS)
        self._retire(s, s.fence_index, timed_out=False)
        return True

    def _send_completions(self, s):
        moved = False
        key = (s.port, "cp")
        while self.pending_completions[s.port] and self.egress_credits[key] > 0:
            self.egress_credits[key] -= 1
            self.completions_out[s.port].append(self.pending_completions[s.port].pop(0))
            moved = True
        return moved
