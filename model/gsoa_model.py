"""Reference model of the geometry shader output assembler, at its ports and registers, without timing."""

from dataclasses import dataclass, field

COUNTERS = 10
SETUP, SO, INVOCATIONS, DROPPED, STRAY, UNBOUND = 4, 5, 6, 7, 8, 9


def make_record(vertex=0, stream=0, cut=False, first=False, last=False, empty=False, max_count=1, tag=0):
    return (vertex & (2**160 - 1)
            | (stream & 3) << 160
            | int(cut) << 162
            | int(first) << 163
            | int(last) << 164
            | int(empty) << 165
            | ((max_count - 1) & 0x3FF) << 166
            | (tag & 0x3FFF) << 176)


def make_token(cluster, tag):
    return (tag & 0x3FFF) << 2 | cluster


def field_of(value, low, width):
    return value >> low & ((1 << width) - 1)


@dataclass
class Invocation:
    cluster: int
    tag: int
    closed: bool = False
    triangles: list = field(default_factory=list)
    triangle_count: int = 0


@dataclass
class Intake:
    invocation: Invocation = None
    max_count: int = 0
    count: int = 0
    window: list = field(default_factory=list)
    stream: int = 0
    strip_triangle: int = 0


class Assembler:
    def __init__(self, control=0x01):
        self.control = control
        self.intake = [Intake() for _ in range(4)]
        self.pending = [[] for _ in range(4)]
        self.tokens = []
        self.triangles = []
        self.stopped = False
        self.counters = [0] * COUNTERS
        self.unclosed = 0
        self.stray = 0
        self.tag_error = False

    def emit(self, cluster, record):
        intake = self.intake[cluster]
        self.counters[cluster] += 1
        empty = field_of(record, 165, 1)
        first = field_of(record, 163, 1)
        last = field_of(record, 164, 1)
        tag = field_of(record, 176, 14)
        if empty:
            if intake.invocation:
                self._close(cluster, unclosed=True)
            self.pending[cluster].append(Invocation(cluster, tag, closed=True))
        elif first:
            if intake.invocation:
                self._close(cluster, unclosed=True)
            intake.invocation = Invocation(cluster, tag)
            intake.max_count = field_of(record, 166, 10) + 1
            intake.count = 0
            intake.window = []
            self.pending[cluster].append(intake.invocation)
            self._vertex(cluster, record)
            if last:
                self._close(cluster)
        elif not intake.invocation:
            self.counters[STRAY] += 1
            self.stray |= 1 << cluster
        else:
            if intake.count >= intake.max_count:
                self.counters[DROPPED] += 1
            else:
                self._vertex(cluster, record)
            if last:
                self._close(cluster)
        self._merge()

    def token(self, value):
        self.tokens.append(value)
        self._merge()

    def _vertex(self, cluster, record):
        intake = self.intake[cluster]
        invocation = intake.invocation
        vertex = field_of(record, 0, 160)
        stream = field_of(record, 160, 2)
        intake.count += 1
        if intake.window and stream != intake.stream:
            intake.window = []
        if not intake.window:
            intake.stream = stream
            intake.strip_triangle = 0
        if len(intake.window) >= 2:
            odd = intake.strip_triangle & 1
            a, b = intake.window[-2], intake.window[-1]
            v0, v1 = (b, a) if odd else (a, b)
            triangle = (v0 | v1 << 160 | vertex << 320
                        | stream << 480
                        | int(invocation.triangle_count == 0) << 482
                        | int(intake.strip_triangle == 0) << 483
                        | odd << 484
                        | cluster << 485
                        | (invocation.tag & 0x1FF) << 487)
            invocation.triangles.append(triangle)
            invocation.triangle_count += 1
            intake.strip_triangle += 1
        intake.window = intake.window[-1:] + [vertex]
        if field_of(record, 162, 1):
            intake.window = []

    def _close(self, cluster, unclosed=False):
        intake = self.intake[cluster]
        intake.invocation.closed = True
        intake.invocation = None
        intake.window = []
        if unclosed:
            self.unclosed |= 1 << cluster

    def _merge(self):
        while not self.stopped and self.tokens:
            cluster = self.tokens[0] & 3
            if not self.pending[cluster]:
                return
            invocation = self.pending[cluster][0]
            if invocation.tag != self.tokens[0] >> 2:
                self.stopped = True
                self.tag_error = True
                return
            for triangle in invocation.triangles:
                self._deliver(triangle)
            invocation.triangles = []
            if not invocation.closed:
                return
            self.pending[cluster].pop(0)
            self.tokens.pop(0)
            self.counters[INVOCATIONS] += 1

    def _deliver(self, triangle):
        stream = field_of(triangle, 480, 2)
        to_setup = bool(self.control & 1) and field_of(self.control, 1, 2) == stream
        to_so = bool(self.control >> (4 + stream) & 1)
        self.triangles.append((triangle, to_setup, to_so))
        self.counters[SETUP] += to_setup
        self.counters[SO] += to_so
        self.counters[UNBOUND] += not (to_setup or to_so)

    def setup_stream(self):
        return [t for t, to_setup, _ in self.triangles if to_setup]

    def so_stream(self):
        return [t for t, _, to_so in self.triangles if to_so]

    def error_bits(self):
        return self.unclosed | self.stray << 4 | int(self.tag_error) << 8
