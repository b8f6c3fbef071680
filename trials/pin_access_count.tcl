# ============================================================================
# pin_access_count.tcl : the router's pin access alone on a database
# ============================================================================
#
# Counts the signal pins of the standard cells that hold no preferred access
# point, before and after the router's own pin access (pin_access). The
# access points stored by an earlier route are cleared ahead of the step. With
# PA_MODE = nowire, the wires of every net are removed first, as for a route
# from guides; with PA_MODE = wired they stay, as for an ECO route. Pins named
# in PA_PINS (one per line, in a file) are reported one by one. Run as
#   PA_DB=... PA_MODE=wired PA_PINS=... openroad -threads 6 -no_init -exit \
#     trials/pin_access_count.tcl
# The pins without an access point after the access step go to
# pin_access_<mode>.txt in the working folder.

foreach name {PA_DB PA_MODE} {
  if {![info exists ::env($name)]} {
    error "pin_access_count: $name is not set"
  }
}
set mode $::env(PA_MODE)
if {$mode ni {wired nowire}} {
  error "pin_access_count: PA_MODE is $mode, not wired or nowire"
}
read_db $::env(PA_DB)
set block [ord::get_db_block]

proc pins_without_access {block tag} {
  set count 0
  set total 0
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr total
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        incr count
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$total == 0} {
    error "pin_access_count: no signal pin found"
  }
  puts "pin_access_count: $tag: $count of $total signal pins without a preferred access point"
  return $names
}

# Preferred access points of each pin named in PA_PINS
proc report_pins {block tag} {
  if {![info exists ::env(PA_PINS)]} return
  set in [open $::env(PA_PINS)]
  foreach pin [split [string trim [read $in]] \n] {
    # Instance names hold their brackets escaped, as the router prints them
    set cut  [string last "/" $pin]
    set name [string map {\[ \\\[ \] \\\]} [string range $pin 0 [expr {$cut - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "pin_access_count: no instance $name"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
      error "pin_access_count: no pin $pin"
    }
    set points [llength [$iterm getPrefAccessPoints]]
    puts "pin_access_count: $tag: $name/[[$iterm getMTerm] getName] $points preferred access points"
  }
  close $in
}

pins_without_access $block "before access"
report_pins $block "before access"
if {$mode eq "nowire"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr removed
  }
  puts "pin_access_count: wires of $removed nets removed"
}
# The access points that an earlier route stored are cleared, so that every
# one counted after the step comes from it.
set cleared 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[llength [$iterm getPrefAccessPoints]] == 0} continue
    $iterm clearPrefAccessPoints
    incr cleared
  }
}
puts "pin_access_count: stored access points of $cleared pins cleared"
pins_without_access $block "after clearing"
pin_access -verbose 1
set missing [pins_without_access $block "after access"]
set out [open pin_access_$mode.txt w]
puts $out [join $missing \n]
close $out

report_pins $block "after access"
