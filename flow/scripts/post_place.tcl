# Supplies after placement

# Tie the cells that placement and repair added to the grid. The rules are
# the power grid script's, kept in the database.
global_connect
