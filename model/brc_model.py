import zlib

ETHERTYPE = 0x88A4
LRD = 0x0A
LWR = 0x0B
LRW = 0x0C
LOGICAL = (LRD, LWR, LRW)

MIN_FRAME = 64
MAX_FRAME = 1518
BUFFER_BYTES = 2048
WINDOWS = 8
RINGS = 4

# return actions of a segment
NORMAL = 0
DROP = 1
LATE = 2
BAD_FCS = 3
WRONG_TAG = 4
BAD_LENGTH = 5
STALL = 6
TUSER = 7
DUPLICATE = 8
EXPIRED_QUEUED = 9
WRONG_SLOT_HIGH = 10
WRONG_SLOT = 11
HOLD = 12
RUNT = 13
LONG_RETURN = 14
LONG_STRAY = 15

# trunk beat faults
TKEEP_GOOD = 0
TKEEP_MIDDLE = 1
TKEEP_LAST = 2


def fcs(data):
    return (zlib.crc32(bytes(data)) & 0xFFFFFFFF).to_bytes(4, "little")


def with_fcs(body):
    return bytes(body) + fcs(body)


def fcs_good(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])


def slave_byte(ring, address):
    product = ((address ^ (ring << 28)) * 0x9E3779B1) & 0xFFFFFFFF
    return product >> 24


class Window:
    def __init__(self, start=0, length=0, enable=False):
        self.start = start
        self.length = length
        self.enable = enable

    def active(self):
        return self.enable and self.length > 0

    def contains(self, address):
        return self.active() and self.start <= address < self.start + self.length

    def overlaps(self, address, length):
        return self.active() and self.start < address + length and address < self.start + self.length

    def length_register(self):
        return (self.length & 0xFFFF) | (0x80000000 if self.enable else 0)


class Datagram:
    def __init__(self, offset, command, index, address, length, more, counter):
        self.offset = offset
        self.command = command
        self.index = index
        self.address = address
        self.length = length
        self.more = more
        self.counter = counter

    @property
    def data_offset(self):
        return self.offset + 10

    @property
    def counter_offset(self):
        return self.offset + 10 + self.length

    def logical(self):
        return self.command in LOGICAL and self.length >= 1


def datagram_bytes(command, index, address, data, more, counter=0, irq=0, circulating=0):
    length_field = (len(data) & 0x7FF) | (circulating << 14) | (more << 15)
    header = bytes([command, index]) + address.to_bytes(4, "little") + length_field.to_bytes(2, "little")
    return header + irq.to_bytes(2, "little") + bytes(data) + (counter & 0xFFFF).to_bytes(2, "little")


def ethercat_frame(datagrams, source=b"\x02\x11\x22\x33\x44\x55", destination=b"\xff" * 6, pad_to=60, tail=b""):
    """datagrams: list of (command, index, address, data, counter); more bits follow the list order."""
    payload = b""
    for number, (command, index, address, data, counter) in enumerate(datagrams):
        more = 1 if number < len(datagrams) - 1 else 0
        payload += datagram_bytes(command, index, address, data, more, counter)
    header = (len(payload) & 0x7FF) | (1 << 12)
    body = destination + source + ETHERTYPE.to_bytes(2, "big") + header.to_bytes(2, "little") + payload + tail
    if len(body) < pad_to:
        body += bytes(pad_to - len(body))
    return with_fcs(body)


def parse(frame, tkeep=TKEEP_GOOD):
    """Return (verdict, ethercat, datagrams). verdict: good, fcs, length, malformed or any (kind not fixed)."""
    size = len(frame)
    if size > BUFFER_BYTES or tkeep != TKEEP_GOOD:
        return "any", False, []
    if not fcs_good(frame):
        return "fcs", False, []
    if size < MIN_FRAME or size > MAX_FRAME:
        return "length", False, []
    ethercat = frame[12] == 0x88 and frame[13] == 0xA4 and (frame[15] >> 4) == 1
    if not ethercat:
        return "good", False, []
    end = size - 4
    offset = 16
    datagrams = []
    while True:
        if offset + 10 > end:
            return "malformed", True, []
        command = frame[offset]
        index = frame[offset + 1]
        address = int.from_bytes(frame[offset + 2:offset + 6], "little")
        field = int.from_bytes(frame[offset + 6:offset + 8], "little")
        length = field & 0x7FF
        more = field >> 15
        if offset + 10 + length + 2 > end:
            return "malformed", True, []
        counter = int.from_bytes(frame[offset + 10 + length:offset + 12 + length], "little")
        datagrams.append(Datagram(offset, command, index, address, length, more, counter))
        offset += 12 + length
        if not more:
            break
    return "good", True, datagrams


