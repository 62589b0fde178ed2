# Route guides for the demand map

# Write the global routing grid, then every signal and clock guide as layer and box
read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set out [open $::env(MAP_GUIDES) w]
puts $out "gridx [$grid getGridX]"
puts $out "gridy [$grid getGridY]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "[[$guide getLayer] getName] $clock [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "route map: wrote $::env(MAP_GUIDES)"
