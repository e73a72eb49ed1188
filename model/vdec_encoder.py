import random

from vdec_model import (
    ADDRESS_OF, BLOCK_WIDTH, MUX_BITS, PACKET_CONFIG, PACKET_DATA, PADDING_BITS,
    block_qp, clamp, group_length, hadamard, initial_fullness, inverse_transform,
    neighbours, predict, reconstruct, register_value, request_order, reset_registers,
    rgb_to_ycocg,
    update_fullness, ycocg_to_rgb,
)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, count):
        self.value = (self.value << count) | (value & ((1 << count) - 1))
        self.length += count

    def mux_word(self, position):
        """64 bits from position, with zero bits past the end."""
        available = max(0, min(MUX_BITS, self.length - position))
        if available == 0:
            return 0
        bits = (self.value >> (self.length - position - available)) & ((1 << available) - 1)
        return bits << (MUX_BITS - available)


def value_size(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def group_size(values):
    return max(value_size(value) for value in values)


def group_values(coefficients, step):
    band, first = divmod(step, 2)
    return coefficients[band][4 * first:4 * first + 4]


def write_group(writer, values):
    size = group_size(values)
    writer.put((1 << size) - 1, size)
    if size < 12:
        writer.put(0, 1)
    for value in values:
        if size:
            writer.put(value, size)
    return group_length(size)


def forward_transform(residual):
    sums = [residual[0][n] + residual[1][n] for n in range(8)]
    differences = [residual[0][n] - residual[1][n] for n in range(8)]
    return [[sum(hadamard(k, n) * sums[n] for n in range(8)) for k in range(8)],
            [sum(hadamard(k, n) * differences[n] for n in range(8)) for k in range(8)]]


def quantize(value, qp):
    half = (1 << qp) >> 1
    magnitude = (abs(value) + half) >> qp
    return clamp(-magnitude if value < 0 else magnitude, -2048, 2047)


class EncodedPicture:
    pass


class BlockTrial:
    pass


class Encoder:
    """Turns an RGB picture into its compressed words under one configuration.

    offsets: 'zero', 'random' (uniform -2 to +1) or a list of offsets, one a block.
    ties: 'lowest' takes the lowest mode number among equal costs, 'random' draws one.
    guard moves the offset towards a lower QP where the block would underflow the rate buffer,
    and towards a higher one where it would overflow.
    """

    def __init__(self, registers, seed=1, offsets="zero", ties="random", padding=True, guard=True):
        self.registers = registers
        self.guard = guard
        self.random = random.Random(seed)
        self.offsets = offsets
        self.ties = ties
        self.padding = padding

    def trial(self, residuals, fullness, offset):
        """Coefficients, group lengths and padding of a block at one QP offset."""
        registers = self.registers
        trial = BlockTrial()
        trial.qp = block_qp(fullness, offset, registers)
        trial.coefficients = [[[quantize(value, trial.qp) for value in band]
                               for band in forward_transform(residual)] for residual in residuals]
        trial.lengths = [[group_length(group_size(group_values(coefficients, step)))
                          for step in range(4)] for coefficients in trial.coefficients]
        trial.bits = 6 + sum(map(sum, trial.lengths))
        trial.code = 0
        if self.padding:
            while (trial.code < 3 and fullness + trial.bits + PADDING_BITS[trial.code]
                   < registers["BLOCK_BITS"]):
                trial.code += 1
        total = fullness + trial.bits + PADDING_BITS[trial.code] - registers["BLOCK_BITS"]
        trial.low = total < 0
        trial.high = total > registers["RC_SIZE"]
        return trial

    def choose_offset(self, block):
        if self.offsets == "zero":
            return 0
        if self.offsets == "random":
            return self.random.randint(-2, 1)
        return self.offsets[block]

    def encode(self, rgb):
        registers = self.registers
        width = registers["PIC_WIDTH"]
        height = registers["PIC_HEIGHT"]
        if len(rgb) != height or any(len(line) != width for line in rgb):
            raise ValueError("picture is not %dx%d" % (width, height))

        # forward color, last column repeated into the filled columns
        columns = -(-width // BLOCK_WIDTH)
        padded_width = columns * BLOCK_WIDTH
        source = [[rgb_to_ycocg(*line[min(column, width - 1)]) for column in range(padded_width)]
                  for line in rgb]

        enabled = [mode for mode in range(3) if (registers["PRED_ENABLE"] >> mode) & 1] + [3]
        lines = [[None] * padded_width for _ in range(height)]
        fields = BitWriter()
        groups = [BitWriter() for _ in range(3)]
        field_lengths = []
        all_group_lengths = []
        modes = []
        fullness = initial_fullness(registers)
        underflow = overflow = False
        block = 0

        for block_row in range(height // 2):
            for block_column in range(columns):
                original = [[[source[2 * block_row + row][8 * block_column + column][component]
                              for column in range(8)] for row in range(2)] for component in range(3)]

                # neighbours as the decoder sees them
                edges = []
                for component in range(3):
                    left = above = None
                    if block_column > 0:
                        left = [lines[2 * block_row + row][8 * block_column - 1][component]
                                for row in range(2)]
                    if block_row > 0:
                        above = [lines[2 * block_row - 1][8 * block_column + column][component]
                                 for column in range(8)]
                    edges.append(neighbours(component, block_column, block_row, left, above))

                # mode with the smallest sum of absolute residuals
                costs = {}
                for mode in enabled:
                    cost = 0
                    for component in range(3):
                        prediction = predict(mode, component, *edges[component])
                        cost += sum(abs(original[component][row][column] - prediction[row][column])
                                    for row in range(2) for column in range(8))
                    costs[mode] = cost
                best = min(costs.values())
                candidates = [mode for mode in enabled if costs[mode] == best]
                mode = candidates[0] if self.ties == "lowest" else self.random.choice(candidates)

                # quantize, moving the QP offset when the rate buffer would leave its range
                offset = self.choose_offset(block)
                residuals = []
                for component in range(3):
                    prediction = predict(mode, component, *edges[component])
                    residuals.append([[original[component][row][column] - prediction[row][column]
                                       for column in range(8)] for row in range(2)])
                trial = self.trial(residuals, fullness, offset)
                if self.guard:
                    while trial.low and offset > -2:
                        offset -= 1
                        trial = self.trial(residuals, fullness, offset)
                    while trial.high and offset < 1:
                        offset += 1
                        trial = self.trial(residuals, fullness, offset)

                # reconstruct through the decoder functions
                for component in range(3):
                    prediction = predict(mode, component, *edges[component])
                    values = reconstruct(component, prediction,
                                         inverse_transform(trial.coefficients[component], trial.qp))
                    for row in range(2):
                        for column in range(8):
                            line = lines[2 * block_row + row]
                            if line[8 * block_column + column] is None:
                                line[8 * block_column + column] = [0, 0, 0]
                            line[8 * block_column + column][component] = values[row][column]

                # coefficient groups
                for step in range(4):
                    for component in range(3):
                        write_group(groups[component], group_values(trial.coefficients[component], step))
                lengths = trial.lengths
                bits = trial.bits
                code = trial.code
                field_length = 6 + PADDING_BITS[code]
                fields.put(mode, 2)
                fields.put(offset, 2)
                fields.put(code, 2)
                fields.put(0, PADDING_BITS[code])

                fullness, block_underflow, block_overflow = update_fullness(
                    fullness, bits + PADDING_BITS[code], registers)
                underflow |= block_underflow
                overflow |= block_overflow
                field_lengths.append(field_length)
                all_group_lengths.append(lengths)
                modes.append(mode)
                block += 1

        # mux words in request order
        writers = [fields] + groups
        positions = [0, 0, 0, 0]
        words = []
        requests = request_order(field_lengths, all_group_lengths)
        for substream in requests:
            value = writers[substream].mux_word(positions[substream])
            positions[substream] += MUX_BITS
            words += [value >> 32, value & 0xFFFFFFFF]

        result = EncodedPicture()
        result.words = words
        result.requests = requests
        result.modes = modes
        result.underflow = underflow
        result.overflow = overflow
        result.ycocg = [[tuple(pixel) for pixel in line] for line in lines]
        result.rgb = [[ycocg_to_rgb(*line[column]) for column in range(width)] for line in result.ycocg]
        result.field_lengths = field_lengths
        result.group_lengths = all_group_lengths
        return result


class StreamWriter:
    """Builds the word stream of a case: packets in order, with the stream index of every word."""

    def __init__(self):
        self.words = []

    def configure(self, writes):
        """writes: list of (register name or address, value)."""
        self.words.append((PACKET_CONFIG << 24) | len(writes))
        for name, value in writes:
            address = ADDRESS_OF[name] if isinstance(name, str) else name
            self.words.append((address << 24) | (value & 0xFFFF))

    def data(self, words, packet_words=None):
        """Compressed words in packets of at most packet_words (a number or a list of sizes)."""
        position = 0
        sizes = packet_words if isinstance(packet_words, list) else None
        while position < len(words):
            if sizes:
                size = sizes.pop(0)
            else:
                size = packet_words or 65535
            size = min(size, len(words) - position, 65535)
            self.words.append((PACKET_DATA << 24) | size)
            self.words += words[position:position + size]
            position += size

    def unknown(self, packet_type, payload):
        self.words.append((packet_type << 24) | len(payload))
        self.words += payload


def full_configuration(registers):
    """Writes of every register, in address order."""
    return [(name, registers[name]) for name in sorted(ADDRESS_OF, key=ADDRESS_OF.get)]


def configuration(changes, base=None):
    """Register values as the receiver would hold them after writing changes over base."""
    registers = dict(base or reset_registers())
    for name, value in changes.items():
        registers[name] = register_value(ADDRESS_OF[name], value)[1]
    registers["RC_INIT"] = min(registers["RC_INIT"], registers["RC_SIZE"])
    return registers
