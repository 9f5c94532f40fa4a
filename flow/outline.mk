# Gorlitz-SAB core outline

# Fixed at RTL freeze. The core is 1.598:1 (4,060 sites by 508 rows), and
# the floorplan's netlist (after the scan swap and tie cells) with the 24
# macros fills 54% of it. The floorplan check measures that figure on
# 2_floorplan.odb.

export CORE_AREA = 2.160 2.160 221.400 139.320
export DIE_AREA = 0 0 223.560 141.480
