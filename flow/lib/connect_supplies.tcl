# Cells that the flow added since the grid was built have no supply yet.
global_connect
