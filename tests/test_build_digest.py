import hashlib
import pathlib
import shutil
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "build_digest.py"

PARTITIONS = ("plane_slice", "path_unit")
LEVELS = PARTITIONS + ("srg_top",)


def fake_build(folder):
    for level in LEVELS:
        route = folder / "route" / level
        flow = folder / "flow" / level
        route.mkdir(parents=True)
        flow.mkdir(parents=True)
        for kind in ("gds", "def", "v", "spef"):
            (route / f"final.{kind}").write_text(f"{level} final {kind}\n")
        if level in PARTITIONS:
            (route / f"{level}.lef").write_text(f"{level} lef\n")
            for corner in ("slow", "typical", "fast"):
                (route / f"{level}_{corner}.lib").write_text(f"{level} {corner}\n")
        for stage in ("cts", "route", "final"):
            (route / f"{stage}.key").write_text(f"{level} {stage} key\n")
        for stage in ("synth", "floorplan", "place"):
            (flow / f"{stage}.key").write_text(f"{level} {stage} key\n")
        (route / "final.log").write_text("written at some hour\n")
    return folder


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def two_builds(tmp_path):
    first = fake_build(tmp_path / "first")
    second = tmp_path / "second"
    shutil.copytree(first, second)
    return first, second


def test_listing(tmp_path):
    folder = fake_build(tmp_path / "build")
    result = run(folder)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    names = [line.split("  ", 1)[1] for line in lines]
    assert names == sorted(names)
    assert len(lines) == 3 * 4 + 2 * 4 + 3 * 6
    digest = hashlib.sha256(b"plane_slice final gds\n").hexdigest()
    assert f"{digest}  route/plane_slice/final.gds" in lines
    assert "route/path_unit/path_unit_typical.lib" in names
    assert "flow/srg_top/floorplan.key" in names
    assert "route/srg_top/final.log" not in names
    assert str(tmp_path) not in result.stdout


def test_listing_fails_on_a_missing_file(tmp_path):
    folder = fake_build(tmp_path / "build")
    (folder / "route" / "path_unit" / "path_unit_fast.lib").unlink()
    result = run(folder)
    assert result.returncode == 1
    assert "missing  route/path_unit/path_unit_fast.lib" in result.stdout.splitlines()


def test_equal_builds(tmp_path):
    first, second = two_builds(tmp_path)
    (second / "route" / "srg_top" / "final.log").write_text("written an hour later\n")
    result = run(first, "--compare", second)
    assert result.returncode == 0, result.stdout
    assert "0 of 38 files differ" in result.stdout


def test_differing_file(tmp_path):
    first, second = two_builds(tmp_path)
    (second / "route" / "srg_top" / "final.gds").write_text("srg_top final gds, restreamed\n")
    result = run(first, "--compare", second)
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert lines[0] == "- " + hashlib.sha256(b"srg_top final gds\n").hexdigest() + "  route/srg_top/final.gds"
    assert lines[1] == "+ " + hashlib.sha256(b"srg_top final gds, restreamed\n").hexdigest() + "  route/srg_top/final.gds"
    assert "1 of 38 files differ" in lines[2]


def test_missing_file(tmp_path):
    for name in ("route/plane_slice/plane_slice.lef", "route/path_unit/final.spef", "flow/srg_top/place.key"):
        first, second = two_builds(tmp_path / name.replace("/", "_"))
        (second / name).unlink()
        result = run(first, "--compare", second)
        assert result.returncode == 1
        assert f"+ missing  {name}" in result.stdout.splitlines()
        result = run(second, "--compare", first)
        assert result.returncode == 1
        assert f"- missing  {name}" in result.stdout.splitlines()


def test_file_missing_from_both(tmp_path):
    first, second = two_builds(tmp_path)
    for folder in (first, second):
        (folder / "route" / "srg_top" / "final.v").unlink()
    result = run(first, "--compare", second)
    assert result.returncode == 1
    assert "- missing  route/srg_top/final.v" in result.stdout.splitlines()


def test_absent_folder(tmp_path):
    folder = fake_build(tmp_path / "build")
    result = run(folder, "--compare", tmp_path / "absent")
    assert result.returncode == 2
    assert "is not a folder" in result.stderr


def test_spef_date_is_left_out(tmp_path):
    first, second = two_builds(tmp_path)
    (first / "route" / "path_unit" / "final.spef").write_text("*SPEF\n*DATE \"one day\"\n*D_NET a 1\n")
    (second / "route" / "path_unit" / "final.spef").write_text("*SPEF\n*DATE \"another day\"\n*D_NET a 1\n")
    assert run(first, "--compare", second).returncode == 0
    (second / "route" / "path_unit" / "final.spef").write_text("*SPEF\n*DATE \"another day\"\n*D_NET a 2\n")
    assert run(first, "--compare", second).returncode == 1
