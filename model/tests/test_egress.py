from helpers import PARITY_ROWS, descriptor, new_model, send, stripe

from model import Completion, EgressBeat, RECONSTRUCTION, gf
from model.cases import fragment_major, load_matrix


def test_job_order_completion():
    model = new_model()
    model.push_descriptor(descriptor(0x10, job_id=0x100, k=2, m=2))
    model.push_descriptor(descriptor(0x11, job_id=0x101, k=1, m=1, job_class=RECONSTRUCTION))
    model.push_descriptor(descriptor(0x12, job_id=0x102, k=1, m=3))

    send(model, stripe(0x12, 1)[1])
    send(model, stripe(0x11, 1)[1])
    assert model.egress == [] and model.completions == []

    send(model, stripe(0x10, 2)[1])
    assert [c.job_id for c in model.completions] == [0x100, 0x101, 0x102]
    assert [beat.tag for beat in model.egress] == [0x10] * 32 + [0x11] * 16 + [0x12] * 48
    assert [c.job_class for c in model.completions] == [0, 1, 0]


def test_egress_order_and_last():
    model = new_model()
    model.push_descriptor(descriptor(0x3C, k=1, m=3))
    send(model, stripe(0x3C, 1)[1])
    assert [(beat.row, beat.beat) for beat in model.egress] == [(r, b) for r in range(3) for b in range(16)]
    assert [beat.last for beat in model.egress] == [False] * 47 + [True]
    assert model.egress[17].tuser == 0x3C << 6 | 1 << 4 | 1
    assert EgressBeat(0xFF, 3, 15, 0, True).tuser == 0x3FFF


def test_byte_position_in_a_beat():
    model = new_model()
    load_matrix(model, 1, [[1]])
    model.push_descriptor(descriptor(0x01, k=1, m=1, matrix=1))
    fragment = bytes(range(256)) * 2
    send(model, fragment_major(0x01, [fragment]))

    beat = model.egress[2]
    for n in range(32):
        assert (beat.tdata >> (8 * n)) & 0xFF == fragment[64 + n]


def test_parity_matches_the_formula():
    model = new_model()
    model.push_descriptor(descriptor(0x20, k=16, m=4))
    data, beats = stripe(0x20, 16)
    send(model, beats)
    parity = gf.encode(PARITY_ROWS, data)
    for beat in model.egress:
        assert beat.data == int.from_bytes(parity[beat.row][32 * beat.beat:32 * (beat.beat + 1)], "little")


def test_completion_layout():
    assert Completion(0xBEEF, 0x5A, True, 1).data == 0x035A_BEEF
    assert Completion(0x0001, 0xFF, False, 0).data == 0x00FF_0001
    assert Completion.decode(0x035A_BEEF) == Completion(0xBEEF, 0x5A, True, 1)


def test_release_frees_the_context_for_the_next_grant():
    model = new_model()
    for tag in range(9):
        model.push_descriptor(descriptor(tag))
    assert len(model.credits) == 8
    send(model, stripe(0, 1)[1])
    assert model.credits[-1].tag == 8 and model.credits[-1].engine == 0
    assert (model.status >> 16) & 0xFF == 0xFF
