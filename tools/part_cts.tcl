# Evens out the tree once the macro clock buffers hang on it.
repair_clock_tree
estimate_parasitics -placement
