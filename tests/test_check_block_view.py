# Timing view check on hand-written views and netlist logs
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent / "scripts"

VIEW = """library (block) {
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1,0.5");
    index_2("0,0.1,0.5");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.1,0.5");
    index_2("0.02,0.1,0.3");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-1.2,-1.1,-0.9",\\
 "-1.3,-1.2,-1.0",\\
 "-1.4,-1.3,-1.1");
        }
        fall_constraint(template_1) {
 values("-1.25,-1.15,-0.95",\\
 "-1.35,-1.25,-1.05",\\
 "-1.45,-1.35,-1.15");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("1.5,1.4,1.2",\\
 "1.6,1.5,1.3",\\
 "1.7,1.6,1.4");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("2.0,2.3,2.9",\\
 "2.1,2.4,3.0",\\
 "2.2,2.5,3.1");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("2.01,2.31,2.91",\\
 "2.11,2.41,3.01",\\
 "2.21,2.51,3.11");
        }
      }
    }
  }
}
"""

SOURCE = """Loaded block.v with block_slow.spef
Reading constraints block_short_range.sdc
Constraints read
Timing 1 inputs and 1 outputs against 1 clocks
Clock clk: 3 input checks
ARC hold data_in clk rise rise 1.49800
ARC setup data_in clk rise fall -1.24900
ARC setup data_in clk rise rise -1.20200
ARC output_min data_out clk rise rise 1.99500
ARC output_max data_out clk rise rise 2.01300
Outputs: 2 arrivals
"""


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / "check_block_view.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def check_view(tmp_path, view=VIEW, source=SOURCE):
    view_path = tmp_path / "block_short_range_slow.lib"
    view_path.write_text(view)
    source_path = tmp_path / "netlist.log"
    source_path.write_text(source)
    return run("--cell", "block", "--view", view_path, "--source", source_path)


def test_matching_view_passes(tmp_path):
    result = check_view(tmp_path)
    assert result.returncode == 0
    assert "Arcs: 5 in the view, 5 on the netlist" in result.stdout
    assert "Worst difference +5.0 ps" in result.stdout


def test_shifted_setup_fails(tmp_path):
    result = check_view(tmp_path, view=VIEW.replace('values("-1.2,', 'values("-1.1,'))
    assert result.returncode == 1
    assert "setup data_in clk rise rise: view -1.1000 ns, netlist -1.2020 ns" in result.stdout


def test_view_of_another_corner_fails(tmp_path):
    faster = VIEW.replace('values("2.0,', 'values("1.2,').replace('values("2.01,', 'values("1.21,')
    result = check_view(tmp_path, view=faster)
    assert result.returncode == 1
    assert "output_min data_out clk rise rise: view 1.2000 ns" in result.stdout


def test_missing_arc_fails(tmp_path):
    result = check_view(tmp_path, source=SOURCE + "ARC hold data_in clk rise fall 1.52000\n")
    assert result.returncode == 1
    assert "hold data_in clk rise fall: on the netlist (1.5200 ns), missing from the view" in result.stdout


def test_arc_against_another_clock_fails(tmp_path):
    result = check_view(tmp_path, source=SOURCE.replace("ARC hold data_in clk", "ARC hold data_in scan_clk"))
    assert result.returncode == 1
    assert "not on the netlist" in result.stdout


def test_table_off_zero_slew_fails(tmp_path):
    result = check_view(tmp_path, view=VIEW.replace('index_1("0,0.1,0.5");', 'index_1("0.01,0.1,0.5");', 1))
    assert result.returncode == 1
    assert "does not start at zero slew" in result.stdout


def test_session_without_constraints_fails(tmp_path):
    result = check_view(tmp_path, source=SOURCE.replace("Constraints read\n", ""))
    assert result.returncode == 1
    assert "did not read its constraints" in result.stdout


def test_missing_source_fails(tmp_path):
    view_path = tmp_path / "block.lib"
    view_path.write_text(VIEW)
    result = run("--cell", "block", "--view", view_path, "--source", tmp_path / "absent.log")
    assert result.returncode == 1
    assert "cannot read source timing" in result.stdout


def test_wrong_cell_fails(tmp_path):
    result = check_view(tmp_path, view=VIEW.replace('cell ("block")', 'cell ("other")'))
    assert result.returncode == 1
    assert "no cell block" in result.stdout
