# Cells added by a step join no supply net until the global connections are made again.
global_connect
