source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(CHECK_MODE)
set failures 0

# an STA warning between these two lines is a constraint that matches nothing; the Makefile looks for it
puts "reading constraints: constraints/$mode.sdc"
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
puts "constraints read"
estimate_parasitics -placement

# timing setup
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes no edge through the gate, so the
# registers behind gates show as unconstrained there. Sign-off times them, and its early run judges that mode.
set report $::env(LOG_DIR)/check_setup_$mode.txt
check_setup -verbose > $report
set channel [open $report]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set unconstrained [llength [lsearch -all $lines "Warning: There are * unconstrained endpoints."]]
set other [expr {[llength [lsearch -all $lines "Warning:*"]] - $unconstrained}]
if {$other || ($unconstrained && $mode eq "func")} {
  puts "FAIL check_setup ($mode): [lsearch -all -inline $lines Warning:*]"
  incr failures
} elseif {$unconstrained} {
  puts "NOTE check_setup ($mode): [lsearch -inline $lines {Warning: There are * unconstrained endpoints.}], left to sign-off"
} else {
  puts "PASS check_setup ($mode)"
}

if {$mode eq "func"} {
  # legal placement, macros included
  if {[catch {check_placement -verbose -report_file_name $::env(LOG_DIR)/check_placement.txt} message]} {
    puts "FAIL check_placement: $message"
    incr failures
  } else {
    puts "PASS check_placement"
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
      puts "FAIL macro [$inst getName] leaves the core"
      incr failures
    }
    if {$x % $grid || $y % $grid} {
      puts "FAIL macro [$inst getName] is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FAIL macro [$inst getName] overlaps [$other getName]"
        incr failures
      }
    }
  }
  puts "checked [llength $macros] macros"

  # every supply pin on its net, every net one connected grid
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(LOG_DIR)/check_power_grid_$net.txt} message]} {
      puts "FAIL check_power_grid $net: $message"
      incr failures
    } else {
      puts "PASS check_power_grid $net"
    }
  }
  set floating {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend floating [$term getName]
      }
    }
  }
  if {[llength $floating]} {
    puts "FAIL unconnected supply pins: [lrange $floating 0 9] ([llength $floating] in all)"
    incr failures
  } else {
    puts "PASS supply pins connected"
  }
}

if {$failures} {
  puts "CI CHECKS FAIL ($mode): $failures"
  exit 1
}
puts "CI CHECKS PASS ($mode)"
