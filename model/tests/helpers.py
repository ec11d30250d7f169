import random

from model import Descriptor, PequinModel, gf
from model.cases import fragment_major, load_matrix, random_fragments

PARITY_ROWS = gf.cauchy_parity(16, 4)


def new_model(**options):
    model = PequinModel(**options)
    load_matrix(model, 0, PARITY_ROWS)
    return model


def descriptor(tag, job_id=None, k=1, m=1, job_class=0, matrix=0):
    return Descriptor(tag, tag if job_id is None else job_id, matrix, k, m, job_class)


def stripe(tag, k, seed=0):
    data = random_fragments(random.Random(seed * 256 + tag), k)
    return data, fragment_major(tag, data)


def send(model, beats):
    return [model.beat(beat) for beat in beats]


def owed(model):
    value, _ = model.apb_read(0x018)
    return value & 0xFFF, value >> 16


def credit_tags(model):
    return [credit.tag for credit in model.credits]
