# Hold was repaired after the tree, and padding ends that already meet it
# here took 800 buffers in one run and crowded the routes.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
