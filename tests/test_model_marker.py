"""Checks the coefficient frame marker of the reference model against tests/cases/marker_*.json."""

import hashlib
import importlib.util
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = sorted((ROOT / "tests" / "cases").glob("marker_*.json"))
ALL_CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))
# Release 1.0's model, taken from its commit by make (model_marker_test);
# PCC_RELEASE_MODEL names another copy
RELEASED_MODEL = Path(os.environ.get("PCC_RELEASE_MODEL", ROOT / "build" / "release_1.0" / "model" / "pcc_model.py"))

# PCC_MODEL names the model under test, as for the released model's tests
MODEL_PATH = Path(os.environ.get("PCC_MODEL", ROOT / "model" / "pcc_model.py"))

RUNS = {}


def load_module(path, name):
    if not path.is_file():
        pytest.fail("model %s not found; make model_marker_test takes release 1.0's from git" % path, pytrace=False)
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="session")
def model():
    return load_module(MODEL_PATH, "pcc_model_marker")


@pytest.fixture(scope="session")
def released():
    return load_module(RELEASED_MODEL, "pcc_model_released")


def load_case(path):
    with open(path) as f:
        return json.load(f)


def summary(core):
    # Only a digest of the output words is kept, to bound the memory of the cache
    digest = hashlib.sha256(repr(core.output).encode()).hexdigest()
    return {
        "frames": core.frames_sent,
        "status": set(core.status),
        "status_word": core.status_word(),
        "used": core.coefficients.used,
        "output": digest,
        "joins": getattr(core, "joins", None),
        "misaligned": list(getattr(core, "misaligned", [])),
    }


def run(model, path, marker_from):
    key = (path, marker_from)
    if key not in RUNS:
        RUNS[key] = summary(model.run_case(load_case(path), marker_from=marker_from))
    return RUNS[key]


def marker_runs():
    params = []
    for path in CASES:
        for number, item in enumerate(load_case(path)["marker"]["runs"]):
            params.append(pytest.param(path, item, id="%s-run%d" % (path.stem, number)))
    return params


# Flag and misaligned words for each MARKER setting

@pytest.mark.parametrize("path,item", marker_runs())
def test_flag(model, path, item):
    result = run(model, path, item["from"])
    assert ("COEF_ALIGN" in result["status"]) == bool(item["align"])
    assert (result["status_word"] >> 13) & 1 == item["align"]
    if "misaligned" in item:
        assert result["misaligned"] == item["misaligned"]


# Positions of the consumed coefficient words

@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_joins(model, path):
    expect = load_case(path)["marker"]
    result = run(model, path, None)
    joins = result["joins"]
    assert joins is not None, "the model keeps no join log"
    assert len(joins) == result["used"]
    assert sum(1 for join in joins if join[3]) == expect["pads"]
    for item in expect["joins"]:
        assert joins[item["index"]] == (item["frame"], item["row"], item["word"], item["pad"]), item


# MARKER off never sets the flag, and MARKER on changes nothing else

@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_marker_leaves_data_alone(model, path):
    off = run(model, path, None)
    on = run(model, path, 0)
    assert "COEF_ALIGN" not in off["status"]
    assert off["misaligned"] == []
    assert on["status"] - {"COEF_ALIGN"} == off["status"]
    assert (on["frames"], on["used"], on["output"]) == (off["frames"], off["used"], off["output"])


# With MARKER off the model gives release 1.0's words and status

@pytest.mark.parametrize("path", ALL_CASES, ids=[p.stem for p in ALL_CASES])
def test_same_as_release(model, released, path):
    current = run(model, path, None)
    reference = summary(released.run_case(load_case(path)))
    for key in ("frames", "status", "status_word", "used", "output"):
        assert current[key] == reference[key], key


def test_command_line():
    if not MODEL_PATH.is_file():
        pytest.fail("model %s not found; the model is model/pcc_model.py" % MODEL_PATH, pytrace=False)
    case = ROOT / "tests" / "cases" / "marker_short_row_pad_marker.json"
    headers = []
    for extra in ([], ["--marker-from", "0"], ["--marker-from", "485"]):
        done = subprocess.run([sys.executable, str(MODEL_PATH), str(case)] + extra,
                              capture_output=True, text=True, check=True)
        lines = done.stdout.splitlines()
        assert len(lines) == 1 + 516 * 130
        headers.append(lines[0])
    assert headers == ["# frames 1 status 0x00000200 coefficients 65536",
                       "# frames 1 status 0x00002200 coefficients 65536",
                       "# frames 1 status 0x00000200 coefficients 65536"]
