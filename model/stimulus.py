from model.iso_model import OP_READ, OP_WRITE, SLOTS, TARGET_ALL, TARGET_TILE, TARGET_TOP, Cycle
from model.isolation import KIND_CANDIDATE, KIND_NULL, KIND_RESERVED, KIND_TRACK, encode_object


def track(pt, eta, phi, junk=0, obj_type=0):
    return encode_object(KIND_TRACK, pt, eta, phi, obj_type, junk)


def candidate(pt, eta, phi, obj_type=0, junk=0):
    return encode_object(KIND_CANDIDATE, pt, eta, phi, obj_type, junk)


def null(junk=0):
    return encode_object(KIND_NULL, junk=junk) | (junk & 0x3FFFFFFFF)


def reserved(junk=0):
    return encode_object(KIND_RESERVED, junk=junk) | (junk & 0x3FFFFFFFF)


def packet_header(op, target, tile, addr, junk=0):
    ignored = (junk & 0x3F) << 48 | (junk >> 6) & ((1 << 40) - 1)
    return 3 << 62 | (op & 3) << 60 | (target & 3) << 58 | (tile & 0xF) << 54 | (addr & 0xFF) << 40 | ignored


class Stimulus:
    def __init__(self, reset_cycles=4):
        self.words = {}
        self.low = set(range(reset_cycles))
        self.last = reset_cycles

    def put(self, link, cycle, data, soe=0):
        if (link, cycle) in self.words:
            raise ValueError("link %d already carries a word at cycle %d" % (link, cycle))
        self.words[(link, cycle)] = (soe, data & (2 ** 64 - 1))
        self.last = max(self.last, cycle + 1)

    def busy(self, link, cycle):
        return (link, cycle) in self.words

    def reset(self, cycle, length=1):
        self.low.update(range(cycle, cycle + length))
        self.last = max(self.last, cycle + length)

    # FRAMES

    def frame(self, link, cycle, bx, slots, length=SLOTS, header_junk=0, filler=None):
        self.put(link, cycle, (header_junk << 12) | (bx & 0xFFF), soe=1)
        for index in range(length):
            if index < len(slots) and slots[index] is not None:
                word = slots[index]
            else:
                word = filler(index) if filler else 0
            self.put(link, cycle + 1 + index, word)
        return cycle + length

    def event(self, cycle0, cycle1, objects, bx0=0, bx1=None, filler=None, lengths=(SLOTS, SLOTS),
              header_junk=(0, 0)):
        # Objects go out in arrival order: slot 1 of link 0, slot 1 of link 1, slot 2 of link 0 and so on.
        if len(objects) > 2 * SLOTS:
            raise ValueError("an event holds at most %d objects" % (2 * SLOTS))
        slots = ([], [])
        for index, word in enumerate(objects):
            slots[index % 2].append(word)
        bx1 = bx0 if bx1 is None else bx1
        if cycle0 is not None:
            self.frame(0, cycle0, bx0, slots[0], lengths[0], header_junk[0], filler)
        if cycle1 is not None:
            self.frame(1, cycle1, bx1, slots[1], lengths[1], header_junk[1], filler)
        starts = [c for c in (cycle0, cycle1) if c is not None]
        return max(starts) + SLOTS

    # PACKETS

    def packet(self, link, cycle, op, target, tile, addr, data=0, junk=0):
        self.put(link, cycle, packet_header(op, target, tile, addr, junk))
        if data is not None:
            self.put(link, cycle + 1, (junk << 16) | (data & 0xFFFF))

    def write(self, link, cycle, tile, addr, value, junk=0):
        self.packet(link, cycle, OP_WRITE, TARGET_TILE, tile, addr, value, junk)

    def write_all(self, link, cycle, addr, value, junk=0):
        self.packet(link, cycle, OP_WRITE, TARGET_ALL, junk & 0xF, addr, value, junk)

    def write_top(self, link, cycle, addr, value, junk=0):
        self.packet(link, cycle, OP_WRITE, TARGET_TOP, junk & 0xF, addr, value, junk)

    def read(self, link, cycle, tile, addr, junk=0):
        self.packet(link, cycle, OP_READ, TARGET_TILE, tile, addr, junk & 0xFFFF, junk)

    def read_top(self, link, cycle, addr, junk=0):
        self.packet(link, cycle, OP_READ, TARGET_TOP, junk & 0xF, addr, junk & 0xFFFF, junk)

    # PORT VALUES

    def cycles(self, length=None):
        length = max(self.last, length or 0)
        result = []
        for cycle in range(length):
            soe0, data0 = self.words.get((0, cycle), (0, 0))
            soe1, data1 = self.words.get((1, cycle), (0, 0))
            result.append(Cycle(0 if cycle in self.low else 1,
                                int((0, cycle) in self.words), soe0, data0,
                                int((1, cycle) in self.words), soe1, data1))
        return result


def stimulus_line(port):
    value = (port.rst_n << 132 | port.valid0 << 131 | port.soe0 << 130 | port.data0 << 66
             | port.valid1 << 65 | port.soe1 << 64 | port.data1)
    return "%034x" % value
