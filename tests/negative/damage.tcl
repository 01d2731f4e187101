# Writes a copy of the globally placed database with one fault, named by DAMAGE.
source flow/settings.tcl
source flow/rbc_lib.tcl
read_db $::env(GOOD_DB)

switch $::env(DAMAGE) {
  macro_orientation {
    set macro [[block] findInst u_cov.u_macro]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
  }
  macro_overlap {
    set odd [[block] findInst u_bank_odd1.u_macro]
    $odd setPlacementStatus PLACED
    lassign [[[block] findInst u_bank_odd0.u_macro] getLocation] x y
    $odd setLocation $x [expr {$y - 1000}]
  }
  pin_side {
    set pin [lindex [[[block] findBTerm req_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set die [[block] getDieArea]
    odb::dbBox_create $pin $layer [expr {[$die xMin]}] 20000 [expr {[$die xMin] + 300}] 20024
  }
  pin_swap {
    set first [lindex [[[block] findBTerm "cpl_header\[3\]"] getBPins] 0]
    set second [lindex [[[block] findBTerm "cpl_header\[4\]"] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set layer [$first_box getTechLayer]
    set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
    set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
    odb::dbBox_destroy $first_box
    odb::dbBox_destroy $second_box
    odb::dbBox_create $first $layer {*}$second_rect
    odb::dbBox_create $second $layer {*}$first_rect
  }
  chain_cross {
    # the last link register of chain 0 takes its scan input from the first core chain's input
    set net [[[block] findBTerm "scan_in\[0\]"] getNet]
    set last ""
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      }
      if {$next eq ""} break
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set core_in [[[block] findBTerm "scan_in\[3\]"] getNet]
    foreach iterm [$core_in getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set core_first [$iterm getInst]
      }
    }
    [$core_first findITerm SI] disconnect
    [$core_first findITerm SI] connect $net
  }
  supply_open {
    foreach inst [[block] getInsts] {
      if {[is_register $inst]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  slvt_share {
    set count 0
    foreach inst [[block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_L $name] || [string match TAP* $name]} continue
      set faster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      if {[incr count] > 18000} break
    }
  }
  region_full {
    # east region cells moved to the middle of the bank interface channel until it is 65% full
    set box [dict get [floorplan_regions] channel]
    lassign $box x0 y0 x1 y1
    set east [dict get [floorplan_regions] east]
    lassign [region_fill $box] used free
    foreach inst [[block] getInsts] {
      if {$used > 0.65 * $free} break
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      lassign [centre $inst] x y
      if {$x < [lindex $east 0] || $y < [lindex $east 1]} continue
      $inst setLocation [dbu [expr {($x0 + $x1) / 2}]] [dbu $y]
      set used [expr {$used + [master_area $inst]}]
    }
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}
write_db $::env(BAD_DB)
