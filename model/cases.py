import random

from . import gf
from .block import (BEATS, BEAT_BYTES, COEF_BASE, ENCODE, RECONSTRUCTION, Descriptor,
                    IngressBeat, PequinModel, StimulusError)

FRAGMENT_BYTES = BEATS * BEAT_BYTES


# STIMULUS HELPERS

def coef_address(matrix, fragment):
    return COEF_BASE + 64 * matrix + 4 * fragment


def load_matrix(model, matrix, coefficients):
    for fragment, value in enumerate(gf.coefficient_sets(coefficients)):
        model.apb_write(coef_address(matrix, fragment), value)


def fragment_beats(tag, fragment, data):
    return [IngressBeat.from_bytes(tag, fragment, beat, data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES])
            for beat in range(BEATS)]


def fragment_major(tag, fragments):
    return [beat for index, data in enumerate(fragments)
            for beat in fragment_beats(tag, index, data)]


def beat_major(tag, fragments):
    per_fragment = [fragment_beats(tag, index, data) for index, data in enumerate(fragments)]
    return [beats[beat] for beat in range(BEATS) for beats in per_fragment]


def random_fragments(generator, count):
    return [generator.randbytes(FRAGMENT_BYTES) for _ in range(count)]


def parity_of(model, tag):
    """Parity fragments of the completed stripe with this tag (the latest one)."""
    rows = {}
    for beat in model.egress:
        if beat.tag != tag:
            continue
        if beat.row == 0 and beat.beat == 0:
            rows = {}
        rows.setdefault(beat.row, [None] * BEATS)[beat.beat] = beat.data
    return [b"".join(data.to_bytes(BEAT_BYTES, "little") for data in rows[row])
            for row in sorted(rows)]


# DMA DRIVER

class Dma:
    """Sends each credited stripe's planned beats, one stripe in flight on each engine,
    one beat for each engine in turn."""

    def __init__(self, model, plans):
        self.model = model
        self.plans = {job_id: list(beats) for job_id, beats in plans.items()}
        self.sent = {job_id: 0 for job_id in plans}

    def _active(self, engine):
        for credit in self.model.credits:
            if credit.engine != engine or credit.job_id not in self.plans:
                continue
            if self.sent[credit.job_id] < len(self.plans[credit.job_id]):
                return credit.job_id
        return None

    def run(self):
        while True:
            moved = False
            for engine in range(self.model.engines):
                job_id = self._active(engine)
                if job_id is None:
                    continue
                self.model.beat(self.plans[job_id][self.sent[job_id]])
                self.sent[job_id] += 1
                moved = True
            if not moved:
                break
        unsent = [job_id for job_id in self.plans if self.sent[job_id] < len(self.plans[job_id])]
        if unsent:
            raise StimulusError(f"jobs never credited: {unsent}")


def check_not_racy(model):
    racy = [credit for credit in model.credits if credit.racy]
    if racy:
        raise StimulusError(f"credit order depends on drain timing: {racy}")


# NAMED CASES

def case_encode_mix(seed=1):
    generator = random.Random(seed)
    model = PequinModel()
    matrices = {0: gf.cauchy_parity(16, 4), 1: gf.vandermonde_parity(16, 4),
                2: gf.cauchy_parity(3, 2), 3: gf.vandermonde_parity(7, 3)}
    for matrix, coefficients in matrices.items():
        load_matrix(model, matrix, coefficients)

    jobs = [(0, 16, 4), (1, 16, 4), (2, 3, 2), (3, 7, 3), (0, 1, 1), (1, 5, 2),
            (0, 16, 4), (0, 16, 4), (2, 3, 1), (3, 7, 3), (0, 9, 4), (1, 12, 3)]
    plans, expected = {}, {}
    for number, (matrix, k, m) in enumerate(jobs):
        tag = 0x10 + number
        job_id = 0x100 + number
        data = random_fragments(generator, k)
        plans[job_id] = fragment_major(tag, data)
        expected[tag] = gf.encode([row[:k] for row in matrices[matrix][:m]], data)
        model.push_descriptor(Descriptor(tag, job_id, matrix, k, m))

    Dma(model, plans).run()
    for tag, parity in expected.items():
        assert parity_of(model, tag) == parity
    return model


