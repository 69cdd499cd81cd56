import pytest

import casefiles


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_stimulus_commands(tmp_path):
    path = write(tmp_path, "stimulus.txt",
                 "# comment\nreg 008 0000227f\n\ndraw " + "0" * 31 + "1\nidle\n")
    assert casefiles.read_stimulus(path) == [("reg", 0x008, 0x227F), ("draw", 1), ("idle",)]


@pytest.mark.parametrize("line", [
    "reg 8 0000227f",
    "reg 008 227f",
    "draw 1234",
    "idle now",
    "wait 10",
    "reg 008 0000227g",
])
def test_bad_stimulus_line_is_rejected(tmp_path, line):
    path = write(tmp_path, "stimulus.txt", line + "\n")
    with pytest.raises(casefiles.CaseFormatError):
        casefiles.read_stimulus(path)


def test_memory_must_be_aligned(tmp_path):
    path = write(tmp_path, "memory.txt", "0000000008 " + "0" * 32 + "\n")
    with pytest.raises(casefiles.CaseFormatError):
        casefiles.read_memory(path)


def test_vertex_given_twice_is_rejected(tmp_path):
    line = "00000001 " + "0" * 32 + "\n"
    path = write(tmp_path, "vertices.txt", line + line)
    with pytest.raises(casefiles.CaseFormatError):
        casefiles.read_vertices(path)


def test_expected_beats(tmp_path):
    path = write(tmp_path, "expected.txt", "9c00000010 " + "0" * 31 + "5 00ff\n")
    assert casefiles.read_expected(path) == [(0x9C00000010, 5, 0x00FF)]
