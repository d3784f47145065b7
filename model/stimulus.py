import random

from esc_model import (
    COUNTERS, ETHERTYPE, READ_MEM, READ_REG, REG_COMMIT, REG_WINDOW, STATUS_FIXED,
    WRITE_MEM, WRITE_REG, Esc, ModelError, Received, crc32, receive, transmit_overflow,
)

BEAT_NS = 16.0
SPI_NS = 50.0
LATENCY_NS = 1500.0   # last beat of a frame to its last memory access and counter update
SETTLE_NS = 400.0     # SPI transaction end to its last access
QUIET_NS = 2000.0     # transmit pins idle this long after the receive sides stop
EDGE_NS = 100.0       # spread of the trigger latency between frames

# stream opcodes, shared with tb/esc_tb.sv
OP_END = 0x00
OP_IDLE = 0x01
OP_WAIT_MARK = 0x02
OP_FRAME = 0x10
OP_LIT = 0x11
OP_RND = 0x12
OP_FCS = 0x13
OP_STOP = 0x14
OP_ALT = 0x15
OP_SAME = 0x16
OP_HEAD = 0x17
OP_FRAME_END = 0x1F
OP_EXPECT = 0x20

OP_WAIT_NS = 0x01
OP_MARK = 0x02
OP_WAIT_START = 0x03
OP_WAIT_DONE = 0x04
OP_WAIT_QUIET = 0x05
OP_RSTN = 0x06
OP_RST_PULSE = 0x07
OP_CORE_PERIOD = 0x08
OP_RX_PPM = 0x09
OP_WATCHDOG = 0x0A
OP_DELAY_SEGMENT = 0x0B
OP_FIGURES = 0x0C
OP_TEST_MODE = 0x0D
OP_SCAN = 0x0E
OP_FORCED_MIN = 0x0F
OP_SPI = 0x10
OP_SYNC_CHECK = 0x12
OP_SYNC_LOW = 0x13

OPTIONAL, MAYCUT, MUSTCUT, RETURN, ABSENT, DRY = 1, 2, 4, 8, 16, 32
FIGURE_LINE_RATE, FIGURE_CYCLES_PER_WORD = 1, 2


def rnd_byte(seed: int, index: int) -> int:
    x = (seed ^ (index * 0x9E3779B1)) & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & 0xFFFFFFFF
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & 0xFFFFFFFF
    x ^= x >> 16
    return x & 0xFF


def rnd_bytes(seed: int, start: int, count: int) -> bytes:
    return bytes(rnd_byte(seed, start + i) for i in range(count))


def word(op: int, operand: int = 0) -> int:
    return (op << 24) | (operand & 0xFFFFFF)


def pack(data) -> list[int]:
    data = bytes(data)
    return [int.from_bytes(data[i:i + 4].ljust(4, b"\0"), "little")
            for i in range(0, len(data), 4)]


# random byte streams of the run, for expected bytes by reference
class Dictionary:
    def __init__(self):
        self.streams = {}
        self.index = {}

    def add(self, seed: int, data: bytes):
        self.streams[seed] = data
        for i in range(len(data) - 3):
            slot = self.index.setdefault(data[i:i + 4], [])
            if len(slot) < 4:
                slot.append((seed, i))

    def compress(self, data) -> list:
        data = bytes(data)
        segments = []
        literal = bytearray()
        i = 0
        while i < len(data):
            best = (0, 0, 0)
            for seed, start in self.index.get(data[i:i + 4], ()):
                stream = self.streams[seed]
                n = 4
                while i + n < len(data) and start + n < len(stream) and stream[start + n] == data[i + n]:
                    n += 1
                if n > best[0]:
                    best = (n, seed, start)
            if best[0] >= 8:
                if literal:
                    segments.append(("lit", bytes(literal)))
                    literal = bytearray()
                segments.append(("rnd", best[1], best[2], best[0]))
                i += best[0]
            else:
                literal.append(data[i])
                i += 1
        if literal:
            segments.append(("lit", bytes(literal)))
        return segments


