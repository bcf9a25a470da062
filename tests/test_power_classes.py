import csv
import io
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_classes.py"

NETLIST = """module tma (clk,
    scan_en,
    d,
    q);
 input clk;
 input scan_en;
 input [1:0] d;
 output q;

 wire clknet_0_clk;
 wire clknet_1_clk;
 wire gated;
 wire \\u_slots.leaf[0] ;
 wire clknet_macro_0;
 wire [1:0] n;
 wire m;
 wire r;

 BUFx16f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 INVx4_ASAP7_75t_R clkinv_1 (.A(clknet_0_clk),
    .Y(clknet_1_clk));
 ICGx1_ASAP7_75t_R \\u_slots.u_gate.u_icg  (.CLK(clknet_1_clk),
    .ENA(n[0]),
    .SE(scan_en),
    .GCLK(gated));
 BUFx4_ASAP7_75t_R clkbuf_0_gated (.A(gated),
    .Y(\\u_slots.leaf[0] ));
 BUFx8_ASAP7_75t_R clkbuf_macro_0 (.A(clknet_0_clk),
    .Y(clknet_macro_0));
 SDFHx1_ASAP7_75t_R \\u_slots.valid_reg  (.CLK(\\u_slots.leaf[0] ),
    .D(n[1]),
    .SE(scan_en),
    .SI(d[1]),
    .QN(r));
 DFFHQNx1_ASAP7_75t_R \\u_cmd.state_reg  (.CLK(clknet_1_clk),
    .D(m),
    .QN());
 fakeram_32x46 \\u_tla.u_macro  (.clk(clknet_macro_0),
    .ce_in(n[0]),
    .addr_in({n, 3'b000}),
    .rd_out());
 BUFx2_ASAP7_75t_R input1 (.A(d[0]),
    .Y(n[0]));
 HB1xp67_ASAP7_75t_R hold1 (.A(d[1]),
    .Y(n[1]));
 INVx2_ASAP7_75t_R _101_ (.A(r),
    .Y(m));
 BUFx2_ASAP7_75t_R output2 (.A(m),
    .Y(q));
endmodule
"""

