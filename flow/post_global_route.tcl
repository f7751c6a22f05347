# Antennas and design rules on the global routes

# Antennas
# The margin keeps every net 30% below the allowed ratio, because the SRAM
# inputs carry only the gate area of the run-time LEF. Diodes alone, since
# timing is closed by now. They come ahead of the design rule repair, which
# then counts their load.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only

# Design rules after the timing repairs
# Hold repair put buffers behind strong drivers of long nets (a buf_1 drove
# 670 um to an SRAM data pin, 1.8 ns of slew). The nets of scan_en and
# test_mode are held constant by case analysis in both modes, so repair
# leaves them alone, and the setup repair's area recovery had weakened them
# (a clkinv_1 drove four SCE pins 500 um apart, 1.45 ns). Their case analysis
# is lifted for this repair and set again after it, with the values of the
# two constraint files. As in the stock stage, cells change before the
# incremental route starts, which then takes the nets that legalization moves.
set held [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $held
}
set_mode func
repair_design -slew_margin $::env(SLEW_MARGIN)
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $held
}
set_mode func

# Hold again behind the resizes
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
