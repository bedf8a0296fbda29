# Worst paths and path figures of one timer session, for the side-by-side timing record

proc fail {message} {
  puts "FAIL timing_compare: $message"
  exit 1
}

proc compare_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc compare_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

set script_dir [file dirname [file normalize [info script]]]
set compare_view [compare_setting COMPARE_VIEW]
set path_count [compare_setting COMPARE_PATHS]
set output_file [compare_setting COMPARE_OUTPUT]
set query_files {}
if {[info exists ::env(COMPARE_QUERIES)]} {
  foreach file $::env(COMPARE_QUERIES) {
    lappend query_files [compare_file $file]
  }
}

# Records, one a line with tab-separated fields. The last line is "done",
# so that a session cut short leaves a file that the formatter refuses.
file mkdir [file dirname $output_file]
set output [open $output_file w]

proc record {args} {
  puts $::output [join $args \t]
}

# Loading
# A level session loads the final layout at one corner, as the final stage
# times it: setup at the slow corner and hold at the fast one. A strip
# session has the one corner that flat timing was given.
if {$compare_view eq "level"} {
  set ::env(SIGNOFF_MODE) func
  source [file join $script_dir .. flow lib common.tcl]
  set final [compare_setting COMPARE_FINAL]
  set level_corner [compare_setting COMPARE_CORNER]
  if {$level_corner ni {slow fast}} {
    fail "COMPARE_CORNER is $level_corner, not slow or fast"
  }
  set flow_spefs [list [compare_file [file join $final ${::flow_design}_$level_corner.spef]]]
  set signoff_spefs [list [compare_file [compare_setting \
    [dict get {slow COMPARE_SIGNOFF_SLOW_SPEF fast COMPARE_SIGNOFF_FAST_SPEF} $level_corner]]]]
  set ::clock_tree_built 1
  read_corner_views [list $level_corner]
  read_db [compare_file [file join $final $::flow_design.odb]]
  set_timing_context
  set checks [dict get {slow {setup max slow} fast {hold min fast}} $level_corner]
  record input database [file join $final $::flow_design.odb]
} elseif {$compare_view eq "strip"} {
  # Flat timing ends each view with exit, the top view right after it has
  # picked the port budgets' reference registers. Its exit is turned into an
  # error while it runs, so that this session goes on with the design as
  # flat timing loaded and constrained it.
  rename exit flat_timing_exit
  proc exit {{status 0}} {
    return -code error -errorcode [list FLAT_TIMING_EXIT $status] "flat timing ended with exit $status"
  }
  set loaded [catch {source [file join $script_dir flat_timing.tcl]} message options]
  rename exit {}
  rename flat_timing_exit exit
  if {!$loaded} {
    fail "flat timing did not end as expected"
  }
  set ending [dict get $options -errorcode]
  if {[lindex $ending 0] ne "FLAT_TIMING_EXIT"} {
    fail "flat timing stopped: $message"
  }
  if {[lindex $ending 1] != 0} {
    fail $message
  }
  # Flat timing keeps its view, top or flat, in the global view
  set flat_view $view
  set checks {hold min {}}
} else {
  fail "COMPARE_VIEW must be level or strip, not $compare_view"
}

# Names and partition pins
proc is_partition_cell {cell} {
  return [string match dms_partition* [get_property $cell ref_name]]
}

