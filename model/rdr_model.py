# ============================================================================
# rdr_model.py
# Packet-level reference model of the Tulle-RDR engine
# ============================================================================

import zlib
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

OP_ROW = 1
OP_KERNEL = 2
OP_GRID = 3
OP_REG_WRITE = 4
OP_REG_READ = 5

KIND_PIXELS = 0
KIND_READ = 1
KIND_ERROR = 2
KIND_CRC = 3

BAD_OPCODE = 1
TRUNCATED = 2
BAD_RANGE = 3
BAD_ADDRESS = 4
ROW_UNEXPECTED = 5

REG_ID = 0x00
REG_STRIP_X = 0x01
REG_ROW_OFFSET = 0x02
REG_SHIFT = 0x03
REG_KERNEL_SET = 0x04
REG_STRIP_START = 0x05
REG_STATUS = 0x06
REG_ERRORS = 0x07

ROW_PIXELS = 96
ROW_BEATS = 6
KERNEL_SIZE = 9
TAPS = 81
KERNELS = 4
GRID_NODES = 17
NODES = GRID_NODES * GRID_NODES
COUNTER_MAX = 0xFFFF


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def crc32(data, crc=0):
    return zlib.crc32(bytes(data), crc)


def coefficient(nodes, fx, fy):
    """Bilinear coefficient, rounded to nearest with ties away from zero.

    nodes are (N(gx, gy), N(gx + 1, gy), N(gx, gy + 1), N(gx + 1, gy + 1)).
    """
    n00, n10, n01, n11 = nodes
    total = ((64 - fy) * (64 - fx) * n00 + (64 - fy) * fx * n10
             + fy * (64 - fx) * n01 + fy * fx * n11)
    magnitude = (abs(total) + 2048) >> 12
    return -magnitude if total < 0 else magnitude


def output_pixel(weighted, shift):
    """Shift with round to nearest even, then saturate to 12 bits."""
    if shift == 0:
        value = weighted
    else:
        value = weighted >> shift
        remainder = weighted - (value << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and value & 1):
            value += 1
    return min(max(value, 0), 4095)


def pack_pixels(pixels):
    data = 0
    for q, value in enumerate(pixels):
        data |= (value & 0xFFF) << (12 * q)
    return data


# ----------------------------------------------------------------------------
# Render beats
# ----------------------------------------------------------------------------

@dataclass
class RenderBeat:
    kind: int
    last: int
    data: int
    # A response that is no barrier may leave after any whole pass whose
    # index in the fixed order lies in [earliest, latest]. None for beats
    # whose place is fixed.
    earliest: int = None
    latest: int = None

    @property
    def floating(self):
        return self.earliest is not None

    def word(self):
        return (self.last << 98) | (self.kind << 96) | self.data


