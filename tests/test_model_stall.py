"""Checks STATUS.STALLED of the reference model against the traces in tests/cases/stall."""

import importlib.util
import json
import os
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = sorted((ROOT / "tests" / "cases" / "stall").glob("*.json"))
DATA_CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))

# The model under test, and release 2.1's model, which make takes from its commit
MODEL_PATH = Path(os.environ.get("PCC_MODEL", ROOT / "model" / "pcc_model.py"))
RELEASED_MODEL = Path(os.environ.get("PCC_RELEASE_MODEL", ROOT / "build" / "release_2.1" / "model" / "pcc_model.py"))


def load_module(path, name):
    if not path.is_file():
        pytest.fail("model %s not found; make release21_src takes release 2.1's model from its commit" % path, pytrace=False)
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="session")
def model():
    return load_module(MODEL_PATH, "pcc_model_stall")


@pytest.fixture(scope="session")
def released():
    return load_module(RELEASED_MODEL, "pcc_model_release21")


def load_case(path):
    with open(path) as f:
        return json.load(f)


# Reads of each trace

@pytest.mark.parametrize("path", CASES, ids=[p.stem for p in CASES])
def test_reads(model, path):
    trace = load_case(path)["stall"]
    expected = {int(edge): value for edge, value in trace["reads"].items()}
    assert model.run_stall_trace(trace) == expected


# The flag in STATUS: set wins over a clear in its cycle, and a write clears exactly the flags whose bits are 1

def test_status_word(model):
    core = model.Core(8, model.load_table(None), coefficients=model.CoefficientStream([], 8, 1024))
    flag = model.StallFlag()
    core.status.add("REJECTED")
    for stall in (True, False):
        flag.edge(stall)
    flag.show(core)
    assert core.status_word() == 0x4100

    core.write_status(0x1F00)
    flag.show(core)
    assert core.status_word() == 0x4000

    flag.edge(True)
    flag.edge(False, clear=True)
    flag.show(core)
    assert core.status_word() == 0x4000

    flag.edge(True)
    flag.edge(False)
    flag.edge(False, clear=True)
    flag.show(core)
    assert core.status_word() == 0

    core.status.add("NO_SOF")
    flag.edge(True)
    flag.edge(False)
    flag.show(core)
    core.write_status(0x4000)
    assert core.status_word() == 0x1000


# Without stalls the model gives release 2.1's words and status on every case

@pytest.mark.parametrize("path", DATA_CASES, ids=[p.stem for p in DATA_CASES])
def test_same_as_release(model, released, path):
    case = load_case(path)
    current = model.run_case(case)
    reference = released.run_case(case)
    assert current.status == reference.status
    assert current.status_word() == reference.status_word()
    assert (current.frames_sent, current.coefficients.used) == (reference.frames_sent, reference.coefficients.used)
    assert current.output == reference.output
