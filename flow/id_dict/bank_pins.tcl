# Buffers beside the banks' input pins for nets that the bank's views cannot time right.
#
# The bank's Liberty view gives each input one setup and hold value, found with the
# input driven by a BUFx4 at the pin (constraints/dict_bank.func.sdc), so it holds only
# for a sharp edge there. The top's reset register reaches the banks over 70 to 130 um
# of wire, and on top run 11 it arrived at bank 0's rst_n with 202 ps of slew at SS:
# the bank's input buffer then took 123 ps, where the view counts some 60 ps less, and
# flat timing missed setup by 3.1 ps into bank 0's reset flops while the top's own
# timing of the same path read +49.5 ps. A buffer beside each such pin gives the bank
# its sharp edge back.

# Each named pin of each bank gets the cell, 2 um outside the bank's edge nearest the
# pin. Returns the number placed.
proc buffer_bank_pins {pins cell} {
  set block [ord::get_db_block]
  set offset [$block micronsToDbu 2.0]
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dict_bank"} {
      continue
    }
    set box [$inst getBBox]
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "bank pins: [$inst getName] has no connected pin $name"
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "bank pins: [$inst getName]/$name has no shape"
      }
      # Outward from the nearest edge
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] - bx by
      set buffer bank_pin_[regsub -all {[][]} [$inst getName]_$name _]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$name] \
        -location [list [$block dbuToMicrons $bx] [$block dbuToMicrons $by]] -buffer_name $buffer
      puts "bank pins: $buffer beside [$inst getName]/$name"
      incr placed
    }
  }
  return $placed
}
