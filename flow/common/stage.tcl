proc read_libraries {} {
  read_liberty $::env(STD_SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# The constraints are read with object queries that fail when they match
# nothing, so a stale name in an SDC file stops the flow instead of leaving
# a warning in the log.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$status} {
    error "constraints $file: $message"
  }
}

proc open_stage {} {
  read_libraries
  read_db $::env(STAGE_INPUT)
  read_constraints $::env(SDC_FILE)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
}

# the database and its DEF are renamed into place only when the stage ends well
proc save_stage {} {
  set base $::env(STAGE_OUTPUT)
  write_def $base.def.part
  write_db $base.odb.part
  file rename -force $base.def.part $base.def
  file rename -force $base.odb.part $base.odb
}

proc require_clean_setup {} {
  if {![check_setup -verbose]} {
    error "the constraints leave unclocked or unconstrained endpoints (check_setup)"
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name in the libraries"
}
