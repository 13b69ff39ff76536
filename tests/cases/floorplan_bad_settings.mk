# deliberately wrong: the core sized for 70% and routing up to M7
export FLOORPLAN_UTILIZATION = 0.70
export FLOORPLAN_GROWTH      = 0.20
export MAX_ROUTING_LAYER     = M7
