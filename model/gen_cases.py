import os
import random
import sys
from functools import partial

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brc_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

OP_FRAME = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_POLL = 0x04
OP_DRAIN = 0x05
OP_COUNTERS = 0x06
OP_SEGMENT = 0x07
OP_WAIT = 0x08
OP_STEP = 0x09
OP_SLAVES = 0x0A
OP_SENT = 0x0B
OP_MODE = 0x0C
OP_END = 0x0F

APRD = 0x01
APWR = 0x02
FPRD = 0x04
FPWR = 0x05
BRD = 0x07
ARMW = 0x0D
NOP = 0x00

TOP_ID = 0x000
TOP_STATUS = 0x004
TOP_COUNTERS = [0x010, 0x014, 0x018, 0x01C, 0x020]
REGISTER_ID = 0x42524301
RING_CONTROL = 0x000
RING_STATUS = 0x004
RING_WATCHDOG = 0x008
RING_COUNTERS = [0x010, 0x014, 0x018, 0x01C, 0x020, 0x024]
WATCHDOG_RESET = 0x8000
RUN_WATCHDOG = 0x20000


def ring_base(ring):
    return 0x400 + 0x200 * ring


def window_start_address(ring, window):
    return ring_base(ring) + 0x100 + 8 * window


def pack_bytes(data):
    words = []
    for start in range(0, len(data), 4):
        chunk = bytes(data[start:start + 4]).ljust(4, b"\x00")
        words.append(int.from_bytes(chunk, "little"))
    return words


def nibbles(values):
    word = 0
    for position, value in enumerate(values):
        assert 0 <= value < 16
        word |= value << (4 * position)
    return word


class Script:
    """One run's script, built alongside the model that predicts it."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.core = model.Core()
        self.words = []
        self.frame_count = 0

    def operation(self, code, arguments):
        self.words.append((code << 24) | len(arguments))
        self.words.extend(argument & 0xFFFFFFFF for argument in arguments)

    # register access
    def write(self, address, data, error=False):
        self.operation(OP_WRITE, [address, data, int(error)])

    def read(self, address, expected, mask=0xFFFFFFFF, error=False):
        self.operation(OP_READ, [address, expected, mask, int(error)])

    def poll(self, address, expected, mask, tries=4000):
        self.operation(OP_POLL, [address, expected, mask, tries])

    def set_watchdog(self, ring, value):
        self.write(ring_base(ring) + RING_WATCHDOG, value)

    def set_enable(self, ring, enable):
        self.write(ring_base(ring) + RING_CONTROL, int(enable))
        self.core.rings[ring].enable = enable

    def set_window(self, ring, window, start, length, enable=True):
        """Write one window while the ring is idle, and give its slave to the segment model."""
        entry = model.Window(start, length, enable)
        self.write(window_start_address(ring, window), start)
        self.write(window_start_address(ring, window) + 4, entry.length_register())
        self.core.rings[ring].windows[window] = entry
        self.operation(OP_SLAVES, [ring, window, start, entry.length_register()])

    def set_window_start(self, ring, window, start):
        """Write only a window's start while the ring is idle; its length and enable stay."""
        old = self.core.rings[ring].windows[window]
        entry = model.Window(start, old.length, old.enable)
        self.write(window_start_address(ring, window), start)
        self.core.rings[ring].windows[window] = entry
        self.operation(OP_SLAVES, [ring, window, start, entry.length_register()])

    def clear_windows(self, ring):
        for window, entry in enumerate(self.core.rings[ring].windows):
            if entry.start or entry.length or entry.enable:
                self.set_window(ring, window, 0, 0, False)

    def layout(self, tables, enables=(True, True, True, True)):
        """tables: per ring a list of (start, length); rewrites every listed ring's table."""
        for ring, windows in enumerate(tables):
            if windows is None:
                continue
            self.clear_windows(ring)
            for window, (start, length) in enumerate(windows):
                self.set_window(ring, window, start, length)
        for ring, enable in enumerate(enables):
            self.set_enable(ring, enable)

    # bench control
    def drain(self):
        self.operation(OP_DRAIN, [])

    def counters(self):
        self.operation(OP_COUNTERS, [])

    def segment(self, ring, delay, late=4000, accept=20, stall=3000):
        self.operation(OP_SEGMENT, [ring, delay, late, accept, stall])

    def wait(self, cycles):
        self.operation(OP_WAIT, [cycles])

    def step(self, number, *arguments):
        self.operation(OP_STEP, [number] + list(arguments))

    def sent(self):
        self.operation(OP_SENT, [])

    def mode(self, input_gap=0, output_ready=100, segment_ready=100, return_gap=0):
        self.operation(OP_MODE, [input_gap, output_ready, segment_ready, return_gap])

    def short_reset(self):
        """The testbench's three-cycle core reset with an APB read in flight; the APB side then waits 40 cycles."""
        self.step(2)
        self.operation(OP_WAIT, [40])
        self.core.core_reset()

    def wait_hold(self):
        for ring in range(model.RINGS):
            self.poll(ring_base(ring) + RING_STATUS, 0, 0x8, tries=6000)

    def preamble(self, tables, watchdog=RUN_WATCHDOG, wait_hold=True):
        for ring in range(model.RINGS):
            self.set_watchdog(ring, watchdog)
        self.layout(tables)
        if wait_hold:
            self.wait_hold()

    # frames
    def frame(self, data, tkeep=model.TKEEP_GOOD, actions=None, measure=False, keep_subframes=True, full_rate=False):
        actions = actions or {}
        result = self.core.process(data, tkeep, actions)
        output = result["output"] or b""
        ring_words = []
        subframes = []
        for ring in range(model.RINGS):
            if ring in result["subframes"]:
                subframe, action = result["subframes"][ring]
                present = keep_subframes
                ring_words.append(action | (int(present) << 8) | (len(subframe) << 16))
                if present:
                    subframes.append(subframe)
            else:
                ring_words.append(0)
        top = result["top"]
        top_word = nibbles([top["rx"], top["fcs"], top["length"], top["malformed"], top["any"], top["tx"]])
        ring_deltas = []
        for ring in range(model.RINGS):
            counts = result["rings"][ring]
            assert counts["rx"] + counts["lost"] == counts["work"]
            ring_deltas.append(nibbles([counts["tx"], counts["rx"], counts["fcs"], counts["tag"], counts["length"],
                                        counts["lost"], counts["either"], counts["work"]]))
        flags = tkeep | (int(measure) << 4) | (int(full_rate) << 5)
        arguments = [self.frame_count, flags, len(data), len(output)] + ring_words + [top_word] + ring_deltas
        arguments += pack_bytes(data) + pack_bytes(output)
        for subframe in subframes:
            arguments += pack_bytes(subframe)
        self.operation(OP_FRAME, arguments)
        self.frame_count += 1
        return result

    def end(self):
        self.operation(OP_END, [])

    def text(self):
        lines = ["// generated by model/gen_cases.py, run " + self.name + "; do not edit"]
        lines.extend("%08x" % word for word in self.words)
        return "\n".join(lines) + "\n"


