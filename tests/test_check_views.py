import csv
import importlib.util
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"
SCRIPT = ROOT / "scripts" / "check_views.py"

spec = importlib.util.spec_from_file_location("check_views", SCRIPT)
check_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_views)


def run_check(lef=CASES / "tiny.lef", pins=CASES / "tiny_pins.csv", reference=None):
    command = [sys.executable, str(SCRIPT), "--views", str(CASES), "--def", str(CASES / "tiny.def"),
               "--lef", str(lef), "--pins", str(pins)]
    if reference:
        command += ["--reference-pins", str(reference)]
    return subprocess.run(command, capture_output=True, text=True)


def doctored(tmp_path, name, old, new):
    source = CASES / ("tiny_pins.csv" if name.endswith(".csv") else "tiny.lef")
    text = source.read_text()
    assert text.count(old) == 1
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def shifted_table(tmp_path, name, shift, edits=()):
    with open(CASES / "tiny_pins.csv", newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if row["edge"] == "east":
            row["x"] = f"{float(row['x']) + shift:.3f}"
    for pin, field, value in edits:
        next(row for row in rows if row["pin"] == pin)[field] = value
    path = tmp_path / name
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["pin", "edge", "layer", "x", "y"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return path


def test_tiny_views_pass():
    result = run_check()
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout


def test_lef_of_another_size_fails(tmp_path):
    result = run_check(lef=doctored(tmp_path, "size.lef", "SIZE 60 BY 120", "SIZE 57 BY 120"))
    assert result.returncode == 1
    assert "FAIL lef size" in result.stdout


def test_moved_lef_pin_fails(tmp_path):
    result = run_check(lef=doctored(tmp_path, "pin.lef", "RECT  4.48 119.93 4.512 120", "RECT  4.544 119.93 4.576 120"))
    assert result.returncode == 1
    assert "FAIL lef pin shapes: 1 differ from the DEF: dsp_valid" in result.stdout


def test_missing_lef_pin_fails(tmp_path):
    text = (CASES / "tiny.lef").read_text()
    start = text.index("  PIN clk\n")
    end = text.index("  END clk\n") + len("  END clk\n")
    path = tmp_path / "missing.lef"
    path.write_text(text[:start] + text[end:])
    result = run_check(lef=path)
    assert result.returncode == 1
    assert "FAIL lef pin names" in result.stdout
    assert "missing clk" in result.stdout


def test_lef_closing_m9_fails(tmp_path):
    result = run_check(lef=doctored(tmp_path, "m9.lef", "  END\nEND tma",
                                    "    LAYER M9 ;\n      RECT 0.0 0.0 60.0 120.0 ;\n  END\nEND tma"))
    assert result.returncode == 1
    assert "FAIL lef obstruction layers" in result.stdout


def test_lef_filling_the_keepout_fails(tmp_path):
    text = (CASES / "tiny.lef").read_text()
    around = ("      RECT 0.0 0.0 60.0 70.0 ;\n      RECT 0.0 88.0 60.0 120.0 ;\n"
              "      RECT 0.0 70.0 15.0 88.0 ;\n      RECT 33.0 70.0 60.0 88.0 ;\n")
    assert text.count(around) == 4
    path = tmp_path / "filled.lef"
    path.write_text(text.replace("    LAYER M2 ;\n" + around, "    LAYER M2 ;\n      RECT 0.0 0.0 60.0 120.0 ;\n"))
    result = run_check(lef=path)
    assert result.returncode == 1
    assert "FAIL lef obstruction cover: M2 do not cover the die" in result.stdout


def test_supply_pin_off_m9_fails(tmp_path):
    result = run_check(lef=doctored(tmp_path, "supply.lef", "    USE GROUND ;\n    PORT\n      LAYER M9 ;",
                                    "    USE GROUND ;\n    PORT\n      LAYER M8 ;"))
    assert result.returncode == 1
    assert "FAIL lef supply pins: VSS on M8" in result.stdout


def test_moved_row_of_the_pin_table_fails(tmp_path):
    result = run_check(pins=doctored(tmp_path, "moved.csv", "dsp_valid,north,M7,4.496,", "dsp_valid,north,M7,4.560,"))
    assert result.returncode == 1
    assert "FAIL pin table places: 1 differ" in result.stdout


def test_pin_table_on_the_wrong_layer_fails(tmp_path):
    result = run_check(pins=doctored(tmp_path, "layer.csv", "clk,south,M5,", "clk,south,M7,"))
    assert result.returncode == 1
    assert "FAIL pin table places" in result.stdout


def test_east_pins_moved_together_pass(tmp_path):
    narrow = shifted_table(tmp_path, "narrow.csv", -3.0)
    result = run_check(pins=CASES / "tiny_pins.csv", reference=narrow)
    assert "PASS reference west, north and south" in result.stdout
    assert "PASS reference east: 2 pins in revision A's order, layers and heights, moved by +3.000 um" in result.stdout


def test_revision_with_a_moved_north_pin_fails(tmp_path):
    reference = shifted_table(tmp_path, "reference.csv", 0.0, [("dsp_valid", "x", "4.560")])
    result = run_check(reference=reference)
    assert result.returncode == 1
    assert "FAIL reference west, north and south: 1 moved: dsp_valid" in result.stdout


def test_revision_with_east_pins_reordered_fails(tmp_path):
    reference = shifted_table(tmp_path, "reordered.csv", 0.0,
                              [("l1_req_valid", "y", "90.012"), ("l1_rsp_valid", "y", "100.032")])
    result = run_check(reference=reference)
    assert result.returncode == 1
    assert "FAIL reference east" in result.stdout


def test_arcs_within_the_tolerance_pass():
    model = {("l1_req_valid", "late", "rise"): 568.7, ("dsp_valid", "setup", "fall"): -0.2}
    block = {("l1_req_valid", "late", "rise"): 568.3, ("dsp_valid", "setup", "fall"): -0.16}
    rows, misses = check_views.compare_arcs(model, block)
    assert len(rows) == 2
    assert not misses


def test_optimistic_hold_arc_fails():
    model = {("trf_rd_data[0]", "hold", "rise"): 169.2}
    block = {("trf_rd_data[0]", "hold", "rise"): 172.26}
    _, misses = check_views.compare_arcs(model, block)
    assert misses == ["trf_rd_data[0] hold rise -3.06 ps, optimistic"]


def test_optimistic_early_output_fails():
    model = {("l1_req_valid", "early", "fall"): 487.2}
    block = {("l1_req_valid", "early", "fall"): 484.14}
    _, misses = check_views.compare_arcs(model, block)
    assert misses == ["l1_req_valid early fall +3.06 ps, optimistic"]


def test_pessimistic_hold_arc_within_a_percent_passes():
    model = {("dsp_valid", "hold", "rise"): 214.97}
    block = {("dsp_valid", "hold", "rise"): 209.34}
    _, misses = check_views.compare_arcs(model, block)
    assert not misses


def test_setup_arc_far_too_pessimistic_fails():
    model = {("dsp_valid", "setup", "rise"): -12.0}
    block = {("dsp_valid", "setup", "rise"): -22.89}
    _, misses = check_views.compare_arcs(model, block)
    assert misses == ["dsp_valid setup rise +10.89 ps, pessimistic"]


def test_arc_missing_from_the_model_fails():
    _, misses = check_views.compare_arcs({}, {("cpl_valid", "early", "fall"): 447.6})
    assert misses == ["cpl_valid early fall only in the block"]


def test_liberty_pins_skip_bus_names():
    text = "pin clk input\npin trf_rd_data input\npin trf_rd_data[0] input\npin cpl_valid output\n"
    assert check_views.liberty_pins(text) == {"clk": "input", "trf_rd_data[0]": "input", "cpl_valid": "output"}


def test_arc_timed_on_neither_side_fails():
    _, misses = check_views.compare_arcs({("scan_en", "setup", "rise"): None}, {("scan_en", "setup", "rise"): None})
    assert misses == ["scan_en setup rise timed on neither side"]


def test_arc_timed_on_neither_side_passes_over_every_port():
    rows, misses = check_views.compare_arcs({("scan_en", "setup", "rise"): None},
                                            {("scan_en", "setup", "rise"): None}, unconstrained_ok=True)
    assert misses == [] and rows == [("scan_en setup rise", None, None, None)]
