# CI guard on a placed level: unconstrained endpoints, constraints that match
# nothing, misplaced macros and unconnected supply pins.
foreach file $::env(GUARD_LIBS) {
  read_liberty $file
}
read_db $::env(GUARD_DB)

# CONSTRAINTS
# The make recipe fails on any STA-0363 to STA-0367 warning that read_sdc prints.
puts "GUARD reading $::env(GUARD_SDC)"
read_sdc $::env(GUARD_SDC)
puts "GUARD constraints read"
check_setup -unconstrained_endpoints

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "GUARD FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GUARD FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "GUARD FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "GUARD [llength $macros] macros"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "GUARD FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr unconnected
    }
  }
}
puts "GUARD $unconnected unconnected supply pins"
if {$failures || $unconnected} {
  puts "GUARD FAIL"
  exit 1
}
puts "GUARD PASS"
