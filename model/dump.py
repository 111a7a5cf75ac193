#!/usr/bin/env python3
# Intermediate value dump for unit tests

import argparse
import os
import sys

# limit numerical library threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

import melodica
import stream
import weights as weight_memory

# Stored widths in bits, from the bit width derivation (model/widths.py)
BITS = {
    "input": 12, "L1": 14, "H1": 13, "LL1": 14, "LH1": 14, "HL1": 14, "HH1": 14,
    "L2": 14, "H2": 14, "LL2": 14, "LH2": 15, "HL2": 15, "HH2": 15,
    "L2_inverse": 15, "H2_inverse": 15, "LL1_inverse": 16, "L1_inverse": 16, "H1_inverse": 15,
    "rebuilt": 16, "output": 12, "centre": 12,
}
NETWORK_BITS = {"accumulator": 19, "hidden": 8, "sum": 20, "gain": 9}


def value_bits(name):
    if name in BITS:
        return BITS[name]
    band, _, part = name.partition("_")
    if part == "shrunk":
        return BITS[band]
    return NETWORK_BITS[part]


def hex_lines(values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    return [f"{int(value) & mask:0{digits}x}" for value in np.asarray(values).ravel()]


def window_lines(windows):
    # Pack nine int8 values a line, x[0] in bits 7:0, as the engine's window port
    lines = []
    for window in windows.reshape(-1, 9):
        packed = 0
        for index, value in enumerate(window):
            packed |= (int(value) & 0xFF) << (8 * index)
        lines.append(f"{packed:018x}")
    return lines


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def load_frame(folder, number):
    frames = [tuple(int(field) for field in line.split()) for line in read_lines(os.path.join(folder, "frames.txt"))]
    beats = [int(line, 16) for line in read_lines(os.path.join(folder, "input.hex"))]
    repair = stream.InputRepair([(width, height) for width, height, _, _, _ in frames]).feed_all(beats)
    width, height, noise, weight_set, _ = frames[number]
    sets = weight_memory.read_weights_hex(read_lines(os.path.join(folder, "weights.hex")))
    return repair.frames[number], weight_memory.unpack_weights(sets[weight_set], melodica.HIDDEN_CHANNELS), noise


def write(folder, file_name, lines, shape, bits, index):
    with open(os.path.join(folder, file_name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    rows = shape[0]
    columns = shape[1] if len(shape) > 1 else 1
    items = int(np.prod(shape[2:])) if len(shape) > 2 else 1
    index.append(f"{file_name} {rows} {columns} {items} {bits}")


def main():
    parser = argparse.ArgumentParser(description="Dump intermediate values of one frame of a case as hex files")
    parser.add_argument("case", help="case folder, for example tests/cases/sizes")
    parser.add_argument("frame", type=int, help="frame number in the case")
    parser.add_argument("out", help="folder for the hex files")
    parser.add_argument("--stripe", type=int, action="append", help="stripe to dump (default: every used stripe)")
    parser.add_argument("--names", nargs="*", help="values to dump (default: all)")
    arguments = parser.parse_args()

    image, weights, noise = load_frame(arguments.case, arguments.frame)
    stripes, output = melodica.process_frame(image, weights, noise)
    os.makedirs(arguments.out, exist_ok=True)
    index = ["# file rows columns items_per_value bits; values row-major, two's complement, items of one value on consecutive lines"]

    # write the whole frame
    write(arguments.out, "frame_input.hex", hex_lines(image, 12), image.shape, 12, index)
    write(arguments.out, "frame_output.hex", hex_lines(output, 12), output.shape, 12, index)

    # write each stripe's values
    chosen = arguments.stripe if arguments.stripe else range(len(stripes))
    for number in chosen:
        values = stripes[number]
        for name in sorted(values):
            if arguments.names and name not in arguments.names:
                continue
            file_name = f"stripe{number}_{name}.hex"
            if name.endswith("_window"):
                write(arguments.out, file_name, window_lines(values[name]), values[name].shape[:2], 72, index)
            else:
                bits = value_bits(name)
                write(arguments.out, file_name, hex_lines(values[name], bits), values[name].shape, bits, index)
        print(f"stripe {number}: values written")

    with open(os.path.join(arguments.out, "index.txt"), "w") as handle:
        handle.write("\n".join(index) + "\n")
    print(f"wrote {len(index) - 1} files and index.txt to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
