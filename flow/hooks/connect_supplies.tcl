# Supplies of the cells added since the grid

global_connect
