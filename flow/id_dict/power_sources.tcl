# Bump feed points for sign-off: each pad feeds the M9 straps of its own
# net that lie under it, at its centre row and 6 um above and below.

set feeds [dict create VDD {} VSS {} VDD_DICT {}]
set half [expr {$::bump_pad / 2.0}]
foreach site [bump_sites $block $strip_top] {
  lassign $site x y net
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x0 [ord::dbu_to_microns [$box xMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      if {$x0 < $x - $half || $x1 > $x + $half} continue
      foreach dy {-6 0 6} {
        dict lappend feeds $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] [expr {$y + $dy}]]
      }
    }
  }
}

set out [open [file join $build_dir power_sources.toml] w]
puts $out "# Bump feed points of id_dict, written by flow/id_dict/power_sources.tcl"
puts $out "# from the grid database. Pads are 16 um on a 40 um pitch."
puts $out "\[power.sources\]"
dict for {net points} $feeds {
  if {![llength $points]} {
    error "no bump feeds $net"
  }
  puts $out "$net = \[\n    [join $points ",\n    "],\n\]"
}
close $out
puts "bump feeds: [dict map {net points} $feeds {expr {[llength $points] / 3}}]"
