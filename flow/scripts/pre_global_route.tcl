# Gorlitz-SAB global route layers

# Keep 20% of each layer's tracks from the global router, not the platform's
# 25%. With 25%, one M6 gcell beside the west pass-through zone kept an
# overflow of 1 after 30 iterations (GRT-0116, run grt-3), at 33% usage
# over the core.
set_global_routing_layer_adjustment M2-M7 0.20