def encode_segments(segments) -> list[int]:
    words = []
    for segment in segments:
        kind = segment[0]
        if kind == "lit":
            words.append(word(OP_LIT, len(segment[1])))
            words += pack(segment[1])
        elif kind == "rnd":
            _, seed, start, count = segment
            words += [word(OP_RND, count), seed, start]
        elif kind == "fcs":
            xor = segment[1] & 0xFFFFFFFF
            if xor in (0, 0xFFFFFFFF):
                words.append(word(OP_FCS, 2 if xor else 0))
            else:
                words += [word(OP_FCS, 1), xor]
        elif kind == "stop":
            words.append(word(OP_STOP, int(segment[1])))
        elif kind == "same":
            words.append(word(OP_SAME, segment[1]))
        elif kind == "head":
            _, run, port, fid = segment
            words.append(word(OP_HEAD, port << 8 | run))
        elif kind == "alt":
            words.append(word(OP_ALT, len(segment[1])))
            words += [value | alt << 8 | mask << 16 for value, alt, mask in segment[1]]
        else:
            raise ValueError(kind)
    return words


# addresses; the frame number is in bytes 2 and 3
def mac_header(run, port, fid):
    return bytes([0x02, 0x00, fid & 0xFF, fid >> 8, run, port,
                  0x02, 0x10 + port, 0x5A, 0xC3, fid >> 8, fid & 0xFF])


def merge_literals(segments):
    merged = []
    for segment in segments:
        if segment[0] == "lit" and merged and merged[-1][0] == "lit":
            merged[-1] = ("lit", merged[-1][1] + segment[1])
        else:
            merged.append(segment)
    return merged


# wire bytes and clock stop positions
def expand(segments) -> tuple[bytes, list[int]]:
    data = bytearray()
    stops = []
    for segment in segments:
        kind = segment[0]
        if kind == "lit":
            data += segment[1]
        elif kind == "head":
            data += mac_header(*segment[1:])
        elif kind == "rnd":
            data += rnd_bytes(segment[1], segment[2], segment[3])
        elif kind == "fcs":
            data += (crc32(data) ^ segment[1]).to_bytes(4, "little")
        elif kind == "stop":
            stops.append(len(data))
    return bytes(data), stops


class Datagram:
    def __init__(self, command, address, length, data=None, counter=None, more=None):
        self.command = command
        self.address = address & 0xFFFFFFFF
        self.length = length
        self.data = data          # bytes, or None for a random run
        self.counter = counter
        self.more = more


