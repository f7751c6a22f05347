# Whole cell-area budget under the placed logic and spares together, with
# each part inside its own budget, on which the floorplan check must fail on
# the whole alone (make check_floorplan_bad)
export TOTAL_CELL_AREA_BUDGET = 300000
