# Spare cell check on a typed tile
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scripts"))
import spare_cells  # noqa: E402

SCRIPT = HERE.parent / "scripts" / "spare_cells.py"
CASES = HERE / "cases"
LAYOUT = (CASES / "spare_groups.def").read_text()
MIX = "sg13g2_nand2_1:2,sg13g2_nor2_1:1,sg13g2_inv_1:1,sg13g2_dfrbp_1:1"


def run_check(def_file, *extra, lef=CASES / "spare_groups.lef"):
    command = [sys.executable, str(SCRIPT), str(def_file), str(lef), "--label", "tile", "--mix", MIX,
               "--min-groups", "4", "--max-reach", "80", "--max-area-pct", "80", *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def write(tmp_path, text, name="layout.def"):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_good_case_passes():
    result = run_check(CASES / "spare_groups.def")
    assert result.returncode == 0
    assert "4 groups, 20 mix cells, 8 ties, 0 used" in result.stdout
    assert "mix sg13g2_dfrbp_1: 4 cells, 0 used" in result.stdout
    assert "mix sg13g2_nand2_1: 8 cells, 0 used" in result.stdout
    assert "tie sg13g2_tielo: 4 cells" in result.stdout
    assert "(9 fill, spacer, tap and antenna cells left out)" in result.stdout
    assert "reach of 20 placed logic cells to 4 whole groups" in result.stdout
    assert "reach 50th percentile 59.52 um, 99th 70.98 um" in result.stdout
    assert "whole groups PASS (4 of 4 against at least 4)" in result.stdout
    assert "reach PASS (70.98 um from logic_19 to group 3 against at most 80.00 um)" in result.stdout
    assert "area PASS (74.82% of the standard-cell area against at most 80%)" in result.stdout
    assert result.stdout.splitlines()[-1] == "spare-cells tile: PASS"


def test_deleted_group_fails_reach(tmp_path):
    layout = "\n".join(line for line in LAYOUT.splitlines() if not re.search(r"spare_g0?3_", line))
    result = run_check(write(tmp_path, layout + "\n"), "--min-groups", "3")
    assert result.returncode == 1
    assert "3 groups, 15 mix cells, 6 ties" in result.stdout
    assert "reach FAIL (116.34 um from logic_19 to group 1 against at most 80.00 um)" in result.stdout
    assert result.stdout.splitlines()[-1] == "spare-cells tile: FAIL (1 checks)"


def test_group_missing_cell_is_not_whole(tmp_path):
    layout = LAYOUT.replace("    - spare_g02_b sg13g2_nand2_1 + PLACED ( 37920 64260 ) FS ;\n", "")
    result = run_check(write(tmp_path, layout))
    assert result.returncode == 1
    assert "group 2 is not whole: 1 of 2 sg13g2_nand2_1" in result.stdout
    assert "whole groups FAIL (3 of 4 against at least 4)" in result.stdout


def test_unplaced_cell_is_not_whole(tmp_path):
    layout = LAYOUT.replace("sg13g2_inv_1 + PLACED ( 137760 18900 ) FS", "sg13g2_inv_1 + UNPLACED")
    result = run_check(write(tmp_path, layout))
    assert result.returncode == 1
    assert "group 1 is not whole: 1 not placed (spare_g01_d)" in result.stdout


@pytest.mark.parametrize("spare, pin, master, group", [
    ("spare_g00_a", "Y", "sg13g2_nand2_1: 8 cells", 0),
    ("spare_g01_e", "Q_N", "sg13g2_dfrbp_1: 4 cells", 1),
])
def test_used_spare_breaks_its_group(tmp_path, spare, pin, master, group):
    # Move the input of logic_6 onto the spare's output, as an ECO would
    layout = LAYOUT.replace("( logic_5 Y ) ( logic_6 A )", "( logic_5 Y )")
    layout = layout.replace("END NETS", f"    - eco_1 ( {spare} {pin} ) ( logic_6 A ) + USE SIGNAL ;\nEND NETS")
    result = run_check(write(tmp_path, layout))
    assert result.returncode == 1
    assert "20 mix cells, 8 ties, 1 used" in result.stdout
    assert f"mix {master}, 1 used" in result.stdout
    assert f"group {group} is not whole: 1 used ({spare})" in result.stdout
    assert "whole groups FAIL (3 of 4 against at least 4)" in result.stdout


def test_lone_output_net_is_unused():
    assert "- spare_g00_a_y ( spare_g00_a Y ) + USE SIGNAL ;" in LAYOUT
    result = run_check(CASES / "spare_groups.def")
    assert "0 used" in result.stdout
    assert "is not whole" not in result.stdout


def test_no_spares_fail(tmp_path):
    layout = "\n".join(line for line in LAYOUT.splitlines() if "spare_g" not in line)
    result = run_check(write(tmp_path, layout + "\n"))
    assert result.returncode == 1
    assert "spare cells FAIL (0 against at least 1)" in result.stdout
    assert "reach FAIL (no whole group against at most 80.00 um)" in result.stdout
    assert result.stdout.splitlines()[-1] == "spare-cells tile: FAIL (3 checks)"


def test_misnamed_spare_fails(tmp_path):
    layout = LAYOUT.replace("spare_g01_c ", "spare_gx_c ")
    result = run_check(write(tmp_path, layout))
    assert result.returncode == 1
    assert "spare names FAIL (1 off the pattern spare_g<N>_<name>, such as spare_gx_c against none)" in result.stdout


def test_area_limit_fails():
    result = run_check(CASES / "spare_groups.def", "--max-area-pct", "70")
    assert result.returncode == 1
    assert "area FAIL (74.82% of the standard-cell area against at most 70%)" in result.stdout


def test_units_come_from_the_def(tmp_path):
    # Double every coordinate with the units, which must give the same figures
    doubled = re.sub(r"\( (\d+) (\d+) \)", lambda match: f"( {2 * int(match.group(1))} {2 * int(match.group(2))} )",
                     LAYOUT)
    doubled = re.sub(r"^(ROW \S+ \S+) (\d+) (\d+) (.*) STEP (\d+) 0 ;$",
                     lambda match: f"{match.group(1)} {2 * int(match.group(2))} {2 * int(match.group(3))} "
                                   f"{match.group(4)} STEP {2 * int(match.group(5))} 0 ;", doubled, flags=re.M)
    doubled = doubled.replace("UNITS DISTANCE MICRONS 1000", "UNITS DISTANCE MICRONS 2000")
    result = run_check(write(tmp_path, doubled))
    assert result.returncode == 0
    assert "2000 DEF units per um" in result.stdout
    assert "reach PASS (70.98 um from logic_19 to group 3" in result.stdout
    assert "spare area 2.17% of the core, 192.00 x 90.72 um spanned by the rows" in result.stdout

    # Change the units alone, which halves every placement but not the LEF sizes
    halved = LAYOUT.replace("UNITS DISTANCE MICRONS 1000", "UNITS DISTANCE MICRONS 2000")
    result = run_check(write(tmp_path, halved, "halved.def"))
    assert "96.00 x 47.25 um spanned by the rows" in result.stdout
    assert "reach PASS (37.29 um from logic_17 to group 3" in result.stdout


@pytest.mark.parametrize("edit", [
    ("UNITS DISTANCE MICRONS 1000", "UNITS DISTANCE MICRONS many"),
    ("PLACED ( 36000 18900 ) FS", "PLACED ( 36000 ) FS"),
    ("END DESIGN", "BOGUS 1 ;\nEND DESIGN"),
    ("sg13g2_nor2_1 + PLACED ( 39840 18900 )", "sg13g2_nor9_1 + PLACED ( 39840 18900 )"),
])
def test_unparsed_layout_exits_2(tmp_path, edit):
    result = run_check(write(tmp_path, LAYOUT.replace(*edit)))
    assert result.returncode == 2
    assert "cannot read the layout" in result.stdout
    assert " PASS" not in result.stdout


def test_missing_nets_section_exits_2(tmp_path):
    layout = LAYOUT[:LAYOUT.index("NETS 30 ;")] + "END DESIGN\n"
    result = run_check(write(tmp_path, layout))
    assert result.returncode == 2
    assert "no NETS read" in result.stdout


def test_unknown_mix_master_exits_2():
    result = run_check(CASES / "spare_groups.def", "--mix", "sg13g2_nand9_1:2")
    assert result.returncode == 2
    assert "mix master sg13g2_nand9_1 is not a mix cell of the LEF" in result.stdout


def test_missing_def_exits_2(tmp_path):
    result = run_check(tmp_path / "absent.def")
    assert result.returncode == 2
    assert "cannot read DEF" in result.stdout


def test_unreadable_def_exits_2(tmp_path):
    folder = tmp_path / "final.def"
    folder.mkdir()
    result = run_check(folder)
    assert result.returncode == 2
    assert "cannot read DEF" in result.stdout


def test_missing_lef_exits_2(tmp_path):
    result = run_check(CASES / "spare_groups.def", lef=tmp_path / "absent.lef")
    assert result.returncode == 2
    assert "cannot read LEF" in result.stdout


def test_reach_matches_every_pair():
    generator = random.Random(7)
    cells = {f"cell_{index}": (generator.uniform(0, 300), generator.uniform(0, 200)) for index in range(300)}
    groups = {group: [(generator.uniform(0, 300), generator.uniform(0, 200)) for _ in range(generator.randint(1, 6))]
              for group in range(12)}
    found = spare_cells.reach(cells, groups)
    for name, (x, y) in cells.items():
        expected = min(max(abs(x - px) + abs(y - py) for px, py in points) for points in groups.values())
        assert found[name][0] == pytest.approx(expected)


def test_reach_of_a_full_tile_is_fast():
    generator = random.Random(11)
    cells = {f"cell_{index}": (generator.uniform(0, 1200), generator.uniform(0, 900)) for index in range(20000)}
    groups = {group: [(generator.uniform(0, 1200), generator.uniform(0, 900)) for _ in range(8)]
              for group in range(100)}
    start = time.perf_counter()
    found = spare_cells.reach(cells, groups)
    seconds = time.perf_counter() - start
    print(f"reach of 20000 cells to 100 groups in {seconds:.2f} s")
    assert len(found) == 20000
    assert seconds < 10


def gated(layout=LAYOUT):
    """Put each group's flop behind a clock gate whose enable and test enable sit on the group's tie-low net."""
    gates, nets, clock = [], [], ["( PIN clk )"]
    for group, (x, y) in enumerate([(36000, 22680), (132000, 22680), (36000, 68040), (132000, 68040)]):
        gate = f"spare_g{group:02d}_slgcp_1_0"
        flop = f"spare_g{group:02d}_e"
        gates.append(f"    - {gate} sg13g2_slgcp_1 + PLACED ( {x} {y} ) N ;\n")
        layout = layout.replace(f"( {flop} D ) ( {flop} CLK )", f"( {flop} D ) ( {gate} GATE ) ( {gate} SCE )")
        nets.append(f"    - spare_g{group:02d}_gclk ( {gate} GCLK ) ( {flop} CLK ) + USE CLOCK ;\n")
        clock.append(f"( {gate} CLK )")
    nets.append(f"    - clk {' '.join(clock)} + USE CLOCK ;\n")
    layout = layout.replace("END COMPONENTS", "".join(gates) + "END COMPONENTS")
    layout = layout.replace("END PINS", "    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 22680 ) E ;\n"
                                        "END PINS")
    return layout.replace("END NETS", "".join(nets) + "END NETS")


GATED = gated()


def run_gated(tmp_path, layout, *extra):
    return run_check(write(tmp_path, layout, "gated.def"), "--clock-gate", "sg13g2_slgcp_1", *extra)


def test_gated_groups_pass(tmp_path):
    result = run_gated(tmp_path, GATED)
    assert result.returncode == 0
    assert "4 groups, 20 mix cells, 8 ties, 0 used" in result.stdout
    assert "clock gate sg13g2_slgcp_1: 4 cells, 4 tied off, 0 used" in result.stdout
    assert "is not whole" not in result.stdout
    assert "whole groups PASS (4 of 4 against at least 4)" in result.stdout
    assert "reach PASS (70.98 um from logic_19 to group 3 against at most 80.00 um)" in result.stdout
    assert result.stdout.splitlines()[-1] == "spare-cells tile: PASS"


def test_gated_groups_fail_without_the_option(tmp_path):
    result = run_check(write(tmp_path, GATED))
    assert result.returncode == 1
    assert "group 0 is not whole: 1 used (spare_g00_slgcp_1_0)" in result.stdout
    assert "whole groups FAIL (0 of 4 against at least 4)" in result.stdout


def test_enabled_gate_is_used(tmp_path):
    # Tie the enable high, as an ECO that takes the flop would
    layout = GATED.replace("( spare_g01_slgcp_1_0 GATE ) ", "")
    layout = layout.replace("( spare_g01_e RESET_B )", "( spare_g01_e RESET_B ) ( spare_g01_slgcp_1_0 GATE )")
    result = run_gated(tmp_path, layout)
    assert result.returncode == 1
    assert "clock gate sg13g2_slgcp_1: 4 cells, 3 tied off, 1 used" in result.stdout
    assert "group 1 is not whole: 1 used (spare_g01_slgcp_1_0)" in result.stdout
    assert "whole groups FAIL (3 of 4 against at least 4)" in result.stdout


def test_test_enable_off_tie_low_is_not_whole(tmp_path):
    layout = GATED.replace("( spare_g01_slgcp_1_0 SCE ) ", "")
    layout = layout.replace("( spare_g01_e RESET_B )", "( spare_g01_e RESET_B ) ( spare_g01_slgcp_1_0 SCE )")
    result = run_gated(tmp_path, layout)
    assert result.returncode == 1
    assert "4 cells, 3 tied off, 0 used" in result.stdout
    assert "group 1 is not whole: gate spare_g01_slgcp_1_0 has SCE off the tie-low" in result.stdout


def test_group_without_gate_is_not_whole(tmp_path):
    layout = re.sub(r"\( spare_g02_slgcp_1_0 \w+ \) ?", "", GATED)
    layout = "\n".join(line for line in layout.splitlines() if "- spare_g02_slgcp_1_0 " not in line) + "\n"
    result = run_gated(tmp_path, layout)
    assert result.returncode == 1
    assert "clock gate sg13g2_slgcp_1: 3 cells, 3 tied off, 0 used" in result.stdout
    assert "group 2 is not whole: no clock gate, flop spare_g02_e is clocked outside its gate" in result.stdout
    assert "whole groups FAIL (3 of 4 against at least 4)" in result.stdout


def test_flop_on_plain_clock_is_not_whole(tmp_path):
    layout = GATED.replace("( spare_g01_slgcp_1_0 GCLK ) ( spare_g01_e CLK )", "( spare_g01_slgcp_1_0 GCLK )")
    layout = layout.replace("- clk ( PIN clk )", "- clk ( PIN clk ) ( spare_g01_e CLK )")
    result = run_gated(tmp_path, layout)
    assert result.returncode == 1
    assert "4 cells, 4 tied off, 0 used" in result.stdout
    assert "group 1 is not whole: flop spare_g01_e is clocked outside its gate" in result.stdout
    assert "whole groups FAIL (3 of 4 against at least 4)" in result.stdout


def test_gate_clocking_another_group_is_used(tmp_path):
    layout = GATED.replace("( spare_g01_slgcp_1_0 GCLK ) ( spare_g01_e CLK )", "( spare_g01_slgcp_1_0 GCLK )")
    layout = layout.replace("( spare_g00_slgcp_1_0 GCLK )", "( spare_g00_slgcp_1_0 GCLK ) ( spare_g01_e CLK )")
    result = run_gated(tmp_path, layout)
    assert result.returncode == 1
    assert "group 0 is not whole: 1 used (spare_g00_slgcp_1_0)" in result.stdout
    assert "group 1 is not whole: flop spare_g01_e is clocked outside its gate" in result.stdout
    assert "whole groups FAIL (2 of 4 against at least 4)" in result.stdout


def test_gated_flop_driving_logic_is_used(tmp_path):
    layout = GATED.replace("( logic_5 Y ) ( logic_6 A )", "( logic_5 Y )")
    layout = layout.replace("END NETS", "    - eco_1 ( spare_g01_e Q ) ( logic_6 A ) + USE SIGNAL ;\nEND NETS")
    result = run_gated(tmp_path, layout)
    assert result.returncode == 1
    assert "20 mix cells, 8 ties, 1 used" in result.stdout
    assert "mix sg13g2_dfrbp_1: 4 cells, 1 used" in result.stdout
    assert "4 cells, 4 tied off, 0 used" in result.stdout
    assert "group 1 is not whole: 1 used (spare_g01_e)" in result.stdout


@pytest.mark.parametrize("sink, passes", [
    ("( spare_g03_e CLK )", True),
    ("( spare_g03_e CLK ) ( logic_17 A )", False),
])
def test_gate_output_through_clock_tree(tmp_path, sink, passes):
    # Buffer the gate's output as the clock tree does where a group's flops stand apart
    layout = GATED.replace("( spare_g03_e CLK ) + USE CLOCK", "( clkbuf_0 A ) + USE CLOCK")
    buffer = "    - clkbuf_0 sg13g2_buf_1 + PLACED ( 140160 68040 ) N ;\n"
    layout = layout.replace("END COMPONENTS", buffer + "END COMPONENTS")
    layout = layout.replace("END NETS", f"    - clknet_0 ( clkbuf_0 X ) {sink} + USE CLOCK ;\nEND NETS")
    result = run_gated(tmp_path, layout)
    assert "1 clock gates reach their flops through 1 clock-tree cells" in result.stdout
    if passes:
        assert result.returncode == 0
        assert "4 cells, 4 tied off, 0 used" in result.stdout
    else:
        assert result.returncode == 1
        assert "group 3 is not whole: 1 used (spare_g03_slgcp_1_0)" in result.stdout


@pytest.mark.parametrize("master, message", [
    ("sg13g2_slgcp_9", "is not a cell of the LEF outside the mix and ties"),
    ("sg13g2_dfrbp_1", "is not a cell of the LEF outside the mix and ties"),
    ("sg13g2_buf_1", "lacks a GATE pin, a CLK pin or a single output"),
])
def test_bad_clock_gate_master_exits_2(tmp_path, master, message):
    result = run_check(write(tmp_path, GATED), "--clock-gate", master)
    assert result.returncode == 2
    assert f"clock gate master {master} {message}" in result.stdout
    assert " PASS" not in result.stdout


@pytest.mark.parametrize("master", ["sg13g2_buf_1", "sg13g2_dlygate4sd3_1"])
def test_logic_only_leaves_out_repeaters(tmp_path, master):
    # Put a repeater in the far corner, out of reach of every group
    repeater = f"    - repeater_0 {master} + PLACED ( 187680 86940 ) FS ;\n"
    layout = GATED.replace("END COMPONENTS", repeater + "END COMPONENTS")
    result = run_gated(tmp_path, layout, "--max-reach", "75")
    assert result.returncode == 1
    assert "reach of 21 placed logic cells to 4 whole groups" in result.stdout
    assert re.search(r"reach FAIL \(7\d\.\d\d um from repeater_0 to group 3 against at most 75\.00 um\)", result.stdout)
    assert "repeaters and delay cells" not in result.stdout

    result = run_gated(tmp_path, layout, "--max-reach", "75", "--logic-only")
    assert result.returncode == 0
    assert "11 repeaters and delay cells left out of the reach" in result.stdout
    assert "reach of 10 placed logic cells to 4 whole groups" in result.stdout
    assert "reach PASS (70.98 um from logic_19 to group 3 against at most 75.00 um)" in result.stdout
