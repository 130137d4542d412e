# ============================================================================
# connect_supplies.tcl   Supply pins of cells added after the grid
# ============================================================================

# Buffers from placement repair come without supply connections; the grid's
# own rules, stored in the database, join them.
global_connect