def case_degraded_read(seed=2):
    generator = random.Random(seed)
    model = PequinModel()
    losses = [(gf.cauchy_parity(6, 3), [1, 4, 7]),
              (gf.vandermonde_parity(10, 4), [0, 3, 5, 9]),
              (gf.cauchy_parity(5, 2), [2])]
    matrix = 0
    for number, (parity_rows, lost) in enumerate(losses):
        k, m = len(parity_rows[0]), len(parity_rows)
        data = random_fragments(generator, k)
        stripe = data + gf.encode(parity_rows, data)

        encode_tag = 0x20 + number
        load_matrix(model, matrix, parity_rows)
        model.push_descriptor(Descriptor(encode_tag, 0x200 + number, matrix, k, m, ENCODE))
        Dma(model, {0x200 + number: fragment_major(encode_tag, data)}).run()
        assert parity_of(model, encode_tag) == stripe[k:]

        survivors = [index for index in range(k + m) if index not in lost][:k]
        rebuild = gf.reconstruction_matrix(parity_rows, survivors, lost)
        load_matrix(model, matrix + 1, rebuild)
        recon_tag = 0x30 + number
        model.push_descriptor(Descriptor(recon_tag, 0x300 + number, matrix + 1, k, len(lost),
                                         RECONSTRUCTION))
        Dma(model, {0x300 + number: fragment_major(recon_tag, [stripe[i] for i in survivors])}).run()
        assert parity_of(model, recon_tag) == [stripe[i] for i in lost]
        matrix += 2
    return model


def case_error_injection(seed=3):
    generator = random.Random(seed)
    model = PequinModel()
    load_matrix(model, 4, gf.cauchy_parity(4, 4))
    clean = random_fragments(generator, 4)

    # Unknown tag
    model.beat(IngressBeat(0x99, 0, 0, 0x1234))

    # Restart of fragment 0, then more beats than owed
    model.push_descriptor(Descriptor(0x41, 0x401, 4, 2, 1))
    restart = random_fragments(generator, 2)
    beats = fragment_beats(0x41, 0, restart[0])
    for beat in beats[:8] + beats + fragment_beats(0x41, 1, restart[1]):
        model.beat(beat)

    # Fragment index out of range and a skipped beat
    model.push_descriptor(Descriptor(0x42, 0x402, 4, 3, 2))
    skipped = random_fragments(generator, 3)
    beats = fragment_beats(0x42, 0, skipped[0])
    model.beat(IngressBeat(0x42, 3, 0, 0xFF))
    for beat in beats[:2] + [beats[3]] + beats[2:]:
        model.beat(beat)
    for beat in fragment_beats(0x42, 1, skipped[1]) + fragment_beats(0x42, 2, skipped[2])[:14]:
        model.beat(beat)

    # Reserved bit, then a clean stripe and one beat after it completed
    model.push_descriptor(Descriptor(0x43, 0x403, 4, 4, 4, reserved=1 << 20))
    model.push_descriptor(Descriptor(0x44, 0x404, 4, 4, 4))
    for beat in fragment_major(0x44, clean):
        model.beat(beat)
    model.beat(IngressBeat(0x44, 0, 0, 0x55))
    assert parity_of(model, 0x44) == gf.encode(gf.cauchy_parity(4, 4), clean)

    # Every beat on a bad fragment index, so no offset is touched
    model.push_descriptor(Descriptor(0x45, 0x405, 4, 1, 2))
    for beat in range(BEATS):
        model.beat(IngressBeat(0x45, 5, beat, beat))
    return model


