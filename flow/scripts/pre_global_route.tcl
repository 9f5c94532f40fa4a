# Gorlitz-SAB global route layers

# Keep 20% of each layer's tracks from the global router, not the platform's
# 25%. With 25%, one M6 gcell beside the west pass-through zone kept an
# overflow of 1 after 30 iterations (GRT-0116, run grt-3), at 33% usage
# over the core.
set_global_routing_layer_adjustment M2-M7 0.20

# Keep more of M2 and M3 free for the detailed router. In its first pass of
# run route-2, 15,500 of 25,380 markers were on M2 and 5,800 on M3, and the
# first two passes took an hour. These settings moved a quarter of the M2
# demand and a tenth of the M3 demand upwards, with no overflow and 2% more
# wire (run grt-5).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# Keep only 15% of M4 and M6 back, the horizontal layers of the west pins.
# After the repair in run grt-12, the incremental route ended with an
# overflow of 1 in four gcells at x = 5 um between the pass-through pins
# (GRT-0232, capacity 15 to 17). Back at 20% in run grt-14, the incremental
# route after the stage's own repair (334 cells) failed the same way, with
# GRT-0704 suggesting 18%.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