class Ring:
    def __init__(self, number):
        self.number = number
        self.enable = False
        self.windows = [Window() for _ in range(WINDOWS)]
        self.memory = {}
        self.sequence = 0

    def clip(self, datagram):
        first = None
        last = None
        for window in self.windows:
            if window.overlaps(datagram.address, datagram.length):
                low = max(window.start, datagram.address) - datagram.address
                high = min(window.start + window.length, datagram.address + datagram.length) - datagram.address
                first = low if first is None else min(first, low)
                last = high if last is None else max(last, high)
        if first is None:
            return None
        return first, last

    def owned(self, address):
        return any(window.contains(address) for window in self.windows)

    def slaves_touched(self, address, length):
        return sum(1 for window in self.windows if window.overlaps(address, length))

    def read(self, address):
        return self.memory.get(address, slave_byte(self.number, address))

    def subframe(self, frame, datagrams, slot):
        """The sub-frame this ring sends for a good frame, with the datagram pieces, or (None, [])."""
        pieces = []
        for datagram in datagrams:
            if not datagram.logical():
                continue
            span = self.clip(datagram)
            if span is not None:
                pieces.append((datagram, span[0], span[1]))
        if not pieces:
            return None, []
        payload = b""
        for number, (datagram, first, last) in enumerate(pieces):
            more = 1 if number < len(pieces) - 1 else 0
            data = frame[datagram.data_offset + first:datagram.data_offset + last]
            payload += datagram_bytes(datagram.command, datagram.index, (datagram.address + first) & 0xFFFFFFFF,
                                      data, more)
        header = (len(payload) & 0x7FF) | (1 << 12)
        body = b"\xff" * 6 + bytes([0x02, 0, 0, 0, slot, self.sequence & 0xFF]) + ETHERTYPE.to_bytes(2, "big")
        body += header.to_bytes(2, "little") + payload
        if len(body) < 60:
            body += bytes(60 - len(body))
        return with_fcs(body), pieces

    def slaves(self, subframe, incoming_good=True):
        """Pass a sub-frame through the ring's slaves, byte by byte, and return the frame as it leaves the last slave.

        The testbench's segment model does exactly the same:
        - a ring's slaves own exactly that ring's enabled windows, one slave per window;
        - LRD replaces each owned data byte with the slave's memory, LWR writes the memory and leaves the byte, and LRW
          does both (the old memory content goes out, the passing byte is stored);
        - the working counter grows by 1 for every slave whose window the datagram overlaps (LRD and LWR), by 3 for LRW;
        - writes are undone when the incoming frame's FCS is bad, and the outgoing FCS is then inverted;
        - memory that was never written holds slave_byte(ring, address).
        """
        out = bytearray(subframe)
        undo = []
        end = len(subframe) - 4
        offset = 16
        while offset + 10 <= end:
            command = subframe[offset]
            address = int.from_bytes(subframe[offset + 2:offset + 6], "little")
            field = int.from_bytes(subframe[offset + 6:offset + 8], "little")
            length = field & 0x7FF
            more = field >> 15
            increment = 0
            if command in LOGICAL:
                increment = self.slaves_touched(address, length) * (3 if command == LRW else 1)
                for position in range(length):
                    at = offset + 10 + position
                    if at >= end:
                        break
                    logical = (address + position) & 0xFFFFFFFF
                    if not self.owned(logical):
                        continue
                    old = self.read(logical)
                    if command in (LRD, LRW):
                        out[at] = old
                    if command in (LWR, LRW):
                        undo.append((logical, self.memory.get(logical)))
                        self.memory[logical] = subframe[at]
            at = offset + 10 + length
            if at + 2 <= end:
                counter = int.from_bytes(subframe[at:at + 2], "little")
                out[at:at + 2] = ((counter + increment) & 0xFFFF).to_bytes(2, "little")
            offset += 12 + length
            if not more:
                break
        if not incoming_good:
            for logical, old in reversed(undo):
                if old is None:
                    self.memory.pop(logical, None)
                else:
                    self.memory[logical] = old
        checksum = fcs(out[:-4])
        if not incoming_good:
            checksum = bytes(byte ^ 0xFF for byte in checksum)
        out[-4:] = checksum
        return bytes(out)


