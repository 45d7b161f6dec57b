# Before global routing: antenna diodes, and the update stream's port paths
# kept out of global routing's timing repair

source [file join [file dirname [file normalize [info script]]] antenna.tcl]

# Each update port is driven by its register through one output buffer, and
# the top's 7.0 ns budget leaves those two cells 1.08 ns (dbs_lane.sdc). A
# hold delay cell on that path breaks setup. The router's parasitic estimate
# reads the pipe branch of the clock tree 0.16 ns earlier at the fast corner
# than the placement estimate and than sign-off's extraction do, so global
# routing's repair saw a hold miss at lane_upd_data[23] and gave it a 0.68 ns
# (slow) delay cell that sign-off then found 21 ps short of setup, while
# sign-off read that path's hold at +0.10 ns without the cell. The nets from
# those registers to the ports are marked dont_touch for the repair and free
# again after it (grt_post.tcl). Sign-off times their hold at both corners.
set ::update_port_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || ![string match lane_upd_* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  lappend ::update_port_nets $net
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set input [[$pin getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend ::update_port_nets [$input getNet]
      }
    }
  }
}
foreach net $::update_port_nets {
  $net setDoNotTouch 1
}
puts "Update ports: [llength $::update_port_nets] nets kept out of timing repair"

# Global routing's repair keeps each driver 15% below its capacitance limit.
# Sign-off's extraction read one bank flop's net at 323.5 fF against its
# 300 fF limit where this repair, on the router's estimate, had left it.
# Set here, the margin applies to this stage's repair alone.
set ::env(CAP_MARGIN) 15
