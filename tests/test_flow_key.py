import json
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "flow_key.py"


def run_key(key, *inputs):
    result = subprocess.run([sys.executable, str(SCRIPT), str(key), *map(str, inputs)],
                            capture_output=True, text=True, check=True)
    return result.stdout


def test_comment_and_blank_lines_keep_the_key(tmp_path):
    script = tmp_path / "stage.tcl"
    key = tmp_path / "stage.key"
    script.write_text("set a 1\n# label\n\nputs $a\n")
    assert "is new" in run_key(key, script)
    before = key.read_text()
    script.write_text("set a 1\n  # another label\nputs $a\n")
    assert run_key(key, script) == ""
    assert key.read_text() == before


def test_code_change_changes_the_key(tmp_path):
    script = tmp_path / "stage.tcl"
    key = tmp_path / "stage.key"
    script.write_text("set a 1\nputs $a\n")
    run_key(key, script)
    script.write_text("set a 2\nputs $a\n")
    assert "changed by" in run_key(key, script)


def test_comments_count_in_other_files(tmp_path):
    source = tmp_path / "unit.sv"
    key = tmp_path / "unit.key"
    source.write_text("module unit;\nendmodule\n")
    run_key(key, source)
    source.write_text("// label\nmodule unit;\nendmodule\n")
    assert "changed by" in run_key(key, source)


def test_removed_input_changes_the_key(tmp_path):
    kept = tmp_path / "kept.sv"
    dropped = tmp_path / "dropped.sv"
    key = tmp_path / "unit.key"
    kept.write_text("module kept;\nendmodule\n")
    dropped.write_text("module dropped;\nendmodule\n")
    run_key(key, kept, dropped)
    assert "a removed input" in run_key(key, kept)


def make_print(target, value, *arguments):
    rule = f"{target}: ; @echo {value}"
    result = subprocess.run(["make", "-s", "-C", str(SCRIPT.parent.parent), f"--eval={rule}", target, *arguments],
                            capture_output=True, text=True, check=True)
    return result.stdout.split()


@pytest.mark.parametrize("level", ["plane_slice", "path_unit", "srg_top"])
def test_synthesis_reads_the_design_files(level):
    design = json.loads((SCRIPT.parent.parent / "designs" / f"{level}.json").read_text())
    assert make_print("print-sources", f"$(sources_{level})") == design["files"]


@pytest.mark.parametrize("level,threads", [("plane_slice", "3"), ("path_unit", "12"), ("srg_top", "12")])
def test_thread_count_is_fixed_per_level(level, threads):
    for folder in ("build/flow", "build/route"):
        assert make_print(f"{folder}/{level}/print-threads", "$(THREADS)", "THREADS=8") == [threads]


def test_missing_input_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "stage.key"), str(tmp_path / "absent.v")],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "missing input" in result.stderr
    assert not (tmp_path / "stage.key").exists()


def test_dry_run_leaves_the_key_for_a_missing_input(tmp_path):
    key = tmp_path / "stage.key"
    key.write_text("old\n")
    assert "waits for" in run_key(key, "--dry-run", tmp_path / "absent.v")
    assert key.read_text() == "old\n"
