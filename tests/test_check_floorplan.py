import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings" / "tma_a.tcl"

NORTH_PIN = "+ PLACED ( 20016 120000 ) S ;"
SOUTH_PIN = "+ PLACED ( 20016 0 ) N ;"


def run_check(def_file, folder):
    # revision A's settings with the die width solved from the utilization, as the tiny case is
    settings = folder / "tma_a.tcl"
    text = SETTINGS.read_text()
    assert text.count("set die_width 125.766\n") == 1
    settings.write_text(text.replace("set die_width 125.766\n", "set die_width 0.0\n"))
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--floorplan-def", str(CASES / "tiny.def"),
               "--settings", str(settings), "--lef", str(CASES / "tiny.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_tiny_layout_passes(tmp_path):
    result = run_check(CASES / "tiny.def", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout


def test_north_pin_on_the_south_edge_fails(tmp_path):
    text = (CASES / "tiny.def").read_text()
    assert text.count(NORTH_PIN) == 1
    moved = tmp_path / "moved_pin.def"
    moved.write_text(text.replace(NORTH_PIN, SOUTH_PIN))
    result = run_check(moved, tmp_path)
    assert result.returncode == 1
    assert "FAIL pin sides" in result.stdout
    assert "dsp_valid on south, not north" in result.stdout


def test_missing_layout_cannot_be_read(tmp_path):
    result = run_check(tmp_path / "absent.def", tmp_path)
    assert result.returncode == 2
    assert "cannot read" in result.stdout


def test_supply_strap_in_the_monitor_corridor_fails(tmp_path):
    text = (CASES / "tiny.def").read_text()
    strap = "( 10000 1200 ) ( 10000 70000 )"
    assert text.count(strap) == 1
    crossing = tmp_path / "corridor_strap.def"
    crossing.write_text(text.replace(strap, "( 10000 1200 ) ( 10000 118800 )"))
    result = run_check(crossing, tmp_path)
    assert result.returncode == 1
    assert "FAIL monitor exit routing" in result.stdout
    assert "0 signal and 1 supply segments" in result.stdout