class Scenario:
    default_core_ps = None           # core period of runs that set none; None is 10 ns, unwritten
    periods = {}                     # core period by run name, ahead of the default
    chip = "64k"

    def __init__(self, name, seed, ppm=(0, 0), watchdog_us=1000, core_ps=None):
        core_ps = core_ps or self.periods.get(name) or self.default_core_ps
        self.name = name
        self.number = seed
        self.rng = random.Random(seed * 7919 + 17)
        self.model = Esc(self.chip)
        self.dictionary = Dictionary()
        self.ports = [[], []]
        self.expect = [[], []]       # by transmit port: 0 carries the return path
        self.ctrl = []
        self.period = [BEAT_NS / (1 + p * 1e-6) for p in ppm]
        self.t_port = [0.0, 0.0]
        self.t_ctrl = 0.0
        self.starts = [[], []]
        self.finishes = [[], []]
        self.marks = {}
        self.mark = 0
        self.next_id = 1
        self.next_seed = (seed << 16) | 1
        self.ctrl_dirty = [False, False]
        self.synced = [False, False]
        self.port_waited = [0, 0]
        self.wild = set()
        self.wild_frames = []
        self.triggers = []
        self.sync_seen = 0
        self.core_ns = 10.0
        self.frames_sent = [0, 0]
        self.overflow = False        # frames may fill their transmit buffer
        self.ctrl.append(word(OP_WATCHDOG, watchdog_us))
        if core_ps:
            self.ctrl.append(word(OP_CORE_PERIOD, core_ps))
            self.core_ns = core_ps / 1000.0
        for port in (0, 1):
            if ppm[port]:
                self.ctrl += [word(OP_RX_PPM, port), ppm[port] & 0xFFFFFFFF]

    # byte sources

    def random_data(self, count: int) -> tuple:
        seed = self.next_seed
        self.next_seed += 1
        data = rnd_bytes(seed, 0, count)
        self.dictionary.add(seed, data)
        return ("rnd", seed, 0, count), data

    def frame_id(self) -> int:
        fid = self.next_id
        self.next_id += 1
        return fid

    # frames

    # frame of length bytes, FCS included
    def ethernet(self, length, datagrams=(), ethertype=ETHERTYPE, ecat_type=1,
                 fcs_xor=0, filler=None, stop_at=None, stop_ns=0, port=0):
        fid = self.frame_id()
        if length % 2 and filler is None:
            filler = self.rng.randrange(256)
        segments = [("head", self.number & 0xFF, port, fid)]
        body = bytearray(ethertype)
        payload = []
        position = 14
        if datagrams:
            size = sum(10 + d.length + 2 for d in datagrams)
            body += ((min(size, 0x7FF)) | (ecat_type << 12)).to_bytes(2, "little")
            position = 16
        end = length - 4
        for i, dg in enumerate(datagrams):
            more = dg.more if dg.more is not None else i + 1 < len(datagrams)
            header = bytearray([dg.command, self.rng.randrange(256)])
            header += dg.address.to_bytes(4, "little")
            header += ((dg.length & 0x7FF) | (0x8000 if more else 0)).to_bytes(2, "little")
            header += bytes([self.rng.randrange(256), self.rng.randrange(256)])
            if position + 10 > end:
                raise ModelError("datagram header past the frame end")
            body += header
            position += 10
            fits = min(dg.length, end - position)
            if dg.data is not None:
                body += dg.data[:fits]
            else:
                payload.append((len(body), fits))
                body += bytes(fits)
            position += fits
            if fits < dg.length:
                break
            counter = dg.counter
            if counter is None:
                counter = self.rng.choice([self.rng.randrange(65536), 0x00FF, 0x00FE, 0xFFFF,
                                           0xFFFE, 0xFFFD, 0x01FF])
            if position + 2 > end:
                body += counter.to_bytes(2, "little")[:end - position]
                position = end
                break
            body += counter.to_bytes(2, "little")
            position += 2
        # random data where payload says
        pieces = []
        cursor = 0
        for offset, count in payload:
            if offset > cursor:
                pieces.append(("lit", bytes(body[cursor:offset])))
            if count:
                pieces.append(self.random_data(count)[0])
            cursor = offset + count
        if cursor < len(body):
            pieces.append(("lit", bytes(body[cursor:])))
        if position < end:
            pieces.append(self.random_data(end - position)[0])
        segments += merge_literals(pieces)
        segments.append(("fcs", fcs_xor))
        if filler is not None:
            segments.append(("lit", bytes([filler])))
        if stop_at is not None:
            segments = cut_segments(segments, stop_at, stop_ns)
        return fid, segments

    # frame and its expected output; pulse=False drops the sync trigger of a
    # frame that a reset meets in flight
    def send(self, port, fid, segments, gap=6, sync=True, cut=None, alt_model=None,
             extra_flags=0, pulse=True):
        wire, stops = expand(segments)
        if sync and self.ctrl_dirty[port]:
            self.sync_port(port)
        if not self.synced[port]:
            raise ModelError(f"port {port} sends before the reset release")
        self.t_port[port] += gap * self.period[port]
        if gap > 255:
            self.ports[port].append(word(OP_IDLE, gap))
            gap = 0
        self.ports[port].append(word(OP_FRAME, gap << 16 | fid))
        self.ports[port] += encode_segments(segments)
        self.ports[port].append(word(OP_FRAME_END))
        self.starts[port].append(self.t_port[port])
        beats = len(wire) // 2
        self.t_port[port] += beats * self.period[port] + sum(s[1] for s in segments if s[0] == "stop")
        self.finishes[port].append(self.t_port[port])
        self.frames_sent[port] += 1
        wild = port in self.wild
        if stops:
            wire = wire[:stops[0]]
        if cut is not None:
            rx = receive_cut(wire)
        else:
            rx = receive(wire)
        if port == 0:
            if wild and self.model.pending:
                raise ModelError("commit pending during a reset")
            result = self.model.process(rx, cut=cut, blind=wild)
            if alt_model is not None:
                other = alt_model.process(rx, cut=cut)
                alternatives = [None if a == b else b for a, b in zip(result.out, other.out)]
            else:
                alternatives = None
        else:
            result = self.model.forward(rx, cut=cut is not None)
            alternatives = None
        if result.sync and pulse:
            self.triggers.append((self.finishes[port][-1], self.model.sync_length))
        flags = extra_flags
        if wild:
            flags |= OPTIONAL | MAYCUT
        if cut is not None and not flags & MAYCUT:
            flags |= MUSTCUT
        if port == 1:
            flags |= RETURN
        dry = None
        if self.overflow:
            dry = transmit_overflow((len(result.out) + 7) // 8, 4 * self.period[port])
        if dry is not None:
            if cut is not None or wild:
                raise ModelError("a full transmit buffer in a cut or reset frame")
            flags |= DRY
            cut = dry
            self.model.count("DRY_P1" if port == 0 else "DRY_P0")
        if wild:
            self.wild_frames.append((1 - port, len(self.expect[1 - port]),
                                     self.starts[port][-1], self.finishes[port][-1]))
        self.expect_frame(1 - port, fid, flags, result, alternatives, cut, wire)
        return result

    def forbid(self, asserted, released):
        """Frames received well inside a reset must not come out at all."""
        for tx, at, start, finish in self.wild_frames:
            if start >= asserted + 500 and finish <= released - 1500:
                self.expect[tx][at] |= ABSENT << 16
        self.wild_frames = []

    def expect_frame(self, tx, fid, flags, result, alternatives, cut, wire):
        out = result.out
        words = [word(OP_EXPECT, flags << 16 | fid)]
        kmin, kmax = cut if cut else (0, 0)
        words.append(kmin << 16 | kmax)
        head = out[:result.fcs_at]
        alternatives = alternatives or [None] * len(head)

        def kind(i):
            if alternatives[i] is not None:
                return "alt"
            return "same" if i < len(wire) and head[i] == wire[i] else "new"

        segments = []
        run = 0
        while run < len(head):
            what = kind(run)
            stop = run + 1
            while stop < len(head) and kind(stop) == what:
                stop += 1
            if what == "alt":
                segments.append(("alt", [(head[i], alternatives[i], 0xFF) for i in range(run, stop)]))
            elif what == "same" and stop - run >= 4:
                segments.append(("same", stop - run))
            else:
                segments += self.dictionary.compress(head[run:stop])
            run = stop
        segments.append(("fcs", result.fcs_xor))
        if len(out) > result.fcs_at + 4:
            segments.append(("lit", out[result.fcs_at + 4:]))
        words += encode_segments(merge_literals(segments))
        words.append(word(OP_FRAME_END))
        self.expect[tx] += words

    def frame(self, port, length, datagrams=(), gap=6, sync=True, cut=None,
              alt_model=None, extra_flags=0, pulse=True, **kw):
        fid, segments = self.ethernet(length, datagrams, port=port, **kw)
        return self.send(port, fid, segments, gap=gap, sync=sync, cut=cut,
                         alt_model=alt_model, extra_flags=extra_flags, pulse=pulse)

    def sync_port(self, port):
        self.mark += 1
        self.ctrl.append(word(OP_MARK, self.mark))
        self.marks[self.mark] = self.t_ctrl
        self.ports[port].append(word(OP_WAIT_MARK, self.mark))
        self.t_port[port] = max(self.t_port[port], self.t_ctrl) + self.period[port]
        self.ctrl_dirty[port] = False
        self.synced[port] = True

    def sync_ports(self):
        for port in (0, 1):
            self.sync_port(port)

    # control thread

    def wait_ns(self, ns):
        self.ctrl.append(word(OP_WAIT_NS, int(ns)))
        self.t_ctrl += ns

    def wait_frames(self, ports=(0, 1), settle=LATENCY_NS):
        waited = False
        for port in ports:
            count = len(self.finishes[port])
            if count > self.port_waited[port]:
                self.ctrl.append(word(OP_WAIT_DONE, port << 20 | count))
                self.t_ctrl = max(self.t_ctrl, self.finishes[port][-1])
                self.port_waited[port] = count
                waited = True
        if waited:
            self.wait_ns(settle)

    def wait_start(self, port, index, delay):
        self.ctrl.append(word(OP_WAIT_START, port << 20 | (index + 1)))
        if self.t_ctrl > self.starts[port][index] + delay:
            raise ModelError("control thread is already past its anchor")
        self.t_ctrl = self.starts[port][index]
        self.wait_ns(delay)

    # later frames wait for what follows
    def quiet(self):
        self.ctrl.append(word(OP_WAIT_QUIET, int(QUIET_NS)))
        self.t_ctrl = max(self.t_ctrl, *self.t_port) + QUIET_NS + 1000
        for port in (0, 1):
            self.port_waited[port] = len(self.finishes[port])
        self.ctrl_dirty = [True, True]

    def rstn(self, level):
        self.ctrl.append(word(OP_RSTN, level))

    def set_ppm(self, ppm):
        for port in (0, 1):
            self.ctrl += [word(OP_RX_PPM, port), ppm[port] & 0xFFFFFFFF]
        self.period = [BEAT_NS / (1 + p * 1e-6) for p in ppm]
        self.ctrl_dirty = [True, True]

    # zeros shifted through the scan chains, then a chip reset. Memory is
    # unknown afterwards, since the banks are clocked while scan_en is high.
    def scan_out(self, flush_ns, check_ns):
        self.quiet()
        self.ctrl += [word(OP_SCAN), int(flush_ns), int(check_ns)]
        self.t_ctrl += flush_ns + check_ns + 200
        self.rstn(0)
        self.wait_ns(400)
        self.test_mode(0)
        self.wait_ns(100)
        self.rstn(1)
        self.wait_ns(10)
        self.model.reset()
        self.model.known = bytearray(self.model.size)
        self.sync_seen = len(self.triggers)

    def test_mode(self, level):
        self.ctrl.append(word(OP_TEST_MODE, level))
        self.model.test_mode = bool(level)

    # expect: (value, alternative, mask) a byte
    def spi_raw(self, mosi, expect, cs_delay=50):
        self.ctrl.append(word(OP_SPI, cs_delay << 16 | len(mosi)))
        for m, (value, alt, mask) in zip(mosi, expect):
            self.ctrl.append(m | value << 8 | mask << 16 | alt << 24)
        duration = len(mosi) * 8 * SPI_NS + max(0, cs_delay - 25) + 100
        self.t_ctrl += duration
        return duration

    # read overrides the expected bytes
    def spi(self, command, address, data=(), count=0, status=None, read=None,
            sync=True, visible=True, accepted=True, memory=None, cs_delay=50, alt=None):
        if sync and visible:
            self.wait_frames()
        model_status, model_read = self.model.spi(command, address, data, count,
                                                  accepted=accepted, memory=memory)
        if alt is not None:
            _, alt_read = alt.spi(command, address, data, count, accepted=accepted,
                                  memory=memory)
        else:
            alt_read = model_read
        mosi = [command, address >> 8 & 0xFF, address & 0xFF]
        expect = [(model_status, model_status, 0xFF) if status is None else status,
                  (0, 0, 0), (0, 0, 0)]
        if command in (READ_MEM, READ_REG):
            mosi.append(0)
            expect.append((0, 0, 0))
            mosi += [0] * count
            if read is None:
                expect += [(v, a, 0xFF) for v, a in zip(model_read, alt_read)]
            else:
                expect += read
        else:
            mosi += list(data)
            expect += [(0, 0, 0)] * len(data)
        self.spi_raw(mosi, expect, cs_delay)
        if visible:
            self.ctrl_dirty = [True, True]
            self.wait_ns(SETTLE_NS)
        return model_read

    def write_reg(self, address, data, **kw):
        return self.spi(WRITE_REG, address, data=bytes(data), **kw)

    def read_reg(self, address, count, **kw):
        return self.spi(READ_REG, address, count=count, **kw)

    def write_mem(self, address, data, **kw):
        return self.spi(WRITE_MEM, address, data=bytes(data), **kw)

    def read_mem(self, address, count, **kw):
        return self.spi(READ_MEM, address, count=count, **kw)

    # common steps

    # reset release, then a transaction at once
    def start(self, first=READ_REG):
        self.wait_ns(1)
        self.rstn(0)
        self.wait_ns(400)
        self.rstn(1)
        self.wait_ns(10)
        self.model.reset()
        status = (STATUS_FIXED | 1, 0, 0xFD)
        self.read_reg(0x0000, 4, status=status, sync=False, visible=False)
        self.read_reg(0x0005, 1, sync=False, visible=False)
        self.ctrl_dirty = [True, True]

    # changed shadow bytes, then a commit
    def set_windows(self, table: dict, commit=True, sync=True, overlap=None):
        if overlap is not None:
            port, index, delay = overlap
            self.wait_start(port, index, delay)
        for n, window in sorted(table.items()):
            old = bytes(self.model.shadow_raw[n][:11])
            new = window.to_bytes()[:11]
            changed = [i for i in range(11) if old[i] != new[i]]
            if not changed:
                continue
            first, last = changed[0], changed[-1]
            self.write_reg(REG_WINDOW + 16 * n + first, new[first:last + 1],
                           sync=sync and overlap is None, visible=False)
        if commit:
            self.commit(sync=sync)

    def commit(self, sync=True, anchor=None):
        if anchor is not None:
            port, index, delay = anchor
            self.wait_start(port, index, delay)
            end = self.t_ctrl + 4 * 8 * SPI_NS
            if end + 1000 > self.finishes[port][index]:
                raise ModelError("commit ends too close to the next frame")
            self.write_reg(REG_COMMIT, [1], sync=False, visible=False)
        else:
            self.write_reg(REG_COMMIT, [1], sync=sync)

    def clear_counters(self):
        self.quiet()
        data = bytes(20)
        self.write_reg(0x0010, data, sync=False)

    def check_counters(self, dontcare=()):
        self.quiet()
        expect = []
        for name, base in COUNTERS.items():
            value = self.model.counters[name]
            mask = 0 if name in dontcare else 0xFF
            expect += [(value & 0xFF, value & 0xFF, mask), (value >> 8, value >> 8, mask)]
        self.read_reg(0x0010, 20, read=expect, sync=False, visible=False)

    # Release 5.1: a trigger while sync_out is high is ignored, so every pulse lasts exactly the
    # SYNC_LENGTH its trigger saw, and the first trigger after it falls starts the next one. A
    # trigger within EDGE_NS of a pulse end may fall on either side of it, which only edges=True
    # allows, as a range of counts. A chip reset at reset_at ends the pulse that runs then, which
    # rose up to LATENCY_NS after its trigger. low=(min, max) also checks the shortest low time
    # between two pulses, in core cycles.
    def check_sync(self, reset_at=None, edges=False, low=None):
        self.quiet()
        triggers = self.triggers[self.sync_seen:]
        self.sync_seen = len(self.triggers)
        # pulses of every way the triggers can fall, by count and end of the last pulse
        ways = {(0, None): ()}
        started = []
        for time, length in triggers:
            if length == 0:
                continue
            span = length * self.core_ns
            after = {}
            for (count, last_end), pulses in ways.items():
                taken = ((count + 1, time + span), pulses + ((time, time + span),))
                if last_end is not None and time < last_end - EDGE_NS:
                    after.setdefault((count, last_end), pulses)
                    continue
                if last_end is not None and time <= last_end + EDGE_NS:
                    if not edges:
                        raise ModelError("sync trigger at the end of a pulse")
                    after.setdefault((count, last_end), pulses)
                after.setdefault(*taken)
                started.append(taken[1][-1])
            ways = after
        if reset_at is not None and len(ways) > 1:
            raise ModelError("chip reset after a trigger at the end of a pulse")
        if reset_at is not None:
            started = next(iter(ways.values()))
        ranges = []
        for begin, end in set(started):
            if reset_at is not None and begin < reset_at < end + LATENCY_NS:
                if reset_at < begin + LATENCY_NS or reset_at > end:
                    raise ModelError("chip reset too close to a pulse edge")
                ranges.append(((reset_at - begin - LATENCY_NS) / self.core_ns,
                               (reset_at - begin) / self.core_ns))
            else:
                n = round((end - begin) / self.core_ns)
                ranges.append((n, n))
        counts = [count for count, _ in ways]
        low_length = high_length = 0
        if ranges:
            low_length = int(min(r[0] for r in ranges))
            high_length = int(max(r[1] for r in ranges) + 0.999)
        self.wait_ns(high_length * self.core_ns + 200)
        if low is not None:
            self.ctrl += [word(OP_SYNC_LOW), low[1] << 16 | low[0]]
        self.ctrl += [word(OP_SYNC_CHECK), max(counts) << 16 | min(counts),
                      high_length << 16 | low_length]

    # pulses so far pass unjudged
    def forget_sync(self):
        self.quiet()
        self.sync_seen = len(self.triggers)
        self.ctrl += [word(OP_SYNC_CHECK), 0xFFFF << 16, 0xFFFF << 16]

    def delay_segment(self):
        self.ctrl.append(word(OP_DELAY_SEGMENT))

    # frames a port whose start the gap rule must hold back in this segment
    def forced_min(self, count):
        self.ctrl.append(word(OP_FORCED_MIN, count))

    def finish(self, figures=0):
        self.quiet()
        if figures:
            self.ctrl.append(word(OP_FIGURES, figures))
        self.ctrl.append(word(OP_END))
        for port in (0, 1):
            self.ports[port].append(word(OP_END))
            self.expect[port].append(word(OP_END))

    def duration_us(self) -> float:
        return max(self.t_ctrl, *self.t_port) / 1000.0


# frame up to a clock stop
def cut_segments(segments, stop_at, stop_ns):
    out = []
    position = 0
    for segment in segments:
        kind = segment[0]
        size = {"lit": lambda s: len(s[1]), "rnd": lambda s: s[3], "head": lambda s: 12,
                "fcs": lambda s: 4}.get(kind, lambda s: 0)(segment)
        if position + size <= stop_at:
            out.append(segment)
            position += size
            continue
        keep = stop_at - position
        if keep and kind == "lit":
            out.append(("lit", segment[1][:keep]))
        elif keep and kind == "rnd":
            out.append(("rnd", segment[1], segment[2], keep))
        elif keep:
            raise ModelError("clock stop inside the FCS")
        break
    out.append(("stop", stop_ns))
    return out


def receive_cut(wire):
    # the four bytes stand in for the FCS the cut frame never had
    return Received(bytes(wire) + bytes(4), None, False)
