# ----------------------------------------------------------------------------
# picture.tcl   Layout picture of one saved stage
# ----------------------------------------------------------------------------

# Runs in the GUI build without a display, with LEVEL and STAGE set:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl
# The area is given, because an unopened window has no size to draw in.

source [file join [file dirname [file normalize [info script]]] common.tcl]

set level $::env(LEVEL)
set stage $::env(STAGE)

set extra_lefs {}
if {$level eq "hilsar_acq"} {
    lappend extra_lefs [partition_abstract acq_sweep]
}
read_kit_lefs $extra_lefs
read_def [stage_file $level $stage def]

# The top layers of the grid would hide the cells.
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

set die [[ord::get_db_block] getDieArea]
save_image -width 800 \
    -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
    [stage_file $level $stage png]