proc partition_of {name} {
  if {[regexp {^(u_partition_[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return ""
}

# Partition pins on a path, in path order. In the top view they are pins of
# the partitions' timing views. In the flat view they are hierarchical pins,
# where a wire of the path leaves or enters a partition: a net at the top
# lists them, and a port's own net inside a partition carries the port's
# name. A net at the top can reach several partitions, so only the pin of the
# partition that the path goes on into is taken.
proc partition_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
  }
  set found {}
  if {$::compare_view eq "level" || $::flat_view eq "top"} {
    foreach pin $pins {
      if {![get_property $pin is_port] && [is_partition_cell [get_cells -of_objects $pin]]} {
        lappend found [get_full_name $pin]
      }
    }
    return $found
  }

  foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
    set leaving [partition_of [get_full_name $driver]]
    set entering [partition_of [get_full_name $load]]
    if {$leaving eq $entering} {
      continue
    }
    set candidates [concat [hierarchical_pins $driver] [hierarchical_pins $load]]
    foreach {partition direction} [list $leaving output $entering input] {
      if {$partition eq ""} {
        continue
      }
      foreach pin $candidates {
        if {[partition_of [get_full_name $pin]] eq $partition && [get_property $pin direction] eq $direction
            && [get_full_name $pin] ni $found} {
          lappend found [get_full_name $pin]
        }
      }
    }
  }
  return $found
}

proc hierarchical_pins {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return {}
  }
  set found {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other is_hierarchical] && [regexp {^u_partition_[0-9]+/[^/]+$} [get_full_name $other]]} {
      lappend found $other
    }
  }
  set net_name [get_full_name $net]
  if {[regexp {^u_partition_[0-9]+/[^/]+$} $net_name]} {
    set port_pin [get_pins -quiet $net_name]
    if {[llength $port_pin] == 1 && [get_property $port_pin is_hierarchical]} {
      lappend found $port_pin
    }
  }
  return $found
}

# Lists and figures
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc corner_args {corner} {
  if {$corner eq ""} {
    return {}
  }
  return [list -corner $corner]
}

# The worst paths of one check, one for each endpoint
proc record_worst {source check delay corner {options {}}} {
  set ends [find_timing_paths {*}$options -path_delay $delay {*}[corner_args $corner] \
    -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command compare_slack $ends] 0 [expr {$::path_count - 1}]]
  if {[llength $ends] < $::path_count} {
    fail "$source $check: only [llength $ends] paths found, $::path_count wanted"
  }
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    record path $source $check [format %.3f [get_property $path_end slack]] \
      [get_full_name $start] [get_full_name $end] \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
      [get_property $start is_port] [get_property $end is_port] [join [partition_pins $path_end] " "]
  }
}

proc record_worst_slack {source check delay} {
  record worst $source $check [format %.3f [worst_slack -$delay]]
}

proc compare_slack {first second} {
  return [expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}]
}

# Path options for a path known by its start, end and partition pins, in
# this session's view. Inside a partition the top view sees only its timing
# view, so such a path starts at the view or ends at its pin there. The flat
# view has no cell at a partition pin, so the path only passes it.
proc path_options {start end boundary} {
  set through {}
  foreach pin $boundary {
    if {$pin ne $start && $pin ne $end} {
      lappend through $pin
    }
  }
  set flat [expr {$::compare_view eq "strip" && $::flat_view eq "flat"}]
  set options {}

  if {[regexp {^(u_partition_[0-9]+)/(.+)$} $start -> partition inner]} {
    if {[string first / $inner] >= 0} {
      if {$flat} {
        lappend options -from [get_cells -of_objects [exact_pin $start]]
      } elseif {[llength $boundary] == 0} {
        return inside
      } else {
        lappend options -from [get_cells $partition]
      }
    } elseif {$flat} {
      set through [linsert $through 0 $start]
    } else {
      lappend options -from [get_cells $partition]
      set through [linsert $through 0 $start]
    }
  } elseif {[llength [get_ports -quiet $start]] == 1 && [string first / $start] < 0} {
    lappend options -from [get_ports $start]
  } else {
    lappend options -from [get_cells -of_objects [exact_pin $start]]
  }

  set to {}
  if {[regexp {^(u_partition_[0-9]+)/(.+)$} $end -> partition inner]} {
    if {[string first / $inner] >= 0} {
      if {$flat} {
        set to [exact_pin $end]
      } elseif {[llength $through] == 0} {
        return inside
      } else {
        set to [exact_pin [lindex $through end]]
        set through [lrange $through 0 end-1]
      }
    } elseif {$flat} {
      lappend through $end
    } else {
      set to [exact_pin $end]
    }
  } elseif {[llength [get_ports -quiet $end]] == 1 && [string first / $end] < 0} {
    set to [get_ports $end]
  } else {
    set to [exact_pin $end]
  }

  foreach pin $through {
    lappend options -through [exact_pin $pin]
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  return $options
}

proc exact_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "cannot find the pin $name"
  }
  return $pin
}

