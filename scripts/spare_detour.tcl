# Delay that a detour to a spare group adds at SS: an x2 buffer drives the wire to a spare AO21x1 and the spare
# drives the wire back to an x2 buffer. Each net carries half the detour as lumped capacitance at the platform's
# signal wire value (0.173 fF/um); the wire's resistance is left out.
# openroad -exit -no_init scripts/spare_detour.tcl, with FLOW_HOME set

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef] {
  if {![file readable $lef]} {
    puts "DETOUR ERROR: no $lef"
    exit 1
  }
  read_lef $lef
}
set lib_dir $platform/lib/NLDM
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_*.lib* $lib_dir/asap7sc7p5t_AO_LVT_SS_*.lib*]
if {[llength $libs] != 2} {
  puts "DETOUR ERROR: the LVT SS libraries are missing from $lib_dir"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}

set netlist [file join [pwd] spare_detour_[pid].v]
set file [open $netlist w]
puts $file {module detour(input a, output y);
  wire there, back;
  BUFx2_ASAP7_75t_L u_driver (.A(a), .Y(there));
  AO21x1_ASAP7_75t_L u_spare (.A1(there), .A2(there), .B(there), .Y(back));
  BUFx2_ASAP7_75t_L u_load (.A(back), .Y(y));
endmodule}
close $file
read_verilog $netlist
file delete $netlist
link_design detour

create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports a]
set_output_delay 0 -clock virtual [get_ports y]
set_input_transition 30 [get_ports a]

set base ""
foreach length {0 25 50 70} {
  foreach net {there back} {
    set_load [expr {$length / 2.0 * 0.173}] [get_nets $net]
  }
  sta::worst_slack_cmd max
  set arrival [get_property [get_pins u_load/A] arrival_max_rise]
  if {$base eq ""} {
    set base $arrival
  }
  puts [format "detour %2d um: %.1f ps, %.1f ps over none" $length $arrival [expr {$arrival - $base}]]
}
