# Global routing fills M2 first, and detailed routing then meets most of its end-of-line and spacing markers there.
# Less of M2 and M3 is offered to the global router, so wires move up to M4 to M7, which stay nearly empty.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
