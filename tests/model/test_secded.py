import itertools
import random

import bxid_model as model


def check_code(code, samples):
    rng = random.Random(code.data_bits)
    for _ in range(samples):
        data = rng.getrandbits(code.data_bits)
        word = code.encode(data)
        assert code.decode(word) == (data, "clean")
        for bit in range(code.width):
            assert code.decode(word ^ (1 << bit)) == (data, "single")
        for first, second in itertools.combinations(range(code.width), 2):
            assert code.decode(word ^ (1 << first) ^ (1 << second))[1] == "double"


def test_hit_code_single_and_double_errors():
    assert model.HIT_CODE.width == 30
    check_code(model.HIT_CODE, 40)


def test_table_code_single_and_double_errors():
    assert model.TABLE_CODE.width == 16
    check_code(model.TABLE_CODE, 100)


def test_layout_of_check_bits():
    code = model.HIT_CODE
    assert code.positions[:6] == [3, 5, 6, 7, 9, 10]
    assert code.encode(1) == 1 | 0b100011 << 24
    assert model.TABLE_CODE.encode(0) == 0
    word = model.TABLE_CODE.encode(0x7FF)
    assert bin(word).count("1") % 2 == 0
