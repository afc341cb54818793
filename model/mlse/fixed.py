"""Fixed-point functions of the tile and the adaptation unit."""


def rnd_shift(value, shift):
    """rnd(value / 2^shift), to nearest with ties away from zero."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def saturate_signed(value, bits):
    low, high = signed_range(bits)
    return saturate(value, low, high)


def fits_signed(value, bits):
    low, high = signed_range(bits)
    return low <= value <= high


def to_field(value, bits):
    """Two's complement bit pattern of value in a field of the given width."""
    assert fits_signed(value, bits) or 0 <= value < (1 << bits), (value, bits)
    return value & ((1 << bits) - 1)


def from_field(pattern, bits):
    pattern &= (1 << bits) - 1
    return pattern - (1 << bits) if pattern >> (bits - 1) else pattern


def modulo_signed(value, bits):
    """value mod 2^bits, read as a signed number of that width."""
    return from_field(value, bits)
