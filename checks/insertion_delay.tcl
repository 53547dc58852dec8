# ----------------------------------------------------------------------------
# insertion_delay.tcl
# Clock insertion delay at the slow corner with extracted parasitics
# ----------------------------------------------------------------------------

# Run as: openroad -no_init -exit checks/insertion_delay.tcl, with DEF, SPEF
# (slow corner) and SDC (func mode) set. Exit 0 pass, 1 over the limit,
# 2 not run.

set name        insertion_delay
set clock_names {core_clk apb_clk}
set limit_ns    3.0

proc cannot_run {reason} {
  puts "FAIL $::name: cannot run: $reason"
  exit 2
}

if {[catch {

  # --------------------------------------------------------------------------
  # Design at the slow corner
  # --------------------------------------------------------------------------

  foreach key {DEF SPEF SDC} {
    if {![info exists ::env($key)] || ![file exists $::env($key)]} { cannot_run "no $key ([expr {[info exists ::env($key)] ? $::env($key) : {unset}}])" }
  }
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_def $::env(DEF)

  # The SDC reads as in sign-off, with the tree built.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  foreach clock_name $clock_names {
    if {[get_clocks -quiet $clock_name] eq ""} { cannot_run "no clock $clock_name in $::env(SDC)" }
  }

  # --------------------------------------------------------------------------
  # Arrivals at register and macro clock pins
  # --------------------------------------------------------------------------

  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
  }
  if {![llength $macros]} { cannot_run "no macro in the design" }
  set macro_pins {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} { lappend macro_pins $pin }
  }
  set macro_names [lmap pin $macro_pins { get_full_name $pin }]
  set register_pins [lmap pin [all_registers -clock_pins] {
    if {[get_full_name $pin] in $macro_names} continue
    set pin
  }]
  if {![llength $register_pins] || ![llength $macro_pins]} { cannot_run "no register or macro clock pins" }

  set arrivals [dict create]
  set unclocked 0
  foreach kind {register macro} pins [list $register_pins $macro_pins] {
    foreach pin $pins {
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      set clock [lsearch -inline -all $clocks {*_clk}]
      if {[llength $clock] != 1 || $clock ni $clock_names} { incr unclocked; continue }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} { cannot_run "no arrival at [get_full_name $pin]" }
      dict lappend arrivals $clock,$kind [list $arrival [get_full_name $pin]]
    }
  }

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------

  proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

  set faults {}
  set lines {}
  foreach clock $clock_names {
    set all {}
    foreach kind {register macro} {
      if {![dict exists $arrivals $clock,$kind]} continue
      set sorted [lsort -real -index 0 [dict get $arrivals $clock,$kind]]
      set low  [lindex $sorted 0]
      set high [lindex $sorted end]
      dict set means $clock,$kind [mean [lmap entry $sorted { lindex $entry 0 }]]
      puts [format "%s %s pins %d: max %.3f ns at %s, min %.3f ns at %s, mean %.3f ns" $clock $kind \
        [llength $sorted] {*}$high {*}$low [dict get $means $clock,$kind]]
      lappend all {*}$sorted
      foreach entry $sorted {
        if {[lindex $entry 0] > $limit_ns} { lappend faults [format "%s %.3f ns at %s" $clock {*}$entry] }
      }
    }
    if {![llength $all]} { cannot_run "no clock pin of $clock" }
    set all [lsort -real -index 0 $all]
    set line [format "%s max %.3f min %.3f ns" $clock [lindex $all end 0] [lindex $all 0 0]]
    if {[dict exists $means $clock,macro] && [dict exists $means $clock,register]} {
      append line [format ", macros %.3f ns ahead of the registers" \
        [expr {[dict get $means $clock,register] - [dict get $means $clock,macro]}]]
    }
    lappend lines $line
  }
  if {$unclocked} { puts "note: $unclocked clock pins carry neither [join $clock_names { nor }]" }

  if {[llength $faults]} {
    puts "FAIL $name: [llength $faults] clock pins over $limit_ns ns, such as [join [lrange $faults 0 2] {; }] ([join $lines {; }])"
    exit 1
  }
  puts "PASS $name: [join $lines {; }] (limit $limit_ns ns, slow corner, func mode)"
  exit 0

} error]} {
  cannot_run "crashed: $error"
}
