# repair on extracted wires, with the routing of the new cells
repair_routed_timing -hold_margin $hold_margin
