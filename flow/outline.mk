# Gorlitz-SAB core outline

# Fixed at RTL freeze. The core is 1.597:1, and the floorplan's netlist
# (after the scan swap and tie cells) with the 24 macros fills 54% of it.
# The floorplan check measures that figure on 2_floorplan.odb.

export CORE_AREA = 2.160 2.160 223.398 140.670
export DIE_AREA = 0 0 225.558 142.830
