from dataclasses import dataclass, replace

from .prbs import POLY_COUNT, bits_from_word, extended_sequence, polynomial, state_bits, window, word_from_bits

RESET_STATE = 0x1FF
HISTORY_LENGTH = 16
LOSS_THRESHOLD = 4
REACQUIRE_CLEAN = 8
ERROR_LIMIT = (1 << 40) - 1
LOSS_LIMIT = (1 << 16) - 1

LOSS = "loss"
REACQUIRE = "reacquire"


@dataclass(frozen=True)
class AnalyzerWord:
    state: int = RESET_STATE
    poly: int = 0
    invert: int = 0
    in_sync: int = 0
    clean: int = 0
    history: int = 0

    def pack(self):
        return ((self.state & 0x7FFFFFFF)
                | (self.poly & 7) << 31
                | (self.invert & 1) << 34
                | (self.in_sync & 1) << 35
                | (self.clean & 0xF) << 36
                | (self.history & 0xFFFF) << 40)

    @classmethod
    def unpack(cls, value):
        return cls(state=value & 0x7FFFFFFF,
                   poly=(value >> 31) & 7,
                   invert=(value >> 34) & 1,
                   in_sync=(value >> 35) & 1,
                   clean=(value >> 36) & 0xF,
                   history=(value >> 40) & 0xFFFF)


@dataclass(frozen=True)
class CounterWord:
    errors: int = 0
    losses: int = 0

    def pack(self):
        return (self.errors & ERROR_LIMIT) | (self.losses & LOSS_LIMIT) << 40

    @classmethod
    def unpack(cls, value):
        return cls(errors=value & ERROR_LIMIT, losses=(value >> 40) & LOSS_LIMIT)


@dataclass(frozen=True)
class AnalyzerResult:
    word: AnalyzerWord
    counters: CounterWord
    errors: int
    errored: bool
    event: str | None
    error_vector: int


def sync_step(in_sync, clean, history, errored):
    if in_sync:
        history = ((history << 1) | int(errored)) & ((1 << HISTORY_LENGTH) - 1)
        if history.bit_count() >= LOSS_THRESHOLD:
            return 0, 0, 0, LOSS
        return 1, clean, history, None

    clean = 0 if errored else (clean + 1) & 0xF
    if clean == REACQUIRE_CLEAN:
        return 1, 0, 0, REACQUIRE
    return 0, clean, history, None


def count_segment(counters, errors, loss):
    return CounterWord(errors=min(counters.errors + errors, ERROR_LIMIT),
                       losses=min(counters.losses + int(loss), LOSS_LIMIT))


def analyze(word, counters, count, data, poly_count=POLY_COUNT):
    length = polynomial(word.poly, poly_count).length
    state = word.state & ((1 << length) - 1)
    valid_bits = 8 * (count + 1)

    # prediction and compare
    extended = extended_sequence(state, word.poly, poly_count)
    predicted = extended[length:length + valid_bits]
    received = [bit ^ word.invert for bit in bits_from_word(data, valid_bits)]
    mismatches = [expected ^ bit for expected, bit in zip(predicted, received)]
    errors = sum(mismatches)

    # the zero state is not replaced here, so an all-zero input can never look clean
    errored = errors > 0 or state == 0

    if word.in_sync:
        next_state = window(extended, length, count)
    else:
        next_state = window(state_bits(state, length) + received, length, count)

    in_sync, clean, history, event = sync_step(word.in_sync, word.clean, word.history, errored)
    counted = errors if word.in_sync else 0
    new_word = replace(word, state=next_state, in_sync=in_sync, clean=clean, history=history)
    return AnalyzerResult(word=new_word,
                          counters=count_segment(counters, counted, event == LOSS),
                          errors=errors,
                          errored=errored,
                          event=event,
                          error_vector=word_from_bits(mismatches))
