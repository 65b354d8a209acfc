"""Transaction-level reference model of the Fandango-FMW store engine."""

import zlib
from collections import deque
from dataclasses import dataclass

NUM_WINDOWS = 4
RAILS = 4
SETS = 64
WAYS = 4
LINE_BYTES = 64
LINE_ADDRESS_BITS = 42
CRC_ERROR_LIMIT = 255
FENCE_TIMEOUT_RESET = 65536
RAIL_ENABLE_RESET = 0xF

WORD32 = 0xFFFFFFFF
FLIT_BODY = (1 << 224) - 1

# IRQ_STATUS bits
IRQ_NO_WINDOW = 1 << 0
IRQ_FENCE_TIMEOUT = 1 << 1
IRQ_ACK_UNDERFLOW = 1 << 2
IRQ_PUTS_LOST = 1 << 3
IRQ_CRC_ERROR = 1 << 4


# Destination of a line

def line_hash(line_address, seed):
    x = (line_address & WORD32) ^ ((line_address >> 32) & 0x3FF) ^ seed
    x ^= (x << 13) & WORD32
    x ^= x >> 17
    x ^= (x << 5) & WORD32
    x ^= (x << 24) & WORD32
    return x


def destination(line_address, seed, node_base, node_count):
    product = line_hash(line_address, seed) * node_count
    node = (node_base + (product >> 32)) & 0xFFFF
    rail = (product >> 30) & 3
    return node, rail


def spread_rail(line_address, seed, node_count, rail_enable):
    """Rail of a new line under RAIL_ENABLE (release 1.5).

    With every rail or none enabled it is the hashed rail p[31:30]. Otherwise x = p[31:24] picks
    the rail of rank floor(n * x / 256) among the n enabled rails, counted from rail 0 upwards.
    """
    product = line_hash(line_address, seed) * node_count
    enabled = [rail for rail in range(RAILS) if (rail_enable >> rail) & 1]
    if len(enabled) in (0, RAILS):
        return (product >> 30) & 3
    return enabled[len(enabled) * ((product >> 24) & 0xFF) >> 8]


# CRC-32

def crc32(data):
    return zlib.crc32(data)


def crc32_bitwise(data):
    crc = WORD32
    for byte in data:
        for bit in range(8):
            if (crc ^ (byte >> bit)) & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ WORD32


# Puts and flits

@dataclass(frozen=True)
class Put:
    line_address: int
    data: bytes
    mask: int
    node: int
    window: int
    rail: int


def put_header(put):
    header = put.mask
    header |= put.line_address << 64
    header |= put.node << 106
    header |= put.window << 122
    return header


def frame_put(put):
    first = int.from_bytes(put.data[:32], "little")
    second = int.from_bytes(put.data[32:], "little")
    header = put_header(put)
    crc = crc32(put.data + header.to_bytes(32, "little")[:28])
    return [first, second, header | (crc << 224)]


def unframe_put(flits, rail):
    """Rebuild a put from its three flits, or return None when its CRC is bad."""
    first, second, header = flits
    data = first.to_bytes(32, "little") + second.to_bytes(32, "little")
    if crc32(data + header.to_bytes(32, "little")[:28]) != header >> 224:
        return None
    return Put(
        line_address=(header >> 64) & ((1 << LINE_ADDRESS_BITS) - 1),
        data=data,
        mask=header & ((1 << 64) - 1),
        node=(header >> 106) & 0xFFFF,
        window=(header >> 122) & 0xF,
        rail=rail,
    )


def frame_ack(window, payload=0):
    body = ((payload << 4) | window) & FLIT_BODY
    crc = crc32(body.to_bytes(28, "little"))
    return body | (crc << 224)


def parse_ack(flit):
    """Window id of an acknowledgment flit, or None when its CRC is bad."""
    body = flit & FLIT_BODY
    if crc32(body.to_bytes(28, "little")) != flit >> 224:
        return None
    return body & 0xF


# Engine state

@dataclass
class Window:
    base: int = 0
    limit: int = 0
    seed: int = 0
    node_base: int = 0
    node_count: int = 0
    enable: bool = False

    def matches(self, line_address):
        return self.enable and self.base >> 6 <= line_address <= self.limit >> 6


@dataclass
class Line:
    line_address: int
    window: int
    node: int
    rail: int
    opened: int
    data: bytearray
    mask: int = 0


@dataclass
class Fence:
    window: int
    timer: int = 0


class EngineBusy(Exception):
    pass


