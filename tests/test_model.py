"""Checks the reference model against the hand-worked values in tests/cases."""

import importlib.util
import json
import os
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))
WORDS_PER_FRAME = 516 * 130


def load_model():
    # PCC_MODEL lets a modified copy of the model be run against the same cases
    path = os.environ.get("PCC_MODEL", str(ROOT / "model" / "pcc_model.py"))
    spec = importlib.util.spec_from_file_location("pcc_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


MODEL = load_model()
RESULTS = {}


def result(path):
    if path not in RESULTS:
        with open(path) as f:
            case = json.load(f)
        RESULTS[path] = (case, MODEL.run_case(case))
    return RESULTS[path]


def frame_rows(output, frame):
    """Virtual row number to the list of its 130 output words, for one frame."""
    starts = [n for n, word in enumerate(output) if word[1]]
    first = starts[frame]
    words = output[first:first + WORDS_PER_FRAME]
    rows = {}
    for word in words:
        rows.setdefault(word[0], []).append(word)
    return rows


def expanded_order(ranges):
    order = []
    for first, last in ranges:
        step = 1 if last >= first else -1
        order.extend(range(first, last + step, step))
    return order


@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_counts_and_status(path):
    case, core = result(path)
    expect = case["expect"]
    assert core.frames_sent == expect["frames"]
    assert len(core.output) == expect["words"]
    assert sorted(core.status) == sorted(expect["status"])
    if "coefficients_used" in expect:
        assert core.coefficients.used == expect["coefficients_used"]


@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_frame_shape(path):
    case, core = result(path)
    output = core.output
    assert len(output) % 130 == 0
    for n, (vrow, sof, last, data) in enumerate(output):
        assert last == (n % 130 == 129)
        assert vrow == output[n - n % 130][0]
        assert 0 <= vrow < 516
        if n % 130 == 129:
            assert data[4:] == [0, 0, 0, 0]
    for frame in range(core.frames_sent):
        rows = frame_rows(output, frame)
        assert sorted(rows) == list(range(516))
        assert all(len(words) == 130 for words in rows.values())
    if "row_order" in case["expect"]:
        order = [output[n][0] for n in range(0, WORDS_PER_FRAME, 130)]
        assert order == expanded_order(case["expect"]["row_order"])
    for flag in case["expect"].get("word_flags", []):
        vrow, sof, last, _ = output[flag["index"]]
        assert (vrow, sof, last) == (flag["row"], flag["sof"], flag["last"])


@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_pixels(path):
    case, core = result(path)
    expect = case["expect"]
    for item in expect.get("pixels", []):
        rows = frame_rows(core.output, item.get("frame", 0))
        data = rows[item["vrow"]][item["vcol"] // 8][3]
        assert data[item["vcol"] % 8] == item["value"], item
    for item in expect.get("word_data", []):
        rows = frame_rows(core.output, item.get("frame", 0))
        data = rows[item["vrow"]][item["word"]][3]
        word = sum(value << (16 * i) for i, value in enumerate(data))
        assert word == int(item["data"], 16), item


def test_command_line(tmp_path):
    path = ROOT / "tests" / "cases" / "r12_table_segments.json"
    out = tmp_path / "expected.txt"
    assert os.system("python3 %s %s -o %s" % (os.environ.get("PCC_MODEL", ROOT / "model" / "pcc_model.py"), path, out)) == 0
    lines = out.read_text().splitlines()
    assert lines[0].startswith("# frames 1 status 0x00000000")
    assert len(lines) == 1 + WORDS_PER_FRAME
    assert lines[1].split()[:3] == ["0", "1", "0"]
    row, sof, last, data = lines[2].split()
    assert (row, sof, last) == ("0", "0", "0")
    assert (int(data, 16) >> (16 * 2)) & 0xFFFF == 59370
