# SCAN FLOPS
# Every flop becomes its scan twin (dfxtp to sdfxtp, dfrtp to sdfrtp and so on) under the same
# name, with its scan enable on scan_en. The scan inputs are wired by location after the first
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> kind]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} { error "scan: [$inst getName] ([$master getName]) has no scan twin" }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"
