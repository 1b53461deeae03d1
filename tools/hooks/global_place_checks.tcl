# Cells are not yet legal, so the grid is judged whole in the floorplan run, and slews
# and pulse widths on the clock nets wait for the tree.
check_run clocked
