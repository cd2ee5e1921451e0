# 150 MHz grade settings

# Core clock
HCLK_A_PERIOD = 6.667

# Placement and tree repair
# Repair setup to 0.1 ns beyond the period, because the routed extraction read paths of the tile's merge and
# timestamp pins up to 0.05 ns slower than placement foretold.
export SETUP_SLACK_MARGIN = 0.1
