from dataclasses import dataclass

PATCH_BITS = 18
DOMAIN_BITS = 10
PATCH_MASK = (1 << PATCH_BITS) - 1
DOMAIN_MASK = (1 << DOMAIN_BITS) - 1

CODE_LENGTHS = (4, 16, 28, 40)
MAX_CODE_BITS = 40


@dataclass(frozen=True)
class Entry:
    patch: int
    first: int
    count: int


def differences(entry, previous):
    patch_delta = (entry.patch - previous.patch) & PATCH_MASK
    return patch_delta, entry.first - previous.first, entry.count - previous.count


def choose_class(entry, previous):
    """Code class of an entry; previous is None for a tile without a block."""
    if previous is None:
        return 3
    patch_delta, first_delta, count_delta = differences(entry, previous)
    if 1 <= patch_delta <= 4 and first_delta == 0 and count_delta == 0:
        return 0
    if 1 <= patch_delta <= 64 and -8 <= first_delta <= 7 and -8 <= count_delta <= 7:
        return 1
    if 1 <= patch_delta <= 64:
        return 2
    return 3


def encode(entry, previous):
    """Return (value, length) of the code, bit 0 first in the stream."""
    code_class = choose_class(entry, previous)
    if code_class == 3:
        value = 3 | entry.patch << 2 | entry.first << 20 | entry.count << 30
        return value, 40

    patch_delta, first_delta, count_delta = differences(entry, previous)
    if code_class == 0:
        return (patch_delta - 1) << 2, 4
    if code_class == 1:
        value = 1 | (patch_delta - 1) << 2 | (first_delta & 15) << 8 | (count_delta & 15) << 12
        return value, 16
    value = 2 | (patch_delta - 1) << 2 | entry.first << 8 | entry.count << 18
    return value, 28


def code_length(bits):
    return CODE_LENGTHS[bits & 3]


def signed4(value):
    return value - 16 if value & 8 else value


def decode(bits, previous):
    """Decode the code in the low bits; return (entry, length)."""
    code_class = bits & 3
    length = CODE_LENGTHS[code_class]
    bits &= (1 << length) - 1
    if code_class == 3:
        entry = Entry(bits >> 2 & PATCH_MASK, bits >> 20 & DOMAIN_MASK, bits >> 30 & DOMAIN_MASK)
        return entry, length

    if previous is None:
        raise ValueError(f"class {code_class} code without a previous entry")
    patch_delta = (bits >> 2 & 63) + 1
    patch = (previous.patch + patch_delta) & PATCH_MASK
    if code_class == 0:
        return Entry(patch, previous.first, previous.count), length
    if code_class == 1:
        first = previous.first + signed4(bits >> 8 & 15)
        count = previous.count + signed4(bits >> 12 & 15)
        if not (0 <= first <= DOMAIN_MASK and 0 <= count <= DOMAIN_MASK):
            raise ValueError("class 1 difference leaves the domain range")
        return Entry(patch, first, count), length
    return Entry(patch, bits >> 8 & DOMAIN_MASK, bits >> 18 & DOMAIN_MASK), length
