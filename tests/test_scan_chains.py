import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESCRIBE = ROOT / "scripts" / "scan_chains.py"
CHECK = ROOT / "scripts" / "scan_shift.py"

# chain 0 passes a hold buffer, an inverter and an output buffer; chain 1 is a single flip-flop;
# the spare's inputs are tied low and its output is open
NETLIST = r"""module tma (clk, scan_en, scan_in, scan_out, result);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output result;

 wire first_q;

 HB1xp67_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_core.first$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(data),
    .QN(first_q),
    .SE(scan_en),
    .SI(net1));
 INVx1_ASAP7_75t_L logic1 (.A(first_q),
    .Y(result));
 INVx1_ASAP7_75t_SL scan_inverter (.A(first_q),
    .Y(net2));
 SDFHx2_ASAP7_75t_R \u_core.second$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(result),
    .QN(second_q),
    .SE(scan_en),
    .SI(net2));
 BUFx2_ASAP7_75t_R output1 (.A(second_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R third (.CLK(clknet_leaf_0_clk),
    .D(data),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 TIELOx1_ASAP7_75t_R spare_tie (.L(spare_low));
 SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(clknet_leaf_1_clk),
    .D(spare_low),
    .SE(spare_low),
    .SI(spare_low));
endmodule
"""


def run(script, *arguments):
    return subprocess.run([sys.executable, str(script), *map(str, arguments)], capture_output=True, text=True)


def describe(tmp_path, text=NETLIST):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    description = tmp_path / "tma_chains.csv"
    result = run(DESCRIBE, "--netlist", netlist, "--revision", "a", "--output", description)
    return netlist, description, result


def rows(description):
    lines = [line for line in description.read_text().splitlines() if not line.startswith("#")]
    header = lines[0].split(",")
    return [dict(zip(header, line.split(","))) for line in lines[1:]]


def check(tmp_path, netlist, description):
    return run(CHECK, "--netlist", netlist, "--chains", description, "--out", tmp_path / "scan_shift")


def edited(tmp_path, description, old, new):
    text = description.read_text()
    assert text.count(old) == 1
    wrong = tmp_path / "wrong.csv"
    wrong.write_text(text.replace(old, new))
    return wrong


def test_description_follows_the_ports(tmp_path):
    _, description, result = describe(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "1 scan flip-flops on no chain" in result.stdout
    first, second = rows(description)
    assert first["scan_in"] == "scan_in[0]" and first["scan_out"] == "scan_out[0]"
    assert first["length"] == "2"
    assert first["first_flip_flop"] == "u_core.first$_DFF_P_"
    assert first["last_flip_flop"] == "u_core.second$_DFF_P_"
    assert (first["inverting"], first["inversions"]) == ("yes", "3")
    assert (first["clock_nets"], first["clock_changes"]) == ("2", "1")
    assert first["clock_net_names"] == "clknet_leaf_0_clk clknet_leaf_1_clk"
    assert (second["length"], second["first_flip_flop"], second["inverting"]) == ("1", "third", "yes")


def test_check_accepts_the_description_and_the_spare(tmp_path):
    netlist, description, _ = describe(tmp_path)
    result = check(tmp_path, netlist, description)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 flip-flops, 1 spare scan flip-flops on no chain" in result.stdout
    arguments = (tmp_path / "scan_shift" / "scan_shift.f").read_text().split()
    assert {"+flops=3", "+length_0=2", "+inverting_0=1", "+length_1=1", "+inverting_1=1"} <= set(arguments)


def test_wrong_length_fails(tmp_path):
    netlist, description, _ = describe(tmp_path)
    wrong = edited(tmp_path, description, "scan_out[0],2,", "scan_out[0],3,")
    result = check(tmp_path, netlist, wrong)
    assert result.returncode == 1
    assert "FAIL chain 0 length: description 3, netlist 2" in result.stdout


def test_wrong_flip_flops_inversion_and_clocks_fail(tmp_path):
    netlist, description, _ = describe(tmp_path)
    text = description.read_text()
    text = text.replace("u_core.second$_DFF_P_,yes", "u_core.first$_DFF_P_,no")
    text = text.replace("clknet_leaf_0_clk clknet_leaf_1_clk", "clknet_leaf_1_clk clknet_leaf_0_clk")
    wrong = tmp_path / "wrong.csv"
    wrong.write_text(text)
    result = check(tmp_path, netlist, wrong)
    assert result.returncode == 1
    assert "chain 0 last_flip_flop: description u_core.first$_DFF_P_, netlist u_core.second$_DFF_P_" in result.stdout
    assert "chain 0 inverting: description no, netlist yes" in result.stdout
    assert "chain 0 clock_net_names" in result.stdout


def test_swapped_ports_fail(tmp_path):
    netlist, description, _ = describe(tmp_path)
    wrong = edited(tmp_path, description, "1,scan_in[1],scan_out[1]", "1,scan_in[1],scan_out[0]")
    result = check(tmp_path, netlist, wrong)
    assert result.returncode == 1
    assert "chain 1 runs from scan_in[1] to scan_out[0]" in result.stdout


def test_functional_flip_flop_off_the_chains_fails(tmp_path):
    text = NETLIST.replace(".SI(scan_in[1]));", ".SI(spare_low));\n BUFx2_ASAP7_75t_R bypass (.A(scan_in[1]),\n    .Y(scan_out[1]));")
    text = text.replace(".QN(scan_out[1]),", ".QN(third_q),").replace(".D(result),", ".D(third_q),")
    netlist, description, result = describe(tmp_path, text)
    assert result.returncode == 0, result.stderr
    assert rows(description)[1]["length"] == "0"
    result = check(tmp_path, netlist, description)
    assert result.returncode == 1
    assert "1 scan flip-flops on no chain drive logic: third" in result.stdout


def test_branching_chain_is_refused(tmp_path):
    text = NETLIST.replace(".SI(scan_in[1]));", ".SI(net1));")
    _, _, result = describe(tmp_path, text)
    assert result.returncode == 2
    assert "chain 0 reaches 2 scan inputs or outputs" in result.stderr


def test_missing_chain_fails(tmp_path):
    netlist, description, _ = describe(tmp_path)
    lines = description.read_text().splitlines()
    short = tmp_path / "short.csv"
    short.write_text("\n".join(line for line in lines if not line.startswith("1,")) + "\n")
    result = check(tmp_path, netlist, short)
    assert result.returncode == 1
    assert "scan_in[1] feeds scan_out[1] in the netlist, and no chain of the description" in result.stdout
