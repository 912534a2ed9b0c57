# run through orfs (make run RUN_SCRIPT=...) with VIEWS_STEP, VIEWS_ODB and VIEWS_DIR set
foreach name {VIEWS_STEP VIEWS_ODB VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
if {![file exists $::env(VIEWS_ODB)]} {
  error "write_views: no database $::env(VIEWS_ODB)"
}
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
file mkdir $views

# corner of a timing view, with only that corner's liberty in the session
if {$step eq "liberty"} {
  switch $::env(VIEWS_CORNER) {
    slow {
      set libraries $::env(SLOW_LIB_FILES)
      set suffix ss
    }
    fast {
      set libraries $::env(FAST_LIB_FILES)
      set suffix ff
    }
    default {
      error "write_views: VIEWS_CORNER must be slow or fast"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

proc require_routing {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return
    }
  }
  error "write_views: $::env(VIEWS_ODB) has no routed wires to extract"
}

switch $step {
  lef {
    write_abstract_lef -bloat_occupied_layers $views/srr.lef
  }

  netlist {
    # fill, decap and tap cells have no logic
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH COVER RING} || [string match ENDCAP* $type]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/srr.v
  }

  spef {
    require_routing $block
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/srr.spef
  }

  liberty {
    # placement estimates serve only to try the step on a database before routing
    set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extract"}]
    if {$parasitics eq "extract"} {
      if {![file exists $views/srr.spef]} {
        error "write_views: no $views/srr.spef, which the spef step extracts"
      }
      read_spef $views/srr.spef
    } elseif {$parasitics eq "placement"} {
      source $::env(SET_RC_TCL)
      estimate_parasitics -placement
    } else {
      error "write_views: VIEWS_PARASITICS must be extract or placement"
    }

    # the mode's constraints without set_driving_cell, because write_timing_model would add the driver's delay to every arc
    set sdc_file [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "$::env(SRR_HOME)/constraints/srr_func.sdc"}]
    set file [open $sdc_file]
    set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
    close $file
    if {[lsearch -regexp $lines {set_driving_cell}] >= 0} {
      error "write_views: $sdc_file sets a driving cell that this script can't take out"
    }
    set views_sdc $::env(OBJECTS_DIR)/views_$suffix.sdc
    set file [open $views_sdc w]
    puts $file [join $lines "\n"]
    close $file

    set ::clock_tree_built 1
    read_sdc $views_sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name srr_$suffix -cell_name srr $views/srr_$suffix.lib
  }

  default {
    error "write_views: VIEWS_STEP must be lef, netlist, spef or liberty"
  }
}
