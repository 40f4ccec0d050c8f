import pathlib
import struct
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "gds_dates.py"

DATE = (2024, 12, 24, 21, 58, 7)


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def text(value):
    data = value.encode()
    return data + b"\0" * (len(data) % 2)


def stream(structures=("inv", "top"), end=True):
    """a small library, and the byte ranges of its dates"""
    dates = struct.pack(">12h", *DATE, *DATE)
    data = record(0x0002, struct.pack(">h", 600))
    ranges = [(len(data) + 4, len(data) + 28)]
    data += record(0x0102, dates) + record(0x0206, text("LIB"))
    data += record(0x0305, bytes.fromhex("3e4189374bc6a7f0 3944b82fa09b5a54"))
    for name in structures:
        ranges.append((len(data) + 4, len(data) + 28))
        data += record(0x0502, dates) + record(0x0606, text(name))
        data += record(0x0800) + record(0x0D02, struct.pack(">h", 10)) + record(0x0E02, struct.pack(">h", 0))
        data += record(0x1003, struct.pack(">10i", 0, 0, 0, 270, 54, 270, 54, 0, 0, 0))
        data += record(0x1100) + record(0x0700)
    if end:
        data += record(0x0400)
    return data, ranges


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)


def test_dates_are_zero_and_the_rest_is_kept(tmp_path):
    data, ranges = stream()
    path = tmp_path / "final.gds"
    path.write_bytes(data)
    path.chmod(0o640)

    result = run(path)
    assert result.returncode == 0, result.stderr
    assert "2 structures" in result.stdout
    written = path.read_bytes()
    assert len(written) == len(data)
    inside = set()
    for start, end in ranges:
        assert written[start:end] == bytes(24)
        inside.update(range(start, end))
    assert all(written[index] == data[index] for index in range(len(data)) if index not in inside)
    assert path.stat().st_mode & 0o777 == 0o640
    assert [entry.name for entry in tmp_path.iterdir()] == ["final.gds"]


def test_two_dates_give_one_stream(tmp_path):
    first, _ = stream()
    second = first.replace(struct.pack(">6h", *DATE), struct.pack(">6h", 2025, 1, 2, 3, 4, 5))
    assert first != second
    paths = [tmp_path / "first.gds", tmp_path / "second.gds"]
    paths[0].write_bytes(first)
    paths[1].write_bytes(second)
    assert run(*paths).returncode == 0
    assert paths[0].read_bytes() == paths[1].read_bytes()
    assert run(paths[0]).returncode == 0


def test_padding_after_endlib_is_kept(tmp_path):
    data, _ = stream()
    path = tmp_path / "padded.gds"
    path.write_bytes(data + bytes(2048 - len(data) % 2048))
    assert run(path).returncode == 0
    assert len(path.read_bytes()) % 2048 == 0


def failure(tmp_path, data, message):
    path = tmp_path / "broken.gds"
    path.write_bytes(data)
    result = run(path)
    assert result.returncode == 1
    assert message in result.stderr
    assert path.read_bytes() == data


def test_truncated_stream_fails(tmp_path):
    data, _ = stream()
    failure(tmp_path, data[:-30], "past the end of the stream")
    failure(tmp_path, data[:-2], "inside a record header")


def test_stream_without_endlib_fails(tmp_path):
    data, _ = stream(end=False)
    failure(tmp_path, data, "no ENDLIB")


def test_stream_without_bgnlib_fails(tmp_path):
    data, _ = stream()
    header = record(0x0002, struct.pack(">h", 600))
    failure(tmp_path, header + data[len(header) + 28:], "comes before BGNLIB")
    failure(tmp_path, header + record(0x0400), "no BGNLIB")


def test_bad_record_length_fails(tmp_path):
    data, ranges = stream()
    odd = data[:ranges[1][0] - 4] + struct.pack(">H", 27) + data[ranges[1][0] - 2:]
    failure(tmp_path, odd, "bad length of 27")
    short = data[:ranges[1][0] - 4] + struct.pack(">H", 2) + data[ranges[1][0] - 2:]
    failure(tmp_path, short, "bad length of 2")


def test_other_input_fails(tmp_path):
    data, _ = stream()
    failure(tmp_path, b"VERSION 5.8 ;\nDESIGN plane_slice ;\n", "not HEADER")
    failure(tmp_path, data + data, "are not padding")
    missing = run(tmp_path / "absent.gds")
    assert missing.returncode == 1 and "absent.gds" in missing.stderr


def test_one_bad_stream_fails_the_run(tmp_path):
    data, _ = stream()
    good = tmp_path / "good.gds"
    good.write_bytes(data)
    result = run(tmp_path / "absent.gds", good)
    assert result.returncode == 1
    assert good.read_bytes() != data
