from dataclasses import dataclass, replace

from .prbs import POLY_COUNT, extended_sequence, polynomial, window, word_from_bits

RESET_STATE = 0x1FF


@dataclass(frozen=True)
class GeneratorWord:
    state: int = RESET_STATE
    poly: int = 0
    invert: int = 0

    def pack(self):
        return (self.state & 0x7FFFFFFF) | (self.poly & 7) << 31 | (self.invert & 1) << 34

    @classmethod
    def unpack(cls, value):
        return cls(state=value & 0x7FFFFFFF, poly=(value >> 31) & 7, invert=(value >> 34) & 1)


def generate_segment(state, poly, invert, count, inject, poly_count=POLY_COUNT):
    length = polynomial(poly, poly_count).length
    mask = (1 << length) - 1
    state &= mask

    # lock-up state
    if state == 0:
        state = mask

    extended = extended_sequence(state, poly, poly_count)
    sent = [bit ^ invert for bit in extended[length:length + 8 * (count + 1)]]
    if inject:
        sent[0] ^= 1
    return word_from_bits(sent), window(extended, length, count)


def generate(word, count, inject, poly_count=POLY_COUNT):
    data, state = generate_segment(word.state, word.poly, word.invert, count, inject, poly_count)
    return data, replace(word, state=state)
