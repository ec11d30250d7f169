import pytest

from helpers import PARITY_ROWS, descriptor, new_model, owed, send, stripe

from model import ACCEPTED, NO_CONTEXT, SEQUENCE_ERROR, IngressBeat, gf


def context_of(model, tag):
    return next(context for context in model.contexts if context and context.descriptor.tag == tag)


def test_ingress_tuser_layout():
    beat = IngressBeat(tag=0xA5, fragment=0xC, beat=0x3, data=0)
    assert beat.tuser == 0xA5C3


# JUDGEMENT TABLE

def test_unknown_tag_is_dropped_and_counted():
    model = new_model()
    model.push_descriptor(descriptor(0x10, k=2))
    before = owed(model)
    assert model.beat(IngressBeat(0x11, 0, 0, 1)) == NO_CONTEXT
    assert model.drop_count == 1
    assert owed(model) == before
    assert context_of(model, 0x10).next_beat[:2] == [0, 0]


def test_beat_before_credit_is_dropped():
    model = new_model()
    assert model.beat(IngressBeat(0x10, 0, 0, 1)) == NO_CONTEXT
    assert model.apb_read(0x010) == (1, False)


def test_extra_beat_after_zero_owed():
    model = new_model()
    model.push_descriptor(descriptor(0x10, k=2))
    model.push_descriptor(descriptor(0x11, k=1))
    send(model, stripe(0x11, 1)[1])

    # Job 0x11 owes nothing but still holds its context behind job 0x10
    context = context_of(model, 0x11)
    assert context.owed == 0
    before = owed(model)
    assert model.beat(IngressBeat(0x11, 0, 0, 0xDEAD)) == NO_CONTEXT
    assert model.beat(IngressBeat(0x11, 0, 15, 0xBEEF)) == NO_CONTEXT
    assert model.drop_count == 2
    assert owed(model) == before
    assert context.owed == 0 and not context.error and context.next_beat[0] == 16

    # After the drain the tag matches nothing at all
    send(model, stripe(0x10, 2)[1])
    assert model.beat(IngressBeat(0x11, 0, 0, 0)) == NO_CONTEXT
    assert model.drop_count == 3
    assert [(c.tag, c.error) for c in model.completions] == [(0x10, False), (0x11, False)]


@pytest.mark.parametrize("name, prefix, bad", [
    ("fragment at k", [], (2, 0)),
    ("fragment above k", [], (15, 0)),
    ("skipped beat", [(0, 0)], (0, 2)),
    ("repeated beat", [(0, 0), (0, 1)], (0, 1)),
    ("restart", [(0, 0), (0, 1)], (0, 0)),
    ("seventeenth beat", [(0, b) for b in range(16)], (0, 15)),
    ("beat zero after sixteen", [(0, b) for b in range(16)], (0, 0)),
])
def test_sequence_error(name, prefix, bad):
    model = new_model()
    model.push_descriptor(descriptor(0x10, k=2))
    for fragment, beat in prefix:
        assert model.beat(IngressBeat(0x10, fragment, beat, 1)) == ACCEPTED

    context = context_of(model, 0x10)
    next_beat = list(context.next_beat)
    owed_before = owed(model)[0]
    assert model.beat(IngressBeat(0x10, *bad, 0x77)) == SEQUENCE_ERROR
    assert owed(model)[0] == owed_before - 1
    assert context.error and context.next_beat == next_beat
    assert model.drop_count == 0


def test_accepted_beat():
    model = new_model()
    model.push_descriptor(descriptor(0x10, k=2, m=3))
    assert model.beat(IngressBeat(0x10, 1, 0, 0x0102)) == ACCEPTED
    context = context_of(model, 0x10)
    assert owed(model) == (31, 0)
    assert context.next_beat[:2] == [0, 1] and not context.error
    for row in range(3):
        coefficient = PARITY_ROWS[row][1]
        assert context.parity[row][0] == gf.mul(coefficient, 0x01) << 8 | gf.mul(coefficient, 0x02)


def test_fragments_interleave_in_any_order():
    model = new_model()
    model.push_descriptor(descriptor(0x10, k=3, m=4))
    data, beats = stripe(0x10, 3)
    by_fragment = [beats[16 * f:16 * (f + 1)] for f in range(3)]
    order = [by_fragment[f][b] for b in range(16) for f in (2, 0, 1)]
    assert set(send(model, order)) == {ACCEPTED}
    parity = gf.encode([row[:3] for row in PARITY_ROWS], data)
    assert [beat.data for beat in model.egress] == [
        int.from_bytes(parity[row][32 * b:32 * (b + 1)], "little") for row in range(4) for b in range(16)]


def test_restarted_fragment_completes_with_error():
    model = new_model()
    model.push_descriptor(descriptor(0x10, k=2))
    _, beats = stripe(0x10, 2)
    outcomes = send(model, beats[:8] + beats[:16] + beats[16:])
    assert outcomes[:8] == [ACCEPTED] * 8
    assert outcomes[8:16] == [SEQUENCE_ERROR] * 8
    assert outcomes[16:32] == [ACCEPTED] * 16
    assert outcomes[32:] == [NO_CONTEXT] * 8
    assert [(c.tag, c.error) for c in model.completions] == [(0x10, True)]
    assert model.drop_count == 8


def test_untouched_offsets_drain_as_unknown():
    model = new_model()
    model.push_descriptor(descriptor(0x10, k=1, m=2))
    send(model, [IngressBeat(0x10, 0, b, 0) for b in range(8)])
    send(model, [IngressBeat(0x10, 3, b, 0) for b in range(8)])
    assert model.completions[0].error
    assert [beat.data is None for beat in model.egress] == ([False] * 8 + [True] * 8) * 2


def test_drop_count_saturates_and_clears():
    model = new_model()
    model.drop_count = 0xFFFE
    send(model, [IngressBeat(0x10, 0, 0, 0)] * 3)
    assert model.apb_read(0x010) == (0xFFFF, False)
    model.apb_write(0x010, 0)
    assert model.apb_read(0x010) == (0, False)
