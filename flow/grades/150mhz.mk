# 150 MHz grade settings

# Core clock
HCLK_A_PERIOD = 6.667

# Placement and tree repair
# Repair setup to 0.1 ns beyond the period, because with no margin the routed tile ended 4 ps short on its merge
# and timestamp pins where the repairs had stopped at zero slack.
export SETUP_SLACK_MARGIN = 0.1
