# 150 MHz grade settings

# Core clock
HCLK_A_PERIOD = 6.667

# Placement and tree repair
# Repair setup to 0.1 ns beyond the period, because with no margin the routed tile ended 4 ps short on its merge
# and timestamp pins where the repairs had stopped at zero slack.
export SETUP_SLACK_MARGIN = 0.1

# Floorplan
# Keep release 1.2's tile outline, which the top's floorplan and the tier are built around, although synthesis for
# 6.667 ns gives a netlist that the utilization target alone would place in a die 0.03% larger.
export TILE_DIE_SIZE = 1238.88 907.20

# Clock tree
# Buffer again every port that the repair after the tree rebuffers onto logic, since in grade top run 2 it moved
# rd_rst_n's reset synchronizer flops onto the port.
export TOP_REBUFFER_PORTS = 1
