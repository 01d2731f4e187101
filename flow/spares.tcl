set design_stage 4_1_global
source flow/open.tcl

# cluster contents: kind, cell pattern, count
set spare_kinds {
  inv   INVx*     4
  nand2 NAND2x*   2
  nor2  NOR2x*    2
  aoi22 AOI22x*   1
  oai22 OAI22x*   1
  ao22  AO22x*    2
  xor2  XOR2x*    1
  buf   BUFx*     2
  dff   DFFASRHQNx* 2
}

# Every register must have a cluster of its own domain within this Manhattan distance.
set spare_reach 20.0

# the design's own flavour and drive for each kind
# A kind that the design does not use, such as the flop with set and reset, takes the smallest drive of
# the flavour that most cells use.
set used [dict create]
set flavours [dict create]
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} continue
  dict incr used $name
  dict incr flavours $flavour
}
set main_flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set masters [dict create]
foreach {kind pattern count} $spare_kinds {
  set best ""
  set best_count 0
  dict for {name number} $used {
    if {[string match ${pattern}_ASAP7_75t_* $name] && ![string match *f_ASAP7* $name] && $number > $best_count} {
      set best $name
      set best_count $number
    }
  }
  if {$best eq ""} {
    set best_width 1e9
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match ${pattern}_ASAP7_75t_$main_flavour $name] && [$master getWidth] < $best_width} {
          set best $name
          set best_width [$master getWidth]
        }
      }
    }
  }
  if {$best eq ""} { error "spares: no cell for $kind ($pattern)" }
  dict set masters $kind [[ord::get_db] findMaster $best]
  puts "spares: $kind $best x $count"
}
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]

# cluster sites: a greedy cover of each domain's registers
# Each new site is at the register farthest from the sites so far. The first site of each domain is at
# the register nearest its controller (the ring node for the ring), since the controllers sit among
# their registers and often over a macro column.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set registers [domain_registers]
set seeds [dict create link u_occ_link core u_occ_core ring u_ring]
set sites {}
set worst 0.0
foreach domain {link core ring} {
  set points {}
  foreach inst [dict get $registers $domain] { lappend points [centre $inst] }
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {![string match [dict get $seeds $domain].* [$inst getName]]} continue
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    incr count
  }
  set centre [list [expr {$x / $count}] [expr {$y / $count}]]
  set distance {}
  foreach point $points { lappend distance [manhattan $point $centre] }
  set nearest [lindex [lsort -real -indices $distance] 0]
  set own [list [lindex $points $nearest]]
  set distance {}
  foreach point $points { lappend distance [manhattan $point [lindex $own 0]] }
  while 1 {
    set far -1
    set far_distance 0.0
    for {set i 0} {$i < [llength $points]} {incr i} {
      if {[lindex $distance $i] > $far_distance} {
        set far $i
        set far_distance [lindex $distance $i]
      }
    }
    if {$far_distance <= $spare_reach} break
    set site [lindex $points $far]
    lappend own $site
    for {set i 0} {$i < [llength $points]} {incr i} {
      set d [manhattan [lindex $points $i] $site]
      if {$d < [lindex $distance $i]} { lset distance $i $d }
    }
  }
  set worst [expr {max($worst, $far_distance)}]
  foreach site $own { lappend sites [list $domain {*}$site] }
  puts [format "spares: %s, %d clusters for %d registers, farthest register %.1f um from its cluster" \
    $domain [llength $own] [llength $points] $far_distance]
}

# region of a point
set regions [floorplan_regions]
proc region_of {x y} {
  dict for {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return none
}

# clusters
# The gates and ties are dont_touch, so that no repair, sizing or tie fanout repair takes them. The flops are left free,
# because the clock tree builder stops on a dont_touch register.
set block [block]
set index [dict create link 0 core 0 ring 0]
set roots [dict create]
dict for {domain root} $domain_roots {
  foreach iterm [[$block findInst $root] getITerms] {
    if {[$iterm isOutputSignal]} { dict set roots $domain [$iterm getNet] }
  }
}
set area 0.0
set cells 0
set untouchable {}
set per_region [dict create]
foreach site $sites {
  lassign $site domain x y
  set number [dict get $index $domain]
  dict incr index $domain
  set prefix spare_${domain}_$number
  dict incr per_region [region_of $x $y]
  set location [list [dbu $x] [dbu $y]]

  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  foreach {kind master net pin} [list tie_low $tie_low_master $low_net [lindex $tie_low 1] \
                                      tie_high $tie_high_master $high_net [lindex $tie_high 1]] {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    [$inst findITerm $pin] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend untouchable $inst
    set area [expr {$area + [master_area $inst]}]
    incr cells
  }

  foreach {kind pattern count} $spare_kinds {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect [dict get $roots $domain] }
          SETN - RESETN { $iterm connect $high_net }
          default { $iterm connect $low_net }
        }
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      if {$kind ne "dff"} { lappend untouchable $inst }
      set area [expr {$area + [master_area $inst]}]
      incr cells
    }
  }
}
# global_connect skips dont_touch cells, so the supplies are connected first
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }

set own_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER}} continue
  set own_area [expr {$own_area + [master_area $inst]}]
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the design's standard cell area (%.1f um2)" \
  [llength $sites] $cells $area [expr {100.0 * $area / $own_area}] $own_area]
puts "spares: clusters by region: $per_region"
puts [format "spares: every register within %.1f um of a cluster of its domain (reach %.1f um)" $worst $spare_reach]
foreach name {west channel east south} {
  if {![dict exists $per_region $name]} { error "spares: FAIL, no cluster in the $name region" }
}
puts [format "utilization: %.1f%% with the spares" [expr {100.0 * [placed_utilization]}]]

write_db $build_dir/4_2_spares.odb.tmp
