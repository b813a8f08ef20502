# Bump array of id_dict on a 40 um pitch. Columns are centred on the die,
# and the rows lie half a pitch either side of the top of the strip, so
# that no pad straddles the two supplies.

set bump_pitch 40.0
set bump_pad 16.0

proc bump_columns {block} {
  set width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set count [expr {int(($width - $::bump_pad) / $::bump_pitch) + 1}]
  set first [expr {($width - ($count - 1) * $::bump_pitch) / 2.0}]
  set columns {}
  for {set i 0} {$i < $count} {incr i} {
    lappend columns [expr {$first + $i * $::bump_pitch}]
  }
  return $columns
}

proc bump_rows {block strip_top} {
  set height [ord::dbu_to_microns [[$block getDieArea] dy]]
  set half [expr {$::bump_pad / 2.0}]
  set rows {}
  for {set y [expr {$strip_top - $::bump_pitch / 2}]} {$y - $half >= 0} {set y [expr {$y - $::bump_pitch}]} {
    set rows [linsert $rows 0 $y]
  }
  for {set y [expr {$strip_top + $::bump_pitch / 2}]} {$y + $half <= $height} {set y [expr {$y + $::bump_pitch}]} {
    lappend rows $y
  }
  return $rows
}

# Every bump as {x y net}. Supply and ground alternate between neighbouring sites in
# both directions. A pad over a bank carries VDD_DICT, one over the strip VDD, and a
# site whose pad is not wholly over one bank or over the strip has no bump.
# The first site, at the west end of the strip, is ground. In top run 8 it was VDD, and
# the worst drops of both rails lay at register files and their clock buffers 25 to
# 45 um from the nearest strip bump of their rail (VSS 1.88% at bank 0's west register
# file, 45 um from one); with the phase turned, each of those points has a bump of its
# rail within 24 um. In run 9 that mended VSS but left the same register file 40 um
# from a VDD bump (2.43% on VDD): each register file needs a bump of both rails.
proc bump_sites {block strip_top} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dict_bank"} {
      set box [$inst getBBox]
      lappend banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }

  set half [expr {$::bump_pad / 2.0}]
  set sites {}
  set column 0
  foreach x [bump_columns $block] {
    set row 0
    foreach y [bump_rows $block $strip_top] {
      set supply ""
      if {$y + $half <= $strip_top} {
        set supply VDD
      }
      foreach bank $banks {
        lassign $bank x0 y0 x1 y1
        if {$x - $half >= $x0 && $x + $half <= $x1 && $y - $half >= $y0 && $y + $half <= $y1} {
          set supply VDD_DICT
        }
      }
      if {$supply ne ""} {
        set net [expr {($column + $row) % 2 ? $supply : "VSS"}]
        lappend sites [list $x $y $net]
      }
      incr row
    }
    incr column
  }
  return $sites
}
