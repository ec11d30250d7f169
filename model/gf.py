POLYNOMIAL = 0x11D


# FIELD TABLES

def _build_tables():
    exp = [0] * 510
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= POLYNOMIAL
    for power in range(255, 510):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = _build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("0 has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def div(a, b):
    return mul(a, inv(b))


def power(a, n):
    if n == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % 255]


# One translation table per constant, so a whole fragment multiplies with bytes.translate.
MUL_TABLES = [bytes(mul(c, x) for x in range(256)) for c in range(256)]


def scale(coefficient, data):
    return data.translate(MUL_TABLES[coefficient])


def xor_bytes(a, b):
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")


# MATRICES

def identity(n):
    return [[1 if row == column else 0 for column in range(n)] for row in range(n)]


def mat_mul(a, b):
    inner = len(b)
    columns = len(b[0])
    result = []
    for row in a:
        if len(row) != inner:
            raise ValueError("matrix shapes do not match")
        out = [0] * columns
        for i, value in enumerate(row):
            if value == 0:
                continue
            for column in range(columns):
                out[column] ^= mul(value, b[i][column])
        result.append(out)
    return result


def mat_inv(matrix):
    n = len(matrix)
    if any(len(row) != n for row in matrix):
        raise ValueError("matrix is not square")
    work = [list(row) + identity_row for row, identity_row in zip(matrix, identity(n))]

    for column in range(n):
        pivot = next((row for row in range(column, n) if work[row][column]), None)
        if pivot is None:
            raise ValueError("matrix is singular")
        work[column], work[pivot] = work[pivot], work[column]

        scale_by = inv(work[column][column])
        work[column] = [mul(scale_by, value) for value in work[column]]

        for row in range(n):
            factor = work[row][column]
            if row != column and factor:
                work[row] = [value ^ mul(factor, pivot_value)
                             for value, pivot_value in zip(work[row], work[column])]

    return [row[n:] for row in work]


# ENCODE MATRICES

def cauchy_parity(k, m):
    """Parity rows C[p][f] = 1 / (x_p + y_f) with x_p = p and y_f = m + f."""
    if k + m > 256:
        raise ValueError("k + m exceeds the field")
    return [[inv(p ^ (m + f)) for f in range(k)] for p in range(m)]


def vandermonde_parity(k, m):
    """Parity rows of V * inverse(top of V), the systematic form of a Vandermonde code."""
    if k + m > 256:
        raise ValueError("k + m exceeds the field")
    vandermonde = [[power(point, column) for column in range(k)] for point in range(k + m)]
    systematic = mat_mul(vandermonde, mat_inv(vandermonde[:k]))
    return systematic[k:]


def generator(parity):
    k = len(parity[0])
    return identity(k) + [list(row) for row in parity]


# FRAGMENT ARITHMETIC

def apply(matrix, fragments):
    """Each output row is XOR over f of matrix[row][f] * fragments[f]."""
    length = len(fragments[0])
    outputs = []
    for row in matrix:
        if len(row) != len(fragments):
            raise ValueError("matrix width differs from the fragment count")
        total = 0
        for coefficient, fragment in zip(row, fragments):
            total ^= int.from_bytes(scale(coefficient, fragment), "little")
        outputs.append(total.to_bytes(length, "little"))
    return outputs


def encode(parity, data_fragments):
    return apply(parity, data_fragments)


def reconstruction_matrix(parity, survivors, lost):
    """Rows that rebuild fragments `lost` from fragments `survivors`.

    Fragments are numbered 0 to k-1 for data and k to k+m-1 for parity.
    The job that uses the result sends survivors[i] as its fragment i.
    """
    full = generator(parity)
    k = len(parity[0])
    if len(survivors) != k:
        raise ValueError("reconstruction needs exactly k surviving fragments")
    if len(set(survivors)) != k:
        raise ValueError("surviving fragments repeat")
    survivor_inverse = mat_inv([full[index] for index in survivors])
    return mat_mul([full[index] for index in lost], survivor_inverse)


def coefficient_sets(matrix):
    """32-bit COEF word for each fragment column, byte p holding row p."""
    if len(matrix) > 4:
        raise ValueError("at most four rows")
    k = len(matrix[0])
    sets = []
    for f in range(k):
        word = 0
        for p, row in enumerate(matrix):
            word |= row[f] << (8 * p)
        sets.append(word)
    return sets
