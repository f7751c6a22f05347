# Logic cell-area budget of 40% of the core the macros leave, far under the
# block's placed logic, on which the floorplan check must fail on that budget
# alone (make check_floorplan_bad)
export CELL_AREA_BUDGET = 265900
