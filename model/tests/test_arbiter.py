from helpers import credit_tags, descriptor, new_model, owed, send, stripe

from model import RECONSTRUCTION


def test_engines_in_strict_round_robin():
    model = new_model()
    for tag in range(12):
        model.push_descriptor(descriptor(tag))
    assert [credit.engine for credit in model.credits] == [0, 1, 2, 3, 0, 1, 2, 3]

    # Later stripes finish first, but nothing is released ahead of job order
    for tag in range(1, 8):
        send(model, stripe(tag, 1)[1])
    assert len(model.credits) == 8 and model.completions == []

    send(model, stripe(0, 1)[1])
    assert [credit.engine for credit in model.credits] == [0, 1, 2, 3] * 3
    assert credit_tags(model) == list(range(12))


def test_contexts_and_status():
    model = new_model()
    for tag in range(5):
        model.push_descriptor(descriptor(tag))

    # Engines 0, 1, 2, 3 and 0 again, slot 0 first: contexts 0, 2, 4, 6 and 1
    assert (model.status >> 16) & 0x3FF == 0b0101_0111


def test_credit_spacing_follows_previous_m():
    model = new_model()
    for tag, m in enumerate([2, 4, 1, 3]):
        model.push_descriptor(descriptor(tag, m=m))
    assert [credit.min_gap for credit in model.credits] == [0, 48, 80, 32]


def test_duplicate_tag_hold():
    model = new_model()
    model.push_descriptor(descriptor(0x05, job_id=1))
    model.push_descriptor(descriptor(0x05, job_id=2))
    model.push_descriptor(descriptor(0x06, job_id=3, job_class=RECONSTRUCTION))

    # The held encode head lets the other queue's head through
    assert [(credit.tag, credit.job_id) for credit in model.credits] == [(0x05, 1), (0x06, 3)]
    assert model.status & 0x7F == 1

    # Beats for tag 5 belong to job 1 only, and job 2 is granted after job 1 is released
    send(model, stripe(0x05, 1)[1])
    assert [completion.job_id for completion in model.completions] == [1]
    assert [(credit.tag, credit.job_id) for credit in model.credits][-1] == (0x05, 2)
    tags = [context.descriptor.tag for context in model.contexts if context]
    assert len(tags) == len(set(tags))


def test_reconstruction_priority_from_owed_beats():
    model = new_model()
    model.apb_write(0x008, 16)
    for tag in range(8):
        model.push_descriptor(descriptor(tag))
    for tag in (0x40, 0x41, 0x42):
        model.push_descriptor(descriptor(tag, k=2, job_class=RECONSTRUCTION))
    for tag in (0x20, 0x21):
        model.push_descriptor(descriptor(tag))
    assert len(model.credits) == 8

    # Owed 0 is within the limit
    send(model, stripe(0, 1)[1])
    assert credit_tags(model)[8:] == [0x40]
    assert owed(model) == (7 * 16, 32)

    # Owed 32 is over the limit, so the encode head wins
    send(model, stripe(1, 1)[1])
    assert credit_tags(model)[9:] == [0x20]

    # Owed exactly at the limit still favours reconstruction
    send(model, stripe(0x40, 2)[1][:16])
    assert owed(model)[1] == 16
    send(model, stripe(2, 1)[1])
    assert credit_tags(model)[10:] == [0x41]

    # Over the limit again
    send(model, stripe(3, 1)[1])
    assert credit_tags(model)[11:] == [0x21]

    # No encode head left, so reconstruction goes ahead over the limit
    assert owed(model)[1] > 16
    send(model, stripe(4, 1)[1])
    assert credit_tags(model)[12:] == [0x42]


def test_held_encode_head_lets_reconstruction_over_the_limit():
    model = new_model()
    model.apb_write(0x008, 0)
    model.push_descriptor(descriptor(0x01, k=2, job_class=RECONSTRUCTION))
    model.push_descriptor(descriptor(0x02, job_id=0x10))
    model.push_descriptor(descriptor(0x02, job_id=0x11))
    assert owed(model)[1] == 32
    model.push_descriptor(descriptor(0x03, job_class=RECONSTRUCTION))
    assert [credit.job_id for credit in model.credits] == [0x01, 0x10, 0x03]


def test_limit_register_reset_and_width():
    model = new_model()
    assert model.apb_read(0x008) == (256, False)
    model.apb_write(0x008, 0xFFFF_F123)
    assert model.apb_read(0x008) == (0x123, False)


def test_grant_racing_a_drain_is_marked():
    # Job 0 finishes last, so its drain releases 1 while job 1 (tag 7) still waits for its
    # own drain. The encode head with tag 7 is held in the model's order, but the RTL may
    # release job 1 before deciding.
    model = new_model()
    model.apb_write(0x008, 0)
    for job_id, tag in enumerate([0, 7, 2, 3, 4, 5, 6, 8]):
        model.push_descriptor(descriptor(tag, job_id=job_id,
                                         job_class=RECONSTRUCTION if tag == 2 else 0))
    model.push_descriptor(descriptor(7, job_id=0x20))
    model.push_descriptor(descriptor(0x30, job_id=0x30, job_class=RECONSTRUCTION))
    send(model, stripe(7, 1)[1])
    send(model, stripe(0, 1)[1])
    first = model.credits[8]
    assert first.job_id == 0x30 and first.racy
