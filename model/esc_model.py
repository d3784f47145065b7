import zlib
from dataclasses import dataclass

NUM_WINDOWS = 6
ETHERTYPE = (0x88, 0xA4)
ECAT_TYPE = 1
LRD, LWR, LRW = 0x0A, 0x0B, 0x0C
LOGICAL = (LRD, LWR, LRW)

WRITE_MEM, READ_MEM, WRITE_REG, READ_REG = 0x02, 0x03, 0x82, 0x83
STATUS_FIXED = 0b10100100

REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_WINDOWS = 0x0007
REG_STATUS = 0x0005
REG_COMMIT = 0x0006
REG_SYNC_LENGTH = 0x0008
REG_WINDOW = 0x0100
REG_ACTIVE = 0x0200
# memory size and ID register by chip
CHIPS = {
    "64k": (0x10000, 0x47534331),
    "32k": (0x8000, 0x47533332),
}
SYNC_LENGTH_RESET = 100

PIPE, P0_RX, P1_RX, P0_TX, P1_TX, SYNC_READ = 1, 2, 4, 8, 16, 32

COUNTERS = {
    "FRAMES_P0": 0x10, "FRAMES_P1": 0x12, "FCS_ERR_P0": 0x14,
    "FCS_ERR_P1": 0x16, "CUT_P0": 0x18, "CUT_P1": 0x1A,
    "DG_OVERRUN": 0x1C, "HIT_DROP": 0x1E, "DRY_P0": 0x20, "DRY_P1": 0x22,
}

TX_DEPTH = 8
TX_WORD_NS = 64.0
# first word push to the first free entry seen by the core side, for a frame
# that finds its transmit side idle: 11 beats and a first edge of up to one
# beat to the first pop, then 10 to 20 ns of synchronizer
TX_FREED_NS = (186.0, 212.0)
TX_JITTER_NS = 10.0

# writable bits of each byte of a window entry
WINDOW_BYTE_MASK = (0xFF,) * 8 + (0x07, 0x07, 0x03) + (0x00,) * 5


class ModelError(Exception):
    pass


def crc32(data) -> int:
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fcs_of(data) -> bytes:
    return crc32(data).to_bytes(4, "little")


def fcs_matches(data) -> bool:
    return len(data) >= 4 and fcs_of(data[:-4]) == bytes(data[-4:])


@dataclass
class Window:
    start: int = 0
    length: int = 0
    phys: int = 0
    start_bit: int = 0
    stop_bit: int = 0
    enable: bool = False
    write: bool = False

    def to_bytes(self) -> bytes:
        raw = bytearray(16)
        raw[0:4] = (self.start & 0xFFFFFFFF).to_bytes(4, "little")
        raw[4:6] = (self.length & 0xFFFF).to_bytes(2, "little")
        raw[6:8] = (self.phys & 0xFFFF).to_bytes(2, "little")
        raw[8] = self.start_bit & 7
        raw[9] = self.stop_bit & 7
        raw[10] = (1 if self.enable else 0) | (2 if self.write else 0)
        return bytes(raw)

    @classmethod
    def from_bytes(cls, raw) -> "Window":
        return cls(
            start=int.from_bytes(bytes(raw[0:4]), "little"),
            length=int.from_bytes(bytes(raw[4:6]), "little"),
            phys=int.from_bytes(bytes(raw[6:8]), "little"),
            start_bit=raw[8] & 7,
            stop_bit=raw[9] & 7,
            enable=bool(raw[10] & 1),
            write=bool(raw[10] & 2),
        )

    def takes_part(self, command: int) -> bool:
        if not self.enable or self.length == 0:
            return False
        if command == LRD:
            return not self.write
        if command == LWR:
            return self.write
        return command == LRW

    def bits(self, address: int) -> int:
        # logical range compared without wrap; address already reduced to 32 bits
        last = self.start + self.length - 1
        if address < self.start or address > last:
            return 0
        mask = 0xFF
        if address == self.start:
            mask &= (0xFF << self.start_bit) & 0xFF
        if address == last:
            mask &= 0xFF >> (7 - self.stop_bit)
        return mask

    def physical(self, address: int) -> int:
        return (self.phys - self.start + address) & 0xFFFF