class Core:
    """State that lasts from frame to frame: ring tables and enables, slave memories, slot and sequence counters."""

    def __init__(self):
        self.rings = [Ring(number) for number in range(RINGS)]
        self.slot = 0

    def core_reset(self):
        """A core reset clears tables, enables, slots and sequences; the slaves on the rings keep their memory."""
        self.slot = 0
        for ring in self.rings:
            ring.enable = False
            ring.windows = [Window() for _ in range(WINDOWS)]
            ring.sequence = 0

    def process(self, frame, tkeep=TKEEP_GOOD, actions=None):
        """Process one trunk frame. actions: {ring: action}, NORMAL where missing. Returns a result dict."""
        actions = actions or {}
        frame = bytes(frame)
        slot = self.slot
        self.slot ^= 1
        verdict, ethercat, datagrams = parse(frame, tkeep)
        top = dict(rx=1, fcs=0, length=0, malformed=0, any=0, tx=0)
        result = dict(slot=slot, verdict=verdict, ethercat=ethercat, output=None, subframes={}, returns={},
                      top=top, rings={})
        for ring in self.rings:
            result["rings"][ring.number] = dict(tx=0, rx=0, fcs=0, tag=0, length=0, lost=0, either=0, work=0)
        if verdict != "good":
            top["fcs" if verdict == "fcs" else "length" if verdict == "length" else
                "malformed" if verdict == "malformed" else "any"] = 1
            return result
        top["tx"] = 1
        output = bytearray(frame)
        accepted = {}
        for ring in self.rings:
            if not ring.enable:
                continue
            subframe, pieces = ring.subframe(frame, datagrams, slot)
            if subframe is None:
                continue
            action = actions.get(ring.number, NORMAL)
            counts = result["rings"][ring.number]
            counts["work"] = 1
            if action == EXPIRED_QUEUED:
                # the watchdog expired while the sub-frame waited behind another slot's, so it is never sent
                counts["lost"] = 1
                continue
            ring.sequence = (ring.sequence + 1) & 0xFF
            result["subframes"][ring.number] = (subframe, action)
            counts["tx"] = 1
            if action == STALL:
                # the slaves see a frame cut short with a bad FCS and keep nothing
                counts["lost"] = 1
                counts["either"] = 1
                continue
            returned = ring.slaves(subframe)
            result["returns"][ring.number] = returned
            if action == NORMAL or action == HOLD:
                counts["rx"] = 1
                accepted[ring.number] = (returned, pieces)
            elif action == DUPLICATE:
                counts["rx"] = 1
                counts["tag"] = 1
                accepted[ring.number] = (returned, pieces)
            elif action == RUNT or action == LONG_STRAY:
                counts["rx"] = 1
                counts["fcs"] = 1
                accepted[ring.number] = (returned, pieces)
            elif action == DROP:
                counts["lost"] = 1
            elif action in (LATE, WRONG_TAG, WRONG_SLOT_HIGH, WRONG_SLOT):
                counts["lost"] = 1
                counts["tag"] = 1
            elif action == BAD_FCS or action == TUSER:
                counts["lost"] = 1
                counts["fcs"] = 1
            elif action == BAD_LENGTH or action == LONG_RETURN:
                counts["lost"] = 1
                counts["length"] = 1
        self.merge(output, datagrams, accepted)
        output[-4:] = fcs(output[:-4])
        result["output"] = bytes(output)
        return result

    def merge(self, output, datagrams, accepted):
        """Returned data by the lowest ring that owns the byte, counters summed over every accepted ring."""
        for ring_number in sorted(accepted, reverse=True):
            ring = self.rings[ring_number]
            returned, pieces = accepted[ring_number]
            offset = 16
            for datagram, first, last in pieces:
                address = int.from_bytes(returned[offset + 2:offset + 6], "little")
                length = last - first
                for position in range(length):
                    if ring.owned((address + position) & 0xFFFFFFFF):
                        output[datagram.data_offset + first + position] = returned[offset + 10 + position]
                offset += 12 + length
        for ring_number in accepted:
            returned, pieces = accepted[ring_number]
            offset = 16
            for datagram, first, last in pieces:
                length = last - first
                increment = int.from_bytes(returned[offset + 10 + length:offset + 12 + length], "little")
                at = datagram.counter_offset
                counter = int.from_bytes(output[at:at + 2], "little")
                output[at:at + 2] = ((counter + increment) & 0xFFFF).to_bytes(2, "little")
                offset += 12 + length


