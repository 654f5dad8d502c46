# The revision whose results a check reads: a0, the default, or b0, the ECO of flow/b0_eco.tcl on A0's routed
# databases (REV in the environment). B0 keeps its final databases under build/LEVEL/b0, its sign-off runs under
# build/signoff/LEVEL_b0 and its constraints as constraints/LEVEL.b0.MODE.sdc.
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : "a0"}]
if {$rev ni {a0 b0}} {
  error "REV is '$rev', and must be a0 or b0"
}

# a level's sign-off run folder under runs
proc rev_run {runs level} {
  return [expr {$::rev eq "b0" ? "$runs/${level}_b0" : "$runs/$level"}]
}

# a level's final database
proc rev_database {level} {
  return [expr {$::rev eq "b0" ? "build/$level/b0/6_final.odb" : "build/$level/6_final.odb"}]
}

# a level's constraints in one mode
proc rev_constraints {level mode} {
  return [expr {$::rev eq "b0" ? "constraints/$level.b0.$mode.sdc" : "constraints/$level.$mode.sdc"}]
}
