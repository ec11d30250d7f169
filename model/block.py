from dataclasses import dataclass, field

from . import gf

ENGINES = 4
SLOTS = 2
QUEUE_DEPTH = 66  # 64 in queue_ram and two in the head buffer
PORT_ENTRIES = 2
BEATS = 16
FRAGMENTS = 16
BEAT_BYTES = 32
ROWS = 4

ENCODE = 0
RECONSTRUCTION = 1

NO_CONTEXT = "no_context"
SEQUENCE_ERROR = "sequence_error"
ACCEPTED = "accepted"

ID_VALUE = 0x45434501
RECON_OWED_LIMIT_RESET = 256
COEF_BASE = 0x800
COUNTER_MAX = 0xFFFF


class StimulusError(Exception):
    pass


# TRANSFERS

@dataclass(frozen=True)
class Descriptor:
    tag: int
    job_id: int
    matrix: int
    k: int
    m: int
    job_class: int = ENCODE
    reserved: int = 0

    @property
    def word(self):
        return (self.tag
                | self.job_id << 8
                | self.matrix << 24
                | (self.k - 1) << 29
                | (self.m - 1) << 33
                | self.job_class << 35
                | self.reserved << 36)

    @classmethod
    def decode(cls, word):
        return cls(tag=word & 0xFF,
                   job_id=(word >> 8) & 0xFFFF,
                   matrix=(word >> 24) & 0x1F,
                   k=((word >> 29) & 0xF) + 1,
                   m=((word >> 33) & 0x3) + 1,
                   job_class=(word >> 35) & 1,
                   reserved=word >> 36)


@dataclass(frozen=True)
class Credit:
    tag: int
    engine: int
    job_id: int
    min_gap: int  # cycles after the previous credit, at least
    racy: bool = False  # the choice could change with a drain still in progress


@dataclass(frozen=True)
class IngressBeat:
    tag: int
    fragment: int
    beat: int
    data: int

    @property
    def tuser(self):
        return self.tag << 8 | self.fragment << 4 | self.beat

    @property
    def tdata(self):
        return self.data

    @classmethod
    def from_bytes(cls, tag, fragment, beat, data):
        return cls(tag, fragment, beat, int.from_bytes(data, "little"))


@dataclass(frozen=True)
class EgressBeat:
    tag: int
    row: int
    beat: int
    data: object  # int, or None where no accepted beat touched the offset
    last: bool

    @property
    def tuser(self):
        return self.tag << 6 | self.row << 4 | self.beat

    @property
    def tdata(self):
        return self.data


@dataclass(frozen=True)
class Completion:
    job_id: int
    tag: int
    error: bool
    job_class: int

    @property
    def data(self):
        return self.job_id | self.tag << 16 | int(self.error) << 24 | self.job_class << 25

    @classmethod
    def decode(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFF, bool(word >> 24 & 1), word >> 25 & 1)


@dataclass(frozen=True)
class OpenStripe:
    tag: int
    engine: int
    job_id: int
    k: int
    m: int
    owed: int
    next_beat: tuple


@dataclass(frozen=True)
class Event:
    kind: str  # apb_write, descriptor or beat
    credits_before: int
    payload: object


# STATE

@dataclass
class Context:
    index: int
    descriptor: Descriptor
    owed: int
    next_beat: list = field(default_factory=lambda: [0] * FRAGMENTS)
    error: bool = False
    touched: list = field(default_factory=lambda: [False] * BEATS)
    parity: list = field(default_factory=lambda: [[0] * BEATS for _ in range(ROWS)])

    @property
    def engine(self):
        return self.index // SLOTS

    @property
    def slot(self):
        return self.index % SLOTS


