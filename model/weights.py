# Weight memory layout

import numpy as np

from melodica import NETWORK_INPUTS, SUBBANDS, Weights

WORDS = 24
WORD_BYTES = 32
PHASES = 4
REGISTERS_PER_WORD = 8
MIN_CHANNELS = 6
MAX_CHANNELS = 10


def _signed_byte(value):
    return int(value) & 0xFF


def _from_byte(value):
    return value - 256 if value >= 128 else value


def pack_weights(weights):
    """24 words of 256 bits, word 4*B + p for subband B and engine phase p."""
    channels = weights.channels
    assert MIN_CHANNELS <= channels <= MAX_CHANNELS
    words = []
    for band in range(len(SUBBANDS)):
        for phase in range(PHASES):
            data = bytearray(WORD_BYTES)

            # place channels p and p + 4
            for slot, channel in enumerate((phase, phase + 4)):
                if channel < channels:
                    data[10 * slot:10 * slot + 10] = bytes(_signed_byte(v) for v in weights.hidden[band, channel])
                    data[30 + slot] = _signed_byte(weights.output[band, channel])

            # place channels 8 and 9 for wider networks
            if phase < 2 and phase + 8 < channels:
                data[20:30] = bytes(_signed_byte(v) for v in weights.hidden[band, phase + 8])
            if phase >= 2 and phase + 6 < channels:
                data[20] = _signed_byte(weights.output[band, phase + 6])

            words.append(int.from_bytes(bytes(data), "little"))
    return words


def unpack_weights(words, channels):
    assert len(words) == WORDS
    hidden = np.zeros((len(SUBBANDS), channels, NETWORK_INPUTS), dtype=np.int64)
    output = np.zeros((len(SUBBANDS), channels), dtype=np.int64)
    for band in range(len(SUBBANDS)):
        for phase in range(PHASES):
            data = words[4 * band + phase].to_bytes(WORD_BYTES, "little")
            for slot, channel in enumerate((phase, phase + 4)):
                if channel < channels:
                    hidden[band, channel] = [_from_byte(v) for v in data[10 * slot:10 * slot + 10]]
                    output[band, channel] = _from_byte(data[30 + slot])
            if phase < 2 and phase + 8 < channels:
                hidden[band, phase + 8] = [_from_byte(v) for v in data[20:30]]
            if phase >= 2 and phase + 6 < channels:
                output[band, phase + 6] = _from_byte(data[20])
    return Weights(hidden, output)


def register_values(word):
    """WEIGHT_DATA0..7 of one word, bits 31:0 first."""
    return [(word >> (32 * index)) & 0xFFFFFFFF for index in range(REGISTERS_PER_WORD)]


def weights_hex_lines(words):
    lines = []
    for word in words:
        lines.extend(f"{value:08x}" for value in register_values(word))
    return lines


def read_weights_hex(lines):
    """Weight sets from weights.hex lines, 192 lines a set."""
    values = [int(line, 16) for line in lines if line.strip()]
    per_set = WORDS * REGISTERS_PER_WORD
    assert len(values) % per_set == 0
    sets = []
    for start in range(0, len(values), per_set):
        words = []
        for word in range(WORDS):
            registers = values[start + REGISTERS_PER_WORD * word:start + REGISTERS_PER_WORD * (word + 1)]
            words.append(sum(value << (32 * index) for index, value in enumerate(registers)))
        sets.append(words)
    return sets
