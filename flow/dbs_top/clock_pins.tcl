# Staging SRAM clock pins off their clock nets while the trees are built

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
