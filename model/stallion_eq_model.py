# ----------------------------------------------------------------------------
# stallion_eq_model.py
# Reference model of the equalizer slice
# ----------------------------------------------------------------------------

# ============================================================================
# Sizes
# ============================================================================

LANES            = 2
ROWS             = 8
DIMENSIONS       = 8
SUBCARRIERS      = 64
BANKS            = 2

SAMPLE_BITS      = 6
COEFFICIENT_BITS = 8
OUTPUT_BITS      = 8
INDEX_BITS       = 6
SUM_BITS         = 17
ROUNDING         = 8
SHIFT            = 4
UNITY            = 64
LATENCY_CYCLES   = 7
COUNT_BITS       = 16

# ============================================================================
# Register map
# ============================================================================

ADDRESS_ID            = 0x000
ADDRESS_STATUS        = 0x004
ADDRESS_CLEAR         = 0x008
ADDRESS_PARITY_COUNT1 = 0x010
ADDRESS_SAT_COUNT0    = 0x014
ADDRESS_SAT_COUNT1    = 0x018
ADDRESS_SWAP_COUNT    = 0x01C
ADDRESS_ACTIVE_BANK0  = 0x020
ADDRESS_ACTIVE_BANK1  = 0x024

IDENTIFICATION = 0x5345_0100 | LANES

STATUS_PARITY1 = 1 << 1

CLEAR_SAT_COUNT0     = 1 << 0
CLEAR_SAT_COUNT1     = 1 << 1
CLEAR_SWAP_COUNT     = 1 << 2
CLEAR_PARITY_COUNT1  = 1 << 3

COUNT_MASK = (1 << COUNT_BITS) - 1

# ============================================================================
# Fixed-point helpers
# ============================================================================


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def dimension(carrier, polarization, quadrature):
    return 4 * carrier + 2 * polarization + quadrature

# ============================================================================
# Arithmetic
# ============================================================================


def row_output(coefficients, samples):
    """One output sample and whether it was clipped."""
    total = sum(c * x for c, x in zip(coefficients, samples))
    total += ROUNDING

    # The sum must fit the 17-bit accumulator
    assert -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1))

    # Python shifts negative integers arithmetically
    return saturate(total >> SHIFT, OUTPUT_BITS)


def equalize(matrix, samples):
    """Eight outputs and whether any of them was clipped."""
    outputs = []
    saturated = False
    for row in matrix:
        value, clipped = row_output(row, samples)
        outputs.append(value)
        saturated |= clipped
    return outputs, saturated


def identity_matrix():
    return [[UNITY if k == j else 0 for j in range(DIMENSIONS)] for k in range(ROWS)]

# ============================================================================
# Word layout
# ============================================================================


def pack_fields(values, bits):
    word = 0
    for position, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * position)
    return word


def unpack_fields(word, bits, count):
    return [to_signed(word >> (bits * position), bits) for position in range(count)]


def pack_samples(samples):
    return pack_fields(samples, SAMPLE_BITS)


def unpack_samples(word):
    return unpack_fields(word, SAMPLE_BITS, DIMENSIONS)


def pack_row(coefficients):
    """tap_wr_data and macro word: c_kj at bits [8j+7:8j]."""
    return pack_fields(coefficients, COEFFICIENT_BITS)


def unpack_row(word):
    return unpack_fields(word, COEFFICIENT_BITS, DIMENSIONS)


def pack_outputs(outputs):
    return pack_fields(outputs, OUTPUT_BITS)


def pack_lanes(values, bits):
    """Port vector with lane l at [bits*l + bits-1 : bits*l]."""
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * lane)
    return word


def macro_group(index):
    """0 for group E (even subcarriers), 1 for group O."""
    return index & 1


def macro_address(bank, index):
    return (bank << 5) | (index >> 1)

# ============================================================================
# Tap store and banks
# ============================================================================


class TapStore:
    """Sixteen macros of 64 words, and the active bank bit of each subcarrier."""

    def __init__(self):
        self.words = [[[None] * 64 for _ in range(ROWS)] for _ in range(2)]
        self.active_bank = [0] * SUBCARRIERS

    def shadow_bank(self, index):
        return 1 - self.active_bank[index]

    def write_row(self, index, row, word):
        """A tap write always lands in the shadow bank."""
        address = macro_address(self.shadow_bank(index), index)
        self.words[macro_group(index)][row][address] = word

    def write_matrix(self, index, matrix):
        for row, coefficients in enumerate(matrix):
            self.write_row(index, row, pack_row(coefficients))

    def swap(self, index):
        """The whole matrix changes at one edge, so a read sees one bank only."""
        self.active_bank[index] ^= 1

    def clear_banks(self):
        """dsp_rst_n and tap_rst_n asserted together."""
        self.active_bank = [0] * SUBCARRIERS

    def matrix(self, index, bank=None):
        if bank is None:
            bank = self.active_bank[index]
        address = macro_address(bank, index)
        rows = [self.words[macro_group(index)][row][address] for row in range(ROWS)]
        if None in rows:
            return None
        return [unpack_row(word) for word in rows]

