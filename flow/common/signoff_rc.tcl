# Extraction as sign-off does it, for views and clock insertion

# The flow's RC settings leave Via1 to Via4 at a tenth of the technology LEF's
# 20 ohm per cut in the database. The LEF's figures go back first, as sign-off
# extracts with them. The kit has one OpenRCX model with a single process
# corner, and sign-off's SPEF files of a level differ only in C_UNIT (1.12 at
# slow, 1 at typical, 0.88 at fast), so capacitance is scaled afterwards.
proc extract_signoff_rc {tech_lef rules scale spef} {
  set layer ""
  set source [open $tech_lef]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
              && $layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      puts "Cut [$layer getName]: $ohms ohm"
    }
  }
  close $source

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  if {$scale != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  }
  write_spef $spef
}
