"""The grade's case files are the generator's output, and its builders' checks hold."""

import filecmp

import pytest

import gen_grade_cases


@pytest.mark.parametrize("name", gen_grade_cases.CASES)
def test_committed_case_matches_generator(name, tmp_path):
    gen_grade_cases.write_case(tmp_path, gen_grade_cases.CASES[name]())
    committed = gen_grade_cases.OUTPUT / name
    files = sorted(path.name for path in tmp_path.iterdir())
    assert sorted(path.name for path in committed.iterdir()) == files
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, files, shallow=False)
    assert not mismatch and not errors


def test_flipped_bit_21_changes_the_sum():
    # -2^31 + 3 x 2^20 (bit 21 set) becomes -2^31 + 2^20
    terms = [-(1 << 30)] * 3 + [3 << 20]
    assert gen_grade_cases.accumulate(terms) == -(1 << 31) + (3 << 20)
    assert gen_grade_cases.accumulate(terms, flip_bit=21) == -(1 << 31) + (1 << 20)
