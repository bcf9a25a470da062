import csv
import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"
SCRIPT = ROOT / "scripts" / "check_views.py"

spec = importlib.util.spec_from_file_location("check_views", SCRIPT)
check_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_views)

# routing layers and fixed vias as the kit has them, and one cell
WIDTHS = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.032, "M6": 0.032, "M7": 0.032,
          "M8": 0.04, "M9": 0.04}
TECH_LEF = "".join(f"LAYER {name}\n  TYPE ROUTING ;\n  WIDTH {width} ;\nEND {name}\n\n"
                   f"LAYER V{name[1]}\n  TYPE CUT ;\n  WIDTH 0.018 ;\nEND V{name[1]}\n\n"
                   for name, width in WIDTHS.items()) + """VIA VIA56 Default
  LAYER M5 ;
 RECT -0.012 -0.027 0.012 0.027 ;
  LAYER M6 ;
 RECT -0.023 -0.016 0.023 0.016 ;
  LAYER V5 ;
 RECT -0.012 -0.016 0.012 0.016 ;
END VIA56

VIA VIA78 Default
  LAYER M7 ;
 RECT -0.016 -0.032 0.016 0.032 ;
  LAYER M8 ;
 RECT -0.032 -0.02 0.032 0.02 ;
  LAYER V7 ;
 RECT -0.016 -0.016 0.016 0.016 ;
END VIA78
"""
CELL_LEF = "MACRO INVx1\n  CLASS CORE ;\n  SIZE 0.216 BY 0.27 ;\nEND INVx1\n"

# The tiny block's monitor square is (15, 70) to (33, 88). Its riser band crosses it at y 78 to 81
# on M5 to M7, and its corridor runs on M8 from the west edge to x 33 at the same height.
RESERVE = ("".join(f"    - LAYER {layer} RECT ( 15000 78000 ) ( 33000 81000 ) ;\n" for layer in ("M5", "M6", "M7"))
           + "    - LAYER M8 RECT ( 0 78000 ) ( 33000 81000 ) ;\n"
           + "    - PLACEMENT RECT ( 15000 70000 ) ( 33000 88000 ) ;\n")
WHOLE = "      RECT 0.0 0.0 60.0 120.0 ;\n"
AROUND_RISER = ("      RECT 0.0 0.0 60.0 78.0 ;\n      RECT 0.0 78.0 15.0 81.0 ;\n"
                "      RECT 33.0 78.0 60.0 81.0 ;\n      RECT 0.0 81.0 60.0 120.0 ;\n")
AROUND_CORRIDOR = ("      RECT 0.0 0.0 60.0 78.0 ;\n      RECT 33.0 78.0 60.0 81.0 ;\n"
                   "      RECT 0.0 81.0 60.0 120.0 ;\n")


def with_exit_def():
    text = (CASES / "tiny.def").read_text()
    return text.replace("BLOCKAGES 4 ;", "BLOCKAGES 9 ;").replace("END BLOCKAGES", RESERVE + "END BLOCKAGES")


def with_exit_lef():
    text = (CASES / "tiny.lef").read_text()
    for layer in ("M5", "M6", "M7"):
        text = text.replace(f"    LAYER {layer} ;\n" + WHOLE, f"    LAYER {layer} ;\n" + AROUND_RISER)
    return text.replace("    LAYER M8 ;\n" + WHOLE, "    LAYER M8 ;\n" + AROUND_CORRIDOR)


@pytest.fixture
def case(tmp_path):
    files = {"def": with_exit_def(), "lef": with_exit_lef(), "tech": TECH_LEF, "cells": CELL_LEF}
    paths = {}
    for kind, text in files.items():
        paths[kind] = tmp_path / f"tiny_{kind}.{'def' if kind == 'def' else 'lef'}"
        paths[kind].write_text(text)
    paths["tmp"] = tmp_path
    return paths


def run_check(case, def_file=None, lef=None, pins=CASES / "tiny_pins.csv", reference=None):
    command = [sys.executable, str(SCRIPT), "--views", str(CASES), "--def", str(def_file or case["def"]),
               "--lef", str(lef or case["lef"]), "--pins", str(pins),
               "--tech-lef", str(case["tech"]), "--cell-lef", str(case["cells"])]
    if reference:
        command += ["--reference-pins", str(reference)]
    return subprocess.run(command, capture_output=True, text=True)


