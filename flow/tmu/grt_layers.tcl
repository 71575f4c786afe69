# Global-route capacity by layer, for global routing only (the placer keeps the platform's 0.25).
# With 0.25 on every layer, M2 and M3 carried 49% of their capacity and the detailed route's first
# four passes took 156 minutes on 14 threads. Reserving more of M2 and M3 moves long wires up to
# M4 to M7, which were 9 to 44% used, and leaves the lower layers to pin access. The global router
# already counts only about half of M6's tracks past the grid's straps, so M6 keeps all it counts: on
# the toproute7 tree that cleared overflow in 9 rounds instead of 18, with 8% less wire.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.25