class Engine:

    def __init__(self):
        self.windows = [Window() for _ in range(NUM_WINDOWS)]
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.pool = [deque() for _ in range(RAILS)]
        self.in_pool = [[0] * RAILS for _ in range(NUM_WINDOWS)]
        self.sent = [[0] * RAILS for _ in range(NUM_WINDOWS)]
        self.puts_lost = [False] * NUM_WINDOWS
        self.crc_errors = [0] * RAILS
        self.irq_status = 0
        self.fence_timeout = FENCE_TIMEOUT_RESET
        self.rail_enable = RAIL_ENABLE_RESET
        self.fence = None
        self.fence_done = []
        self.lines_opened = 0

    # Window table

    def program_window(self, index, base, limit, seed, node_base, node_count, enable=True):
        self.windows[index] = Window(
            base=base & ~0x3F & ((1 << 48) - 1),
            limit=limit & ~0x3F & ((1 << 48) - 1),
            seed=seed & WORD32,
            node_base=node_base & 0xFFFF,
            node_count=node_count & 0xFFFF,
            enable=enable,
        )

    def set_rail_enable(self, value):
        """A write of RAIL_ENABLE. Lines already open keep their rail."""
        self.rail_enable = value & 0xF

    def core_reset(self):
        """A core reset. Open lines, puts and counts are lost and every register returns to its reset value."""
        self.__init__()

    def match(self, line_address):
        for index, window in enumerate(self.windows):
            if window.matches(line_address):
                return index
        return None

    # Stores and the directory

    def store(self, address, data, byte_enable):
        if self.fence is not None:
            raise EngineBusy(f"fence of window {self.fence.window} is pending")
        line_address = (address >> 6) & ((1 << LINE_ADDRESS_BITS) - 1)
        window = self.match(line_address)
        if window is None:
            self.irq_status |= IRQ_NO_WINDOW
            return
        line = self.lookup(line_address, window)
        if line is None:
            line = self.open_line(line_address, window)
        offset = 16 * ((address >> 4) & 3)
        for byte in range(16):
            if (byte_enable >> byte) & 1:
                line.data[offset + byte] = (data >> (8 * byte)) & 0xFF
                line.mask |= 1 << (offset + byte)

    def lookup(self, line_address, window):
        # A line opened under a window that has since been disabled is no hit for another window.
        for line in self.sets[line_address % SETS]:
            if line is not None and line.line_address == line_address and line.window == window:
                return line
        return None

    def open_line(self, line_address, window):
        ways = self.sets[line_address % SETS]
        if None in ways:
            way = ways.index(None)
        else:
            way = min(range(WAYS), key=lambda index: ways[index].opened)
            self.evict(line_address % SETS, way)
        settings = self.windows[window]
        node, _ = destination(line_address, settings.seed, settings.node_base, settings.node_count)
        rail = spread_rail(line_address, settings.seed, settings.node_count, self.rail_enable)
        line = Line(line_address, window, node, rail, self.lines_opened, bytearray(LINE_BYTES))
        self.lines_opened += 1
        ways[way] = line
        return line

    def evict(self, set_index, way):
        line = self.sets[set_index][way]
        self.sets[set_index][way] = None
        put = Put(line.line_address, bytes(line.data), line.mask, line.node, line.window, line.rail)
        self.pool[line.rail].append(put)
        self.in_pool[line.window][line.rail] += 1

    def send_early(self, set_index, rail, keep=()):
        """Send the oldest line of a rail in a set, other than those in keep, ahead of its eviction."""
        ways = self.sets[set_index]
        chosen = None
        for way, line in enumerate(ways):
            if line is None or line.rail != rail or any(line is kept for kept in keep):
                continue
            if chosen is None or line.opened < ways[chosen].opened:
                chosen = way
        if chosen is None:
            return None
        self.evict(set_index, chosen)
        return self.pool[rail][-1]

    def open_lines(self):
        return [line for ways in self.sets for line in ways if line is not None]

    # Fences

    def fence_request(self, window):
        if self.fence is not None:
            raise EngineBusy(f"fence of window {self.fence.window} is pending")
        if window >= NUM_WINDOWS:
            self.fence_done.append((window, True))
            return
        for set_index in range(SETS):
            for way in range(WAYS):
                line = self.sets[set_index][way]
                if line is not None and line.window == window:
                    self.evict(set_index, way)
        self.fence = Fence(window)
        self.check_fence()

    def outstanding(self, window):
        return sum(self.in_pool[window]) + sum(self.sent[window])

    def check_fence(self):
        if self.fence is not None and self.outstanding(self.fence.window) == 0:
            self.fence_done.append((self.fence.window, False))
            self.fence = None

    def advance(self, cycles):
        """Let core_clk cycles pass for the fence timer."""
        # The timer runs only once no put of the window is left in the pool, and no put can leave
        # after that, so its restart on every put that leaves needs no code here.
        fence = self.fence
        if fence is None or self.fence_timeout == 0 or sum(self.in_pool[fence.window]):
            return
        fence.timer += cycles
        if fence.timer >= self.fence_timeout:
            self.sent[fence.window] = [0] * RAILS
            self.irq_status |= IRQ_FENCE_TIMEOUT
            self.fence_done.append((fence.window, True))
            self.fence = None

    # Rails

    def send(self, rail):
        """Take the oldest put of a rail out of the pool onto its link."""
        put = self.pool[rail].popleft()
        self.in_pool[put.window][rail] -= 1
        self.sent[put.window][rail] += 1
        return put

    def drain(self, rail):
        puts = []
        while self.pool[rail]:
            puts.append(self.send(rail))
        return puts

    def acknowledge(self, rail, flit):
        window = parse_ack(flit)
        if window is None:
            self.crc_errors[rail] = min(self.crc_errors[rail] + 1, CRC_ERROR_LIMIT)
            self.irq_status |= IRQ_CRC_ERROR
            return
        if window >= NUM_WINDOWS or self.sent[window][rail] == 0:
            self.irq_status |= IRQ_ACK_UNDERFLOW
            return
        self.sent[window][rail] -= 1
        self.check_fence()

    def port_reset(self, rail):
        for window in range(NUM_WINDOWS):
            if self.sent[window][rail]:
                self.puts_lost[window] = True
                self.irq_status |= IRQ_PUTS_LOST
                self.sent[window][rail] = 0
        self.check_fence()

    # Registers

    def win_status(self, window):
        return (self.outstanding(window) & 0xFFFF) << 16 | int(self.puts_lost[window])
