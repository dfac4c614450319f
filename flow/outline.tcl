# ----------------------------------------------------------------------------
# outline.tcl   Core outline of both levels from synthesis
# ----------------------------------------------------------------------------

# Cell area of each level from the first synthesis, every flop counted at
# its scan flop's area (um2)
set logic_area(hilsar_acq)   402400.0
set logic_area(acq_sweep)    525100.0

# SRAMs of each level                  master                            count
set level_srams(hilsar_acq)  {RM_IHPSG13_1P_256x64_c2_bm_bist   2}
set level_srams(acq_sweep)   {RM_IHPSG13_1P_256x64_c2_bm_bist   2
                              RM_IHPSG13_1P_256x48_c2_bm_bist   4
                              RM_IHPSG13_1P_256x32_c2_bm_bist   2}

# East-west over north-south
set aspect_ratio             2.0

# ----------------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width  [um [$site_master getWidth]]
set row_height  [um [$site_master getHeight]]

set core_area 0.0
foreach part {hilsar_acq acq_sweep} {
    set sram_area($part) 0.0
    foreach {master count} $level_srams($part) {
        lassign [master_size $master] width height
        set sram_area($part) [expr {$sram_area($part) + $count * $width * $height}]
    }
    set level_area($part) [expr {($logic_area($part) + $sram_area($part)) / $target_util}]
    set core_area [expr {$core_area + $level_area($part)}]
}

set core_height  [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width   [snap [expr {$core_area / $core_height}] $site_width]

# The partition spans the core's full width in the south, so its height is
# its share of the area.
set sweep_height [snap [expr {$level_area(acq_sweep) / $core_width}] $row_height]

# Partition core inside its own outline, and the top's die around its core
set sweep_inset  [list [expr {8 * $site_width}] $row_height]
set top_margin   [list [expr {21 * $site_width}] [expr {3 * $row_height}]]

puts [format "Outline: core %.2f x %.2f um, acq_sweep %.2f x %.2f um" \
    $core_width $core_height $core_width $sweep_height]
