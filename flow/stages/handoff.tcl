# Hand-off views of one level, written from its final layout
source [file join [file dirname [info script]] .. lib common.tcl]

set ::clock_tree_built 1
set folder [file join $::flow_root [flow_setting FLOW_HANDOFF [file join build handoff]]]
set work [file join $::flow_build handoff]
file mkdir $folder $work
set view [flow_setting FLOW_VIEW netlist]

switch $view {
  netlist {
    load_stage final

    # The timing netlist leaves out the cells that have no timing view (fill,
    # taps and decaps), which a timer would take for unknown modules. The
    # netlist with supply pins keeps every instance.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set name [$master getName]
        if {[llength [get_lib_cells -quiet */$name]] == 0} {
          lappend physical_only $name
        }
      }
    }
    puts "left out of the timing netlist: [lsort -unique $physical_only]"
    write_verilog -remove_cells $physical_only [file join $folder $::flow_design.v]
    write_verilog -include_pwr_gnd [file join $folder ${::flow_design}_pg.v]

    if {$::flow_design eq "dms_top"} {
      write_abstract_lef -bloat_occupied_layers [file join $folder $::flow_design.lef]
    }
  }

  constraints {
    set mode [flow_setting SIGNOFF_MODE func]
    load_stage final {slow fast}
    foreach corner {slow fast} {
      read_spef -corner $corner [file join [stage_dir final] ${::flow_design}_$corner.spef]
    }

    # Read again on the extracted latencies, so that the port budgets count
    # from the register that sign-off picks, as in the final stage
    set_timing_context

    set written [file join $work ${::flow_design}_$mode.sdc]
    write_sdc $written

    # The writer names the library in which it found each driving cell, the
    # slow one here, and a timer loaded with another corner stops on it. The
    # cell name alone is unique in the kit, so the library is dropped.
    set channel [open $written]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open [file join $folder ${::flow_design}_$mode.sdc] w]
    puts -nonewline $channel $text
    close $channel
  }

  model {
    # One corner a session, with the partition's view of that corner
    read_platform_views
    read_db [stage_db final]
    read_spef [file join [stage_dir final] ${::flow_design}_$::corner.spef]

    # The mode's constraints without driving cells
    set mode [flow_setting FLOW_MODEL_MODE func]
    read_sdc [flow_setting FLOW_MODEL_SDC [file join $work ${::flow_design}_${mode}_undriven.sdc]]
    set file [flow_setting FLOW_MODEL_FILE ${::flow_design}_$::corner.lib]
    write_timing_model -library_name [file rootname $file] [file join $folder $file]
  }

  default {
    error "unknown hand-off view $view"
  }
}