# ============================================================================
# Lane steering
# ============================================================================


def steer(valid, index):
    """Served lanes and the lane 1 parity error of one input cycle.

    Lane 0 is always served. Lane 1 is dropped when both lanes are valid with
    the same index parity, because each macro group gives one read a cycle.
    """
    served = [bool(valid[0]), bool(valid[1])]
    parity_error = bool(valid[0] and valid[1] and (index[0] & 1) == (index[1] & 1))
    if parity_error:
        served[1] = False
    return served, parity_error

# ============================================================================
# Register file
# ============================================================================


class RegisterFile:
    """Event counts relative to bases, as read through the register port."""

    COUNT_NAMES = ("parity1", "saturation0", "saturation1", "swap")

    def __init__(self):
        self.counts = dict.fromkeys(self.COUNT_NAMES, 0)
        self.bases = dict.fromkeys(self.COUNT_NAMES, 0)

    def event(self, name):
        self.counts[name] = (self.counts[name] + 1) & COUNT_MASK

    def relative(self, name):
        return (self.counts[name] - self.bases[name]) & COUNT_MASK

    def clear(self, name):
        self.bases[name] = self.counts[name]

    def reset_register_file(self):
        """reg_rst_n: every base follows its count, so every count reads 0."""
        for name in self.COUNT_NAMES:
            self.clear(name)

    def reset_counters(self):
        """All three resets asserted together."""
        self.counts = dict.fromkeys(self.COUNT_NAMES, 0)
        self.bases = dict.fromkeys(self.COUNT_NAMES, 0)

    def read(self, address, active_bank):
        if address == ADDRESS_ID:
            return IDENTIFICATION
        if address == ADDRESS_STATUS:
            return STATUS_PARITY1 if self.relative("parity1") != 0 else 0
        if address == ADDRESS_PARITY_COUNT1:
            return self.relative("parity1")
        if address == ADDRESS_SAT_COUNT0:
            return self.relative("saturation0")
        if address == ADDRESS_SAT_COUNT1:
            return self.relative("saturation1")
        if address == ADDRESS_SWAP_COUNT:
            return self.relative("swap")
        if address == ADDRESS_ACTIVE_BANK0:
            return pack_lanes(active_bank[0:32], 1)
        if address == ADDRESS_ACTIVE_BANK1:
            return pack_lanes(active_bank[32:64], 1)
        return 0

    def write(self, address, data):
        """Read-only and unmapped addresses ignore writes."""
        if address == ADDRESS_STATUS and data & STATUS_PARITY1:
            self.clear("parity1")
        if address == ADDRESS_CLEAR:
            if data & CLEAR_SAT_COUNT0:
                self.clear("saturation0")
            if data & CLEAR_SAT_COUNT1:
                self.clear("saturation1")
            if data & CLEAR_SWAP_COUNT:
                self.clear("swap")
            if data & CLEAR_PARITY_COUNT1:
                self.clear("parity1")

# ============================================================================
# Equalizer
# ============================================================================


class Equalizer:
    """Cycle model at the ports, without the pipeline delay."""

    def __init__(self):
        self.store = TapStore()
        self.registers = RegisterFile()

    def tap_write(self, index, row, word):
        self.store.write_row(index, row, word)

    def tap_swap(self, index):
        self.store.swap(index)
        self.registers.event("swap")

    def cycle(self, valid, index, data):
        """Outputs of one input cycle: per lane (valid, index, data, saturated)."""
        served, parity_error = steer(valid, index)
        if parity_error:
            self.registers.event("parity1")

        results = []
        for lane in range(LANES):
            if not served[lane]:
                results.append((False, 0, 0, False))
                continue
            matrix = self.store.matrix(index[lane])
            if matrix is None:
                raise ValueError(f"subcarrier {index[lane]} has no matrix in its active bank")
            outputs, saturated = equalize(matrix, unpack_samples(data[lane]))
            if saturated:
                self.registers.event(f"saturation{lane}")
            results.append((True, index[lane], pack_outputs(outputs), saturated))
        return results

    def read_register(self, address):
        return self.registers.read(address, self.store.active_bank)

    def write_register(self, address, data):
        self.registers.write(address, data)
