from .analyzer import LOSS, REACQUIRE, AnalyzerResult, AnalyzerWord, CounterWord, analyze, count_segment, sync_step
from .generator import GeneratorWord, generate, generate_segment
from .prbs import (POLY_COUNT, POLYNOMIALS, advance, bits_from_word, extended_sequence, next_bits, polynomial,
                   state_mask, window, word_from_bits)
from .ring import Chain, Frame, RingNode, decode, pass_on, request
from .tables import (ANALYZER, BUSY, COUNTERS, DONE, GENERATOR, READ, READ_AND_CLEAR, STATUS, WRITE, Block,
                     Engine)
