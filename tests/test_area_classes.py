import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "area"
SCRIPT = ROOT / "scripts" / "area_classes.py"

sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402

FILLER = "    - FILLER_0_1 FILLER_T + PLACED ( 9000 1000 ) N ;\n"


def run_build(folder, final_text=None):
    # the placed netlist up to 2_place, then the repaired one, and one filler in the routed layout
    for stage in ("1_floorplan", "tma_scan", "2_place"):
        shutil.copy(CASES / "before.def", folder / f"{stage}.def")
    for stage in ("3_cts", "4_groute", "5_route"):
        shutil.copy(CASES / "after.def", folder / f"{stage}.def")
    text = (CASES / "after.def").read_text()
    assert text.count("END COMPONENTS") == 1
    (folder / "6_final.def").write_text(final_text or text.replace("END COMPONENTS", FILLER + "END COMPONENTS"))
    command = [sys.executable, str(SCRIPT), str(folder), str(CASES / "settings.tcl"), str(CASES / "cells.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def row(output, label):
    return next(line.split()[len(label.split()):] for line in output.splitlines() if line.startswith(label + "  "))


def test_hold_buffer_resize_and_removal(tmp_path, capsys):
    result = run_build(tmp_path)
    assert result.returncode == 0, result.stdout

    # columns: tma_scan 2_place 3_cts 4_groute 5_route 6_final total, each "count / um2" or "-"
    assert " ".join(row(result.stdout, "hold buffers")) == "- - 1 / 0.250 - - - 1 / 0.250"
    assert " ".join(row(result.stdout, "scan_en tree")) == "- - 1 / 0.500 - - - 1 / 0.500"
    assert " ".join(row(result.stdout, "resized up")) == "- - 1 / 0.125 - - - 1 / 0.125"
    assert " ".join(row(result.stdout, "removed netlist")) == "- - 1 / -0.250 - - - 1 / -0.250"
    assert " ".join(row(result.stdout, "filler")) == "- - - - - 1 / 0.125 1 / 0.125"
    assert "design repair" not in result.stdout

    # 1.75 um2 in the floorplan and 2.375 um2 routed, over 18 um2 of core less 1 um2 of keep-out
    assert "floorplan utilization 10.29%" in result.stdout
    assert "closed utilization 13.97%" in result.stdout
    assert "leaves out 1 filler (0.125 um2)" in result.stdout
    assert "difference 0.000 um2" in result.stdout

    masters, _, _ = check_floorplan.read_lef([CASES / "cells.lef"])
    check_floorplan.check_utilization(check_floorplan.Report(), check_floorplan.read_settings(CASES / "settings.tcl"),
                                      check_floorplan.read_def(CASES / "before.def"), masters)
    assert "starting utilization: 10.29%" in capsys.readouterr().out


def test_unplaced_cell_breaks_the_sum(tmp_path):
    text = (CASES / "after.def").read_text()
    placed = "hold5 BUFx2_T + SOURCE TIMING + PLACED ( 7000 1000 ) N ;"
    assert text.count(placed) == 1
    result = run_build(tmp_path, text.replace(placed, "hold5 BUFx2_T + SOURCE TIMING ;"))
    assert result.returncode == 1
    assert "leaves out 1 unplaced (0.250 um2)" in result.stdout
    assert "difference 0.250 um2" in result.stdout
    assert "FAIL" in result.stdout


def test_cell_without_a_view_cannot_be_read(tmp_path):
    text = (CASES / "after.def").read_text()
    result = run_build(tmp_path, text.replace("AND2x4_T", "AND2x8_T"))
    assert result.returncode == 2
    assert "no LEF view of AND2x8_T" in result.stdout