# instance, cell, total power in uW
INSTANCES = [
    ("clkbuf_0_clk", "BUFx16f_ASAP7_75t_L", 40.0),
    ("clkinv_1", "INVx4_ASAP7_75t_R", 10.0),
    ("u_slots.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 2.0),
    ("clkbuf_0_gated", "BUFx4_ASAP7_75t_R", 8.0),
    ("clkbuf_macro_0", "BUFx8_ASAP7_75t_R", 20.0),
    ("u_slots.valid_reg", "SDFHx1_ASAP7_75t_R", 30.0),
    ("u_cmd.state_reg", "DFFHQNx1_ASAP7_75t_R", 25.0),
    ("u_tla.u_macro", "fakeram_32x46", 500.0),
    ("input1", "BUFx2_ASAP7_75t_R", 4.0),
    ("hold1", "HB1xp67_ASAP7_75t_R", 1.0),
    ("_101_", "INVx2_ASAP7_75t_R", 3.0),
    ("output2", "BUFx2_ASAP7_75t_R", 5.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", 0.0),
]
STATED_MW = 1.5
LIBERTY_MW = sum(power for *_, power in INSTANCES) / 1000
CLOCK_MW = (40.0 + 10.0 + 2.0 + 8.0 + 20.0) / 1000
FIGURES = {
    "power_mw": LIBERTY_MW + STATED_MW,
    "macro_power_mw": 0.5 + STATED_MW,
    "clock_power_mw": CLOCK_MW,
    "leakage_power_mw": 0.01,
}
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def table_text(instances=INSTANCES, header=HEADER):
    lines = [header]
    for name, cell, power in instances:
        watts = power * 1e-6
        lines.append(f"{name}\t{cell}\t{0.8 * watts!r}\t{0.15 * watts!r}\t{0.05 * watts!r}\t{watts!r}")
    return "\n".join(lines) + "\n"


def run_folder(tmp_path, figures=FIGURES, table=None, netlist=NETLIST, report=None):
    folder = tmp_path / "signoff"
    (folder / "power").mkdir(parents=True)
    (folder / "power" / "instances.tsv").write_text(table_text() if table is None else table)
    if report is None:
        report = json.dumps({"verdict": "SIGNOFF PASS", "figures": figures})
    (folder / "report.json").write_text(report)
    netlist_path = tmp_path / "6_final.v"
    netlist_path.write_text(netlist)
    return folder, netlist_path


def classes(folder, netlist, *options):
    command = [sys.executable, str(SCRIPT), str(folder), "--netlist", str(netlist), *options]
    return subprocess.run(command, capture_output=True, text=True)


def failure(tmp_path, **inputs):
    result = classes(*run_folder(tmp_path, **inputs))
    assert result.returncode == 1
    assert result.stdout == ""
    return result.stderr


def csv_rows(result):
    assert result.returncode == 0, result.stderr
    return {row["class"]: row for row in csv.DictReader(io.StringIO(result.stdout))}


def test_classes_of_a_small_block(tmp_path):
    rows = csv_rows(classes(*run_folder(tmp_path), "--csv"))
    expected = {
        "macros": (1, 2.0),
        "flip-flops": (2, 0.055),
        "clock tree": (4, 0.078),
        "clock gates": (1, 0.002),
        "hold buffers": (1, 0.001),
        "other logic": (3, 0.012),
        "fill and taps": (2, 0.0),
        "total": (14, 2.148),
    }
    assert list(rows) == list(expected)
    for name, (count, milliwatts) in expected.items():
        assert int(rows[name]["instances"]) == count, name
        assert abs(float(rows[name]["power_mw"]) - milliwatts) < 0.0005, name
    assert rows["macros"]["share_pct"] == "93.11"
    assert rows["total"]["share_pct"] == "100.00"


def test_plain_table_names_the_macro_split(tmp_path):
    result = classes(*run_folder(tmp_path))
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines()[0].split() == ["class", "instances", "power", "(mW)", "share", "(%)"]
    assert "macros: 0.500 mW from Liberty and 1.500 mW stated" in result.stdout


def test_rst_table(tmp_path):
    result = classes(*run_folder(tmp_path), "--rst")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == lines[2] == lines[-1]
    assert set(lines[0]) == {"=", " "}
    assert lines[1].split()[0] == "Class"
    assert lines[-2].split() == ["total", "14", "2.148", "100.00"]


def test_clock_through_an_assignment(tmp_path):
    netlist = NETLIST.replace(" wire m;", " wire m;\n wire clk_alias;\n assign clk_alias = clknet_0_clk;")
    netlist = netlist.replace(".A(clknet_0_clk),\n    .Y(clknet_macro_0)", ".A(clk_alias),\n    .Y(clknet_macro_0)")
    rows = csv_rows(classes(*run_folder(tmp_path, netlist=netlist), "--csv"))
    assert rows["clock tree"]["instances"] == "4"


def test_buffer_off_the_clock_is_other_logic(tmp_path):
    netlist = NETLIST.replace(".A(clknet_0_clk),\n    .Y(clknet_macro_0)", ".A(n[0]),\n    .Y(clknet_macro_0)")
    figures = dict(FIGURES, clock_power_mw=CLOCK_MW - 0.020)
    rows = csv_rows(classes(*run_folder(tmp_path, figures=figures, netlist=netlist), "--csv"))
    assert rows["clock tree"]["instances"] == "3"
    assert rows["other logic"]["instances"] == "4"


def test_missing_table_fails(tmp_path):
    folder, netlist = run_folder(tmp_path)
    (folder / "power" / "instances.tsv").unlink()
    result = classes(folder, netlist)
    assert result.returncode == 1
    assert "instances.tsv" in result.stderr


def test_missing_netlist_fails(tmp_path):
    folder, netlist = run_folder(tmp_path)
    netlist.unlink()
    result = classes(folder, netlist)
    assert result.returncode == 1
    assert "6_final.v" in result.stderr


def test_missing_column_fails(tmp_path):
    header = HEADER.replace("total_w", "sum_w")
    assert "no column total_w" in failure(tmp_path, table=table_text(header=header))


def test_missing_figure_fails(tmp_path):
    figures = {key: value for key, value in FIGURES.items() if key != "macro_power_mw"}
    assert "no figure macro_power_mw" in failure(tmp_path, figures=figures)


def test_figure_without_a_value_fails(tmp_path):
    assert "no figure power_mw" in failure(tmp_path, figures=dict(FIGURES, power_mw=None))


def test_report_that_is_not_json_fails(tmp_path):
    assert "not JSON" in failure(tmp_path, report='{"figures": {')


def replace_last_field(line, field):
    lines = table_text().splitlines()
    lines[line - 1] = "\t".join(lines[line - 1].split("\t")[:-1] + field)
    return "\n".join(lines) + "\n"


def test_short_line_fails(tmp_path):
    assert "instances.tsv:15: 5 fields, not 6" in failure(tmp_path, table=replace_last_field(15, []))


def test_unreadable_power_fails(tmp_path):
    assert "instances.tsv:2: can't read" in failure(tmp_path, table=replace_last_field(2, ["n/a"]))


def test_classes_that_miss_the_total_fail(tmp_path):
    figures = dict(FIGURES, power_mw=FIGURES["power_mw"] + 0.011)
    assert "the classes add up to 2.148 mW" in failure(tmp_path, figures=figures)


def test_rounding_within_the_tolerance_passes(tmp_path):
    figures = dict(FIGURES, power_mw=FIGURES["power_mw"] + 0.009)
    assert classes(*run_folder(tmp_path, figures=figures)).returncode == 0


def test_clock_figure_that_the_trace_misses_fails(tmp_path):
    figures = dict(FIGURES, clock_power_mw=CLOCK_MW + 0.02)
    assert "the clock network traced from clk draws 0.080 mW" in failure(tmp_path, figures=figures)


def test_unparsed_netlist_line_fails(tmp_path):
    netlist = NETLIST.replace(" wire r;", " wire r;\n always @(posedge clk) r <= m;")
    assert "6_final.v:18: unexpected character '@'" in failure(tmp_path, netlist=netlist)


def test_hierarchical_netlist_fails(tmp_path):
    assert "only a flat netlist" in failure(tmp_path, netlist=NETLIST + "module other (a);\n input a;\nendmodule\n")


def test_instance_missing_from_the_netlist_fails(tmp_path):
    netlist = NETLIST.replace(" BUFx2_ASAP7_75t_R output2 (.A(m),\n    .Y(q));\n", "")
    assert "instance output2 of the power table is not in the netlist" in failure(tmp_path, netlist=netlist)


def test_instance_missing_from_the_table_fails(tmp_path):
    table = table_text([row for row in INSTANCES if row[0] != "_101_"])
    figures = dict(FIGURES, power_mw=FIGURES["power_mw"] - 0.003)
    assert "instances of the netlist are not in the power table, _101_ first" in failure(tmp_path, table=table, figures=figures)


def test_other_cell_in_the_netlist_fails(tmp_path):
    netlist = NETLIST.replace("BUFx2_ASAP7_75t_R input1", "BUFx4_ASAP7_75t_R input1")
    assert "input1 is a BUFx2_ASAP7_75t_R in the power table" in failure(tmp_path, netlist=netlist)


def test_unknown_clock_port_fails(tmp_path):
    result = classes(*run_folder(tmp_path), "--clock-port", "core_clk")
    assert result.returncode == 1
    assert "no input port core_clk" in result.stderr