def self_test():
    """Checks of the model against hand-worked cases; raises AssertionError on a fault."""
    assert fcs(b"123456789") == (0xCBF43926).to_bytes(4, "little")
    core = Core()
    ring = core.rings[0]
    ring.enable = True
    ring.windows[0] = Window(0x1000, 4, True)
    ring.windows[1] = Window(0x1006, 2, True)
    data = bytes(range(0x40, 0x50))
    frame = ethercat_frame([(LRD, 7, 0x0FFE, data, 5)])
    result = core.process(frame)
    subframe = result["subframes"][0][0]
    assert len(subframe) == 64
    assert subframe[10] == 0 and subframe[11] == 0
    assert int.from_bytes(subframe[16 + 2:16 + 6], "little") == 0x1000
    assert int.from_bytes(subframe[16 + 6:16 + 8], "little") == 8
    assert subframe[26:34] == data[2:10]
    output = result["output"]
    base = 16 + 10
    for position in range(16):
        address = 0x0FFE + position
        expected = slave_byte(0, address) if ring.owned(address) else data[position]
        assert output[base + position] == expected
    assert int.from_bytes(output[base + 16:base + 18], "little") == 5 + 2
    assert fcs_good(output)
    # LRW swaps, the second frame reads what the first wrote
    frame = ethercat_frame([(LRW, 1, 0x1000, b"\xaa\xbb\xcc\xdd", 0)])
    result = core.process(frame)
    assert result["output"][26:30] == bytes(slave_byte(0, 0x1000 + k) for k in range(4))
    assert int.from_bytes(result["output"][30:32], "little") == 3
    assert result["subframes"][0][0][10:12] == bytes([1, 1])
    frame = ethercat_frame([(LRD, 1, 0x1000, bytes(4), 0)])
    assert core.process(frame)["output"][26:30] == b"\xaa\xbb\xcc\xdd"
    # lower ring wins, counters add
    other = core.rings[1]
    other.enable = True
    other.windows[0] = Window(0x1002, 8, True)
    frame = ethercat_frame([(LRD, 2, 0x1000, bytes(10), 0x100)])
    result = core.process(frame)
    output = result["output"]
    assert output[26:30] == b"\xaa\xbb\xcc\xdd"
    assert output[30:32] == bytes(slave_byte(1, 0x1004 + k) for k in range(2))
    assert output[32:34] == bytes(slave_byte(0, 0x1006 + k) for k in range(2))
    assert output[34:36] == bytes(slave_byte(1, 0x1008 + k) for k in range(2))
    assert int.from_bytes(output[36:38], "little") == 0x100 + 2 + 1
    # bad frames
    bad = bytearray(frame)
    bad[-1] ^= 1
    assert core.process(bytes(bad))["verdict"] == "fcs"
    assert core.process(with_fcs(bytes(50)))["verdict"] == "length"
    body = bytearray(ethercat_frame([(LRD, 0, 0x1000, bytes(4), 0)])[:-4])
    body[16 + 6] = 0x40
    assert core.process(with_fcs(body))["verdict"] == "malformed"
    body = bytearray(ethercat_frame([(LRD, 0, 0x1000, bytes(40), 0)], pad_to=0)[:-4])
    body[16 + 7] |= 0x80
    assert core.process(with_fcs(body))["verdict"] == "malformed"
    return True


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
