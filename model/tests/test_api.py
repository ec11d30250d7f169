import pathlib
import subprocess
import sys

import pytest

from helpers import descriptor, stripe

from model import Descriptor, EgressBeat, PequinModel, Stimulus, gf, run
from model.cases import CASES, Dma, build, coef_address, load_matrix

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_batch_run():
    sets = gf.coefficient_sets(gf.cauchy_parity(4, 2))
    data_a, beats_a = stripe(0x01, 4)
    data_b, beats_b = stripe(0x02, 2)
    stimulus = Stimulus(
        apb_writes=[(coef_address(0, f), value) for f, value in enumerate(sets)],
        descriptors=[descriptor(0x01, k=4, m=2), descriptor(0x02, k=2, m=2).word,
                     descriptor(0x03).word | 1 << 40],
        beats=[beat for pair in zip(beats_a, beats_b) for beat in pair] + beats_a[32:])
    result = run(stimulus)

    assert [(c.tag, c.engine) for c in result.credits] == [(0x01, 0), (0x02, 1)]
    assert [c.data for c in result.completions] == [0x0001_0001, 0x0002_0002]
    assert len(result.egress) == 64
    assert (result.drop_count, result.desc_error_count) == (0, 1)
    assert [event.kind for event in result.events[:6]] == ["apb_write"] * 4 + ["descriptor"] * 2
    assert result.events[-1].credits_before == 2


def test_stepwise_generator_sees_open_credits():
    model = PequinModel()
    load_matrix(model, 0, gf.cauchy_parity(2, 1))
    model.push_descriptor(Descriptor(0x07, 0x70, 0, 2, 1))
    (open_stripe,) = model.open_stripes()
    assert (open_stripe.tag, open_stripe.engine, open_stripe.owed, open_stripe.next_beat) == \
        (0x07, 0, 32, (0, 0))

    _, beats = stripe(0x07, 2)
    for beat in beats[:17]:
        model.beat(beat)
    assert model.open_stripes()[0].next_beat == (16, 1)
    for beat in beats[17:]:
        model.beat(beat)
    assert model.open_stripes() == []


def test_manual_sequencing():
    model = PequinModel(eager=False)
    load_matrix(model, 0, gf.cauchy_parity(1, 1))
    model.push_descriptor(descriptor(0x01))
    assert model.credits == []
    assert model.next_grant() == (0, 0)
    assert model.grant().tag == 0x01
    for beat in stripe(0x01, 1)[1]:
        model.beat(beat)
    assert model.egress == []
    assert model.drain().tag == 0x01
    assert len(model.egress) == 16


@pytest.mark.parametrize("name", sorted(CASES))
def test_named_case_is_self_consistent(name):
    model = build(name)
    assert len(model.completions) == len(model.credits)
    assert not any(credit.racy for credit in model.credits)


def test_command_line_writes_hex(tmp_path):
    folder = tmp_path / "case"
    subprocess.run([sys.executable, "-m", "model", "error_injection", str(folder)],
                   cwd=ROOT, check=True, capture_output=True)
    model = build("error_injection")

    summary = [int(line, 16) for line in (folder / "summary.hex").read_text().split()]
    files = ["apb", "desc", "ingress", "credits", "egress", "completions"]
    widths = [20, 24, 76, 8, 69, 8]
    for name, width, count in zip(files, widths, summary):
        lines = (folder / f"{name}.hex").read_text().split()
        assert len(lines) == count
        assert all(len(line) == width for line in lines)
    assert summary[6:] == [model.drop_count, model.desc_error_count] == [10, 1]

    egress = []
    for line in (folder / "egress.hex").read_text().split():
        flags, tuser, data = int(line[0], 16), int(line[1:5], 16), int(line[5:], 16)
        egress.append(EgressBeat(tuser >> 6, (tuser >> 4) & 3, tuser & 15,
                                 None if flags & 2 else data, bool(flags & 1)))
    assert egress == model.egress

    credits = [int(line, 16) for line in (folder / "credits.hex").read_text().split()]
    assert [(value >> 8 & 0xFF, value & 0xFF) for value in credits] == \
        [(c.tag, c.engine) for c in model.credits]
    completions = [int(line, 16) for line in (folder / "completions.hex").read_text().split()]
    assert completions == [c.data for c in model.completions]

    sequence = sorted(int(line[:4], 16) for name in ("apb", "desc", "ingress")
                      for line in (folder / f"{name}.hex").read_text().split())
    assert sequence == list(range(len(model.events)))


def test_dma_keeps_one_stripe_per_engine():
    model = PequinModel()
    load_matrix(model, 0, gf.cauchy_parity(1, 1))
    plans = {}
    for tag in range(1, 7):
        model.push_descriptor(Descriptor(tag, tag, 0, 1, 1))
        plans[tag] = stripe(tag, 1)[1]
    Dma(model, plans).run()
    first_beats = [event.payload.tag for event in model.events if event.kind == "beat"][:8]
    assert first_beats == [1, 2, 3, 4, 1, 2, 3, 4]
