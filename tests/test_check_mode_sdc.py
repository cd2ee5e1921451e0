# Constraint check on hand-written files and logs
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent / "scripts"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


SDC = """# Test constraints

# Core clock
create_clock -name clk -period 7.5 [get_ports {clk}]

# Hold scan_en low because shift is timed as a mode of its own
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay -clock clk -max 3.0 [get_ports {data_in}]
"""

LOG = """Loaded netlist
Reading constraints {name}
Constraints read
RESULT setup_wns 0.3699 setup_tns 0.0000 hold_wns 0.2107 hold_tns 0.0000
u_reg/D    8.5818    8.2119    0.3699 (MET)
"""


def check_sdc(tmp_path, sdc=SDC, delivered=LOG.format(name="out.sdc")):
    return run("check_mode_sdc.py", "--sdc", write(tmp_path, "out.sdc", sdc),
               "--source-log", write(tmp_path, "source.log", LOG.format(name="source.sdc")),
               "--delivered-log", write(tmp_path, "delivered.log", delivered))


def test_matching_constraints_pass(tmp_path):
    result = check_sdc(tmp_path)
    assert result.returncode == 0
    assert "SDC check" in result.stdout and "PASS" in result.stdout


def test_sourced_file_fails(tmp_path):
    result = check_sdc(tmp_path, sdc=SDC + "source /opt/other.tcl\n")
    assert result.returncode == 1
    assert "runs a file or helper" in result.stdout


def test_port_delay_without_clock_fails(tmp_path):
    result = check_sdc(tmp_path, sdc=SDC.replace("-clock clk ", ""))
    assert result.returncode == 1
    assert "port delay without -clock" in result.stdout


def test_exception_without_reason_fails(tmp_path):
    result = check_sdc(tmp_path, sdc=SDC.replace("# Hold scan_en low because shift is timed as a mode of its own\n", ""))
    assert result.returncode == 1
    assert "set_case_analysis without a comment" in result.stdout


def test_unmatched_object_fails(tmp_path):
    log = LOG.format(name="out.sdc").replace("Constraints read", "Warning 366: out.sdc line 7, port 'data_in' not found.\nConstraints read")
    result = check_sdc(tmp_path, delivered=log)
    assert result.returncode == 1
    assert "reading the delivered constraints" in result.stdout


def test_slack_difference_fails(tmp_path):
    result = check_sdc(tmp_path, delivered=LOG.format(name="out.sdc").replace("setup_wns 0.3699", "setup_wns 0.3698"))
    assert result.returncode == 1
    assert "setup WNS differs" in result.stdout


def test_missing_result_fails(tmp_path):
    result = check_sdc(tmp_path, delivered="Reading constraints out.sdc\nError: out.sdc line 3, unknown command\n")
    assert result.returncode == 1
    assert "did not read its constraints" in result.stdout