class PequinModel:
    def __init__(self, engines=ENGINES, eager=True):
        self.engines = engines
        self.eager = eager
        self.coef_memory = [[None, None] for _ in range(256)]  # [even set, odd set] per word
        self.credits = []
        self.egress = []
        self.completions = []
        self.events = []
        self.reset_core()

    # RESET

    def reset_core(self):
        self.port_buffer = []
        self.queues = ([], [])
        self.contexts = [None] * (SLOTS * self.engines)
        self.job_order = []
        self.next_engine = 0
        self.last_grant_m = 0
        self.recon_owed_limit = RECON_OWED_LIMIT_RESET
        self.drop_count = 0
        self.desc_error_count = 0

    # APB REGISTERS

    def apb_write(self, address, data):
        """Returns PSLVERR."""
        self._log("apb_write", (address, data))
        address &= 0xFFC
        data &= 0xFFFFFFFF
        error = False

        if address >= COEF_BASE:
            self._coef_write((address - COEF_BASE) >> 2, data)
        elif address == 0x008:
            self.recon_owed_limit = data & 0xFFF
        elif address == 0x010:
            self.drop_count = 0
        elif address == 0x014:
            self.desc_error_count = 0
        elif address not in (0x000, 0x004, 0x00C, 0x018):
            error = True

        self._settle()
        return error

    def apb_read(self, address):
        """Returns (PRDATA, PSLVERR); PRDATA is None for a coefficient set never written."""
        address &= 0xFFC
        if address >= COEF_BASE:
            index = (address - COEF_BASE) >> 2
            return self.coef_memory[index >> 1][index & 1], False
        registers = {
            0x000: ID_VALUE,
            0x004: self.engines | (SLOTS * self.engines) << 8 | 64 << 16,
            0x008: self.recon_owed_limit,
            0x00C: self.status,
            0x010: self.drop_count,
            0x014: self.desc_error_count,
            0x018: self.class_owed(ENCODE) | self.class_owed(RECONSTRUCTION) << 16,
        }
        if address not in registers:
            return 0, True
        return registers[address], False

    @property
    def status(self):
        in_use = sum(1 << index for index, context in enumerate(self.contexts) if context)
        return len(self.queues[ENCODE]) | len(self.queues[RECONSTRUCTION]) << 8 | in_use << 16

    def _coef_write(self, index, data):
        word = list(self.coef_memory[index >> 1])
        word[index & 1] = data
        self.coef_memory[index >> 1] = word

    def coefficient_set(self, matrix, fragment):
        value = self.coef_memory[(matrix << 3) | (fragment >> 1)][fragment & 1]
        if value is None:
            raise StimulusError(f"matrix {matrix} fragment {fragment} used before it was written")
        return value

    # DESCRIPTORS

    def desc_ready(self):
        return len(self.port_buffer) < PORT_ENTRIES

    def push_descriptor(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.decode(descriptor)
        if not self.desc_ready():
            raise StimulusError("desc_ready is low: both port buffer entries are waiting")
        self._log("descriptor", descriptor.word)
        self.port_buffer.append(descriptor)
        self._drain_port()
        self._settle()

    def _drain_port(self):
        # The port buffer is handled in order, so a head whose queue is full also holds back
        # a descriptor of the other class behind it.
        while self.port_buffer:
            head = self.port_buffer[0]
            if head.reserved:
                self.desc_error_count = min(self.desc_error_count + 1, COUNTER_MAX)
            elif len(self.queues[head.job_class]) < QUEUE_DEPTH:
                self.queues[head.job_class].append(head)
            else:
                return
            self.port_buffer.pop(0)

    # CREDIT ARBITER

    def class_owed(self, job_class):
        return sum(context.owed for context in self.contexts
                   if context and context.descriptor.job_class == job_class)

    def _choose(self, tags_in_use):
        heads = [queue[0] if queue and queue[0].tag not in tags_in_use else None
                 for queue in self.queues]
        if heads[RECONSTRUCTION] and (self.class_owed(RECONSTRUCTION) <= self.recon_owed_limit
                                      or heads[ENCODE] is None):
            return RECONSTRUCTION
        if heads[ENCODE]:
            return ENCODE
        return None

    def next_grant(self):
        """(queue, context index) that the arbiter grants now, or None."""
        engine = self.next_engine
        free = [engine * SLOTS + slot for slot in range(SLOTS)
                if self.contexts[engine * SLOTS + slot] is None]
        if not free:
            return None
        tags_in_use = {context.descriptor.tag for context in self.contexts if context}
        queue = self._choose(tags_in_use)
        if queue is None:
            return None
        return queue, free[0]

    def grant(self):
        choice = self.next_grant()
        if choice is None:
            return None
        queue, index = choice

        # Stripes at the front of job order that owe nothing are still draining in the RTL, and
        # their release may land before or after this decision. Mark the credit when a release
        # would change it.
        draining = set()
        for context in self.job_order:
            if context.owed > 0:
                break
            draining.add(context.index)
        tags_settled = {context.descriptor.tag for context in self.contexts
                        if context and context.index not in draining}
        alternative = self._choose(tags_settled)
        racy = alternative != queue

        descriptor = self.queues[queue].pop(0)
        context = Context(index, descriptor, BEATS * descriptor.k)
        self.contexts[index] = context
        self.job_order.append(context)

        gap = BEATS * (self.last_grant_m + 1) if self.last_grant_m else 0
        credit = Credit(descriptor.tag, context.engine, descriptor.job_id,
                        gap, racy)
        self.credits.append(credit)
        self.last_grant_m = descriptor.m
        self.next_engine = (context.engine + 1) % self.engines
        self._drain_port()
        return credit

    # INGRESS

    def open_stripes(self):
        """Stripes that hold a context and still owe beats, in grant order."""
        return [OpenStripe(c.descriptor.tag, c.engine, c.descriptor.job_id, c.descriptor.k,
                           c.descriptor.m, c.owed, tuple(c.next_beat[:c.descriptor.k]))
                for c in self.job_order if c.owed > 0]

    def beat(self, beat):
        self._log("beat", beat)
        outcome = self._judge(beat)
        self._settle()
        return outcome

    def _judge(self, beat):
        context = next((c for c in self.contexts
                        if c and c.owed > 0 and c.descriptor.tag == beat.tag), None)
        if context is None:
            self.drop_count = min(self.drop_count + 1, COUNTER_MAX)
            return NO_CONTEXT

        context.owed -= 1
        descriptor = context.descriptor
        if beat.fragment >= descriptor.k or beat.beat != context.next_beat[beat.fragment]:
            context.error = True
            return SEQUENCE_ERROR

        context.next_beat[beat.fragment] += 1
        coefficients = self.coefficient_set(descriptor.matrix, beat.fragment)
        data = beat.data.to_bytes(BEAT_BYTES, "little")
        for row in range(descriptor.m):
            product = int.from_bytes(gf.scale((coefficients >> (8 * row)) & 0xFF, data), "little")
            if context.touched[beat.beat]:
                context.parity[row][beat.beat] ^= product
            else:
                context.parity[row][beat.beat] = product
        context.touched[beat.beat] = True
        return ACCEPTED

    # MERGE

    def drain(self):
        """Drains the oldest stripe if it owes nothing; returns its completion or None."""
        if not self.job_order or self.job_order[0].owed > 0:
            return None
        context = self.job_order.pop(0)
        descriptor = context.descriptor

        for row in range(descriptor.m):
            for beat in range(BEATS):
                data = context.parity[row][beat] if context.touched[beat] else None
                last = row == descriptor.m - 1 and beat == BEATS - 1
                self.egress.append(EgressBeat(descriptor.tag, row, beat, data, last))

        completion = Completion(descriptor.job_id, descriptor.tag, context.error,
                                descriptor.job_class)
        self.completions.append(completion)
        self.contexts[context.index] = None
        return completion

    # SEQUENCING

    def settle(self):
        # One release at a time, with every grant it allows before the next drain.
        while True:
            while self.grant():
                pass
            if not self.drain():
                return

    def _settle(self):
        if self.eager:
            self.settle()

    def _log(self, kind, payload):
        self.events.append(Event(kind, len(self.credits), payload))


# BATCH RUN

@dataclass
class Stimulus:
    apb_writes: list = field(default_factory=list)  # (address, data)
    descriptors: list = field(default_factory=list)  # Descriptor or 64-bit word
    beats: list = field(default_factory=list)  # IngressBeat, in arrival order


@dataclass
class Result:
    credits: list
    egress: list
    completions: list
    drop_count: int
    desc_error_count: int
    events: list


def run(stimulus, engines=ENGINES):
    model = PequinModel(engines)
    for address, data in stimulus.apb_writes:
        model.apb_write(address, data)
    for descriptor in stimulus.descriptors:
        model.push_descriptor(descriptor)
    for beat in stimulus.beats:
        model.beat(beat)
    return result_of(model)


def result_of(model):
    return Result(list(model.credits), list(model.egress), list(model.completions),
                  model.drop_count, model.desc_error_count, list(model.events))
