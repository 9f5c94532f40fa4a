# Clock tree skew and insertion delay

# Run through the flow's environment, which supplies the corners and their
# Liberty files:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk run \
#     RUN_SCRIPT=$PWD/flow/checks/clock_tree.tcl CLOCK_ODB=build/.../4_cts.odb
# The script runs itself once for each mode, because a session cannot drop
# one SDC for another.

fconfigure stdout -buffering line
set check clock_tree
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set insertion_limit 350.0
set skew_limit 80.0
set macro_lead 25.0

proc fail {text} {
  puts "$::check: FAIL $text"
  exit 1
}

if {![info exists ::env(CLOCK_ODB)]} {
  fail "CLOCK_ODB is not set"
}
set odb_file [file normalize $::env(CLOCK_ODB)]
if {![file isfile $odb_file]} {
  fail "$odb_file not found"
}

# run each mode in a session of its own
if {![info exists ::env(CLOCK_MODE)]} {
  puts "$check: reading [file tail $odb_file]"
  read_db $odb_file
  set tree 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      incr tree
    }
  }
  if {$tree == 0} {
    fail "no clock tree in [file tail $odb_file]: it has no clock tree buffers, and ideal clocks are not measured"
  }
  puts "$check: $tree clock tree buffers"

  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  set verdicts {}
  foreach mode {func shift} {
    set ::env(CLOCK_MODE) $mode
    set command [list [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script]]
    set channel [open "|$command 2>@1" r]
    while {[gets $channel line] >= 0} {
      puts $line
    }
    set status [catch {close $channel}]
    lappend verdicts $mode [expr {$status == 0 ? "PASS" : "FAIL"}]
  }
  if {[lsearch -exact $verdicts FAIL] >= 0} {
    fail "modes $verdicts"
  }
  puts "$check: PASS modes $verdicts, insertion at most $insertion_limit ps and skew at most $skew_limit ps in every domain"
  exit 0
}

# load the database at both corners
set mode $::env(CLOCK_MODE)
puts "$check: mode $mode"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

# read the mode's constraints from the repository root with the tree built
# The SDC is read before any parasitics are estimated, because its port
# commands crash this OpenROAD (in delaysInvalidFromFanin) once the timing
# graph exists.
set ::clock_tree_built 1
cd $root
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set corners $::env(CORNERS)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_SPEF)]} {
    fail "$::env(CLOCK_SPEF) not found"
  }
  read_spef $::env(CLOCK_SPEF)
  set source "extracted parasitics from [file tail $::env(CLOCK_SPEF)]"
} else {
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
report_worst_slack -max -digits 1
puts "$check: corners $corners, $source"

# latest arrival of the rising clock edge at a pin, in ps
proc arrival {pin corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_corner clock mark]} {
        continue
      }
      if {$path_corner ne $corner || $mark ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# domain of a clock pin: the clock mux at the root of its tree
set domain_of_net [dict create]
proc domain {iterm} {
  set net [$iterm getNet]
  set walked {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::domain_of_net $name]} {
      set found [dict get $::domain_of_net $name]
      break
    }
    lappend walked $name
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      set found none
      break
    }
    set inst [$driver getInst]
    if {[regexp {u_(core|link|ring)_mux\.u_cell$} [$inst getName] -> found]} {
      break
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      set found none
      break
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    set found none
  }
  foreach name $walked {
    dict set ::domain_of_net $name $found
  }
  return $found
}

# collect register and macro clock pins with their domains
set block [ord::get_db_block]
set sinks [dict create]
set clock_pin_of [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  dict set sinks $name [list register [domain $iterm] $pin]
  dict set clock_pin_of [$inst getName] $name
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set sinks $name [list macro [domain $iterm] [get_pins $name]]
    }
  }
}
puts "$check: [dict size $sinks] clock pins, [llength $macros] macros"

