# Read-back of one timing model of the cluster in OpenSTA, with the port timing that the check compares
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design viu_cluster_model_check

# Ports against core_clk at the model's clk pin, with the uncertainty and loads of the functional SDC
# and each port's arrival or required time from the flat session, whose table leaves out hold at the
# outputs. The clock is propagated, since with an ideal clock OpenSTA takes the model's clock tree path
# out of every arc.
create_clock -name core_clk -period 1111 [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_load 4 [all_outputs]
set_load 10 [get_ports iss_stall]

set channel [open $::env(HANDOFF_FLAT_PORTS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line direction name late early
  set port [get_ports $name]
  if {[llength $line] != 6 || [llength $port] != 1} {
    error "unparsed line of $::env(HANDOFF_FLAT_PORTS): $line"
  }
  if {$direction eq "input"} {
    if {$late ne "-"} {
      set_input_delay -max $late -clock core_clk $port
    }
    if {$early ne "-"} {
      set_input_delay -min $early -clock core_clk $port
    }
  } else {
    if {$late ne "-"} {
      set_output_delay -max [expr {1111 - 33 - $late}] -clock core_clk $port
    }
  }
}
close $channel

source [file dirname [info script]]/port_timing.tcl
write_port_timing $::env(HANDOFF_PORTS)
