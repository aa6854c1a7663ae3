# Top outline

# Size the die from the partition and SRAM masters, so that it follows the partition's abstract
set db [ord::get_db]
set partition [$db findMaster ec_line]
set coef_ram [$db findMaster fakeram7_2048x39]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set ram_height [ord::dbu_to_microns [$coef_ram getHeight]]
set channel $::env(CHANNEL_UM)
set strip $::env(PORT_STRIP_UM)
set margin $::env(CORE_MARGIN_UM)

# Stack port strip, north row, band and south row
set height [expr {2 * ($strip + $partition_height + $channel + $margin) + $ram_height}]

# Keep the 2:1 outline, widened if four partitions and three channels need more
set row [expr {4 * $partition_width + 3 * $channel + 2 * $margin}]
set width [expr {max(2 * $height, $row)}]

# Round up to two rows, so that the core holds whole rows and sites
set step 0.54
set height [expr {$step * ceil($width / 2 / $step)}]
set width [expr {2 * $height}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um" $partition_width $partition_height $width $height]
