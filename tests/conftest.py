import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))


@pytest.fixture(scope="session")
def workers():
    return int(os.environ.get("JTA_JOBS", "3"))


def pytest_configure(config):
    config.addinivalue_line("markers", "long: full-length top-level case, run by the long target only")


def pytest_collection_modifyitems(config, items):
    if config.getoption("markexpr"):
        return
    kept = [item for item in items if item.get_closest_marker("long") is None]
    dropped = [item for item in items if item.get_closest_marker("long") is not None]
    if dropped:
        config.hook.pytest_deselected(items=dropped)
        items[:] = kept
