# Staging SRAM and partition clock pins off their nets while the trees are built

# The tree builder would balance both ports of each SRAM against the flops,
# but they must be clocked early (the specification, SRAM timing). cts.tcl
# hangs each port on an early tap of its own clock's finished tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$name is not connected before the clock tree."
    }
    lappend ::sram_clock_pins [list $pin [$net getName]]
    $pin disconnect
    puts "SRAM clock: [$inst getName]/$name taken off [$net getName]"
  }
}

# The builder puts the partitions and the clock gates on one macro tree and
# balances it against the flops' tree with long chains of buffers, by each
# partition's latest insertion. The partitions get runs of their own instead
# (clock_balance.tcl).
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dbs_lane"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected before the clock tree."
  }
  lappend ::lane_clock_pins [list $pin [$net getName]]
  $pin disconnect
  puts "Partition clock: [$inst getName]/clk taken off [$net getName]"
}

# Clock wire RC
# The platform estimates clock wires at 2.49 ohm/um. Sign-off extracts 1.08
# ohm/um and 0.163 fF/um at slow on the top's clock nets of 300 um and more,
# which the router takes partly to Metal4 and Metal5, and the long runs to the
# partitions are where the estimate matters. Capacitance is scaled for each
# corner as sign-off scales it.
set_wire_rc -clock -resistance 1.08e-3 -capacitance 1.635e-4 -corner slow
set_wire_rc -clock -resistance 1.08e-3 -capacitance 1.285e-4 -corner fast
