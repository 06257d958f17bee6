# ==============================================================================
# picture_eco.tcl : ECO cells on the routed layout
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def build/eco/flow/eco.def

# Wires and fillers would hide the spares that the ECO used, which stay
# highlighted.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set used {}
set file [open build/eco/flow/eco_spares.csv]
gets $file
while {[gets $file line] >= 0} {
  lappend used [lindex [split $line ,] 2]
}
close $file
foreach name $used {
  select -type Inst -name $name -highlight 0
}

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
save_image -area $area -width 1200 [file normalize build/eco/flow/eco_cells.png]