@dataclass
class Received:
    data: bytes          # frame bytes as taken by the receive port, FCS included
    filler: int | None   # filler byte of an odd frame
    fcs_ok: bool

    @property
    def wire(self) -> bytes:
        if self.filler is None:
            return self.data
        return self.data + bytes([self.filler])


def receive(wire) -> Received:
    wire = bytes(wire)
    if len(wire) % 2:
        raise ModelError("a burst carries whole beats")
    odd = wire[:-1]
    if fcs_matches(odd):
        if fcs_matches(wire):
            raise ModelError("both candidate ends match")
        return Received(odd, wire[-1], True)
    return Received(wire, None, fcs_matches(wire))


@dataclass
class Datagram:
    header: int
    command: int
    address: int
    data: int            # frame byte of the first data byte (s)
    length: int
    counter: int         # frame byte of the working counter
    overrun: bool


@dataclass
class Processed:
    out: bytes           # bytes on the wire, filler included
    fcs_at: int          # first FCS byte
    fcs_xor: int         # 0 good, 0xFFFFFFFF inverted
    sync: bool
    reads: int = 0       # datagrams with a bit read
    writes: int = 0      # datagrams with a bit written
    overruns: int = 0
    cut: tuple | None = None


# datagrams before byte end
def parse(frame: bytes, end: int) -> list[Datagram]:
    if len(frame) < 16 or (frame[12], frame[13]) != ETHERTYPE:
        return []
    if frame[15] >> 4 != ECAT_TYPE:
        return []
    found = []
    position = 16
    while True:
        if position + 10 > end:
            found.append(Datagram(position, -1, 0, position + 10, 0, 0, True))
            break
        command = frame[position]
        address = int.from_bytes(frame[position + 2:position + 6], "little")
        field_ = int.from_bytes(frame[position + 6:position + 8], "little")
        length = field_ & 0x7FF
        data = position + 10
        counter = data + length
        found.append(Datagram(position, command, address, data, length, counter,
                              counter + 2 > end))
        if counter + 2 > end or not field_ & 0x8000:
            break
        position = counter + 2
    return found