# FRAME BUILDING
def random_bytes(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


def frame_of(datagrams, pad_to=60, tail=b""):
    return model.ethercat_frame(datagrams, pad_to=pad_to, tail=tail)


def other_frame(generator, size, ethertype=0x0800):
    body = b"\x00\x1b\x21\x3c\x4d\x5e" + b"\x02\x11\x22\x33\x44\x55" + ethertype.to_bytes(2, "big")
    body += random_bytes(generator, size - 4 - len(body))
    return model.with_fcs(body)


def random_frame(generator, targets, limit=1518, count=None, logical_share=0.85, max_length=160):
    """A frame of random datagrams around the target addresses, no longer than limit."""
    count = count or generator.randint(1, 8)
    datagrams = []
    used = 16 + 4
    for _ in range(count):
        length = generator.randint(1, max_length)
        if used + 12 + length > limit:
            break
        if generator.random() < logical_share:
            command = generator.choice([model.LRD, model.LWR, model.LRW])
            base = generator.choice(targets)
            address = max(0, base + generator.randint(-24, 24))
        else:
            command = generator.choice([APRD, APWR, FPRD, FPWR, BRD, ARMW, NOP])
            address = generator.getrandbits(32)
        datagrams.append((command, generator.getrandbits(8), address, random_bytes(generator, length),
                          generator.getrandbits(16)))
        used += 12 + length
    if not datagrams:
        datagrams.append((model.LRD, 0, targets[0], b"\x00", 0))
    return frame_of(datagrams)


def full_frame(command, address, generator, counter=None):
    """One datagram of 1,486 bytes: a 1,518-byte frame."""
    counter = generator.getrandbits(16) if counter is None else counter
    return frame_of([(command, generator.getrandbits(8), address, random_bytes(generator, 1486), counter)])


def corrupt_fcs(frame):
    data = bytearray(frame)
    data[-1] ^= 0x5A
    return bytes(data)


def refcs(body):
    return model.with_fcs(body)


# RUNS
GENERAL_TABLES = [
    [(0x1000, 64), (0x1100, 32), (0x2000, 256)],
    [(0x1040, 64), (0x1120, 16), (0x3000, 512)],
    [(0x1080, 32), (0x1010, 16), (0x4000, 1024)],
    [(0x1000, 0x200), (0x5000, 64)],
]
GENERAL_TARGETS = [0x1000, 0x1030, 0x1040, 0x1080, 0x10F0, 0x1100, 0x1120, 0x2000, 0x20F0, 0x3000, 0x3100, 0x4000,
                   0x4200, 0x5000, 0x5030, 0x7000]


def run_workload():
    script = Script("workload", 101)
    generator = script.random
    base = 0x10000
    tables = [[(base + 100 + 350 * ring, 16)] for ring in range(model.RINGS)]
    tables[0].append((0x20000, 64))
    tables[3].append((base + 1200, 200))
    script.preamble(tables)
    script.mode()
    commands = [model.LRD, model.LWR, model.LRW]
    for number in range(20):
        frame = full_frame(commands[number % 3], base, generator)
        script.frame(frame, measure=True, keep_subframes=number < 3)
        if number % 2:
            # a short frame right behind a long one
            script.frame(frame_of([(commands[number % 3], number, base + 445, random_bytes(generator, 20), number)]),
                         measure=True, keep_subframes=False)
    short = []
    for number in range(64):
        short.append((model.LRD, number, 0x20000 + (number * 5) % 53, random_bytes(generator, 11), number))
    script.frame(frame_of(short), measure=True)
    for number in range(6):
        frame = full_frame(commands[number % 3], base, generator)
        script.frame(frame, measure=True, keep_subframes=False)
    for number in range(8):
        script.frame(random_frame(generator, [base + 90, base + 440, base + 1190, 0x20000], count=6), measure=True,
                     keep_subframes=False)
    script.drain()
    script.counters()
    script.end()
    return script


def run_datagrams():
    script = Script("datagrams", 202)
    generator = script.random
    tables = [[(0x100, 48), (0x800, 8)], [(0x200, 48)], [(0x300, 48)], [(0x100, 16), (0x400, 1000)]]
    script.preamble(tables)
    script.mode(segment_ready=90, return_gap=15)
    # the first return of the run starts inside a window, so no window start marks its first byte
    script.frame(frame_of([(model.LRD, 0, 0x803, bytes(range(10)), 0)]))
    script.drain()
    # logical header at every byte offset of a trunk word, sizes 1 to 17
    for shift in range(8):
        for size in (1, 2, 3, 5, 8, 9, 16, 17):
            lead = [(NOP, 0, 0, bytes((shift + 6) % 8 + 8), 0)]
            target = generator.choice([0x100, 0x108, 0x200, 0x2F8, 0x300, 0x410, 0x7FC])
            datagrams = lead + [(generator.choice([model.LRD, model.LWR, model.LRW]), shift, target,
                                 random_bytes(generator, size), generator.getrandbits(16))]
            script.frame(frame_of(datagrams))
    script.drain()
    # larger sizes and several datagrams per frame
    for size in (31, 47, 48, 49, 100, 255, 500, 999, 1200):
        target = generator.choice([0x100, 0x200, 0x300, 0x400, 0x600])
        script.frame(frame_of([(generator.choice([model.LRD, model.LWR, model.LRW]), 1, target,
                                random_bytes(generator, size), generator.getrandbits(16))]))
    for _ in range(10):
        script.frame(random_frame(generator, [0x100, 0x200, 0x300, 0x400, 0x800, 0x900], count=generator.randint(2, 12),
                                  max_length=60))
    # non-EtherCAT frames, EtherCAT frames of another type
    for size in (64, 65, 300, 1518):
        script.frame(other_frame(generator, size))
    body = bytearray(frame_of([(model.LRD, 0, 0x100, bytes(20), 0)])[:-4])
    body[15] = (body[15] & 0x0F) | 0x40
    script.frame(refcs(body))
    # non-logical commands on window addresses, empty logical datagrams, circulating bit, IRQ bits
    script.frame(frame_of([(APRD, 0, 0x100, bytes(16), 1), (FPWR, 0, 0x200, bytes(16), 2), (BRD, 0, 0x300, bytes(8), 3),
                           (ARMW, 0, 0x410, bytes(8), 4)]))
    script.frame(frame_of([(model.LRD, 0, 0x100, b"", 7), (model.LWR, 1, 0x200, b"", 8), (model.LRW, 2, 0x300, b"\x11", 9)]))
    body = bytearray(frame_of([(model.LRW, 3, 0x1F8, random_bytes(generator, 24), 0x10)])[:-4])
    body[16 + 7] |= 0x40
    body[16 + 8] = 0x34
    body[16 + 9] = 0x12
    script.frame(refcs(body))
    # short sub-frames padded to 64 bytes, counter wrap, counter split over two words
    script.frame(frame_of([(model.LRD, 0, 0x12F, bytes(2), 0xFFFF)]))
    script.frame(frame_of([(model.LRW, 0, 0x100, bytes(48), 0xFFFE)]))
    for shift in range(8):
        lead = [(NOP, 0, 0, bytes(shift), 0)]
        script.frame(frame_of(lead + [(model.LRD, 0, 0x200 + shift, bytes(3 + shift), 0x00FF)]))
    # a frame whose returned data reaches its last word, with a short frame right behind it and both slots free
    for size in (1000, 333, 1200):
        script.drain()
        script.frame(frame_of([(model.LRD, 4, 0x400, random_bytes(generator, size), 0)], pad_to=0))
        script.frame(other_frame(generator, 64))
    # padding after the last datagram, and a frame whose datagrams end exactly at the FCS
    script.frame(frame_of([(model.LRD, 0, 0x300, bytes(4), 0)], pad_to=200))
    script.frame(frame_of([(model.LRD, 0, 0x300, bytes(34), 0)], pad_to=0))
    header_placements(script)
    script.drain()
    script.counters()
    high_windows(script)
    high_order_compare(script)
    block_edges(script)
    end_carries(script)
    script.end()
    return script


def header_placements(script):
    """Ring 3's second sub-frame datagram with its 12 header bytes from every sub-frame byte offset, and its first
    windowed byte at every lane of a full first data beat, so that the first beat's bytes wrap into every word and
    lane the header and offset can reach. The first datagram's length sets the offset."""
    for offset in range(8):
        for low in range(8):
            first_length = 8 + (offset - 26) % 8
            first = bytes(0x20 + index for index in range(first_length))
            second = bytes(0x80 + 8 * low + index for index in range(low + 16))
            script.frame(frame_of([(model.LRD, 0x50, 0x480, first, 0x51),
                                   (model.LRD if (offset + low) % 2 else model.LRW, 0x52, 0x400 - low, second, 0x53)]))


def high_windows(script):
    """Windows whose end carries into the high start bits, with datagrams just below and above each end."""
    script.set_enable(0, False)
    script.poll(ring_base(0) + RING_STATUS, 0x1, 0x1)
    windows = [(2, 0x0007FF00, 0x200), (3, 0x0FFFFF80, 0x100), (4, 0x7FFEFFC0, 0x80), (5, 0x08FFFFF0, 0x20),
               (6, 0x00FBFF00, 0x180), (7, 0x3FFFFFFF, 0x10)]
    for window, start, length in windows:
        script.set_window(0, window, start, length)
    script.set_enable(0, True)
    for number, (window, start, length) in enumerate(windows):
        end = start + length
        datagrams = [(model.LRD, number, start - 4, bytes(range(8)), 1),
                     (model.LRW, number, end - 8, bytes(range(16)), 2),
                     (model.LRD, number, end, bytes(range(8)), 3),
                     (model.LRD, number, end + 0x100000, bytes(range(8)), 4)]
        script.frame(frame_of(datagrams))
    # from the 2 KB block below each end to past it, so that the end compares with its block number minus one
    for number, (window, start, length) in enumerate(windows):
        end = start + length
        address = (end & ~0x7FF) - 8
        script.frame(frame_of([(model.LRW, number, address, bytes(index & 0xFF for index in range(end - address + 8)), 7)]))
    script.drain()
    script.counters()


def high_order_compare(script):
    """Window 1 starts below datagrams with address bit 14 set and bit 13 clear, where its start has the reverse."""
    script.set_enable(0, False)
    script.poll(ring_base(0) + RING_STATUS, 0x1, 0x1)
    script.set_window(0, 1, 0x2000, 0x3000)
    script.set_enable(0, True)
    for number, address in enumerate((0x4000, 0x4123, 0x47F8, 0x4FF8, 0x1FF8)):
        script.frame(frame_of([(model.LRD, number, address, bytes(range(16)), 5),
                               (model.LRW, number, address + 0x400, bytes(range(8)), 6)]))
    script.drain()
    script.counters()


def block_edges(script):
    """Every window of every ring starts and ends just above a 2 KB boundary, probed from the block below each edge."""
    generator = script.random
    for ring in range(model.RINGS):
        script.set_enable(ring, False)
    for ring in range(model.RINGS):
        script.poll(ring_base(ring) + RING_STATUS, 0x1, 0x1)
        for window in range(model.WINDOWS):
            script.set_window(ring, window, 0x300010 + 0x10000 * ring + 0x1000 * window, 0x800)
    for ring in range(model.RINGS):
        script.set_enable(ring, True)
    for window in range(model.WINDOWS):
        datagrams = []
        for ring in range(model.RINGS):
            start = 0x300010 + 0x10000 * ring + 0x1000 * window
            for address in (start - 0x20, start + 0x800 - 0x20):
                datagrams.append((generator.choice([model.LRD, model.LRW]), ring, address, random_bytes(generator, 0x40),
                                  generator.getrandbits(12)))
        script.frame(frame_of(datagrams))
    script.drain()
    script.counters()


def end_carries(script):
    """Every window of every ring rewritten with starts and lengths whose low halves carry over varied runs of bits,
    probed across each window's start and end."""
    generator = script.random

    def full_run():
        rest = generator.randrange(16)
        return 0xFFFF - rest, rest + 1 + generator.randrange(0x100)

    def run_into_zeros():
        rest = generator.randrange(8)
        return 0x00FF - rest, rest + 1

    def partial_run():
        # the carry runs up through bits - 1 and stops at a clear bit
        bits = generator.randrange(1, 16)
        above = generator.getrandbits(15 - bits) << (bits + 1) if bits < 15 else 0
        return above | ((1 << bits) - 1), 1

    def anything():
        return generator.getrandbits(16), 1 + generator.randrange(0xFFFF)

    for version, shape in enumerate((full_run, run_into_zeros, partial_run, anything, full_run, anything)):
        for ring in range(model.RINGS):
            script.set_enable(ring, False)
        for ring in range(model.RINGS):
            script.poll(ring_base(ring) + RING_STATUS, 0x1, 0x1)
            for window in range(model.WINDOWS):
                low, length = shape()
                high = 0x100 + 2 * (model.WINDOWS * ring + window) + 0x40 * (version % 2)
                script.set_window(ring, window, (high << 16) | low, length)
        for ring in range(model.RINGS):
            script.set_enable(ring, True)
        for ring in range(model.RINGS):
            datagrams = []
            for window in range(model.WINDOWS):
                entry = script.core.rings[ring].windows[window]
                end = entry.start + entry.length
                datagrams.append((generator.choice([model.LRD, model.LRW]), window, end - 6,
                                  random_bytes(generator, 12), generator.getrandbits(12)))
                datagrams.append((model.LRD, window, entry.start - 3, random_bytes(generator, 7),
                                  generator.getrandbits(12)))
            script.frame(frame_of(datagrams))
        script.drain()
    script.counters()


def run_lanes():
    script = Script("lanes", 303)
    generator = script.random
    tables = [
        [(0x10, 2), (0x13, 2), (0x16, 2), (0x100, 8), (0x110, 8)],
        [(0x12, 1), (0x15, 1), (0x108, 8), (0x200, 32)],
        [(0x210, 32), (0x1000, 743), (0x12E7, 743)],
        [(0x200, 64)],
    ]
    tables[0].append((0x21C, 4))
    tables[0].append((0x3000 + 1470, 4))
    tables[1].append((0x3000 + 1478, 4))
    tables[0].append((0x6000 + 1445, 1))
    script.preamble(tables)
    script.mode(segment_ready=85, return_gap=20)
    # several pieces of one ring in one trunk word, at every alignment
    for shift in range(8):
        for command in (model.LRD, model.LRW, model.LWR):
            lead = [(NOP, 0, 0, bytes((shift + 6) % 8), 0)]
            script.frame(frame_of(lead + [(command, shift, 0x10, random_bytes(generator, 8), 0x40)]))
            script.frame(frame_of(lead + [(command, shift, 0x0C, random_bytes(generator, 16), 0x40)]))
    script.drain()
    # a gap between two windows of one ring inside one datagram
    for command in (model.LRD, model.LWR, model.LRW, model.LRD):
        script.frame(frame_of([(command, 1, 0x100, random_bytes(generator, 24), 0x100)]))
        script.frame(frame_of([(command, 2, 0x0FC, random_bytes(generator, 40), 0x200)]))
    # windows of several rings overlapping, the lowest ring wins
    for command in (model.LRD, model.LRW, model.LRD, model.LWR, model.LRD):
        script.frame(frame_of([(command, 3, 0x1F0, random_bytes(generator, 96), 0x300)]))
    script.drain()
    # a full-size LRW over two abutting windows of one ring
    for command in (model.LRW, model.LRD, model.LWR, model.LRW):
        script.frame(full_frame(command, 0x1000, generator))
    # returns held back and sent right in front of the next ones: short returns of long frames, back to back
    for number in range(8):
        actions = {0: model.HOLD, 1: model.HOLD} if number % 2 == 0 else {}
        script.frame(full_frame(generator.choice([model.LRD, model.LRW]), 0x3000, generator), actions=actions)
    script.drain()
    for number in range(6):
        datagrams = [(NOP, 0, 0, bytes(1150), 0)]
        for item in range(20):
            datagrams.append((generator.choice([model.LRD, model.LRW]), item, 0x3000 + 1470 + (item % 3) * 4,
                              random_bytes(generator, 4), item))
        actions = {0: model.HOLD, 1: model.HOLD} if number % 2 == 0 else {}
        script.frame(frame_of(datagrams), actions=actions)
    script.drain()
    # many datagrams, each with pieces in the same words
    datagrams = []
    for number in range(60):
        datagrams.append((generator.choice([model.LRD, model.LRW]), number, 0x10 + number % 8,
                          random_bytes(generator, 1 + number % 7), number))
    script.frame(frame_of(datagrams))
    # the most datagrams a frame can hold, each one byte and each with a piece in ring 0 or ring 1
    datagrams = []
    for number in range(115):
        datagrams.append((generator.choice([model.LRD, model.LRW, model.LWR]), number, 0x10 + number % 8,
                          random_bytes(generator, 1), number))
    script.frame(frame_of(datagrams))
    script.drain()
    # a held return at full rate whose first mask entry is far into the frame, and whose later datagrams
    # each reach two new entries, so that mask entries pile up behind the zero entries
    script.mode()
    for number in range(2):
        datagrams = [(NOP, 0, 0, bytes(998), 0)]
        for item in range(7):
            datagrams.append((model.LRD, item, 0x3000 + 1470 - 51, bytes(52), item))
        script.frame(frame_of(datagrams), actions={0: model.HOLD})
        script.drain()
    # the longest receive backpressure: a held return whose zero mask entries are written after its end, and
    # right behind it a return whose first byte lies in entry 45 and whose working counter spans entries 46
    # and 47, so that two entries wait behind the long fill
    for command in (model.LRD, model.LRW, model.LWR):
        script.frame(frame_of([(command, 0x40, 0x100, random_bytes(generator, 6), 0x41)], pad_to=1514),
                     actions={0: model.HOLD})
        script.frame(frame_of([(command, 0x42, 0x6000, random_bytes(generator, 1477), 0x43)]))
        script.drain()
    script.counters()
    script.end()
    return script


def run_errors():
    script = Script("errors", 404)
    generator = script.random
    tables = [[(0x5000 + 50 * ring, 40)] for ring in range(model.RINGS)]
    script.preamble(tables)
    script.mode()
    every_ring = lambda counter: frame_of([(model.LRW, 9, 0x5000, random_bytes(generator, 200), counter)])  # noqa: E731
    # bad FCS on a frame that overlaps every ring, then good frames
    script.frame(corrupt_fcs(every_ring(1)))
    script.frame(corrupt_fcs(every_ring(2)))
    for counter in range(3):
        script.frame(every_ring(counter))
    script.drain()
    script.counters()
    # malformed: data running past the FCS, last more bit set, header running past the FCS
    body = bytearray(every_ring(0)[:-4])
    body[16 + 6:16 + 8] = (1000).to_bytes(2, "little")
    script.frame(refcs(body))
    body = bytearray(frame_of([(model.LRD, 0, 0x5000, bytes(34), 0)], pad_to=0)[:-4])
    body[16 + 7] |= 0x80
    script.frame(refcs(body))
    body = bytearray(frame_of([(model.LRD, 0, 0x5000, bytes(30), 0)], pad_to=0)[:-4])
    body[16 + 7] |= 0x80
    script.frame(refcs(body + bytes(6)))
    body = bytearray(frame_of([(model.LRD, 0, 0x5000, bytes(20), 0), (model.LRD, 0, 0x5050, bytes(20), 0)])[:-4])
    body[16 + 32 + 6:16 + 32 + 8] = (40 | 0x8000).to_bytes(2, "little")
    script.frame(refcs(body[:16 + 32 + 10 + 20]))
    script.frame(every_ring(5))
    # short and long frames
    script.frame(refcs(frame_of([(model.LRD, 0, 0x5000, bytes(4), 0)], pad_to=0)[:-4]))
    script.frame(refcs(frame_of([(model.LRW, 0, 0x5000, bytes(30), 0)], pad_to=0)[:-4]))
    script.frame(refcs(bytes(13)))
    script.frame(corrupt_fcs(refcs(bytes(40))))
    long_body = frame_of([(model.LRW, 0, 0x5000, random_bytes(generator, 1487), 0)], pad_to=0)[:-4]
    script.frame(refcs(long_body))
    script.frame(refcs(frame_of([(model.LRW, 0, 0x5000, random_bytes(generator, 1900), 0)], pad_to=0)[:-4]))
    script.frame(refcs(frame_of([(model.LRW, 0, 0x5000, random_bytes(generator, 2070), 0)], pad_to=0)[:-4]))
    script.frame(other_frame(generator, 1519))
    script.frame(other_frame(generator, 1518))
    script.frame(other_frame(generator, 64))
    script.frame(refcs(frame_of([(model.LRD, 0, 0x5000, bytes(34), 0)], pad_to=0)[:-4]))
    script.drain()
    script.counters()
    # bad tkeep inside the frame and on the last beat
    script.frame(every_ring(6), tkeep=model.TKEEP_MIDDLE)
    script.frame(every_ring(7))
    frame = frame_of([(model.LRW, 9, 0x5000, random_bytes(generator, 203), 0)])
    assert len(frame) % 8 in (0, 3, 4, 5, 6, 7)
    script.frame(frame, tkeep=model.TKEEP_LAST)
    script.frame(every_ring(8))
    script.drain()
    script.counters()
    # a mixture, then good traffic again
    for number in range(12):
        frame = every_ring(number)
        kind = number % 4
        if kind == 1:
            frame = corrupt_fcs(frame)
        elif kind == 2:
            body = bytearray(frame[:-4])
            body[16 + 6:16 + 8] = (400).to_bytes(2, "little")
            frame = refcs(body)
        script.frame(frame)
    for _ in range(6):
        script.frame(random_frame(generator, [0x5000, 0x5040, 0x5090, 0x50C0], count=4))
    script.drain()
    script.counters()
    script.end()
    return script


def run_watchdog():
    script = Script("watchdog", 505)
    generator = script.random
    tables = [[(0x6000 + 64 * ring, 48)] for ring in range(model.RINGS)]
    script.preamble(tables, watchdog=0x400)
    script.mode()
    for ring in range(model.RINGS):
        script.segment(ring, 12 + 4 * ring, late=0x400 + 700, accept=20, stall=1700)
    frame = lambda: frame_of([(generator.choice([model.LRD, model.LWR, model.LRW]), 5, 0x6000,  # noqa: E731
                               random_bytes(generator, 240), generator.getrandbits(12))])
    script.frame(frame())
    script.drain()
    actions = [model.DROP, model.LATE, model.BAD_FCS, model.WRONG_TAG, model.BAD_LENGTH, model.TUSER, model.DUPLICATE,
               model.STALL, model.WRONG_SLOT_HIGH, model.WRONG_SLOT]
    for number, action in enumerate(actions):
        ring = number % model.RINGS
        script.frame(frame(), actions={ring: action})
        script.drain()
        script.frame(frame())
        script.drain()
    script.counters()
    # two rings at once, then a stall on ring 0 while the others answer normally
    script.frame(frame(), actions={1: model.DROP, 3: model.BAD_FCS})
    script.drain()
    script.frame(frame(), actions={0: model.STALL, 2: model.LATE})
    script.drain()
    # a late return arrives while later frames, one of them in the same slot, wait for theirs
    script.frame(frame(), actions={2: model.LATE})
    for _ in range(5):
        script.frame(frame())
    script.drain()
    # a sub-frame queued behind a stalled one expires before it starts, and is never sent
    script.frame(frame(), actions={1: model.STALL})
    script.frame(frame(), actions={1: model.EXPIRED_QUEUED})
    script.drain()
    for _ in range(4):
        script.frame(frame())
    script.drain()
    script.counters()
    slow_returns(script, frame)
    runt_returns(script)
    for ring in range(model.RINGS):
        cut_returns(script, ring)
    simultaneous_losses(script)
    long_returns(script, frame)
    script.end()
    return script


def long_returns(script, frame):
    """On each ring, a return 2,048 bytes longer than its sub-frame, and a good return behind a 2,048-byte frame."""
    for ring in range(model.RINGS):
        script.set_watchdog(ring, 8000)
    for ring in range(model.RINGS):
        for action in (model.LONG_RETURN, model.LONG_STRAY):
            script.frame(frame(), actions={ring: action})
            script.drain()
            script.frame(frame())
            script.drain()
    script.counters()
    for ring in range(model.RINGS):
        script.set_watchdog(ring, 0x400)


def simultaneous_losses(script):
    """Two slots of ring 0 lost on one edge: the limit is lowered while both watchdogs run, with no return."""
    generator = script.random
    script.set_watchdog(0, 20000)
    for ring in range(model.RINGS):
        script.segment(ring, 12 + 4 * ring, late=0x400 + 700, accept=20, stall=1700)
    for lead in (False, True):
        # a lead frame without ring work puts the pair in the other order of slots
        if lead:
            script.frame(other_frame(generator, 64))
        for number in range(2):
            script.frame(frame_of([(model.LRD, number, 0x6000, random_bytes(generator, 40), 0x30 + number)]),
                         actions={0: model.DROP})
        script.sent()
        script.wait(2000)
        script.set_watchdog(0, 100)
        script.drain()
        script.counters()
        script.set_watchdog(0, 20000)
    script.set_watchdog(0, 0x400)


def slow_returns(script, frame):
    """Ring 0 answers at about 70% of the limit, with either slot oldest while the other one's sub-frame is ready."""
    script.segment(0, 640, late=0x400 + 700, accept=20, stall=1700)
    for count in (2, 1, 2):
        for _ in range(count):
            script.frame(frame())
        script.drain()
    script.segment(0, 12, late=0x400 + 700, accept=20, stall=1700)
    script.counters()


def cut_returns(script, ring):
    """A return cut off by its watchdog, then two good returns on the same ring that must write every mask entry."""
    generator = script.random
    address = 0x9000 + 0x1000 * ring
    script.set_enable(ring, False)
    script.poll(ring_base(ring) + RING_STATUS, 0x1, 0x1)
    script.set_window(ring, 1, address, 600)
    script.set_enable(ring, True)
    script.segment(ring, 12, late=430, accept=20, stall=1700)
    for _ in range(2):
        script.frame(frame_of([(model.LRD, 1, address, random_bytes(generator, 200), 7)]), actions={ring: model.LATE})
        script.drain()
        script.frame(frame_of([(NOP, 0, 0, bytes(30), 0), (model.LRD, 2, address, random_bytes(generator, 8), 9)]))
        script.drain()
        script.frame(frame_of([(model.LRD, 2, address, random_bytes(generator, 8), 9)]))
        script.drain()
    script.counters()


def runt_returns(script):
    """A runt right behind a good return, while the ring still writes the zero mask entries of a long trunk frame."""
    generator = script.random
    for number in range(2):
        datagrams = [(model.LRW, number, 0x6000, random_bytes(generator, 4), 0x20 + number)]
        script.frame(frame_of(datagrams, pad_to=1000), actions={0: model.RUNT})
        script.drain()
    script.counters()


def run_reconfig():
    script = Script("reconfig", 606)
    generator = script.random
    tables = [[(0x8000, 64)], [(0x8040, 64), (0x8100, 32)], [(0x8080, 64)], [(0x8000, 256)]]
    script.preamble(tables)
    script.mode()
    traffic = lambda: frame_of([(generator.choice([model.LRD, model.LWR, model.LRW]), 1, 0x8000,  # noqa: E731
                                 random_bytes(generator, 300), generator.getrandbits(12))])
    for _ in range(4):
        script.frame(traffic())
    script.drain()
    # a window write while enabled is refused and has no effect
    script.write(window_start_address(1, 0), 0x9999, error=True)
    script.read(window_start_address(1, 0), 0x8040)
    script.read(ring_base(1) + RING_STATUS, 0, 0x1)
    # ring 1 is slow for one frame, so it stays busy after its enable is cleared
    script.segment(1, 4000)
    script.frame(traffic())
    script.sent()
    script.segment(1, 15)
    script.read(TOP_STATUS, 0x01, 0x03)
    script.read(ring_base(1) + RING_STATUS, 0x2, 0x7)
    script.set_enable(1, False)
    script.read(ring_base(1) + RING_STATUS, 0x2, 0x7)
    script.write(window_start_address(1, 1), 0x9100, error=True)
    script.write(window_start_address(1, 1) + 4, 0x80000010, error=True)
    script.read(window_start_address(1, 1), 0x8100)
    script.read(window_start_address(1, 1) + 4, 0x80000020)
    script.read(TOP_STATUS, 0x00, 0xF0)
    # traffic on the other rings goes on while ring 1 waits
    for _ in range(3):
        script.frame(traffic())
    script.poll(ring_base(1) + RING_STATUS, 0x1, 0x1)
    script.set_window(1, 0, 0x8020, 16)
    script.set_window(1, 1, 0x80F0, 40)
    script.set_window(1, 2, 0x8200, 8)
    script.read(window_start_address(1, 1), 0x80F0)
    script.read(window_start_address(1, 1) + 4, 0x80000028)
    script.sent()
    script.set_enable(1, True)
    for _ in range(4):
        script.frame(traffic())
    script.drain()
    script.counters()
    # a ring with a quiet trunk is idle as soon as its enable is cleared
    script.set_enable(2, False)
    script.read(ring_base(2) + RING_STATUS, 0x1, 0x7)
    script.read(TOP_STATUS, 0x40, 0x43)
    script.set_window(2, 0, 0x8060, 8)
    script.set_window(2, 3, 0x8130, 300)
    for _ in range(2):
        script.frame(traffic())
    script.drain()
    script.set_enable(2, True)
    # disabling a window, and an empty window, clip nothing
    script.set_enable(3, False)
    script.poll(ring_base(3) + RING_STATUS, 0x1, 0x1)
    script.set_window(3, 0, 0x8000, 256, enable=False)
    script.set_window(3, 1, 0x8000, 0, enable=True)
    script.set_window(3, 2, 0x8110, 16)
    script.set_enable(3, True)
    for _ in range(5):
        script.frame(traffic())
    script.drain()
    script.counters()
    # a start written alone moves the window's end with it
    script.set_enable(0, False)
    script.poll(ring_base(0) + RING_STATUS, 0x1, 0x1)
    script.set_window_start(0, 0, 0x8010)
    script.read(window_start_address(0, 0), 0x8010)
    script.read(window_start_address(0, 0) + 4, 0x80000040)
    script.set_enable(0, True)
    for _ in range(3):
        script.frame(traffic())
    script.drain()
    # full tables in shuffled address order, written in a random order and rewritten, so that every pair of windows
    # is ranked both ways; every ring owns four bytes of each 32-byte block
    base = 0x40000
    for version in range(4):
        for ring in range(model.RINGS):
            script.set_enable(ring, False)
        for ring in range(model.RINGS):
            places = list(range(model.WINDOWS))
            generator.shuffle(places)
            order = list(range(model.WINDOWS))
            generator.shuffle(order)
            for window in order:
                script.set_window(ring, window, base + 0x20 * places[window] + 4 * ring, 4)
        for ring in range(model.RINGS):
            script.set_enable(ring, True)
        for _ in range(8):
            datagrams = []
            for _ in range(4):
                first = generator.randrange(model.WINDOWS)
                last = generator.randrange(first, model.WINDOWS)
                start = base + 0x20 * first + generator.randrange(0x20)
                end = base + 0x20 * last + generator.randrange(0x20) + 1
                datagrams.append((generator.choice([model.LRD, model.LWR, model.LRW]), 2, start,
                                  random_bytes(generator, max(1, end - start)), generator.getrandbits(12)))
            script.frame(frame_of(datagrams))
        script.drain()
    script.counters()
    script.end()
    return script


def run_core_reset():
    script = Script("core_reset", 707)
    generator = script.random
    tables = [[(0xA000, 400)], [(0xA100, 400)], [(0xA200, 300)], [(0xA000, 64), (0xA300, 100)]]
    script.preamble(tables)
    script.mode()
    # rings 2 and 3 hold whole returns back when the reset comes, so that they return stale frames after it
    for ring, delay in enumerate((40, 50, 900, 1200)):
        script.segment(ring, delay)
    # reads only before the reset, so the slaves keep the same memory whatever the reset cuts
    for number in range(10):
        script.frame(frame_of([(model.LRD, number, 0xA000, random_bytes(generator, 700), number)]))
    script.step(1)
    script.core.core_reset()
    script.drain()
    script.counters()
    script.read(TOP_ID, REGISTER_ID)
    for ring in range(model.RINGS):
        script.read(ring_base(ring) + RING_CONTROL, 0, 0x1)
        script.read(ring_base(ring) + RING_STATUS, 0x9, 0xF)
        script.read(window_start_address(ring, 0), 0)
        script.read(window_start_address(ring, 0) + 4, 0)
    for ring in range(3):
        script.read(ring_base(ring) + RING_WATCHDOG, WATCHDOG_RESET, 0xFFFFFF)
    # frames sent during the post-reset hold wait for it to end
    for ring in range(model.RINGS):
        script.set_watchdog(ring, RUN_WATCHDOG)
        script.segment(ring, 12 + 3 * ring)
    script.layout(tables)
    for number in range(3):
        script.frame(frame_of([(model.LRW, number, 0xA080, random_bytes(generator, 600), number)]))
    script.drain()
    script.read(ring_base(0) + RING_STATUS, 0x0, 0x8)
    script.counters()
    for _ in range(8):
        script.frame(random_frame(generator, [0xA000, 0xA100, 0xA200, 0xA300], count=5))
    script.drain()
    script.counters()
    # a short reset between frames, with a register read in flight; frames without ring work pass at once during the hold
    script.short_reset()
    script.counters()
    for size in (64, 200):
        script.frame(other_frame(generator, size))
    for _ in range(3):
        script.frame(random_frame(generator, [0xA000, 0xA100, 0xA200, 0xA300], count=3))
    script.drain()
    script.read(ring_base(0) + RING_STATUS, 0x9, 0xF)
    script.counters()
    # core resets that end as an APB access reaches the port in the first clk cycle after them
    script.step(3)
    script.core.core_reset()
    script.counters()
    for ring in range(model.RINGS):
        script.read(ring_base(ring) + RING_WATCHDOG, WATCHDOG_RESET, 0xFFFFFF)
    script.read(TOP_ID, REGISTER_ID)
    timed_resets(script, tables)
    release_accesses(script)
    script.end()
    return script


AFTER_TLAST = 0
AT_BEAT = 1
IN_WRITE = 2
AFTER_RELEASE = 3


def reads_only(generator, targets, count):
    """A frame of LRDs and other commands, so that a frame cut by a reset leaves the slaves' memory alone."""
    datagrams = []
    for number in range(count):
        length = generator.randint(1, 24)
        if generator.random() < 0.8:
            datagrams.append((model.LRD, number, generator.choice(targets) + generator.randint(-8, 40),
                              random_bytes(generator, length), generator.getrandbits(16)))
        else:
            datagrams.append((generator.choice([APRD, FPWR, BRD, NOP]), number, generator.getrandbits(32),
                              random_bytes(generator, length), generator.getrandbits(16)))
    return frame_of(datagrams)


def after_reset(script, generator, targets):
    """Frames right behind a core reset, with the tables clear: they pass at once, during the post-reset hold."""
    script.core.core_reset()
    script.frame(other_frame(generator, generator.randint(64, 263)))
    script.frame(random_frame(generator, targets, count=4))
    script.frame(other_frame(generator, 1518))


def timed_resets(script, tables):
    """Core resets of 2 to 4 cycles while the merge reads a frame, during header broadcasts and during register
    writes, each followed by frames that must come out right."""
    generator = script.random
    targets = [0xA000, 0xA100, 0xA200, 0xA300]
    # the merge reading a short frame, or a long one still in the output
    for offset, length in ((10, 3), (1, 2), (4, 4), (7, 2), (12, 3), (15, 4), (19, 2), (26, 3), (60, 2), (140, 4)):
        size = generator.randint(64, 263) if offset < 40 else 1518
        script.frame(other_frame(generator, size))
        script.step(4, AFTER_TLAST, offset, length)
        after_reset(script, generator, targets)
    script.drain()
    script.counters()
    # header broadcasts into rings with tables and enables set, during the hold
    for beat, length in ((2, 2), (3, 3), (5, 4), (8, 2), (13, 3), (21, 4), (34, 2)):
        script.layout(tables)
        script.frame(reads_only(generator, targets, 24))
        script.step(4, AT_BEAT, beat, length)
        after_reset(script, generator, targets)
        script.drain()
    script.counters()
    # ring work again once the hold has ended
    script.wait_hold()
    for ring in range(model.RINGS):
        script.set_watchdog(ring, RUN_WATCHDOG)
    script.layout(tables)
    for _ in range(6):
        script.frame(random_frame(generator, targets, count=5))
    script.drain()
    script.counters()
    # register writes in flight, with frames crossing
    for offset, length in ((2, 2), (5, 3), (8, 4), (10, 2), (11, 3), (12, 4), (13, 2), (14, 3), (15, 4), (16, 2),
                           (17, 3), (18, 4), (19, 2), (21, 3), (24, 4)):
        script.frame(other_frame(generator, 1518))
        script.frame(random_frame(generator, targets, count=6))
        script.step(4, IN_WRITE, offset, length)
        after_reset(script, generator, targets)
        script.drain()
    script.counters()


def release_accesses(script):
    """Core resets that fall in the last few pclk cycles of a WATCHDOG write, and WATCHDOG writes whose setup phase
    begins from two pclk cycles before rst_n rises to seven after it, in eighths of a cycle, each behind a core
    reset of 2 to 8 cycles. The testbench reads each register back."""
    for offset in range(9, 16):
        for length in (2, 3, 4):
            script.step(4, IN_WRITE, offset, length)
            script.core.core_reset()
    for offset in range(-16, 57):
        script.step(4, AFTER_RELEASE, offset, (2, 3, 4, 8)[offset % 4])
        script.core.core_reset()
    script.counters()
    for ring in range(model.RINGS):
        script.read(ring_base(ring) + RING_CONTROL, 0, 0x1)
    script.read(TOP_ID, REGISTER_ID)


def run_apb_reset():
    script = Script("apb_reset", 808)
    generator = script.random
    tables = [[(0xB000, 200)], [(0xB100, 200)], [(0xB200, 200)], [(0xB300, 200)]]
    script.preamble(tables, wait_hold=False)
    script.mode()
    # the post-reset hold is still on, so the frames carry no ring work and pass at once
    for number in range(40):
        if number % 3 == 0:
            script.frame(other_frame(generator, generator.randint(64, 600)))
        else:
            script.frame(random_frame(generator, [0xD000, 0xE000], count=4))
    script.step(1)
    script.drain()
    script.counters()
    for ring in range(model.RINGS):
        script.read(ring_base(ring) + RING_CONTROL, 1, 0x1)
        script.read(ring_base(ring) + RING_STATUS, 0x8, 0xF)
        script.read(window_start_address(ring, 0), tables[ring][0][0])
        script.read(window_start_address(ring, 0) + 4, 0x80000000 | tables[ring][0][1])
    script.end()
    return script


def run_backpressure():
    script = Script("backpressure", 909)
    generator = script.random
    script.preamble(GENERAL_TABLES)
    script.mode(input_gap=30, output_ready=60, segment_ready=50, return_gap=30)
    for number in range(16):
        script.frame(random_frame(generator, GENERAL_TARGETS, count=generator.randint(1, 10)), keep_subframes=number < 8)
    script.drain()
    script.counters()
    # a slow trunk output fills both slots, and frames of many datagrams load the assemblers
    script.mode(input_gap=0, output_ready=8, segment_ready=80, return_gap=10)
    for number in range(10):
        count = 100 if number % 2 else 20
        script.frame(random_frame(generator, [0x1000, 0x1040, 0x1080, 0x1100, 0x4000], count=count, max_length=6),
                     keep_subframes=False)
    script.drain()
    script.mode(input_gap=10, output_ready=90, segment_ready=20, return_gap=50)
    for number in range(8):
        script.frame(random_frame(generator, GENERAL_TARGETS, count=generator.randint(2, 16), max_length=90),
                     keep_subframes=False)
    script.drain()
    script.counters()
    script.end()
    return script


def filled_frame(generator, size, address, commands=(model.LRD, model.LWR, model.LRW)):
    """A 1,518-byte frame of datagrams of one size from address on, the last one taking what is left."""
    room = 1518 - 16 - 4
    count = room // (12 + size)
    lengths = [size] * count
    lengths[-1] += room - count * (12 + size)
    datagrams = []
    for number, length in enumerate(lengths):
        datagrams.append((generator.choice(commands), number, address, random_bytes(generator, length),
                          generator.getrandbits(16)))
        address += length
    frame = frame_of(datagrams, pad_to=0)
    assert len(frame) == 1518
    return frame


def run_full_rate():
    script = Script("full_rate", 1111)
    generator = script.random
    script.preamble([[(0x5000, 0xFFFF)] for ring in range(model.RINGS)])
    for ring in range(model.RINGS):
        script.segment(ring, 1)
    script.mode()
    # two LRWs that fill the frame, on every ring, with a second full frame offered right behind
    for shift in (0, 3, 37, 64, 91):
        for number in range(2):
            datagrams = [(model.LRW, number, 0x5000 + shift + 8 * number, random_bytes(generator, 700),
                          generator.getrandbits(16)),
                         (model.LRW, number, 0x5400, random_bytes(generator, 774), generator.getrandbits(16))]
            script.frame(frame_of(datagrams, pad_to=0), measure=True, full_rate=True)
        script.drain()
    script.counters()
    # one ring, frames of equal datagrams, two back to back
    script.layout([None] * model.RINGS, enables=(True, False, False, False))
    for size in (8, 16, 64, 128, 256, 700):
        for number in range(2):
            script.frame(filled_frame(generator, size, 0x5000 + 13 * number), measure=True, full_rate=True)
        script.drain()
    script.counters()
    script.end()
    return script



def tail_frame(generator, size, address, command=model.LRD):
    """A good frame of size bytes, 8k or 8k - 1, with no padding: a two-byte BRD, then one logical datagram that
    ends at the FCS, so that its last data beat begins in the frame's last word."""
    assert size % 8 in (0, 7)
    datagrams = [(BRD, 0, 0, bytes(2), 0),
                 (command, 1, address, random_bytes(generator, size - 46), generator.getrandbits(16))]
    frame = frame_of(datagrams, pad_to=0)
    assert len(frame) == size
    return frame


def cut_frame(generator, cut, length, address, good_fcs):
    """An LRW of length bytes from byte 16, cut at byte cut and closed with an FCS, good or wrong."""
    body = frame_of([(model.LRW, 2, address, random_bytes(generator, length), 0)], pad_to=0)[:cut]
    frame = refcs(body)
    return frame if good_fcs else corrupt_fcs(frame)


def adjacent_header_frame(generator, brd_length, lrw_length, lrd_length, lrw_address, lrd_address, padded=False):
    """A good frame of a BRD from byte 16, then an LRW and an LRD whose headers end in adjacent words. Unpadded, the
    LRD's data beat begins in the frame's last word; padded, the frame runs on for one more word after the LRD."""
    datagrams = [(BRD, 0, 0, random_bytes(generator, brd_length), 0),
                 (model.LRW, 1, lrw_address, random_bytes(generator, lrw_length), generator.getrandbits(16)),
                 (model.LRD, 2, lrd_address, random_bytes(generator, lrd_length), generator.getrandbits(16))]
    lrw_offset = 16 + 12 + brd_length
    lrd_offset = lrw_offset + 12 + lrw_length
    lrd_end = lrd_offset + 12 + lrd_length
    size = ((lrd_end - 1) // 8 + 2) * 8 if padded else lrd_end + 4
    frame = frame_of(datagrams, pad_to=size - 4)
    assert len(frame) == size
    assert (lrd_offset + 9) // 8 == (lrw_offset + 9) // 8 + 1
    if padded:
        assert (lrd_end - 1) // 8 < (size - 1) // 8
    else:
        assert (lrd_offset + 10) // 8 == (size - 1) // 8
    return frame


def adjacent_header_layouts():
    """(BRD, LRW, LRD) data lengths whose unpadded frames, 79 to 120 bytes, have the layout above."""
    layouts = []
    for brd_length in range(20, 60):
        for lrw_length in range(1, 4):
            for lrd_length in range(1, 3):
                lrw_header_end = 16 + 12 + brd_length + 9
                lrd_header_end = lrw_header_end + 12 + lrw_length
                size = lrd_header_end + 1 + lrd_length + 2 + 4
                if lrd_header_end // 8 == lrw_header_end // 8 + 1 and (lrd_header_end + 1) // 8 == (size - 1) // 8:
                    layouts.append((brd_length, lrw_length, lrd_length))
    return layouts


def run_frame_tails():
    script = Script("frame_tails", 1212)
    generator = script.random
    tables = [[(0x6000, 64), (0x6800, 16)], [(0x6040, 64)], [(0x6100, 256)], [(0x6200, 1024)]]
    script.preamble(tables)
    for ring in range(model.RINGS):
        script.segment(ring, 1)
    script.mode()
    # good frames whose last data beat begins in their last word, and frames cut inside a long LRW
    leaders = [
        partial(tail_frame, generator, 72, 0x6030),
        partial(cut_frame, generator, 60, 1400, 0x6000, True),
        partial(tail_frame, generator, 231, 0x6040),
        partial(cut_frame, generator, 200, 1400, 0x6020, False),
        partial(tail_frame, generator, 232, 0x9000),
        partial(cut_frame, generator, 60, 2047, 0x6040, True),
        partial(tail_frame, generator, 392, 0x6100),
        partial(cut_frame, generator, 60, 1400, 0x6060, False),
        partial(tail_frame, generator, 64, 0x6800),
        partial(cut_frame, generator, 200, 1400, 0x6080, True),
        partial(tail_frame, generator, 127, 0x6200),
        partial(cut_frame, generator, 60, 2047, 0x60A0, False),
        partial(tail_frame, generator, 504, 0x6000),
        partial(tail_frame, generator, 1000, 0x6180),
        partial(tail_frame, generator, 1511, 0x9100),
        partial(tail_frame, generator, 1512, 0x6000),
    ]
    followers = [
        partial(full_frame, model.LRW, 0x6000, generator),
        partial(filled_frame, generator, 100, 0x6080, commands=(model.LRD, model.LRW)),
        partial(full_frame, model.LRD, 0x9000, generator),
        partial(other_frame, generator, 1518),
    ]
    enable_sets = ((True, True, True, True), (False, False, False, False), (True, False, True, False))
    for enables in enable_sets:
        script.layout([None] * model.RINGS, enables=enables)
        for number, leader in enumerate(leaders):
            script.frame(leader())
            script.frame(followers[number % len(followers)](), measure=True, full_rate=True)
            script.drain()
        script.counters()
    # adjacent headers near the frame end
    layouts = adjacent_header_layouts()
    assert len(layouts) == 30
    targets = [0x6000, 0x603F, 0x60FF, 0x61FF, 0x6200, 0x6800, 0x9000]
    pairs = 0
    for number, enables in enumerate(enable_sets):
        script.layout([None] * model.RINGS, enables=enables)
        for brd_length, lrw_length, lrd_length in [(29, 1, 1)] + layouts[number::len(enable_sets)]:
            for padded in (False, True):
                script.frame(adjacent_header_frame(generator, brd_length, lrw_length, lrd_length,
                                                   generator.choice(targets), generator.choice(targets), padded))
                script.frame(followers[pairs % len(followers)](), measure=True, full_rate=True)
                script.drain()
                pairs += 1
        script.counters()
    script.end()
    return script


def run_registers():
    script = Script("registers", 1010)
    generator = script.random
    # reset values, during the post-reset hold
    script.read(TOP_ID, REGISTER_ID)
    script.read(TOP_ID | 3, REGISTER_ID)
    script.read(TOP_STATUS, 0xF0, 0xF3)
    for address in TOP_COUNTERS:
        script.read(address, 0)
    for ring in range(model.RINGS):
        base = ring_base(ring)
        script.read(base + RING_CONTROL, 0, 0x1)
        script.read(base + RING_STATUS, 0x9, 0xF)
        script.read(base + RING_WATCHDOG, WATCHDOG_RESET, 0xFFFFFF)
        for address in RING_COUNTERS:
            script.read(base + address, 0)
        for window in range(model.WINDOWS):
            script.read(window_start_address(ring, window), 0)
            script.read(window_start_address(ring, window) + 4, 0, 0x8000FFFF)
    # every writable register takes and returns its bits
    for ring in range(model.RINGS):
        base = ring_base(ring)
        for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
            script.write(base + RING_CONTROL, pattern)
            script.read(base + RING_CONTROL, pattern, 0x1)
            script.write(base + RING_WATCHDOG, pattern)
            script.read(base + RING_WATCHDOG, pattern, 0xFFFFFF)
        script.write(base + RING_CONTROL, 0)
        for window in range(model.WINDOWS):
            start = generator.getrandbits(32)
            length = generator.getrandbits(32)
            script.write(window_start_address(ring, window), start)
            script.write(window_start_address(ring, window) + 4, length)
            script.read(window_start_address(ring, window), start)
            script.read(window_start_address(ring, window) + 4, length, 0x8000FFFF)
        for window in (0, model.WINDOWS - 1):
            for pattern in (0xFFFFFFFF, 0x00000000):
                script.write(window_start_address(ring, window), pattern)
                script.read(window_start_address(ring, window), pattern)
                script.write(window_start_address(ring, window) + 4, pattern)
                script.read(window_start_address(ring, window) + 4, pattern, 0x8000FFFF)
        for window in range(model.WINDOWS):
            script.set_window(ring, window, 0, 0, False)
        script.set_watchdog(ring, RUN_WATCHDOG)
        script.read(base + RING_WATCHDOG, RUN_WATCHDOG, 0xFFFFFF)
    # unmapped addresses answer with an error, read as 0 and take no write
    unmapped = [0x008, 0x00C, 0x024, 0x080, 0x0FC, 0x100, 0x200, 0x3FC, 0xC00, 0xE04, 0xFFC]
    for ring in range(model.RINGS):
        base = ring_base(ring)
        unmapped += [base + 0x00C, base + 0x028, base + 0x0FC, base + 0x100 + 8 * model.WINDOWS,
                     base + 0x104 + 8 * model.WINDOWS, base + 0x1FC]
    for address in unmapped:
        script.read(address, 0, error=True)
        script.write(address, 0xFFFFFFFF, error=True)
        script.read(address, 0, error=True)
    # read-only registers refuse writes
    for address in [TOP_ID, TOP_STATUS] + TOP_COUNTERS:
        script.write(address, 0x12345678, error=True)
    script.read(TOP_ID, REGISTER_ID)
    for ring in range(model.RINGS):
        for address in [RING_STATUS] + RING_COUNTERS:
            script.write(ring_base(ring) + address, 0x12345678, error=True)
    script.read(ring_base(0) + RING_STATUS, 0x9, 0xF)
    # enabled rings are not idle, and refuse window writes
    tables = [[(0xC000, 32)], [(0xC020, 32)], [(0xC040, 32)], [(0xC060, 32)]]
    script.layout(tables)
    for ring in range(model.RINGS):
        script.read(ring_base(ring) + RING_STATUS, 0x8, 0xF)
        script.write(window_start_address(ring, 0), 0x1234, error=True)
        script.read(window_start_address(ring, 0), tables[ring][0][0])
    script.read(TOP_STATUS, 0x00, 0xF3)
    # counters that read-only writes must leave alone, from frames without ring work during the hold
    for number in range(4):
        script.frame(other_frame(generator, 64 + 100 * number))
    script.frame(corrupt_fcs(frame_of([(model.LRW, 0, 0xC000, bytes(128), 0)])))
    script.frame(refcs(bytes(40)))
    script.frame(refcs(frame_of([(model.LRD, 1, 0xC000, bytes(200), 0)], pad_to=0)[:-24]))
    script.drain()
    script.counters()
    for address in TOP_COUNTERS:
        script.write(address, 0, error=True)
    for ring in range(model.RINGS):
        for address in RING_COUNTERS:
            script.write(ring_base(ring) + address, 0, error=True)
    script.counters()
    for ring in range(model.RINGS):
        script.read(ring_base(ring) + RING_STATUS, 0x8, 0xF)
    script.read(TOP_STATUS, 0x00, 0xF3)
    refused_table_writes(script, tables)
    script.end()
    return script


def refused_table_writes(script, tables):
    """Refused window length writes, and refused writes to registers that share their address bits, change no window."""
    for ring in range(model.RINGS):
        base = ring_base(ring)
        for window in range(model.WINDOWS):
            script.write(window_start_address(ring, window) + 4, 0x8000F00D, error=True)
            script.write(base + 0x004 + 8 * window, 0x80007777, error=True)
        script.counters()
        for window in range(model.WINDOWS):
            expected = 0x80000000 | tables[ring][0][1] if window == 0 else 0
            script.read(window_start_address(ring, window) + 4, expected, 0x8000FFFF)
            script.read(window_start_address(ring, window), tables[ring][0][0] if window == 0 else 0)


def read_records(text):
    """Frame records of a written script: (number, input, output, {ring: (action, length, bytes or None)})."""
    words = [int(line, 16) for line in text.splitlines() if line and not line.startswith("//")]
    position = 0
    records = []
    while position < len(words):
        code = words[position] >> 24
        count = words[position] & 0xFFFFFF
        arguments = words[position + 1:position + 1 + count]
        position += 1 + count
        if code != OP_FRAME:
            continue
        data = b"".join(word.to_bytes(4, "little") for word in arguments[13:])
        input_length = arguments[2]
        output_length = arguments[3]
        offset = (input_length + 3) // 4 * 4
        frame = data[:input_length]
        output = data[offset:offset + output_length]
        offset += (output_length + 3) // 4 * 4
        rings = {}
        for ring in range(model.RINGS):
            word = arguments[4 + ring]
            length = word >> 16
            content = None
            if word & 0x100:
                content = data[offset:offset + length]
                offset += (length + 3) // 4 * 4
            if length:
                rings[ring] = (word & 0xFF, length, content)
        records.append((arguments[0], frame, output, rings))
    return records


def check_records(name, text):
    """Faults of a script's frame records that no correct model can give; returns a list of messages."""
    faults = []
    for number, frame, output, rings in read_records(text):
        where = "%s frame %d" % (name, number)
        if output and (len(output) != len(frame) or not model.fcs_good(output)):
            faults.append(where + ": output length or FCS")
        if output and model.parse(frame)[0] != "good":
            faults.append(where + ": output expected for a bad frame")
        for ring, (action, length, content) in rings.items():
            if length < 64 or length > len(frame):
                faults.append(where + ": ring %d sub-frame of %d bytes" % (ring, length))
            if content is not None and (len(content) != length or not model.fcs_good(content)):
                faults.append(where + ": ring %d sub-frame bytes or FCS" % ring)
    return faults


RUNS = [run_workload, run_datagrams, run_lanes, run_errors, run_watchdog, run_reconfig, run_core_reset, run_apb_reset,
        run_backpressure, run_registers, run_full_rate, run_frame_tails]


def main():
    check = "--check" in sys.argv[1:]
    os.makedirs(CASES, exist_ok=True)
    total = 0
    stale = []
    for build in RUNS:
        script = build()
        text = script.text()
        path = os.path.join(CASES, script.name + ".hex")
        total += len(text)
        faults = check_records(script.name, text)
        if faults:
            print("\n".join(faults))
            return 1
        if check:
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
        print("%-13s %4d frames %8d words" % (script.name, script.frame_count, len(script.words)))
    print("total %d bytes" % total)
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