def case_priority(seed=4):
    generator = random.Random(seed)
    model = PequinModel()
    load_matrix(model, 0, gf.cauchy_parity(16, 4))
    model.apb_write(0x008, 100)

    jobs = [(0x50 + n, 0x500 + n, 16, 4, ENCODE) for n in range(12)]
    jobs += [(0x70 + n, 0x700 + n, 8, 2, RECONSTRUCTION) for n in range(6)]
    plans = {}
    for tag, job_id, k, m, job_class in jobs:
        plans[job_id] = fragment_major(tag, random_fragments(generator, k))
        model.push_descriptor(Descriptor(tag, job_id, 0, k, m, job_class))
    Dma(model, plans).run()
    return model


def case_duplicate_tag(seed=5):
    generator = random.Random(seed)
    model = PequinModel()
    load_matrix(model, 1, gf.vandermonde_parity(4, 2))

    jobs = [(0x05, 0x600, ENCODE), (0x05, 0x601, ENCODE), (0x06, 0x602, RECONSTRUCTION),
            (0x05, 0x603, RECONSTRUCTION), (0x07, 0x604, ENCODE)]
    plans = {}
    for tag, job_id, job_class in jobs:
        plans[job_id] = fragment_major(tag, random_fragments(generator, 4))
        model.push_descriptor(Descriptor(tag, job_id, 1, 4, 2, job_class))
    Dma(model, plans).run()
    return model


def case_beat_major(seed=6):
    generator = random.Random(seed)
    model = PequinModel()
    parity_rows = gf.cauchy_parity(16, 4)
    load_matrix(model, 7, parity_rows)

    plans, expected = {}, {}
    for number in range(6):
        tag = 0x80 + number
        data = random_fragments(generator, 16)
        plans[0x800 + number] = beat_major(tag, data)
        expected[tag] = gf.encode(parity_rows, data)
        model.push_descriptor(Descriptor(tag, 0x800 + number, 7, 16, 4))
    Dma(model, plans).run()
    for tag, parity in expected.items():
        assert parity_of(model, tag) == parity
    return model


CASES = {
    "encode_mix": case_encode_mix,
    "degraded_read": case_degraded_read,
    "error_injection": case_error_injection,
    "priority": case_priority,
    "duplicate_tag": case_duplicate_tag,
    "beat_major": case_beat_major,
}


def build(name):
    model = CASES[name]()
    check_not_racy(model)
    return model


# HEX FILES

def write_hex(model, folder):
    folder.mkdir(parents=True, exist_ok=True)
    lines = {"apb": [], "desc": [], "ingress": []}
    for sequence, event in enumerate(model.events):
        prefix = f"{sequence:04x}{event.credits_before:04x}"
        if event.kind == "apb_write":
            address, data = event.payload
            lines["apb"].append(f"{prefix}{address:04x}{data:08x}")
        elif event.kind == "descriptor":
            lines["desc"].append(f"{prefix}{event.payload:016x}")
        else:
            lines["ingress"].append(f"{prefix}{event.payload.tuser:04x}{event.payload.tdata:064x}")

    lines["credits"] = [f"{credit.min_gap:04x}{credit.tag:02x}{credit.engine:02x}"
                        for credit in model.credits]
    lines["egress"] = [f"{int(beat.last) | int(beat.data is None) << 1:01x}"
                       f"{beat.tuser:04x}{beat.data or 0:064x}" for beat in model.egress]
    lines["completions"] = [f"{completion.data:08x}" for completion in model.completions]

    sizes = [len(lines[name]) for name in ("apb", "desc", "ingress", "credits", "egress", "completions")]
    lines["summary"] = [f"{value:08x}" for value in sizes + [model.drop_count, model.desc_error_count]]

    for name, content in lines.items():
        (folder / f"{name}.hex").write_text("".join(line + "\n" for line in content))
    return sorted(f"{name}.hex" for name in lines)
