import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings" / "tma_a.tcl"

NORTH_PIN = "+ PLACED ( 20016 120000 ) S ;"
SOUTH_PIN = "+ PLACED ( 20016 0 ) N ;"


def run_check(def_file):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--floorplan-def", str(CASES / "tiny.def"),
               "--settings", str(SETTINGS), "--lef", str(CASES / "tiny.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_tiny_layout_passes():
    result = run_check(CASES / "tiny.def")
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout


def test_north_pin_on_the_south_edge_fails(tmp_path):
    text = (CASES / "tiny.def").read_text()
    assert text.count(NORTH_PIN) == 1
    moved = tmp_path / "moved_pin.def"
    moved.write_text(text.replace(NORTH_PIN, SOUTH_PIN))
    result = run_check(moved)
    assert result.returncode == 1
    assert "FAIL pin sides" in result.stdout
    assert "dsp_valid on south, not north" in result.stdout


def test_missing_layout_cannot_be_read(tmp_path):
    result = run_check(tmp_path / "absent.def")
    assert result.returncode == 2
    assert "cannot read" in result.stdout
