# Spare-cell budget under the 36 groups' 6,170 um2, on which the floorplan
# check must fail on the spare budget alone (make check_floorplan_bad)
export SPARE_AREA_BUDGET = 5000
