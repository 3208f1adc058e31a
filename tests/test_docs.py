import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]


@pytest.mark.parametrize("document", ["specification", "interface", "design_review"])
def test_document_builds_without_warnings(document, tmp_path):
    result = subprocess.run(
        [sys.executable, "-m", "docutils", "--report=2", "--exit-status=warning",
         str(ROOT / "doc" / (document + ".rst")), str(tmp_path / (document + ".html"))],
        capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and not result.stderr.strip(), result.stderr
