# Layer RC for global route, then the antenna diodes at the partitions

# The platform's RC puts Metal2 at 2.54 and Metal3 at 1.54 ohm/um, while the
# technology LEF, which sign-off extracts with, gives 0.103 ohm per square on
# Metal2 to Metal5 (0.54 ohm/um at 0.19 um) and 20 ohm per cut. The long
# clock runs to the partitions then read far slower at global route than
# extracted, and the hold repair there chased misses that the tree stage had
# not had. Metal2 to Metal5 and the cuts take the LEF's figures here.
foreach layer {Metal2 Metal3 Metal4 Metal5} capacitance {1.69121E-04 1.82832E-04 1.66454E-04 8.57431E-05} {
  set_layer_rc -layer $layer -resistance 5.42E-04 -capacitance $capacitance
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-2
}

source $::env(TOP_FLOW_DIR)/antenna.tcl