def doctored(case, name, old, new, source=None):
    source = source or case["lef"]
    text = Path(source).read_text()
    assert text.count(old) == 1
    path = case["tmp"] / name
    path.write_text(text.replace(old, new))
    return path


def doctored_def(case, name, old, new):
    return doctored(case, name, old, new, source=case["def"])


def doctored_table(case, name, old, new):
    return doctored(case, name, old, new, source=CASES / "tiny_pins.csv")


def with_nets(case, name, nets):
    return doctored_def(case, name, "NETS 0 ;\nEND NETS", f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS")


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


def test_tiny_views_pass(case):
    result = run_check(case)
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout
    assert ("PASS monitor exit reserve: square (15.000, 70.000) to (33.000, 88.000) on M1 to M4 and in placement, "
            "riser band (15.000, 78.000) to (33.000, 81.000) on M5 to M7, corridor (0.000, 78.000) to "
            "(33.000, 81.000) on M8, 57.200 um clear of the nearest strap") in result.stdout
    assert "PASS lef obstruction cover: the die, open exactly at the DEF's reserved rectangles (M1 1, M2 1" in result.stdout


def test_layout_without_the_exit_fails(case):
    result = run_check(case, def_file=CASES / "tiny.def", lef=CASES / "tiny.lef")
    assert result.returncode == 1
    assert ("FAIL monitor exit reserve: no single riser band on M5, M6, M7 (0 on M5, 0 on M6, 0 on M7); "
            "no single corridor on M8 (0 on M8); the placement blockages (0) are not the square") in result.stdout
    assert "PASS lef obstruction cover" in result.stdout
    assert "FAIL: 1 checks missed" in result.stdout


def test_corridor_short_of_the_west_edge_fails(case):
    path = doctored_def(case, "short.def", "LAYER M8 RECT ( 0 78000 )", "LAYER M8 RECT ( 2000 78000 )")
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert "FAIL monitor exit reserve: the corridor (2.000, 78.000) to (33.000, 81.000) does not run from the west edge" \
        in result.stdout


def test_riser_reserved_on_m8_instead_of_m7_fails(case):
    path = doctored_def(case, "m8.def", "LAYER M7 RECT ( 15000 78000 )", "LAYER M8 RECT ( 15000 78000 )")
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert "FAIL monitor exit reserve: no single riser band on M5, M6, M7 (1 on M5, 1 on M6, 0 on M7)" in result.stdout


def test_signal_wire_in_the_corridor_fails(case):
    path = with_nets(case, "wire.def", ["    - n1 ( PIN trf_rd_data[0] ) + USE SIGNAL\n"
                                        "      + ROUTED M8 ( 2000 79500 ) ( 10000 79500 ) ;\n"])
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert ("FAIL monitor exit clear: 1 in a reserved rectangle (M8 1): signal wire n1 on M8 at (1.980, 79.480) to "
            "(10.020, 79.520)") in result.stdout


def test_wires_beside_the_corridor_and_over_the_square_pass(case):
    # the M8 wire's half width and end extension stop at the corridor's edge, and M8 is free over
    # the square outside the band
    path = with_nets(case, "beside.def", ["    - n1 ( PIN trf_rd_data[0] ) + USE SIGNAL\n"
                                          "      + ROUTED M8 ( 2000 81020 ) ( 10000 81020 )\n"
                                          "      NEW M8 ( 20000 72000 ) ( 20000 77980 ) ;\n"])
    result = run_check(case, def_file=path)
    assert result.returncode == 0, result.stdout
    assert "PASS monitor exit clear: none of 6 wire and via shapes, 8 pins and 0 instances" in result.stdout


def test_via_in_the_riser_fails_on_both_its_layers(case):
    path = with_nets(case, "via.def", ["    - n2 ( PIN clk ) + USE SIGNAL\n"
                                       "      + ROUTED M5 ( 20000 60000 ) ( 20000 79500 ) VIA56\n"
                                       "      NEW M6 ( 20000 79500 ) ( 40000 79500 ) ;\n"])
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert "FAIL monitor exit clear: 4 in a reserved rectangle (M5 2, M6 2): signal wire n2 on M5" in result.stdout
    assert "signal via n2 on M5 at (19.988, 79.473) to (20.012, 79.527)" in result.stdout
    assert "signal via n2 on M6 at (19.977, 79.484) to (20.023, 79.516)" in result.stdout


def test_via_at_the_corridor_fails_on_m8_only(case):
    path = with_nets(case, "via78.def", ["    - n3 ( PIN trf_rd_data[0] ) + USE SIGNAL\n"
                                         "      + ROUTED M7 ( 5000 79500 ) VIA78 ;\n"])
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert ("FAIL monitor exit clear: 1 in a reserved rectangle (M8 1): signal via n3 on M8 at (4.968, 79.480) to "
            "(5.032, 79.520)") in result.stdout


def test_supply_strap_across_the_riser_fails(case):
    path = doctored_def(case, "strap.def", "      NEW M9 1600 + SHAPE STRIPE ( 10800 1000 )",
                        "      NEW M6 288 + SHAPE STRIPE ( 0 79500 ) ( 60000 79500 )\n"
                        "      NEW M9 1600 + SHAPE STRIPE ( 10800 1000 )")
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert "FAIL monitor exit clear: 1 in a reserved rectangle (M6 1): special wire VDD on M6 at (0.000, 79.356)" \
        in result.stdout


def test_cell_in_the_square_fails(case):
    components = ("COMPONENTS 2 ;\n    - u_beside INVx1 + PLACED ( 33000 87900 ) N ;\n"
                  "    - u_corner INVx1 + PLACED ( 32800 87800 ) FS ;\nEND COMPONENTS\n")
    path = doctored_def(case, "cell.def", "PINS 8 ;", components + "PINS 8 ;")
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert ("FAIL monitor exit clear: 1 in a reserved rectangle (placement 1): instance u_corner (INVx1) at (32.800, 87.800) to "
            "(33.016, 88.070)") in result.stdout


def test_pin_in_the_corridor_fails(case):
    path = doctored_def(case, "pin.def", "        + LAYER M6 ( -35 -16 ) ( 35 16 )\n        + FIXED ( 35 60032 ) N",
                        "        + LAYER M8 ( -35 -16 ) ( 35 16 )\n        + FIXED ( 35 79500 ) N")
    result = run_check(case, def_file=path)
    assert result.returncode == 1
    assert "FAIL monitor exit clear: 1 in a reserved rectangle (M8 1): pin trf_rd_data[0] on M8" in result.stdout


def test_lef_with_a_short_corridor_fails(case):
    lef = doctored(case, "short.lef", "      RECT 0.0 0.0 60.0 78.0 ;\n      RECT 33.0 78.0 60.0 81.0 ;\n",
                   "      RECT 0.0 0.0 60.0 78.0 ;\n      RECT 30.0 78.0 60.0 81.0 ;\n")
    result = run_check(case, lef=lef)
    assert result.returncode == 1
    assert "FAIL lef obstruction cover: M8 not open exactly at the DEF's reserved rectangles" in result.stdout


def test_lef_with_the_riser_open_on_m8_instead_of_m7_fails(case):
    text = Path(case["lef"]).read_text()
    text = text.replace("    LAYER M7 ;\n" + AROUND_RISER, "    LAYER M7 ;\n" + WHOLE)
    text = text.replace("    LAYER M8 ;\n" + AROUND_CORRIDOR, "    LAYER M8 ;\n" + AROUND_RISER)
    lef = case["tmp"] / "layer.lef"
    lef.write_text(text)
    result = run_check(case, lef=lef)
    assert result.returncode == 1
    assert "FAIL lef obstruction cover: M7, M8 not open exactly" in result.stdout


def test_lef_filling_the_square_fails(case):
    text = Path(case["lef"]).read_text()
    around = ("      RECT 0.0 0.0 60.0 70.0 ;\n      RECT 0.0 88.0 60.0 120.0 ;\n"
              "      RECT 0.0 70.0 15.0 88.0 ;\n      RECT 33.0 70.0 60.0 88.0 ;\n")
    assert text.count(around) == 4
    lef = case["tmp"] / "filled.lef"
    lef.write_text(text.replace("    LAYER M2 ;\n" + around, "    LAYER M2 ;\n" + WHOLE))
    result = run_check(case, lef=lef)
    assert result.returncode == 1
    assert "FAIL lef obstruction cover: M2 not open exactly" in result.stdout


def test_lef_of_another_size_fails(case):
    result = run_check(case, lef=doctored(case, "size.lef", "SIZE 60 BY 120", "SIZE 57 BY 120"))
    assert result.returncode == 1
    assert "FAIL lef size" in result.stdout


def test_moved_lef_pin_fails(case):
    result = run_check(case, lef=doctored(case, "pin.lef", "RECT  4.48 119.93 4.512 120",
                                          "RECT  4.544 119.93 4.576 120"))
    assert result.returncode == 1
    assert "FAIL lef pin shapes: 1 differ from the DEF: dsp_valid" in result.stdout


def test_missing_lef_pin_fails(case):
    text = Path(case["lef"]).read_text()
    start = text.index("  PIN clk\n")
    end = text.index("  END clk\n") + len("  END clk\n")
    path = case["tmp"] / "missing.lef"
    path.write_text(text[:start] + text[end:])
    result = run_check(case, lef=path)
    assert result.returncode == 1
    assert "FAIL lef pin names" in result.stdout
    assert "missing clk" in result.stdout


def test_lef_closing_m9_fails(case):
    result = run_check(case, lef=doctored(case, "m9.lef", "  END\nEND tma",
                                          "    LAYER M9 ;\n      RECT 0.0 0.0 60.0 120.0 ;\n  END\nEND tma"))
    assert result.returncode == 1
    assert "FAIL lef obstruction layers" in result.stdout


def test_supply_pin_off_m9_fails(case):
    result = run_check(case, lef=doctored(case, "supply.lef", "    USE GROUND ;\n    PORT\n      LAYER M9 ;",
                                          "    USE GROUND ;\n    PORT\n      LAYER M8 ;"))
    assert result.returncode == 1
    assert "FAIL lef supply pins: VSS on M8" in result.stdout


def test_moved_row_of_the_pin_table_fails(case):
    result = run_check(case, pins=doctored_table(case, "moved.csv", "dsp_valid,north,M7,4.496,",
                                                 "dsp_valid,north,M7,4.560,"))
    assert result.returncode == 1
    assert "FAIL pin table places: 1 differ" in result.stdout


def test_pin_table_on_the_wrong_layer_fails(case):
    result = run_check(case, pins=doctored_table(case, "layer.csv", "clk,south,M5,", "clk,south,M7,"))
    assert result.returncode == 1
    assert "FAIL pin table places" in result.stdout


def test_east_pins_moved_together_pass(case):
    narrow = shifted_table(case["tmp"], "narrow.csv", -3.0)
    result = run_check(case, reference=narrow)
    assert "PASS reference west, north and south" in result.stdout
    assert "PASS reference east: 2 pins in revision A's order, layers and heights, moved by +3.000 um" in result.stdout


def test_revision_with_a_moved_north_pin_fails(case):
    reference = shifted_table(case["tmp"], "reference.csv", 0.0, [("dsp_valid", "x", "4.560")])
    result = run_check(case, reference=reference)
    assert result.returncode == 1
    assert "FAIL reference west, north and south: 1 moved: dsp_valid" in result.stdout


def test_revision_with_east_pins_reordered_fails(case):
    reference = shifted_table(case["tmp"], "reordered.csv", 0.0,
                              [("l1_req_valid", "y", "90.012"), ("l1_rsp_valid", "y", "100.032")])
    result = run_check(case, reference=reference)
    assert result.returncode == 1
    assert "FAIL reference east" in result.stdout


def test_generated_via_has_its_enclosures():
    words = ("- via5_6 + VIARULE M6_M5 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34 "
             "+ ENCLOSURE 19 0 0 0 + ROWCOL 1 2 ;").split()
    assert check_views.def_via(words) == [("M5", (-60.0, -144.0, 60.0, 144.0)), ("M6", (-41.0, -144.0, 41.0, 144.0))]


def test_regular_wire_runs_on_and_special_wire_ends_flush():
    start, end = (0, 0, None), (100, 0, None)
    assert check_views.segment(start, end, 20, special=False) == (-10, -10, 110, 10)
    assert check_views.segment(start, end, 20, special=True) == (0, -10, 100, 10)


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


def test_extremes_name_the_most_optimistic_and_pessimistic_arcs():
    rows = [("dsp_valid setup rise", 10.0, 12.5, -2.5), ("cpl_valid early fall", 400.0, 401.0, -1.0),
            ("trf_rd_ready hold fall", 167.08, 156.84, 10.24), ("scan_en hold rise", None, None, None)]
    optimistic, pessimistic = check_views.extremes(rows)
    assert optimistic == (-2.5, "dsp_valid setup rise")
    assert pessimistic[1] == "trf_rd_ready hold fall" and abs(pessimistic[0] - 10.24) < 1e-9
