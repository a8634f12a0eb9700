# pie_top: parasitics of the routed wires by OpenROAD's extractor

set rcx_script [file dirname [file normalize [info script]]]/openrcx.tcl

# Sign-off extracts the routed wires with OpenROAD's extractor and the kit's via resistances. With the same rules,
# the layout tool's extraction reads M7 about 7% lighter and M2 to M6 5 to 20% heavier. The top's clock tree
# runs long on M7 into the banks, so at FF the flow read hold at the banks' data inputs up to 3.8 ps above sign-off
# (release 1.4's 1.25 GHz top).
# The routed stages therefore time the wires from OpenROAD's extraction of the stage's DEF. The layout tool's own
# extraction still runs first, because it checks the routed nets for opens and shorts.
proc extract_wires {stage} {
  global build platform tech_lef cell_lefs bank_lef tile_build tile_master rcx_script
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  set ::env(RCX_LEFS) [list $tech_lef {*}$cell_lefs $bank_lef $tile_build/$tile_master.lef]
  set ::env(RCX_DEF) $build/$stage.def
  set ::env(RCX_RULES) $platform/rcx_patterns.rules
  set ::env(RCX_RC) $platform/setRC.tcl
  set ::env(RCX_SPEF) $build/$stage.spef
  file delete $build/$stage.spef
  set log $build/$stage.rcx.log
  if {[catch {exec openroad -exit -no_init -no_splash -threads $::env(FLOW_THREADS) $rcx_script >& $log}]} {
    fail "OpenROAD's extraction of $stage.def failed, see $log"
  }
  if {![file exists $build/$stage.spef] || [file size $build/$stage.spef] == 0} {
    fail "OpenROAD's extraction of $stage.def wrote no parasitics, see $log"
  }
  read_spef $build/$stage.spef
}