class Esc:
    def __init__(self, chip="64k"):
        self.chip = chip
        self.size, self.id_value = CHIPS[chip]
        self.mem = bytearray(self.size)
        self.known = bytearray(self.size)   # bits of each byte written since start
        self.lane_offsets = [0] * 8     # served lanes by byte offset of their physical words
        self.test_mode = False          # rst_n alone drives every domain reset
        self.reset()

    # registers

    def reset(self):
        self.shadow = [Window() for _ in range(NUM_WINDOWS)]
        self.active = [Window() for _ in range(NUM_WINDOWS)]
        self.shadow_raw = [bytearray(16) for _ in range(NUM_WINDOWS)]
        self.pending = False
        self.control = 0
        self.sync_length = SYNC_LENGTH_RESET
        self.counters = {name: 0 for name in COUNTERS}
        self.syncs = []

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def status(self) -> int:
        return int(self.pending) | (self.control & 0x1F) << 1

    def read_reg(self, address: int) -> int:
        address &= 0xFFFF
        if address < 4:
            return (self.id_value >> (8 * address)) & 0xFF
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return self.status()
        if address == REG_WINDOWS:
            return NUM_WINDOWS
        if address in (REG_SYNC_LENGTH, REG_SYNC_LENGTH + 1):
            return (self.sync_length >> (8 * (address - REG_SYNC_LENGTH))) & 0xFF
        for name, base in COUNTERS.items():
            if address in (base, base + 1):
                return (self.counters[name] >> (8 * (address - base))) & 0xFF
        if REG_WINDOW <= address < REG_WINDOW + 16 * NUM_WINDOWS:
            n, offset = divmod(address - REG_WINDOW, 16)
            return self.shadow_raw[n][offset]
        if REG_ACTIVE <= address < REG_ACTIVE + 16 * NUM_WINDOWS:
            n, offset = divmod(address - REG_ACTIVE, 16)
            return self.active[n].to_bytes()[offset]
        return 0

    def write_reg(self, address: int, value: int):
        address &= 0xFFFF
        if address == REG_CONTROL:
            self.control = value & 0x3F
        elif address == REG_COMMIT:
            if value & 1:
                self.pending = True
        elif address in (REG_SYNC_LENGTH, REG_SYNC_LENGTH + 1):
            shift = 8 * (address - REG_SYNC_LENGTH)
            self.sync_length = (self.sync_length & ~(0xFF << shift)) | value << shift
        elif REG_WINDOW <= address < REG_WINDOW + 16 * NUM_WINDOWS:
            n, offset = divmod(address - REG_WINDOW, 16)
            self.shadow_raw[n][offset] = value & WINDOW_BYTE_MASK[offset]
            self.shadow[n] = Window.from_bytes(self.shadow_raw[n])
            self.pending = False
        else:
            for name, base in COUNTERS.items():
                if address == base:
                    self.counters[name] = 0

    def frame_start(self):
        if self.pending:
            self.active = [Window(**vars(w)) for w in self.shadow]
            self.pending = False

    # SPI

    # status byte and bytes read
    def spi(self, command, address, data=(), count=0, accepted=True, memory=None):
        if memory is None:
            memory = self.test_mode or not self.control & PIPE
        status = STATUS_FIXED | (2 if memory else 0) | (1 if accepted else 0)
        read = []
        if not accepted:
            return status, [0] * count
        if command == WRITE_MEM:
            for i, value in enumerate(data):
                if memory:
                    self.store((address + i) & 0xFFFF, value, 0xFF)
        elif command == READ_MEM:
            for i in range(count):
                read.append(self.load((address + i) & 0xFFFF, 0xFF) if memory else 0)
        elif command == WRITE_REG:
            for i, value in enumerate(data):
                self.write_reg((address + i) & 0xFFFF, value)
        elif command == READ_REG:
            for i in range(count):
                read.append(self.read_reg((address + i) & 0xFFFF))
        return status, read

    # memory

    # physical addresses are 16 bits; on the 32 KB chip A[15] is ignored
    def store(self, address, value, mask, uncertain=False):
        address &= self.size - 1
        self.mem[address] = (self.mem[address] & ~mask & 0xFF) | (value & mask)
        if uncertain:
            self.known[address] &= ~mask & 0xFF
        else:
            self.known[address] |= mask

    def load(self, address, mask) -> int:
        address &= self.size - 1
        if self.known[address] & mask != mask:
            raise ModelError(f"read of unwritten memory at {address:#06x}")
        return self.mem[address]

    # processed path

    # cut=(kmin, kmax): words sent before the cut
    def process(self, rx: Received, cut=None, blind=False) -> Processed:
        self.count("FRAMES_P0")
        self.frame_start()
        frame = rx.data
        end = len(frame) - 4
        out = bytearray(frame)
        result = Processed(b"", end, 0, False, cut=cut)
        for dg in parse(frame, end):
            if dg.overrun:
                result.overruns += 1
            if dg.command not in LOGICAL:
                continue
            last = min(dg.data + dg.length, end)
            positions = list(range(dg.data, last))
            read_any = write_any = False
            for word in sorted({f // 8 for f in positions}):
                in_word = [f for f in positions if f // 8 == word]
                if cut is not None and word >= cut[0]:
                    if dg.counter < 8 * cut[1] + 8:
                        raise ModelError("working counter where the cut may fall")
                    if word >= cut[1]:
                        continue
                    r, w = self.word(dg, in_word, frame, out, True, blind)
                else:
                    r, w = self.word(dg, in_word, frame, out, False, blind)
                read_any |= r
                write_any |= w
            result.reads += read_any
            result.writes += write_any
            if not dg.overrun:
                step = {LRD: int(read_any), LWR: int(write_any),
                        LRW: int(read_any) + 2 * int(write_any)}[dg.command]
                old = int.from_bytes(frame[dg.counter:dg.counter + 2], "little")
                out[dg.counter:dg.counter + 2] = ((old + step) & 0xFFFF).to_bytes(2, "little")
        if cut is None:
            self.count("DG_OVERRUN", result.overruns)
        if cut is not None:
            self.count("CUT_P0")
            result.fcs_xor = 0xFFFFFFFF
        elif not rx.fcs_ok:
            self.count("FCS_ERR_P0")
            result.fcs_xor = 0xFFFFFFFF
        out[end:] = fcs_of(out[:end])
        if result.fcs_xor:
            out[end:] = bytes(b ^ 0xFF for b in out[end:])
        if rx.filler is not None:
            out.append(rx.filler)
        result.out = bytes(out)
        hits = result.writes + (result.reads if self.control & SYNC_READ else 0)
        result.sync = cut is None and rx.fcs_ok and hits > 0
        if result.sync:
            self.syncs.append(self.sync_length)
        return result

    def word(self, dg, in_word, frame, out, uncertain, blind):
        base = (dg.address - dg.data) & 0xFFFFFFFF
        hitting = []
        for window in self.active:
            if not window.takes_part(dg.command):
                continue
            covered = {}
            for f in in_word:
                mask = window.bits((base + f) & 0xFFFFFFFF)
                if mask:
                    covered[f] = mask
            if covered:
                hitting.append((window, covered))
        if uncertain and (len(hitting) > 4 or any(w.write for w, _ in hitting)):
            raise ModelError("write or dropped hit where the cut may fall")
        if len(hitting) > 4:
            self.count("HIT_DROP")
        reads = {}
        read_any = write_any = False
        for window, _ in hitting[:4]:
            self.lane_offsets[window.physical(base) & 7] += 1
        for lane, (window, covered) in enumerate(hitting[:4]):
            for f, mask in covered.items():
                address = window.physical((base + f) & 0xFFFFFFFF)
                if window.write:
                    self.store(address, frame[f], mask, uncertain=blind)
                    write_any = True
                else:
                    value = self.mem[address & self.size - 1] if blind else self.load(address, mask)
                    reads.setdefault(f, []).append((lane, mask, value))
                    read_any = True
        for f, sources in reads.items():
            value = frame[f]
            taken = 0
            for lane, mask, data in sorted(sources, reverse=True):
                fresh = mask & ~taken
                value = (value & ~fresh) | (data & fresh)
                taken |= mask
            out[f] = value
        return read_any, write_any

    # return path

    def forward(self, rx: Received, cut=False) -> Processed:
        self.count("FRAMES_P1")
        if cut:
            self.count("CUT_P1")
        elif not rx.fcs_ok:
            self.count("FCS_ERR_P1")
        end = len(rx.data) - 4
        xor = int.from_bytes(rx.data[end:], "little") ^ crc32(rx.data[:end])
        return Processed(rx.wire, end, xor, False, cut=cut or None)


# words sent before the first word that finds the transmit buffer full, as a
# range, or None when the frame fits
def transmit_overflow(words: int, word_ns: float):
    def first_lost(freed, count):
        for w in range(TX_DEPTH, count):
            if freed + TX_WORD_NS * (w - TX_DEPTH) > w * word_ns:
                return w
        return None

    early = first_lost(TX_FREED_NS[1] + TX_JITTER_NS, words + 2)
    late = first_lost(TX_FREED_NS[0] - TX_JITTER_NS, words)
    if early is None:
        return None
    if late is None:
        raise ModelError("a frame that may or may not fill its transmit buffer")
    return early, late
