# ============================================================================
# test_rdr_model.py
# Unit tests of the reference model arithmetic
# ============================================================================

import random

import rdr_model as m


def test_crc_check_value():
    assert m.crc32(b"123456789") == 0xCBF43926


def test_crc_runs_across_beats():
    data = bytes(range(24))
    assert m.crc32(data[12:], m.crc32(data[:12])) == m.crc32(data)


def test_coefficient_ties_away_from_zero():
    # fy = 0 and fx = 32 give (N0 + N1) / 2
    assert m.coefficient((1, 0, 0, 0), 32, 0) == 1
    assert m.coefficient((-1, 0, 0, 0), 32, 0) == -1
    assert m.coefficient((3, 0, 0, 0), 32, 0) == 2
    assert m.coefficient((-3, 0, 0, 0), 32, 0) == -2
    assert m.coefficient((1, 1, 0, 0), 32, 0) == 1


def test_coefficient_corners_and_range():
    nodes = (32767, -32768, 100, -100)
    assert m.coefficient(nodes, 0, 0) == 32767
    for _ in range(2000):
        nodes = tuple(random.randint(-32768, 32767) for _ in range(4))
        value = m.coefficient(nodes, random.randint(0, 63), random.randint(0, 63))
        assert min(nodes) <= value <= max(nodes)


def test_output_ties_to_even():
    assert m.output_pixel(1, 1) == 0
    assert m.output_pixel(3, 1) == 2
    assert m.output_pixel(5, 1) == 2
    assert m.output_pixel(7, 1) == 4
    assert m.output_pixel(6 << 20 | 1 << 19, 20) == 6
    assert m.output_pixel(7 << 20 | 1 << 19, 20) == 8
    assert m.output_pixel((7 << 20 | 1 << 19) + 1, 20) == 8


def test_output_saturates():
    assert m.output_pixel(4095, 0) == 4095
    assert m.output_pixel(4096, 0) == 4095
    assert m.output_pixel(-1, 0) == 0
    assert m.output_pixel(-(1 << 45), 3) == 0
    assert m.output_pixel((1 << 45) - 1, 63) == 0
    assert m.output_pixel(-(1 << 44), 45) == 0
    assert m.output_pixel(3 << 44, 45) == 2


def test_registers_and_errors():
    model = m.RdrModel(pixels=4)
    stream = (m.register_read(m.REG_ID)
              + [(0, 0xAB)]
              + [(1, 0x0F | 0x1200)]
              + [(0, 0)]
              + m.register_write(m.REG_STRIP_X, 961)
              + m.register_write(m.REG_STATUS, 0)
              + m.register_read(m.REG_ERRORS))
    out = model.run(stream)
    words = [(beat.kind, beat.data) for beat in out]
    assert words == [
        (m.KIND_READ, 0x52440104),
        (m.KIND_ERROR, 0x12 << 16 | 0xF << 8 | m.BAD_OPCODE),
        (m.KIND_ERROR, 0x01 << 16 | 4 << 8 | m.BAD_RANGE),
        (m.KIND_ERROR, 0x06 << 16 | 4 << 8 | m.BAD_ADDRESS),
        (m.KIND_READ, 0x07 << 32 | 1 << 16 | 3),
    ]


def test_discarded_beats():
    model = m.RdrModel(pixels=5)
    stream = ([(0, 1)]
              + [(1, 0x09), (0, 2), (0, 3)]
              + m.row_packet([0] * 96)
              + m.register_write(m.REG_SHIFT, 1) + [(0, 4)]
              + [(1, m.OP_GRID)] + [(0, 5)]
              + m.register_read(m.REG_ERRORS))
    out = model.run(stream)
    assert [beat.data & 0xFF for beat in out[:-1]] == [m.BAD_OPCODE, m.ROW_UNEXPECTED, m.BAD_RANGE]
    assert out[-1].data == 0x07 << 32 | 2 << 16 | 3

    model.reset()
    out = model.run([(0, 6), (0, 7)] + m.register_read(m.REG_ERRORS))
    assert out[-1].data == 0x07 << 32 | 2 << 16


def test_single_tap_pass():
    pixels = 3
    model = m.RdrModel(pixels=pixels)
    width = 16 * pixels
    words = [0] * m.TAPS
    words[4 * 9 + 4] = m.kernel_word([1, 0, 0, 0])
    nodes = [m.grid_node([1 << 14, 0, 0, 0])] * m.NODES
    stream = (m.kernel_packet(0, 0, words) + m.grid_packet(0, nodes)
              + m.register_write(m.REG_SHIFT, 14)
              + m.register_write(m.REG_STRIP_START, 1 << 16))
    rows = [[(a * 7 + p) & 0xFF for p in range(96)] for a in range(9)]
    for row in rows:
        stream += m.row_packet(row)
    out = model.run(stream)
    assert [beat.kind for beat in out] == [m.KIND_PIXELS] * (width // 8) + [m.KIND_CRC]
    for b in range(width // 8):
        for q in range(8):
            assert (out[b].data >> (12 * q)) & 0xFFF == rows[4][8 * b + q + 4]
    signature = m.crc32(b"".join(beat.data.to_bytes(12, "little") for beat in out[:-1]))
    assert out[-1].data == signature | (1 << 32)
