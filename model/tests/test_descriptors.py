import pytest

from helpers import descriptor, new_model, send, stripe

from model import Descriptor, StimulusError


def test_bit_layout():
    word = Descriptor(tag=0xAB, job_id=0x1234, matrix=0x1F, k=16, m=4, job_class=1).word
    assert word & 0xFF == 0xAB
    assert (word >> 8) & 0xFFFF == 0x1234
    assert (word >> 24) & 0x1F == 0x1F
    assert (word >> 29) & 0xF == 15
    assert (word >> 33) & 0x3 == 3
    assert (word >> 35) & 1 == 1
    assert word >> 36 == 0
    assert word == 0x0000_000F_FF12_34AB


def test_decode_round_trip():
    for word in (0x0000_0000_0000_0000, 0x0000_0004_2A55_AA01, 0x0000_000F_FFFF_FFFF):
        assert Descriptor.decode(word).word == word
    fields = Descriptor.decode(0x0000_0002_2300_0107)
    assert (fields.tag, fields.job_id, fields.matrix, fields.k, fields.m, fields.job_class) == \
        (0x07, 0x0001, 0x03, 2, 2, 0)


@pytest.mark.parametrize("bit", [36, 40, 50, 63])
def test_reserved_bit_is_dropped_and_counted(bit):
    model = new_model()
    model.push_descriptor(descriptor(0x10).word | 1 << bit)
    assert model.apb_read(0x014) == (1, False)
    assert model.credits == [] and model.completions == []
    assert model.status == 0

    model.push_descriptor(descriptor(0x11))
    assert [credit.tag for credit in model.credits] == [0x11]


def test_desc_error_count_saturates_and_clears():
    model = new_model()
    model.desc_error_count = 0xFFFE
    for _ in range(3):
        model.push_descriptor(descriptor(0x10).word | 1 << 63)
    assert model.apb_read(0x014) == (0xFFFF, False)
    model.apb_write(0x014, 0x1234)
    assert model.apb_read(0x014) == (0, False)


def test_queue_holds_sixty_six_and_port_holds_two():
    model = new_model()
    for tag in range(8 + 66):
        model.push_descriptor(descriptor(tag))
    assert len(model.credits) == 8
    assert model.status & 0x7F == 66

    # A full encode queue also stops the reconstruction descriptor behind it
    model.push_descriptor(descriptor(100))
    model.push_descriptor(descriptor(101, job_class=1))
    assert not model.desc_ready()
    assert (model.status >> 8) & 0x7F == 0
    with pytest.raises(StimulusError):
        model.push_descriptor(descriptor(102))

    # One release frees one queue entry, which lets both port entries move on
    send(model, stripe(0, 1)[1])
    assert len(model.credits) == 9
    assert model.status & 0x7F == 66
    assert (model.status >> 8) & 0x7F == 1
    assert model.desc_ready()
