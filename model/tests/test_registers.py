import pytest

from helpers import descriptor, new_model, send, stripe

from model import PequinModel, StimulusError, gf
from model.cases import coef_address


def test_reset_values():
    model = PequinModel()
    assert model.apb_read(0x000) == (0x45434501, False)
    assert model.apb_read(0x004) == (0x00400804, False)
    assert model.apb_read(0x008) == (256, False)
    for address in (0x00C, 0x010, 0x014, 0x018):
        assert model.apb_read(address) == (0, False)


@pytest.mark.parametrize("address", [0x01C, 0x020, 0x400, 0x7FC])
def test_unlisted_address(address):
    model = PequinModel()
    assert model.apb_read(address) == (0, True)
    assert model.apb_write(address, 1) is True


def test_low_address_bits_ignored():
    model = PequinModel()
    assert model.apb_read(0x003) == (0x45434501, False)
    model.apb_write(0x00A, 77)
    assert model.apb_read(0x008) == (77, False)


def test_read_only_write_is_ignored():
    model = PequinModel()
    assert model.apb_write(0x000, 0) is False
    assert model.apb_read(0x000) == (0x45434501, False)


def test_owed_register_fields():
    model = new_model()
    model.push_descriptor(descriptor(1, k=3))
    model.push_descriptor(descriptor(2, k=2, job_class=1))
    assert model.apb_read(0x018) == (48 | 32 << 16, False)


# COEFFICIENT MEMORY

def test_k_odd_matrix_loaded_one_set_at_a_time():
    model = new_model()
    matrix = 3
    parity_rows = gf.cauchy_parity(3, 2)
    sets = gf.coefficient_sets(parity_rows)

    # Fragment 3 of this matrix shares a word with fragment 2 and must survive
    model.apb_write(coef_address(matrix, 3), 0xDEADBEEF)
    assert model.coef_memory[matrix * 8 + 1] == [None, 0xDEADBEEF]

    for fragment, value in enumerate(sets):
        before = [list(word) for word in model.coef_memory]
        model.apb_write(coef_address(matrix, fragment), value)
        word = matrix * 8 + fragment // 2
        for index, (old, new) in enumerate(zip(before, model.coef_memory)):
            if index != word:
                assert new == old
        half = fragment % 2
        assert model.coef_memory[word][half] == value
        assert model.coef_memory[word][1 - half] == before[word][1 - half]

    assert model.coef_memory[matrix * 8] == [sets[0], sets[1]]
    assert model.coef_memory[matrix * 8 + 1] == [sets[2], 0xDEADBEEF]
    for fragment, value in enumerate(sets):
        assert model.apb_read(coef_address(matrix, fragment)) == (value, False)

    # A k = 3 stripe then uses the even half of the second word for fragment 2
    model.push_descriptor(descriptor(0x33, k=3, m=2, matrix=matrix))
    data, beats = stripe(0x33, 3)
    send(model, beats)
    parity = gf.encode(parity_rows, data)
    assert [beat.data for beat in model.egress] == [
        int.from_bytes(parity[r][32 * b:32 * (b + 1)], "little") for r in range(2) for b in range(16)]


def test_unwritten_set_is_unknown():
    model = PequinModel()
    assert model.apb_read(coef_address(31, 15)) == (None, False)
    model.push_descriptor(descriptor(0x01, matrix=5))
    with pytest.raises(StimulusError):
        send(model, stripe(0x01, 1)[1][:1])


def test_set_rewritten_between_beats():
    model = new_model()
    model.apb_write(coef_address(2, 0), 0x01)
    model.push_descriptor(descriptor(0x01, matrix=2))
    _, beats = stripe(0x01, 1)
    send(model, beats[:8])
    model.apb_write(coef_address(2, 0), 0x02)
    send(model, beats[8:])
    assert [beat.data for beat in model.egress[:8]] == [beat.data for beat in beats[:8]]
    assert model.egress[8].data == int.from_bytes(
        gf.scale(2, beats[8].data.to_bytes(32, "little")), "little")


def test_core_reset_keeps_coefficients():
    model = new_model()
    model.apb_write(0x008, 5)
    model.push_descriptor(descriptor(0x01))
    model.reset_core()
    assert model.apb_read(0x008) == (256, False)
    assert model.status == 0 and model.open_stripes() == []
    assert model.apb_read(coef_address(0, 0))[0] == gf.coefficient_sets(gf.cauchy_parity(16, 4))[0]
