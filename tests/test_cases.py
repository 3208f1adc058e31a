import filecmp

import pytest

import gen_cases

COMMITTED = [name for name, case in gen_cases.cases().items() if not case.long]


@pytest.mark.parametrize("name", COMMITTED)
def test_committed_case_matches_generator(name, tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.write_case(gen_cases.cases()[name])
    for file in ("adc0.hex", "adc1.hex", "script.txt", "case.json"):
        committed = gen_cases.ROOT / "tests" / "cases" / name / file
        assert committed.exists(), f"{committed} is missing, run tests/gen_cases.py"
        assert filecmp.cmp(committed, tmp_path / name / file, shallow=False), \
            f"{name}/{file} differs from the generator, run tests/gen_cases.py {name}"
