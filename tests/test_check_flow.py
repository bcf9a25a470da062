import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_flow.py"

REPORT = """6_final: 409610 instances, 102741 cells (396 spare), SLVT 5.9%
6_final utilization: {utilization}% (19611.8 um2 of 28905.3 um2 in 103991 instances with macros, taps and spares, without fill)
worst slack max {setup}
worst slack min {hold}
6_final clock slow: mean 303.6 ps, registers -11.1 to +17.5, 3191 port registers worst +11.7 (a)
6_final clock fast: mean 185.2 ps, registers -12.6 to +8.9, 3191 port registers worst +8.4 (b)
check unconstrained 0
check placement 0
check unrouted {unrouted}
check supply 0
{edges}"""

EDGE_LINE = ("6_final port skew {mode} {corner} {edge}: 1150 registers, mean 308.1 ps, worst {worst} ps from the edge mean, "
             "+11.7 ps from the mean of all\n")


SPARES = [
    ("spare_0_0_nand2", "NAND2xp5_ASAP7_75t_R", 9288, 13500, "N"),
    ("spare_0_0_flop", "SDFHx1_ASAP7_75t_R", 11556, 13500, "N"),
    ("spare_0_2_nand2", "NAND2xp5_ASAP7_75t_R", 9288, 63450, "FS"),
]


# each group's inputs on its tie net, and the flip-flop's clock on the clock net
def spare_nets(spares):
    nets = {"clk_leaf": ["( u_core.r_q CLK )"]}
    for name, _, _, _, _ in spares:
        group = name.rsplit("_", 1)[0]
        low = nets.setdefault(f"{group}_low", [f"( {group}_tie L )"])
        if name.endswith("_flop"):
            low += [f"( {name} D )", f"( {name} SE )", f"( {name} SI )"]
            nets["clk_leaf"].append(f"( {name} CLK )")
        else:
            low += [f"( {name} A )", f"( {name} B )"]
    return [f"    - {net} {' '.join(pins)}" + (" + USE CLOCK ;" if net == "clk_leaf" else " + USE SIGNAL ;")
            for net, pins in nets.items()]


def write_def(path, spares, nets=None):
    lines = ["VERSION 5.8 ;", "DESIGN tma ;", f"COMPONENTS {len(spares) + 1} ;",
             "    - PHY_EDGE_ROW_0_Left_923 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;"]
    for name, master, x, y, orient in spares:
        lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS"]
    nets = spare_nets(spares) if nets is None else nets
    lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def edge_lines(worst, missing):
    lines = ""
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for edge in ("west", "east", "north", "south"):
                if edge == missing:
                    continue
                value = worst if (mode, corner, edge) == ("shift", "fast", "east") else "-13.4"
                lines += EDGE_LINE.format(mode=mode, corner=corner, edge=edge, worst=value)
    return lines


