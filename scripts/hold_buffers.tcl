# hold buffers of a routed block by the endpoint class that they serve
# environment: DEF, NETLIST, SPEF, LIBS (fast corner Liberty), LEFS, REPORT
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}

proc is_hold {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

# class of a pin that a chain of hold buffers ends on
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    switch -regexp -- $pin {
      {addr} { return macro_address }
      {mask} { return macro_mask }
      {^(wd_in|wdata_in)} { return macro_data }
      {^(ce_in|we_in|ren_in|wen_in)} { return macro_enable }
      default { return macro_other }
    }
  }
  set master_name [$master getName]
  if {[string match SDF* $master_name] && $pin eq "SI"} {
    return scan_data
  }
  if {[string match SDF* $master_name] && $pin eq "SE"} {
    return scan_enable
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    return register_data
  }
  if {[string match ICG* $master_name]} {
    return clock_gate_enable
  }
  return logic
}

# endpoint classes behind one hold buffer, through any further hold buffers
proc buffer_classes {inst} {
  set classes {}
  set pending [list $inst]
  array set visited {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend classes output_port
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set class [sink_class $load]
        if {[is_hold $load_inst] || $class eq "logic"} {
          if {![info exists visited([$load_inst getName])]} {
            set visited([$load_inst getName]) 1
            lappend pending $load_inst
          }
        } else {
          lappend classes $class
        }
      }
    }
  }
  return [lsort -unique $classes]
}

# the class that a buffer is counted under, where its chain reaches several through logic
set class_order {macro_address macro_data macro_mask macro_enable macro_other output_port
  scan_data scan_enable register_data clock_gate_enable}

proc primary_class {classes} {
  foreach class $::class_order {
    if {[lsearch -exact $classes $class] >= 0} {
      if {[llength $classes] > 1} {
        return "$class (also others)"
      }
      return $class
    }
  }
  return [join $classes +]
}

# fast corner delay of a buffer, the larger of its rise and fall
proc buffer_delay {inst} {
  set name [$inst getName]
  set delay 0.0
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {$value > $delay} {
        set delay $value
      }
    }
  }
  return $delay
}

set count 0
set total_delay 0.0
array set class_count {}
array set class_delay {}
array set master_count {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr count
  set classes [buffer_classes $inst]
  if {[llength $classes] == 0} {
    error "hold buffer [$inst getName] drives no endpoint"
  }
  set class [primary_class $classes]
  set delay [buffer_delay $inst]
  set total_delay [expr {$total_delay + $delay}]
  if {![info exists class_count($class)]} {
    set class_count($class) 0
    set class_delay($class) 0.0
  }
  incr class_count($class)
  set class_delay($class) [expr {$class_delay($class) + $delay}]
  set master [[$inst getMaster] getName]
  if {![info exists master_count($master)]} {
    set master_count($master) 0
  }
  incr master_count($master)
}
if {$count == 0} {
  error "no hold buffer found"
}

set report [open $::env(REPORT) w]
puts $report [format "%-32s %8s %12s %10s" class buffers delay_ps ps_each]
foreach class [lsort [array names class_count]] {
  set each [expr {$class_delay($class) / $class_count($class)}]
  puts $report [format "%-32s %8d %12.1f %10.1f" $class $class_count($class) \
    [expr {$class_delay($class) * 1.0}] $each]
}
puts $report [format "%-32s %8d %12.1f" total $count $total_delay]
foreach master [lsort [array names master_count]] {
  puts $report [format "cell %-23s %8d" $master $master_count($master)]
}
close $report
