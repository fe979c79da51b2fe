# Parasitics of a routed level for its timing views, with the kit's rules and via resistances
#
# The views are timed on the extraction that sign-off uses, so that the top reads the same port
# timing from a view as from the slice's netlist. The router's own extraction put up to 7 ps on
# the slice's output paths at SS.

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [block_lefs]] {
  read_lef $lef
}
read_def $::env(DEF)

# Cut resistances from the platform's wire values, in ohms
set in [open $platform_dir/setRC.tcl]
set cuts 0
while {[gets $in line] >= 0} {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $in
if {$cuts == 0} {
  error "extract: no via resistance read from setRC.tcl"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
