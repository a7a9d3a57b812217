#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the replay vectors under tests/cases
# ============================================================================

import argparse
import pathlib
import random

import rdr_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
RULE = "// " + "=" * 76

# Mask entry: [129] end of list, [128] msk_first, [127:0] msk_data.
# Render entry: [99] present, [98] rnd_last, [97:96] rnd_kind, [95:0] rnd_data.
MASK_END = 1 << 129
RENDER_PRESENT = 1 << 99


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_row(rng, style):
    if style == "edges":
        row = []
        level = rng.choice([0, 255])
        for _ in range(96):
            if rng.random() < 0.08:
                level = 255 - level
                row.append(rng.randint(1, 254))
            else:
                row.append(level)
        return row
    if style == "full":
        return [255] * 96
    return [rng.randint(0, 255) for _ in range(96)]


def random_kernel_set(rng, extreme=False):
    words = []
    for _ in range(m.TAPS):
        if extreme:
            taps = [rng.choice([2047, -2048, 0, 1, -1]) for _ in range(m.KERNELS)]
        else:
            taps = [rng.randint(-2048, 2047) for _ in range(m.KERNELS)]
        words.append(m.kernel_word(taps))
    return words


def random_grid(rng):
    nodes = []
    for _ in range(m.NODES):
        coefficients = []
        for k in range(m.KERNELS):
            if rng.random() < 0.1:
                coefficients.append(rng.choice([32767, -32768, 0, 1, -1]))
            else:
                coefficients.append(rng.randint(-32768, 32767))
        nodes.append(m.grid_node(coefficients))
    return nodes


def strip(rng, y0, rows, style="random"):
    beats = m.register_write(m.REG_STRIP_START, y0 | (rows << 16))
    for _ in range(rows + 8):
        beats += m.row_packet(random_row(rng, style))
    return beats


def build_stream(pixels, seed):
    rng = random.Random(seed * 10 + pixels)
    width = 16 * pixels
    stream = []

    # Reset values and identity
    for address in range(8):
        stream += m.register_read(address)

    # Stray beat and bad opcode with no pass pending
    stream += [(0, rng.getrandbits(128))]
    stream += [(1, 0x0E | (0x5A << 8)), (0, 0)]

    # Memories
    stream += m.kernel_packet(0, 0, random_kernel_set(rng))
    stream += m.kernel_packet(1, 0, random_kernel_set(rng, extreme=True))
    stream += m.grid_packet(0, random_grid(rng))

    # First strip, mid-strip status read
    stream += m.register_write(m.REG_STRIP_X, rng.randint(0, 1024 - width))
    stream += m.register_write(m.REG_ROW_OFFSET, rng.randint(0, 88 - width))
    stream += m.register_write(m.REG_SHIFT, 27)
    rows = strip(rng, 130, 6, "edges")
    stream += rows[:1 + 7 * 10]
    stream += m.register_read(m.REG_STATUS)
    stream += rows[1 + 7 * 10:]
    stream += m.register_read(m.REG_STATUS)

    # Illegal writes
    stream += m.register_write(m.REG_STRIP_X, 1024 - width + 1)
    stream += m.register_write(m.REG_ROW_OFFSET, 88 - width + 1)
    stream += m.register_write(m.REG_STRIP_START, 1000 | (25 << 16))
    stream += m.register_write(0x40, 1)

    # Largest origin and offset, rows 60 to 67, extreme kernels
    stream += m.register_write(m.REG_KERNEL_SET, 1)
    stream += m.register_write(m.REG_STRIP_X, 1024 - width)
    stream += m.register_write(m.REG_ROW_OFFSET, 88 - width)
    stream += m.register_write(m.REG_SHIFT, 40)
    stream += strip(rng, 60, 8, "full")

    # Row after the strip closed
    stream += m.register_read(m.REG_STATUS)
    stream += m.row_packet(random_row(rng, "random"))

    # Truncated kernel load into the inactive set, then switch
    partial = random_kernel_set(rng)
    stream += m.kernel_packet(0, 0, partial)[:1 + 40]
    stream += m.register_write(m.REG_KERNEL_SET, 0)

    # Origin 0, shift 0, saturation
    stream += m.register_write(m.REG_STRIP_X, 0)
    stream += m.register_write(m.REG_ROW_OFFSET, 0)
    stream += m.register_write(m.REG_SHIFT, 0)
    stream += strip(rng, 1020, 4, "random")

    # Abandoned strip
    stream += m.register_write(m.REG_SHIFT, 63)
    stream += strip(rng, 0, 20, "random")[:1 + 7 * 12]
    stream += m.register_write(m.REG_SHIFT, 30)
    stream += strip(rng, 511, 3, "edges")

    stream += m.register_read(m.REG_ERRORS)
    stream += m.register_read(m.REG_STATUS)
    return stream


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def banner(name, text):
    return [RULE, f"// {name}", f"// {text}", RULE]


def write_case(pixels, seed, folder):
    stream = build_stream(pixels, seed)
    out = m.RdrModel(pixels).run(stream)
    for beat in out:
        if beat.floating and beat.earliest != beat.latest:
            raise SystemExit(f"PIXELS={pixels}: a response has no fixed place")

    mask_name = f"rdr_p{pixels}_mask.hex"
    lines = banner(mask_name, f"Mask beats at PIXELS = {pixels}, written by model/gen_cases.py")
    for first, data in stream:
        lines.append(f"{(first << 128) | data:033x}")
    lines.append(f"{MASK_END:033x}")
    (folder / mask_name).write_text("\n".join(lines) + "\n")

    render_name = f"rdr_p{pixels}_render.hex"
    lines = banner(render_name, f"Render beats at PIXELS = {pixels}, written by model/gen_cases.py")
    for beat in out:
        lines.append(f"{RENDER_PRESENT | beat.word():025x}")
    lines.append(f"{0:025x}")
    (folder / render_name).write_text("\n".join(lines) + "\n")
    return len(stream), len(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for pixels in (3, 4, 5):
        beats_in, beats_out = write_case(pixels, args.seed, folder)
        print(f"PIXELS={pixels}: {beats_in} mask beats, {beats_out} render beats")


if __name__ == "__main__":
    main()
