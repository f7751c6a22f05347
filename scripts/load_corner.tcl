# One corner and one mode of a saved layout, with clocks propagated
# Sign-off times each corner in a session of its own, so the scripts that
# source this file do too. Inputs come from the environment: LAYOUT_DB, MODE,
# CORNER (slow, typical or fast), PARASITICS (placement, global_route, extraction or spef)
# and the Liberty files. MODE_SDC replaces constraints/MODE.sdc.

set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow typical fast}} {
  error "unknown corner $corner"
}
read_liberty $::env([string toupper $corner]_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(LAYOUT_DB)

set sdc $::env(BLOCK_ROOT)/constraints/$mode.sdc
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
  set sdc $::env(MODE_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics
# Extraction takes the kit's rules, the largest for the slow corner, the
# nominal for the typical one and the smallest for the fast one, as sign-off
# does.
switch $::env(PARASITICS) {
  placement {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
  }
  global_route {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -global_routing
  }
  extraction {
    set rules [dict get {slow max typical nom fast min} $corner]
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $::env(LAYOUT_DB)].$corner.spef
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
      set spef $::env(SPEF)
    }
    write_spef $spef
    read_spef $spef
  }
  spef {
    # Parasitics extracted elsewhere, such as by sign-off, named by SPEF_IN
    read_spef $::env(SPEF_IN)
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}
