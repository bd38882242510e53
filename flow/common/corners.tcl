# Liberty views of one corner: the standard cells, then every released memory.
proc corner_libraries {corner} {
  set name [string toupper $corner]
  return [concat $::env(STD_${name}_LIB) $::env(MACRO_${name}_LIBS)]
}

# A session with one corner reads its views plainly, so that every report and
# view of the session belongs to that corner alone.
proc read_corner_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage_corners {corners} {
  read_corner_libraries $corners
  read_db $::env(STAGE_INPUT)
  read_constraints $::env(SDC_FILE)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
}

# worst slack of one corner, over every path group
proc corner_worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
