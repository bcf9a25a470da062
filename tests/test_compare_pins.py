import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pins"
SCRIPT = ROOT / "scripts" / "compare_pins.py"
PIN_TABLE = ROOT / "scripts" / "pin_table.py"


def compare(reference, revision):
    command = [sys.executable, str(SCRIPT), str(reference), str(revision)]
    return subprocess.run(command, capture_output=True, text=True)


def revision_b(tmp_path, old, new):
    text = (CASES / "revision_b.def").read_text()
    assert text.count(old) == 1
    changed = tmp_path / "changed.def"
    changed.write_text(text.replace(old, new))
    return changed


def pin_table(def_file, output):
    subprocess.run([sys.executable, str(PIN_TABLE), "--def", str(def_file), "--output", str(output)], check=True)
    return output


def test_narrower_revision_passes():
    result = compare(CASES / "revision_a.def", CASES / "revision_b.def")
    assert result.returncode == 0, result.stdout
    assert "moved by -3.000 um" in result.stdout


def test_moved_north_pin_fails(tmp_path):
    moved = revision_b(tmp_path, "FIXED ( 4496 119965 )", "FIXED ( 4544 119965 )")
    result = compare(CASES / "revision_a.def", moved)
    assert result.returncode == 1
    assert "FAIL fixed pins" in result.stdout
    assert "dsp_valid at (4.544, 119.965), not (4.496, 119.965)" in result.stdout


def test_reordered_east_pins_fail(tmp_path):
    text = (CASES / "revision_b.def").read_text()
    swapped = text.replace("l1_req_valid", "SWAP").replace("l1_rsp_valid", "l1_req_valid").replace("SWAP", "l1_rsp_valid")
    reordered = tmp_path / "reordered.def"
    reordered.write_text(swapped)
    result = compare(CASES / "revision_a.def", reordered)
    assert result.returncode == 1
    assert "FAIL east pin order" in result.stdout
    assert "l1_rsp_valid where the reference has l1_req_valid" in result.stdout


def test_east_pin_left_at_the_old_edge_fails(tmp_path):
    left = revision_b(tmp_path, "FIXED ( 56958 10044 )", "FIXED ( 59958 10044 )")
    result = compare(CASES / "revision_a.def", left)
    assert result.returncode == 1
    assert "l1_rsp_slot[0] moved by 0.000 um, not -3.000" in result.stdout


def test_pin_tables_pass_and_catch_a_moved_pin(tmp_path):
    reference = pin_table(CASES / "revision_a.def", tmp_path / "a.csv")
    revision = pin_table(CASES / "revision_b.def", tmp_path / "b.csv")
    assert compare(reference, revision).returncode == 0

    text = revision.read_text()
    assert text.count("trf_wr_valid,west,M4,0.042,4.140") == 1
    revision.write_text(text.replace("trf_wr_valid,west,M4,0.042,4.140", "trf_wr_valid,west,M4,0.042,4.176"))
    result = compare(reference, revision)
    assert result.returncode == 1
    assert "FAIL fixed pins" in result.stdout


def test_missing_or_mixed_inputs_cannot_be_read(tmp_path):
    assert compare(CASES / "revision_a.def", tmp_path / "absent.def").returncode == 2
    table = pin_table(CASES / "revision_b.def", tmp_path / "b.csv")
    result = compare(CASES / "revision_a.def", table)
    assert result.returncode == 2
    assert "cannot read" in result.stdout
