# Parasitics of a routed DEF by OpenROAD's extractor, with the platform's via resistances
# openroad -exit -no_init openrcx.tcl, with RCX_LEFS, RCX_DEF, RCX_RULES, RCX_RC and RCX_SPEF set

if {[catch {
  foreach lef $::env(RCX_LEFS) {
    read_lef $lef
  }
  read_def $::env(RCX_DEF)

  # The technology LEF gives the cut layers no resistance. The platform's RC script has one for each via layer,
  # in kilohms, but set_layer_rc serves the estimates alone, so its values are put on the cut layers here.
  set source [open $::env(RCX_RC)]
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $source]]
  close $source
  if {![llength $vias]} {
    error "no via resistance in $::env(RCX_RC)"
  }
  foreach {line layer kilohms} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
    puts [format "cut %s %g ohms" $layer [expr {$kilohms * 1000}]]
  }

  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RCX_SPEF)
} message]} {
  puts "RCX ERROR: $message"
  exit 1
}