class UnwrittenMemory(Exception):
    pass


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class RdrModel:

    def __init__(self, pixels=4):
        self.pixels = pixels
        self.width = 16 * pixels
        self.beats_per_pass = self.width // 8
        self.max_strip_x = 1024 - self.width
        self.max_row_offset = 88 - self.width

        # Memories are kept through a reset and are unknown at power-up
        self.kernel_words = [[None] * TAPS for _ in range(2)]
        self.grid_nodes = [None] * NODES

        self.out = []
        self.reset()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def reset(self):
        self.strip_x = 0
        self.row_offset = 0
        self.shift = 0
        self.kernel_set = 0
        self.strip_y0 = 0
        self.strip_rows = 0

        self.strip_open = False
        self.rows_received = 0
        self.passes_finished = 0
        self.error_count = 0
        self.discard_count = 0

        self.rows = []
        self.signature = 0

        self.fixed_count = 0
        self.barrier_mark = 0

        self.packet = None
        self.skipping = False

    # ------------------------------------------------------------------------
    # Mask stream
    # ------------------------------------------------------------------------

    def beat(self, data, first):
        """Take one transferred mask beat and append its render beats."""
        if first:
            if self.packet is not None:
                self._truncate()
            self._header(data)
            return

        if self.packet is None:
            # Beats behind a packet that was answered with an error are
            # covered by that response and are not counted.
            if not self.skipping:
                self.discard_count = min(self.discard_count + 1, COUNTER_MAX)
            return

        packet = self.packet
        op = packet["op"]
        if op == OP_ROW:
            for k in range(16):
                packet["pixels"].append((data >> (8 * k)) & 0xFF)
        elif op == OP_KERNEL:
            self.kernel_words[packet["set"]][packet["address"]] = data & ((1 << 48) - 1)
        elif op == OP_GRID:
            self.grid_nodes[packet["address"]] = data & ((1 << 64) - 1)
        packet["address"] += 1
        packet["remaining"] -= 1

        if packet["remaining"] == 0:
            self.packet = None
            if op == OP_ROW:
                self._accept_row(packet["pixels"])

    def run(self, beats):
        """beats: iterable of (first, data), or the string 'reset'.

        A reset empties the output queue, so which of the beats listed ahead
        of it leave the engine depends on the timing of the streams.
        """
        for item in beats:
            if item == "reset":
                self.reset()
            else:
                first, data = item
                self.beat(data, first)
        return self.out

    # ------------------------------------------------------------------------
    # Header decode
    # ------------------------------------------------------------------------

    def _header(self, data):
        op = data & 0xF
        header_bits = (data >> 8) & 0xFF
        self.skipping = False

        if op == OP_ROW:
            if self.strip_open and self.rows_received < self.strip_rows + 8:
                self.packet = dict(op=op, header_bits=header_bits, remaining=ROW_BEATS,
                                   address=0, pixels=[])
            else:
                self._error(ROW_UNEXPECTED, op, header_bits, barrier=False)
                self.skipping = True

        elif op == OP_KERNEL:
            kernel_set = (data >> 4) & 1
            first = (data >> 8) & 0xFF
            count = (data >> 16) & 0xFF
            barrier = kernel_set == self.kernel_set
            if barrier:
                self._barrier()
            if count < 1 or first + count > TAPS:
                self._error(BAD_RANGE, op, header_bits, barrier=barrier)
                self.skipping = True
            else:
                self.packet = dict(op=op, header_bits=header_bits, remaining=count,
                                   address=first, set=kernel_set)

        elif op == OP_GRID:
            first = (data >> 8) & 0x1FFFF
            count = (data >> 32) & 0x1FF
            self._barrier()
            if count < 1 or first + count > NODES:
                self._error(BAD_RANGE, op, header_bits, barrier=True)
                self.skipping = True
            else:
                self.packet = dict(op=op, header_bits=header_bits, remaining=count,
                                   address=first)

        elif op == OP_REG_WRITE:
            self._barrier()
            self._register_write(header_bits, (data >> 32) & 0xFFFFFFFF)

        elif op == OP_REG_READ:
            self._barrier()
            self._register_read(header_bits)

        else:
            self._error(BAD_OPCODE, op, header_bits, barrier=False)
            self.skipping = True

    def _truncate(self):
        packet = self.packet
        self.packet = None
        self._error(TRUNCATED, packet["op"], packet["header_bits"], barrier=False)

    def _barrier(self):
        # Passes are rendered as soon as their rows arrive, so every pass that
        # the received rows allow is already in the output.
        self.barrier_mark = self.fixed_count

    # ------------------------------------------------------------------------
    # Responses
    # ------------------------------------------------------------------------

    def _emit_fixed(self, kind, last, data):
        self.out.append(RenderBeat(kind, last, data))
        self.fixed_count += 1
        if kind != KIND_PIXELS and kind != KIND_CRC:
            self.barrier_mark = self.fixed_count

    def _error(self, code, op, header_bits, barrier):
        self.error_count = min(self.error_count + 1, COUNTER_MAX)
        data = code | (op << 8) | (header_bits << 16)
        if barrier:
            self._emit_fixed(KIND_ERROR, 1, data)
        else:
            self.out.append(RenderBeat(KIND_ERROR, 1, data,
                                       self.barrier_mark, self.fixed_count))

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def register_value(self, address):
        if address == REG_ID:
            return (0x5244 << 16) | (1 << 8) | self.pixels
        if address == REG_STRIP_X:
            return self.strip_x
        if address == REG_ROW_OFFSET:
            return self.row_offset
        if address == REG_SHIFT:
            return self.shift
        if address == REG_KERNEL_SET:
            return self.kernel_set
        if address == REG_STRIP_START:
            return self.strip_y0 | (self.strip_rows << 16)
        if address == REG_STATUS:
            return (self.rows_received | (self.passes_finished << 16)
                    | (int(self.strip_open) << 31))
        if address == REG_ERRORS:
            return self.error_count | (self.discard_count << 16)
        return None

    def _register_read(self, address):
        value = self.register_value(address)
        if value is None:
            self._error(BAD_ADDRESS, OP_REG_READ, address, barrier=True)
        else:
            self._emit_fixed(KIND_READ, 1, value | (address << 32))

    def _register_write(self, address, value):
        def bad_range():
            self._error(BAD_RANGE, OP_REG_WRITE, address, barrier=True)

        if address == REG_STRIP_X:
            x = value & 0x3FF
            if x > self.max_strip_x:
                bad_range()
            else:
                self.strip_x = x
        elif address == REG_ROW_OFFSET:
            offset = value & 0x7F
            if offset > self.max_row_offset:
                bad_range()
            else:
                self.row_offset = offset
        elif address == REG_SHIFT:
            self.shift = value & 0x3F
        elif address == REG_KERNEL_SET:
            self.kernel_set = value & 1
        elif address == REG_STRIP_START:
            y0 = value & 0x3FF
            rows = (value >> 16) & 0x7FF
            if rows < 1 or y0 + rows > 1024:
                bad_range()
            else:
                self.strip_y0 = y0
                self.strip_rows = rows
                self.strip_open = True
                self.rows_received = 0
                self.passes_finished = 0
                self.rows = []
                self.signature = 0
        else:
            self._error(BAD_ADDRESS, OP_REG_WRITE, address, barrier=True)

    # ------------------------------------------------------------------------
    # Rendering
    # ------------------------------------------------------------------------

    def _accept_row(self, pixels):
        self.rows.append(pixels)
        self.rows_received += 1
        while (self.strip_open and self.passes_finished < self.strip_rows
               and len(self.rows) >= self.passes_finished + KERNEL_SIZE):
            self._render_pass(self.passes_finished)

    def _kernel_tap(self, k, i, j):
        word = self.kernel_words[self.kernel_set][KERNEL_SIZE * i + j]
        if word is None:
            raise UnwrittenMemory("pass reads a kernel word that was never written")
        return signed(word >> (12 * k), 12)

    def _node(self, k, gx, gy):
        word = self.grid_nodes[GRID_NODES * gy + gx]
        if word is None:
            raise UnwrittenMemory("pass reads a grid node that was never written")
        return signed(word >> (16 * k), 16)

    def pixel(self, r, c):
        x = self.strip_x + c
        y = self.strip_y0 + r
        gx, fx = divmod(x, 64)
        gy, fy = divmod(y, 64)
        weighted = 0
        for k in range(KERNELS):
            acc = 0
            for i in range(KERNEL_SIZE):
                row = self.rows[r + i]
                for j in range(KERNEL_SIZE):
                    acc += self._kernel_tap(k, i, j) * row[self.row_offset + c + j]
            nodes = (self._node(k, gx, gy), self._node(k, gx + 1, gy),
                     self._node(k, gx, gy + 1), self._node(k, gx + 1, gy + 1))
            weighted += coefficient(nodes, fx, fy) * acc
        return output_pixel(weighted, self.shift)

    def _render_pass(self, r):
        pixels = [self.pixel(r, c) for c in range(self.width)]
        for b in range(self.beats_per_pass):
            data = pack_pixels(pixels[8 * b:8 * b + 8])
            self.signature = crc32(data.to_bytes(12, "little"), self.signature)
            self._emit_fixed(KIND_PIXELS, int(b == self.beats_per_pass - 1), data)
        self.passes_finished += 1

        if self.passes_finished == self.strip_rows:
            self._emit_fixed(KIND_CRC, 1, self.signature | (self.strip_rows << 32))
            self.strip_open = False


# ----------------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------------

def row_packet(pixels):
    beats = [(1, OP_ROW)]
    for b in range(ROW_BEATS):
        data = 0
        for k in range(16):
            data |= (pixels[16 * b + k] & 0xFF) << (8 * k)
        beats.append((0, data))
    return beats


def kernel_packet(kernel_set, first, words):
    header = OP_KERNEL | (kernel_set << 4) | (first << 8) | (len(words) << 16)
    return [(1, header)] + [(0, word) for word in words]


def grid_packet(first, nodes):
    header = OP_GRID | (first << 8) | (len(nodes) << 32)
    return [(1, header)] + [(0, node) for node in nodes]


def register_write(address, value):
    return [(1, OP_REG_WRITE | (address << 8) | (value << 32))]


def register_read(address):
    return [(1, OP_REG_READ | (address << 8))]


def kernel_word(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= (tap & 0xFFF) << (12 * k)
    return word


def grid_node(coefficients):
    word = 0
    for k, value in enumerate(coefficients):
        word |= (value & 0xFFFF) << (16 * k)
    return word
