import itertools
import random

import pytest

from model import gf


def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


# PRODUCTS AND INVERSES

@pytest.mark.parametrize("a, b, product", [
    (0x00, 0x57, 0x00),
    (0x01, 0x57, 0x57),
    (0x02, 0x80, 0x1D),  # x^8 reduces to x^4 + x^3 + x^2 + 1
    (0x03, 0x07, 0x09),  # (x + 1)(x^2 + x + 1) = x^3 + 1
    (0x80, 0x80, 0x13),  # x^14
    (0x02, 0x8E, 0x01),
])
def test_known_products(a, b, product):
    assert gf.mul(a, b) == product
    assert gf.mul(b, a) == product


def test_table_matches_shift_and_add():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == slow_mul(a, b)


def test_two_generates_the_group():
    assert len({gf.power(2, n) for n in range(255)}) == 255
    assert gf.power(2, 255) == 1


@pytest.mark.parametrize("a, inverse", [(0x01, 0x01), (0x02, 0x8E), (0x8E, 0x02)])
def test_known_inverses(a, inverse):
    assert gf.inv(a) == inverse


def test_every_inverse():
    for a in range(1, 256):
        assert slow_mul(a, gf.inv(a)) == 1
    with pytest.raises(ZeroDivisionError):
        gf.inv(0)


def test_scale_matches_mul():
    data = bytes(range(256))
    for coefficient in (0, 1, 2, 0x8E, 0xFF):
        assert gf.scale(coefficient, data) == bytes(gf.mul(coefficient, x) for x in data)


# MATRICES

def test_matrix_inverse():
    generator = random.Random(11)
    for size in (1, 2, 5, 16):
        while True:
            matrix = [[generator.randrange(256) for _ in range(size)] for _ in range(size)]
            try:
                inverse = gf.mat_inv(matrix)
                break
            except ValueError:
                continue
        assert gf.mat_mul(matrix, inverse) == gf.identity(size)
        assert gf.mat_mul(inverse, matrix) == gf.identity(size)


def test_singular_matrix_is_refused():
    with pytest.raises(ValueError):
        gf.mat_inv([[1, 2], [2, 4]])
    with pytest.raises(ValueError):
        gf.mat_inv([[3, 5], [3, 5]])


def test_cauchy_entries():
    parity = gf.cauchy_parity(3, 2)
    assert parity[0] == [gf.inv(0 ^ 2), gf.inv(0 ^ 3), gf.inv(0 ^ 4)]
    assert parity[1] == [gf.inv(1 ^ 2), gf.inv(1 ^ 3), gf.inv(1 ^ 4)]


def test_vandermonde_is_systematic():
    k, m = 6, 3
    parity = gf.vandermonde_parity(k, m)
    vandermonde = [[gf.power(point, column) for column in range(k)] for point in range(k + m)]
    rebuilt = gf.mat_mul(gf.generator(parity), vandermonde[:k])
    assert rebuilt == vandermonde


@pytest.mark.parametrize("build", [gf.cauchy_parity, gf.vandermonde_parity])
@pytest.mark.parametrize("k, m", [(1, 1), (3, 2), (5, 3), (6, 4)])
def test_every_k_rows_invertible(build, k, m):
    full = gf.generator(build(k, m))
    for rows in itertools.combinations(range(k + m), k):
        gf.mat_inv([full[row] for row in rows])


@pytest.mark.parametrize("build", [gf.cauchy_parity, gf.vandermonde_parity])
def test_sixteen_plus_four_sampled(build):
    generator = random.Random(12)
    full = gf.generator(build(16, 4))
    for _ in range(20):
        rows = sorted(generator.sample(range(20), 16))
        gf.mat_inv([full[row] for row in rows])


def test_coefficient_sets_byte_order():
    matrix = [[0x11, 0x12, 0x13], [0x21, 0x22, 0x23]]
    assert gf.coefficient_sets(matrix) == [0x2111, 0x2212, 0x2313]


# ENCODE AND RECONSTRUCT

@pytest.mark.parametrize("build", [gf.cauchy_parity, gf.vandermonde_parity])
@pytest.mark.parametrize("k, m", [(3, 2), (5, 3), (4, 4)])
def test_reconstruction_recovers_lost_fragments(build, k, m):
    generator = random.Random(k * 10 + m)
    parity_rows = build(k, m)
    data = [generator.randbytes(64) for _ in range(k)]
    stripe = data + gf.encode(parity_rows, data)

    for count in range(1, m + 1):
        for lost in itertools.combinations(range(k + m), count):
            survivors = [index for index in range(k + m) if index not in lost][:k]
            rebuild = gf.reconstruction_matrix(parity_rows, survivors, list(lost))
            assert len(rebuild) == count and len(rebuild[0]) == k
            assert gf.apply(rebuild, [stripe[i] for i in survivors]) == [stripe[i] for i in lost]


def test_reconstruction_sixteen_plus_four():
    generator = random.Random(13)
    parity_rows = gf.cauchy_parity(16, 4)
    data = [generator.randbytes(512) for _ in range(16)]
    stripe = data + gf.encode(parity_rows, data)
    lost = [0, 7, 8, 15]
    survivors = [index for index in range(20) if index not in lost]
    rebuild = gf.reconstruction_matrix(parity_rows, survivors, lost)
    assert gf.apply(rebuild, [stripe[i] for i in survivors]) == [data[i] for i in lost]


def test_reconstruction_needs_k_survivors():
    parity_rows = gf.cauchy_parity(3, 2)
    with pytest.raises(ValueError):
        gf.reconstruction_matrix(parity_rows, [0, 1], [2])
