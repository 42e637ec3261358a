from dataclasses import dataclass

from .tables import DONE, WRITE

SHORT_FRAME = 4
LONG_FRAME = 12
RESPONSE_HOP = 255


@dataclass(frozen=True)
class Frame:
    hop: int
    response: int
    engine: int
    table: int
    op: int
    channel: int
    data: int = 0
    status: int = DONE

    @property
    def command(self):
        return (self.response << 7
                | (self.status & 3) << 5
                | (self.engine & 1) << 4
                | (self.table & 3) << 2
                | (self.op & 3))

    def encode(self):
        frame = [self.hop & 0xFF, self.command, (self.channel >> 8) & 1, self.channel & 0xFF]
        if self.response or self.op == WRITE:
            frame += list((self.data & ((1 << 64) - 1)).to_bytes(8, "big"))
        return frame


def frame_length(command):
    if command >> 7 or command & 3 == WRITE:
        return LONG_FRAME
    return SHORT_FRAME


def decode(frame):
    if len(frame) < SHORT_FRAME or len(frame) != frame_length(frame[1]):
        return None
    command = frame[1]
    data = int.from_bytes(bytes(frame[4:]), "big") if len(frame) == LONG_FRAME else 0
    return Frame(hop=frame[0],
                 response=command >> 7,
                 status=(command >> 5) & 3,
                 engine=(command >> 4) & 1,
                 table=(command >> 2) & 3,
                 op=command & 3,
                 channel=(frame[2] & 1) << 8 | frame[3],
                 data=data)


def request(hop, engine, table, op, channel, data=0):
    return Frame(hop=hop, response=0, engine=engine, table=table, op=op, channel=channel, data=data).encode()


def is_response(frame):
    return len(frame) > 1 and frame[1] >> 7 == 1


def pass_on(frame):
    return [(frame[0] - 1) & 0xFF] + list(frame[1:])


class RingNode:
    def __init__(self, block):
        self.block = block

    def receive(self, frame, busy=False):
        if not frame:
            return None
        if is_response(frame) or frame[0] != 0:
            return pass_on(frame)

        # a malformed request at its own node is dropped without a response
        access = decode(frame)
        if access is None:
            return None

        status, rdata = self.block.access(access.engine, access.table, access.op, access.channel,
                                          access.data, busy)
        return Frame(hop=RESPONSE_HOP, response=1, status=status, engine=access.engine,
                     table=access.table, op=access.op, channel=access.channel, data=rdata).encode()


class Chain:
    def __init__(self, nodes):
        self.nodes = list(nodes)

    def send(self, frame, busy=False):
        trace = [list(frame)]
        for node in self.nodes:
            frame = node.receive(frame, busy)
            if frame is None:
                break
            trace.append(frame)
        return trace
