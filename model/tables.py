from .analyzer import LOSS, AnalyzerWord, CounterWord, analyze
from .generator import GeneratorWord, generate
from .prbs import POLY_COUNT

CHANNELS = 512

GENERATOR = 0
ANALYZER = 1
COUNTERS = 2
STATUS = 3

READ = 0
WRITE = 1
READ_AND_CLEAR = 2

DONE = 0
BUSY = 1

TABLE_MASKS = {
    GENERATOR: (1 << 35) - 1,
    ANALYZER: (1 << 56) - 1,
    COUNTERS: (1 << 56) - 1,
}


class Engine:
    def __init__(self, poly_count=POLY_COUNT):
        self.poly_count = poly_count
        self.reset()

    def reset(self):
        self.generator = [GeneratorWord().pack()] * CHANNELS
        self.analyzer = [AnalyzerWord().pack()] * CHANNELS
        self.counters = [CounterWord().pack()] * CHANNELS
        self.overflow = 0
        self.loss_seen = 0
        self.loss_channel = 0

    def table(self, index):
        return (self.generator, self.analyzer, self.counters)[index]

    def status_word(self):
        return (self.overflow
                | self.loss_seen << 1
                | (self.poly_count & 0xF) << 8
                | (self.loss_channel & 0x1FF) << 16)

    def set_overflow(self):
        self.overflow = 1

    # segments
    def request(self, channel, count, inject):
        word = GeneratorWord.unpack(self.generator[channel])
        data, word = generate(word, count, inject, self.poly_count)
        self.generator[channel] = word.pack()
        return data

    def receive(self, channel, count, data):
        result = analyze(AnalyzerWord.unpack(self.analyzer[channel]),
                         CounterWord.unpack(self.counters[channel]),
                         count, data, self.poly_count)
        self.analyzer[channel] = result.word.pack()
        self.counters[channel] = result.counters.pack()

        # loss summary
        if result.event == LOSS and not self.loss_seen:
            self.loss_seen = 1
            self.loss_channel = channel
        return result

    # ring accesses
    def access(self, table, op, channel, wdata=0):
        if op not in (WRITE, READ_AND_CLEAR):
            op = READ

        # writes to the status table are answered but change nothing
        if table == STATUS:
            word = self.status_word()
            if op == READ_AND_CLEAR:
                self.overflow = 0
                self.loss_seen = 0
                self.loss_channel = 0
            return 0 if op == WRITE else word

        words = self.table(table)
        if op == WRITE:
            words[channel] = wdata & TABLE_MASKS[table]
            return 0
        word = words[channel]
        if op == READ_AND_CLEAR and table == COUNTERS:
            words[channel] = 0
        return word


class Block:
    def __init__(self, poly_count=POLY_COUNT):
        self.engines = (Engine(poly_count), Engine(poly_count))

    def reset(self):
        for engine in self.engines:
            engine.reset()

    def access(self, engine, table, op, channel, wdata=0, busy=False):
        # a busy access is dropped and leaves the tables unchanged
        if busy:
            return BUSY, 0
        return DONE, self.engines[engine].access(table, op, channel & 0x1FF, wdata)
