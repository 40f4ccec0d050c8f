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


def run_in(folder, key, *inputs):
    return subprocess.run([sys.executable, str(SCRIPT), key, *inputs], cwd=folder,
                          capture_output=True, text=True)


def stage_tree(folder, database_bytes):
    stage = folder / "build" / "flow" / "unit"
    stage.mkdir(parents=True)
    (stage / "scan.key").write_text("0123abcd\n")
    (stage / "scan.odb").write_bytes(database_bytes)
    (folder / "place.tcl").write_text("global_placement\n")


def test_database_stands_in_by_its_stage_key(tmp_path):
    stage_tree(tmp_path / "one", b"odb written first")
    stage_tree(tmp_path / "two", b"odb written again, other bytes")
    for folder in ("one", "two"):
        result = run_in(tmp_path / folder, "build/flow/unit/place.key", "build/flow/unit/scan.odb", "place.tcl")
        assert result.returncode == 0, result.stderr
    one = (tmp_path / "one" / "build/flow/unit/place.key").read_text()
    assert one == (tmp_path / "two" / "build/flow/unit/place.key").read_text()
    assert "0123abcd  build/flow/unit/scan.odb by build/flow/unit/scan.key" in one


def test_new_stage_key_changes_the_next_key(tmp_path):
    stage_tree(tmp_path, b"odb")
    run_in(tmp_path, "build/flow/unit/place.key", "build/flow/unit/scan.odb")
    (tmp_path / "build/flow/unit/scan.key").write_text("4567ef00\n")
    result = run_in(tmp_path, "build/flow/unit/place.key", "build/flow/unit/scan.odb")
    assert "changed by build/flow/unit/scan.odb" in result.stdout


@pytest.mark.parametrize("product,key", [
    ("build/route/unit/place.odb", "build/flow/unit/place.key"),
    ("build/route/unit/unit_fast.lib", "build/route/unit/views.key"),
    ("build/flow/unit/unit.lef", "build/flow/unit/abstract.key"),
    ("build/flow/early/unit/unit_slow.lib", "build/flow/unit/early_views.key"),
    ("build/flow/unit/spares.def", "build/flow/unit/spares_def.key"),
    ("build/route/unit/views.done", "build/route/unit/views.key"),
    ("build/route/unit/final.spef", "build/route/unit/final.key"),
    ("build/route/unit/final.gds", "build/route/unit/final.key"),
    ("build/flow/unit/synth.v", "build/flow/unit/synth.key"),
])
def test_products_map_to_their_stage(tmp_path, product, key):
    (tmp_path / product).parent.mkdir(parents=True, exist_ok=True)
    (tmp_path / product).write_text("product\n")
    (tmp_path / key).parent.mkdir(parents=True, exist_ok=True)
    (tmp_path / key).write_text("feedface\n")
    result = run_in(tmp_path, "build/stage.key", product)
    assert result.returncode == 0, result.stderr
    assert f"feedface  {product} by {key}" in (tmp_path / "build/stage.key").read_text()


def test_product_without_a_stage_fails(tmp_path):
    (tmp_path / "build/flow/unit").mkdir(parents=True)
    (tmp_path / "build/flow/unit/notes.txt").write_text("text\n")
    result = run_in(tmp_path, "build/stage.key", "build/flow/unit/notes.txt")
    assert result.returncode != 0 and "no stage key" in result.stderr


def test_product_whose_stage_key_is_missing_fails(tmp_path):
    (tmp_path / "build/flow/unit").mkdir(parents=True)
    (tmp_path / "build/flow/unit/scan.odb").write_bytes(b"odb")
    result = run_in(tmp_path, "build/stage.key", "build/flow/unit/scan.odb")
    assert result.returncode != 0 and "its stage key" in result.stderr


def test_released_record_header_keeps_the_key(tmp_path):
    record = tmp_path / "flow" / "released" / "unit.txt"
    record.parent.mkdir(parents=True)
    key = tmp_path / "floorplan.key"
    record.write_text("# generated from one folder\ndie 0 0 10 10\n")
    run_key(key, record)
    record.write_text("# generated from release 1.0\ndie 0 0 10 10\n")
    assert run_key(key, record) == ""
    record.write_text("# generated from release 1.0\ndie 0 0 10 12\n")
    assert "changed by" in run_key(key, record)
