#!/usr/bin/env python3
import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from vdec_model import Decoder, pack_rgb, pack_ycocg, read_hex, reset_registers, ycocg_to_rgb
from vdec_encoder import Encoder, StreamWriter, configuration
from gen_cases import picture

CASES = ["small", "config_change", "errors", "workload"]


# EXTRA PICTURES
# One block wide with several block rows, and widths that leave filled columns.
def narrow_stream():
    stream = StreamWriter()
    registers = reset_registers()
    shapes = [(8, 8, 0b111), (20, 6, 0b111), (8, 6, 0b110), (12, 4, 0b101), (36, 8, 0b111)]
    for index, (width, height, enables) in enumerate(shapes):
        changes = {"PIC_WIDTH": width, "PIC_HEIGHT": height, "PRED_ENABLE": enables,
                   "BLOCK_BITS": random.Random(index).choice([96, 160, 320])}
        registers = configuration(changes, registers)
        stream.configure(sorted(changes.items()))
        rgb = picture(width, height, 900 + index, ["texture", "edges", "stripes"])
        stream.data(Encoder(registers, seed=90 + index).encode(rgb).words)
    return stream.words


def block_lines(pictures):
    lines = []
    for picture_ in pictures:
        columns = -(-picture_.width // 8)
        for number, record in enumerate(picture_.blocks):
            column = record.block_column
            info = 0
            for value, bits in (
                    (number == 0, 1),
                    (number == len(picture_.blocks) - 1, 1),
                    (number == 0 and picture_.new_configuration, 1),
                    (record.block_row == 0, 1),
                    (column == 0, 1),
                    (column == columns - 1, 1),
                    (min(8, picture_.width - 8 * column), 4),
                    (record.mode, 2),
                    (record.qp, 3),
                    (column, 8)):
                info = (info << bits) | int(value)

            def flat(values, bits):
                number_ = 0
                for value in values:
                    number_ = (number_ << bits) | (value & ((1 << bits) - 1))
                return number_

            coefficients = [value for component in record.coefficients for band in component for value in band]
            residuals = [value for component in record.residual for row in component for value in row]
            pixels = []
            colors = []
            for row in range(2):
                for column_ in range(8):
                    pixel = tuple(record.reconstruction[component][row][column_] for component in range(3))
                    pixels.append(pack_ycocg(pixel))
                    colors.append(pack_rgb(ycocg_to_rgb(*pixel)))

            # the first element of each list lands in the lowest bits, like the packed arrays
            fields = [
                "%08x" % info,
                "%0144x" % flat(reversed(coefficients), 12),
                "%0144x" % flat(reversed(residuals), 12),
                "%0128x" % flat(reversed(pixels), 32),
                "%0128x" % flat(reversed(colors), 32),
            ]
            lines.append("".join(fields))
    return lines


# One line a block into the folder given: block info (32 bits), coefficients,
# residuals, pixels and RGB, each packed as the unit ports are.
def main():
    folder = sys.argv[1]
    lines = block_lines(Decoder().decode(narrow_stream()))
    for case in CASES:
        words = read_hex(os.path.join(root, "tests", "cases", case, "stream.hex"))
        lines += block_lines(Decoder().decode(words))
    with open(os.path.join(folder, "back_vectors.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "back_count.hex"), "w") as handle:
        handle.write("%08x\n" % len(lines))
    print("back_vectors: %d blocks" % len(lines))


if __name__ == "__main__":
    main()
