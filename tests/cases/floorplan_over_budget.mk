# Cell-area budget of 40% of the core the macros leave, far under the block's
# placed cell area, on which the floorplan check must fail on the budget alone
# (make check_floorplan_bad)
export CELL_AREA_BUDGET = 265900