def run(tmp_path, setup="14.8", hold="12.6", unrouted="0", pending="", utilization="65.90", edge_worst="+8.0", missing_edge=None,
        extra=(), placed=SPARES, final=SPARES, final_nets=None):
    write_def(tmp_path / "2_place.def", placed)
    write_def(tmp_path / "6_final.def", final, final_nets)
    report = tmp_path / "report.log"
    report.write_text(REPORT.format(setup=setup, hold=hold, unrouted=unrouted, utilization=utilization, edges=edge_lines(edge_worst, missing_edge)))
    route = tmp_path / "route.log"
    route.write_text("router violations: 0\n")
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    command = [sys.executable, str(SCRIPT), "--report", str(report), "--route-log", str(route),
               "--pending", str(pending_file), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_report_passes(tmp_path):
    assert run(tmp_path).returncode == 0


def test_negative_slack_fails(tmp_path):
    result = run(tmp_path, setup="-3.2")
    assert result.returncode == 1
    assert "flow_setup_slack -3.2 FAIL" in result.stdout


def test_slack_within_signoff_gap_fails(tmp_path):
    result = run(tmp_path, setup="7.9")
    assert result.returncode == 1
    assert "flow_setup_slack 7.9 FAIL" in result.stdout
    result = run(tmp_path, hold="6.7")
    assert result.returncode == 1
    assert "flow_hold_slack 6.7 FAIL" in result.stdout


def test_listed_miss_is_open(tmp_path):
    result = run(tmp_path, setup="-3.2", pending="flow_setup_slack  3 ps short on one path\n")
    assert result.returncode == 0


def test_unrouted_net_fails(tmp_path):
    assert run(tmp_path, unrouted="2").returncode == 1


def test_edge_skew_within_limit_passes(tmp_path):
    result = run(tmp_path, edge_worst="-29.6")
    assert result.returncode == 0
    assert "flow_port_edge_skew_ps 29.6 pass" in result.stdout


def test_edge_skew_over_limit_fails(tmp_path):
    result = run(tmp_path, edge_worst="+31.2")
    assert result.returncode == 1
    assert "flow_port_edge_skew_ps 31.2 FAIL" in result.stdout


def test_missing_edge_cannot_pass(tmp_path):
    result = run(tmp_path, missing_edge="north")
    assert result.returncode == 2
    assert "port skew at func slow north" in result.stdout


def test_missing_line_cannot_pass(tmp_path):
    report = tmp_path / "report.log"
    report.write_text("worst slack max 1.0\n")
    route = tmp_path / "route.log"
    route.write_text("router violations: 0\n")
    command = [sys.executable, str(SCRIPT), "--report", str(report), "--route-log", str(route),
               "--pending", str(tmp_path / "none")]
    assert subprocess.run(command, capture_output=True, text=True).returncode == 2


def test_cell_limit(tmp_path):
    assert run(tmp_path, extra=("--max-cells", "102741")).returncode == 0
    result = run(tmp_path, extra=("--max-cells", "96150"))
    assert result.returncode == 1
    assert "flow_cells 102741 FAIL" in result.stdout
    assert run(tmp_path, pending="flow_cells 102741 over 96150\n", extra=("--max-cells", "96150")).returncode == 0


def test_utilization_limit(tmp_path):
    assert run(tmp_path, extra=("--max-utilization", "66.0")).returncode == 0
    result = run(tmp_path, utilization="67.85", extra=("--max-utilization", "66.0"))
    assert result.returncode == 1
    assert "flow_utilization_pct 67.85 FAIL" in result.stdout
    listed = run(tmp_path, utilization="67.85", pending="floorplan:utilization:closed over 66%\n",
                 extra=("--max-utilization", "66.0"))
    assert listed.returncode == 0
    assert "flow_utilization_pct 67.85 open (pending)" in listed.stdout


def test_report_without_utilization_cannot_pass(tmp_path):
    result = run(tmp_path, utilization="", extra=("--max-utilization", "66.0"))
    assert result.returncode == 2


def test_spares_kept_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert "flow_spare_cells 3 pass" in result.stdout
    assert "flow_spares_changed 0 pass" in result.stdout


def test_moved_spare_fails(tmp_path):
    moved = [SPARES[0], ("spare_0_0_flop", "SDFHx1_ASAP7_75t_R", 11610, 13500, "N"), SPARES[2]]
    result = run(tmp_path, final=moved)
    assert result.returncode == 1
    assert "flow_spares_changed 1 FAIL" in result.stdout
    assert "spare_0_0_flop SDFHx1_ASAP7_75t_R FIXED 11556 13500 N became" in result.stdout


def test_resized_or_removed_spare_fails(tmp_path):
    resized = [("spare_0_0_nand2", "NAND2x1_ASAP7_75t_R", 9288, 13500, "N"), SPARES[1]]
    result = run(tmp_path, final=resized)
    assert result.returncode == 1
    assert "flow_spares_changed 2 FAIL" in result.stdout
    assert "spare cell spare_0_2_nand2 removed" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    result = run(tmp_path, placed=[], final=[])
    assert result.returncode == 1
    assert "flow_spare_cells 0 FAIL" in result.stdout


def test_spare_ties_kept_pass(tmp_path):
    assert "flow_spare_ties 0 pass" in run(tmp_path).stdout


def test_spare_output_in_use_fails(tmp_path):
    nets = spare_nets(SPARES) + ["    - fix_1 ( spare_0_0_nand2 Y ) ( u_core.r_q D ) + USE SIGNAL ;"]
    result = run(tmp_path, final_nets=nets)
    assert result.returncode == 1
    assert "flow_spare_ties" in result.stdout and "FAIL" in result.stdout
    assert "spare tie output spare_0_0_nand2 Y drives fix_1" in result.stdout


def test_spare_input_taken_from_its_tie_fails(tmp_path):
    nets = [net.replace(" ( spare_0_2_nand2 B )", "") for net in spare_nets(SPARES)]
    nets.append("    - n_42 ( u_core.g7 Y ) ( spare_0_2_nand2 B ) ( u_core.r_q D ) + USE SIGNAL ;")
    result = run(tmp_path, final_nets=nets)
    assert result.returncode == 1
    assert "spare tie spare_0_2_nand2 B on n_42" in result.stdout


def test_foreign_pin_on_tie_net_fails(tmp_path):
    nets = [net.replace("( spare_0_0_tie L )", "( spare_0_0_tie L ) ( u_core.g9 A )") for net in spare_nets(SPARES)]
    result = run(tmp_path, final_nets=nets)
    assert result.returncode == 1
    assert "spare tie spare_0_0_low also holds u_core.g9 A" in result.stdout