# measure every sink at each corner
set times [dict create]
set latency [dict create]
foreach {name entry} $sinks {
  lassign $entry kind tree pin
  foreach corner $corners {
    set time [arrival $pin $corner]
    if {$time ne ""} {
      dict lappend times [list $tree $corner $kind] $time
      dict set latency $name $corner $time
    }
  }
}

# insertion and skew by domain and corner
set failures 0
puts [format "%s: %-5s %-5s %-6s %-8s %6s %8s %8s %8s %8s" $check mode domain corner sinks count min max mean skew]
foreach tree {core link ring none} {
  foreach corner $corners {
    set all {}
    foreach kind {register macro} {
      set key [list $tree $corner $kind]
      if {![dict exists $times $key]} {
        continue
      }
      set values [dict get $times $key]
      set all [concat $all $values]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      puts [format "%s: %-5s %-6s %-6s %-8s %6d %8.1f %8.1f %8.1f %8.1f" \
        $check $mode $tree $corner $kind [llength $values] $low $high $mean [expr {$high - $low}]]
    }
    if {$all eq ""} {
      continue
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set ok [expr {$tree ne "none" && $high <= $insertion_limit && $high - $low <= $skew_limit}]
    puts [format "%s: %s %s %s %s insertion %.1f ps, skew %.1f ps over %d sinks" \
      $check [expr {$ok ? "PASS" : "FAIL"}] $mode $tree $corner $high [expr {$high - $low}] [llength $all]]
    if {!$ok} {
      incr failures
    }
  }
}
if {[dict size $times] == 0} {
  fail "$mode: no clock arrival found at any sink"
}

# lead of each macro clock over the flops that drive its inputs, fast corner
set fast [lindex $corners end]
set worst ""
foreach inst $macros {
  set macro [$inst getName]
  foreach iterm [$inst getITerms] {
    set clock_pin [[$iterm getMTerm] getName]
    if {![dict exists $latency "$macro/$clock_pin"] || ![dict exists $latency "$macro/$clock_pin" $fast]} {
      continue
    }
    if {[regexp {^[wr]?clk$} $clock_pin] == 0} {
      continue
    }
    set side [string index $clock_pin 0]
    set inputs {}
    foreach input [$inst getITerms] {
      set pin_name [[$input getMTerm] getName]
      if {![$input isInputSignal] || [regexp {clk$} $pin_name] || [$input getNet] eq "NULL"} {
        continue
      }
      if {$side eq "c" || [string index $pin_name 0] eq $side} {
        lappend inputs [get_pins "$macro/$pin_name"]
      }
    }
    if {$inputs eq ""} {
      continue
    }
    set macro_time [dict get $latency "$macro/$clock_pin" $fast]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[catch {[sta::sta_to_db_pin $start] getInst} start_inst] || $start_inst eq "NULL"} {
        continue
      }
      set start_inst [$start_inst getName]
      if {![dict exists $clock_pin_of $start_inst]} {
        continue
      }
      set name [dict get $clock_pin_of $start_inst]
      if {![dict exists $latency $name $fast]} {
        continue
      }
      set lead [expr {[dict get $latency $name $fast] - $macro_time}]
      if {$worst eq "" || $lead < [lindex $worst 0]} {
        set worst [list $lead "$macro/$clock_pin" $name]
      }
    }
  }
}
if {$worst eq ""} {
  puts "$check: FAIL $mode no register drives a macro input"
  incr failures
} else {
  lassign $worst lead macro_pin flop_pin
  set ok [expr {$lead >= $macro_lead}]
  puts [format "%s: %s %s macro clock lead %.1f ps at %s (limit at least %.0f ps), %s against %s" \
    $check [expr {$ok ? "PASS" : "FAIL"}] $mode $lead $fast $macro_lead $macro_pin $flop_pin]
  if {!$ok} {
    incr failures
  }
}

if {$failures > 0} {
  fail "$mode: $failures limits missed"
}
puts "$check: PASS $mode"
exit 0
