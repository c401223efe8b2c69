# SUPPLIES OF NEW CELLS
# Repair buffers come without supply connections.
global_connect
