# The current memory release withdraws the 1024x64 single-port macro. It is
# left out of every list, so synthesis finds no model and an instance of it
# fails to link.
set withdrawn {RM_IHPSG13_1P_1024x64_c2_bm_bist}

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh tech_setup.tcl OUTPUT_FOLDER"
  exit 2
}
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
if {![file isdirectory $kit]} {
  puts stderr "error: no SRAM library at $kit"
  exit 1
}

# views of each released macro
set names {}
set dropped {}
foreach lef [lsort [glob -directory [file join $kit lef] RM_IHPSG13_*.lef]] {
  set name [file rootname [file tail $lef]]
  if {$name in $withdrawn} {
    lappend dropped $name
    continue
  }
  set views($name,lef) $lef
  set views($name,gds) [file join $kit gds $name.gds]
  set views($name,model) [file join $kit verilog $name.v]
  set views($name,cdl) [file join $kit cdl $name.cdl]
  foreach corner {slow fast typ} {
    set libs [glob -nocomplain -directory [file join $kit lib] ${name}_${corner}_*.lib]
    if {[llength $libs] != 1} {
      puts stderr "error: $name has [llength $libs] $corner Liberty views"
      exit 1
    }
    set views($name,$corner) [lindex $libs 0]
  }
  foreach kind {gds model cdl} {
    if {![file exists $views($name,$kind)]} {
      puts stderr "error: $name has no $kind view"
      exit 1
    }
  }
  lappend names $name
}
foreach name $withdrawn {
  if {$name ni $dropped} {
    puts stderr "error: the kit no longer ships $name, so the withdrawal cannot be checked"
    exit 1
  }
}

# make include
file mkdir $out_dir
set mk [open [file join $out_dir macros.mk.tmp] w]
puts $mk "MACRO_NAMES := $names"
puts $mk "MACRO_WITHDRAWN := $withdrawn"
foreach {variable kind} {
  MACRO_LEFS lef MACRO_GDS gds MACRO_MODELS model MACRO_CDLS cdl
  MACRO_SLOW_LIBS slow MACRO_FAST_LIBS fast MACRO_TYP_LIBS typ
} {
  set files {}
  foreach name $names {
    lappend files $views($name,$kind)
  }
  puts $mk "$variable := [join $files " \\\n  "]"
}
puts $mk "MACRO_MODEL_CORES := [lsort [glob -directory [file join $kit verilog] RM_IHPSG13_*_core_*.v]]"
close $mk
file rename -force [file join $out_dir macros.mk.tmp] [file join $out_dir macros.mk]

# plain list for scripts
set list [open [file join $out_dir macros.txt] w]
foreach name $names {
  puts $list "$name $views($name,lef) $views($name,slow) $views($name,fast) $views($name,typ) $views($name,gds)"
}
close $list

puts "macro list: [llength $names] released, withdrawn: $dropped"
