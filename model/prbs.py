from dataclasses import dataclass

POLY_COUNT = 6
WORD_BITS = 128


@dataclass(frozen=True)
class Polynomial:
    name: str
    length: int
    tap: int

    @property
    def mask(self):
        return (1 << self.length) - 1


# index order is the table order of the poly field, not the order of length
POLYNOMIALS = (
    Polynomial("PRBS-9", 9, 5),
    Polynomial("PRBS-15", 15, 14),
    Polynomial("PRBS-23", 23, 18),
    Polynomial("PRBS-31", 31, 28),
    Polynomial("PRBS-11", 11, 9),
    Polynomial("PRBS-20", 20, 3),
)


def polynomial(index, poly_count=POLY_COUNT):
    if index >= poly_count or index >= len(POLYNOMIALS):
        index = 0
    return POLYNOMIALS[index]


def state_mask(index, poly_count=POLY_COUNT):
    return polynomial(index, poly_count).mask


def state_bits(state, length):
    return [(state >> (length - 1 - j)) & 1 for j in range(length)]


def next_bits(state, index, length=WORD_BITS, poly_count=POLY_COUNT):
    poly = polynomial(index, poly_count)
    register = state & poly.mask
    bits = []
    for _ in range(length):
        bit = ((register >> (poly.length - 1)) ^ (register >> (poly.tap - 1))) & 1
        register = ((register << 1) | bit) & poly.mask
        bits.append(bit)
    return bits


def advance(state, index, length, poly_count=POLY_COUNT):
    poly = polynomial(index, poly_count)
    register = state & poly.mask
    for bit in next_bits(register, index, length, poly_count):
        register = ((register << 1) | bit) & poly.mask
    return register


def extended_sequence(state, index, poly_count=POLY_COUNT):
    poly = polynomial(index, poly_count)
    return state_bits(state & poly.mask, poly.length) + next_bits(state, index, WORD_BITS, poly_count)


def window(extended, length, count):
    start = 8 * (count + 1)
    state = 0
    for bit in extended[start:start + length]:
        state = (state << 1) | bit
    return state


def bit_position(index):
    return 8 * (index // 8) + 7 - index % 8


def word_from_bits(bits):
    word = 0
    for index, bit in enumerate(bits):
        word |= bit << bit_position(index)
    return word


def bits_from_word(word, length=WORD_BITS):
    return [(word >> bit_position(index)) & 1 for index in range(length)]


def byte_mask(count):
    return (1 << (8 * (count + 1))) - 1
