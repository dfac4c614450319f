# ----------------------------------------------------------------------------
# extract.tcl   Parasitics of a final layout for its views
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
source [file join [file dirname [file normalize [info script]]] $level setup.tcl]

set view_dir $build_dir/$level/views
file mkdir $view_dir

# The layout is read as DEF with the technology LEF's via resistances and
# extracted by the sign-off's own extractor and rules. The layout tool's
# extraction of the same layout gave 3% more capacitance, with another
# split between coupling and ground, and port arcs up to 67 ps away from
# flat timing on the sign-off's parasitics.
read_kit_lefs $extra_lefs
read_def [stage_file $level final def]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${level}_nominal.spef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The rules are nominal. The slow and fast corners scale every capacitance
# by 1.12 and 0.88 through the SPEF's unit, as the sign-off does.
set channel [open $view_dir/${level}_nominal.spef]
set text [read $channel]
close $channel

foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "No capacitance unit of 1 PF in $view_dir/${level}_nominal.spef"
    }
    set channel [open $view_dir/${level}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $view_dir/${level}_nominal.spef
