# UNIT LABELS
# Flat synthesis keeps the unit's name on registers only. Each other cell joins the unit that
# most of the named cells on its nets belong to, in a few rounds, so that the logic between a
# unit's registers goes with them. Repair buffers get the label of what they drive.
proc unit_of {inst} {
  set top [lindex [split [$inst getName] "./"] 0]
  if {[string match u_* $top]} { return $top }
  return ""
}

proc unit_labels {block} {
  set labels [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set labels $inst [unit_of $inst]
  }
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach inst [dict keys $labels] {
      if {[unit_of $inst] ne ""} continue
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![dict exists $labels $neighbour]} continue
          set label [dict get $labels $neighbour]
          if {$label ne ""} { dict incr votes $label }
        }
      }
      if {[dict size $votes] == 0} continue
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      if {$best ne [dict get $labels $inst]} {
        dict set labels $inst $best
        incr changed
      }
    }
    if {$changed == 0} break
  }
  return $labels
}