# Figure of each path of the query files and of this session's own lists
proc record_figures {source paths} {
  foreach path $paths {
    lassign $path check start end boundary
    set delay [dict get {setup max hold min} $check]
    set corner [dict get $::corners $check]
    set options [path_options $start $end $boundary]
    if {$options eq "inside"} {
      record figure $source $check inside $start $end $boundary
      continue
    }
    set slack none
    foreach path_end [find_timing_paths {*}$options -path_delay $delay {*}[corner_args $corner] -group_path_count 1] {
      set value [get_property $path_end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
    }
    record figure $source $check $slack $start $end $boundary
  }
}

# Paths named in a records file: check, start, end and partition pins
proc read_paths {file} {
  set paths {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "path"} {
      lassign $fields kind source check slack start end
      lappend paths [list $check $start $end [lindex $fields 10]]
    }
  }
  close $channel
  return $paths
}

proc unique_paths {paths} {
  set seen {}
  set kept {}
  foreach path $paths {
    if {[lsearch -exact $seen $path] < 0} {
      lappend seen $path
      lappend kept $path
    }
  }
  return $kept
}

# Sessions
set corners [dict create]
foreach {check delay corner} $checks {
  dict set corners $check $corner
}

set queried {}
foreach file $query_files {
  foreach path [read_paths $file] {
    if {[dict exists $corners [lindex $path 0]]} {
      lappend queried $path
    }
  }
}

if {$compare_view eq "level"} {
  # The flow's parasitics, then sign-off's, then the flow's again, so that
  # each set of figures covers the worst paths of both
  foreach spef $flow_spefs corner [list $level_corner] {
    read_spef -corner $corner $spef
    record input flow_spef $spef
  }
  set_timing_context
  foreach {check delay corner} $checks {
    record_worst flow $check $delay $corner
    record_worst_slack flow $check $delay
  }

  foreach spef $signoff_spefs corner [list $level_corner] {
    read_spef -corner $corner $spef
    record input signoff_spef $spef
  }
  set_timing_context
  foreach {check delay corner} $checks {
    record_worst signoff $check $delay $corner
    record_worst_slack signoff $check $delay
  }
  close $output
  set listed [unique_paths [concat [read_paths $output_file] $queried]]
  set output [open $output_file a]
  record_figures signoff $listed

  foreach spef $flow_spefs corner [list $level_corner] {
    read_spef -corner $corner $spef
  }
  set_timing_context
  record_figures flow $listed
} else {
  set source [dict get {top topview flat flat} $flat_view]
  foreach {check delay corner} $checks {
    record_worst $source $check $delay $corner
    record_worst_slack $source $check $delay
  }
  # The worst paths of flat timing lie inside the partitions, where the top
  # view cannot follow them, so the worst ones across a partition pin are
  # listed as well. A pattern such as u_partition_*/* would also match every
  # pin inside the partitions, so the pins are taken from the instances.
  if {$flat_view eq "flat"} {
    set boundary {}
    foreach cell [get_cells u_partition_*] {
      if {[is_partition_cell $cell]} {
        lappend boundary {*}[get_pins -of_objects $cell]
      }
    }
    record_worst flat_pins hold min {} [list -through $boundary]
  }
  close $output
  set listed [unique_paths [concat [read_paths $output_file] $queried]]
  set output [open $output_file a]
  record_figures $source $listed
}

record done
close $output
exit 0
