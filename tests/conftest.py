import os
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

# PARALLEL RUNS
# Under pytest-xdist (--dist loadgroup) the tests of one module stay on one worker, because
# module fixtures build simulators into folders that two workers must not share. The
# modules below build nothing of their own, so their tests are spread one by one.
SPREAD = {"tests/test_flow.py", "tests/test_model.py", "tests/test_scenario.py", "tests/test_cases.py",
          "tests/test_docs.py"}

# A worker holds its next group while it runs the current one. Synthesis therefore leads
# a group of three, with two short tests behind it, so that nothing longer waits for it.
SYNTHESIS = ["tests/test_flow.py::test_synthesis_and_pack", "tests/test_flow.py::test_pin_plan",
             "tests/test_docs.py::test_document_builds_without_warnings[design_review]"]

# Groups that take minutes go out first, in this order, and the rest follow as collected.
FIRST = ["synthesis", "tests/test_netlist.py", "tests/test_top.py", "tests/test_flow.py::test_planted_fault",
         "tests/unit/fft/", "tests/unit/loop/test_lane.py", "tests/unit/host/", "tests/test_model.py",
         "tests/unit/sdram/", "tests/unit/decimator/", "tests/unit/loop/test_jta_lane.py"]


@pytest.fixture(scope="session")
def workers():
    return int(os.environ.get("JTA_JOBS", "3"))


def pytest_configure(config):
    config.addinivalue_line("markers", "long: full-length top-level case, run by the long target only")
    config.addinivalue_line("markers", "release: run by the release target only (netlist simulation)")


def group_of(item):
    nodeid = item.nodeid
    if nodeid in SYNTHESIS:
        return "synthesis"
    module = nodeid.split("::")[0]
    return nodeid if module in SPREAD else module


def rank(group):
    for index, prefix in enumerate(FIRST):
        if group.startswith(prefix):
            return index
    return len(FIRST)


def pytest_collection_modifyitems(config, items):
    if not config.getoption("markexpr"):
        kept = [item for item in items if not any(item.get_closest_marker(mark) for mark in ("long", "release"))]
        dropped = [item for item in items if item not in kept]
        if dropped:
            config.hook.pytest_deselected(items=dropped)
            items[:] = kept

    groups = {}
    for item in items:
        group = group_of(item)
        item.add_marker(pytest.mark.xdist_group(group))
        groups.setdefault(group, []).append(item)
    for members in groups.values():
        members.sort(key=lambda item: SYNTHESIS.index(item.nodeid) if item.nodeid in SYNTHESIS else 0)
    ordered = sorted(groups, key=rank)
    items[:] = [item for group in ordered for item in groups[group]]
