# Committed replay cases

import pytest

import gen_replay
import olc_model as model

LAGS = model.read_lags()
CASES = [case.name for case in gen_replay.cases(LAGS)]


def committed(name):
    folder = gen_replay.OUT / name
    texts = gen_replay.read_case(folder)
    if len(texts) != len(gen_replay.FILES):
        pytest.fail(f"{folder} lacks {set(gen_replay.FILES) - set(texts)}")
    return texts


@pytest.mark.parametrize("name", CASES)
def test_format(name):
    texts = committed(name)
    gen_replay.check_case(name, texts, LAGS)
    print(f"{name}: {texts['stimulus.txt'].count(chr(10))} cycles, "
          f"{texts['expected.txt'].count(chr(10)) // (LAGS + 1)} records")


@pytest.mark.parametrize("name", CASES)
def test_model_gives_expected(name):
    # integer-only replay of the committed files through the model
    texts = committed(name)
    writes, stim = gen_replay.parse_case(texts)
    nominal, _ = gen_replay.commit_timing(len(writes))
    result = model.Block(LAGS).run(stim, writes, [nominal])
    words = "".join(f"{rec.chan:01x} {word:016x}\n" for rec in result.records for word in rec.words())
    assert words == texts["expected.txt"]


@pytest.mark.parametrize("case", gen_replay.cases(LAGS), ids=CASES)
def test_generator_reproduces_files(case):
    texts = gen_replay.generate(case, LAGS)
    stored = committed(case.name)
    for file in gen_replay.FILES:
        assert texts[file] == stored[file], f"{case.name}/{file} differs; run {gen_replay.COMMAND}"


def test_model_check_fails_on_changed_stimulus():
    # one sample inside the first slot of channel 0, changed from the committed one
    texts = committed("peak")
    writes, stim = gen_replay.parse_case(texts)
    nominal, _ = gen_replay.commit_timing(len(writes))
    result = model.Block(LAGS).run(stim, writes, [nominal])
    cycle = result.epochs[result.records[0].first_epoch - 1] + 100
    stim.smp[cycle] ^= 0x88
    changed = model.Block(LAGS).run(stim, writes, [nominal])
    assert [rec.words() for rec in changed.records] != [rec.words() for rec in result.records]


def test_total_size():
    total = sum(len(text) for name in CASES for text in committed(name).values())
    print(f"replay cases: {total / 1e6:.2f} MB")
    assert total < gen_replay.SIZE_LIMIT


def corrupt(texts, file, change):
    bad = dict(texts)
    lines = bad[file].splitlines(keepends=True)
    bad[file] = "".join(change(lines))
    return bad


@pytest.mark.parametrize("file, change", [
    ("expected.txt", lambda lines: lines[:-1]),
    ("expected.txt", lambda lines: lines[:3] + ["4 0000000000000000\n"] + lines[4:]),
    ("expected.txt", lambda lines: [lines[0].replace("0 00", "1 00", 1)] + lines[1:]),
    ("config.txt", lambda lines: lines[:-1]),
    ("config.txt", lambda lines: ["8" + lines[0][1:]] + lines[1:]),
    ("config.txt", lambda lines: [line.upper() for line in lines]),
    ("stimulus.txt", lambda lines: lines[:7] + [lines[7][:-3] + "2\n"] + lines[8:]),
    ("stimulus.txt", lambda lines: lines * 5),
    ("meta.txt", lambda lines: lines[1:]),
])
def test_check_rejects_bad_case(file, change):
    texts = committed("peak")
    gen_replay.check_case("peak", texts, LAGS)
    with pytest.raises(gen_replay.CaseError):
        gen_replay.check_case("peak", corrupt(texts, file, change), LAGS)
