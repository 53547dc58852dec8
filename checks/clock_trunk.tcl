# ----------------------------------------------------------------------------
# clock_trunk.tcl
# Double-width, double-spacing rule on every clock trunk net
# ----------------------------------------------------------------------------

# Run as: openroad -no_init -exit checks/clock_trunk.tcl, with DEF set to the
# routed layout. Exit 0 pass, 1 a trunk net off the rule, 2 not run.

set name        clock_trunk
set clock_ports {core_clk apb_clk}
set rule_layers {Metal4 Metal5}

proc cannot_run {reason} {
  puts "FAIL $::name: cannot run: $reason"
  exit 2
}

if {[catch {

  # --------------------------------------------------------------------------
  # Layout
  # --------------------------------------------------------------------------

  if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} { cannot_run "no routed DEF (DEF=[expr {[info exists ::env(DEF)] ? $::env(DEF) : {}}])" }
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # Clock networks
  # --------------------------------------------------------------------------

  # A sink is a macro pin or a register's clock pin; any other cell passes
  # the clock to its outputs (buffers, inverters, clock gates).
  proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    expr {[regexp {^sg13g2_(s?df|dl)} [$master getName]] && [[$iterm getMTerm] getName] in {CLK GATE}}
  }

  set trunk {}
  set leaf  {}
  set mixed {}
  set sinks 0
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { cannot_run "no port $port" }
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set net_sinks 0
      set net_cells 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_sink $iterm]} { incr net_sinks; continue }
        set outputs {}
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
        }
        if {[llength $outputs]} { incr net_cells; lappend queue {*}$outputs }
      }
      incr sinks $net_sinks
      if {$net_cells && $net_sinks} {
        lappend mixed $net
      } elseif {$net_cells} {
        lappend trunk $net
      } else {
        lappend leaf $net
      }
    }
  }
  if {![llength $trunk]} { cannot_run "no trunk net found below $clock_ports" }

  # --------------------------------------------------------------------------
  # Rule and wires
  # --------------------------------------------------------------------------

  # A net that feeds both sinks and tree cells lies above leaf drivers too,
  # so it is held to the rule.
  # The router reaches a pin at the default width (a taper); such pieces are
  # counted and reported, not held to the rule.
  set faults {}
  set rules {}
  set tapers 0
  set longest_taper 0.0
  set length [dict create]
  foreach net [concat $trunk $mixed] {
    set net_name [$net getName]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { lappend faults "$net_name has no rule"; continue }
    dict set rules [$rule getName] 1
    set widths {}
    foreach layer_name $rule_layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} { lappend faults "$net_name: rule [$rule getName] has no $layer_name"; continue }
      if {[$layer_rule getWidth] != 2 * [$layer getWidth] || [$layer_rule getSpacing] != 2 * [$layer getSpacing]} {
        lappend faults [format "%s: rule %s on %s is %.3f wide at %.3f spacing, not twice %.3f and %.3f" $net_name \
          [$rule getName] $layer_name [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}] \
          [expr {double([$layer getWidth]) / $dbu}] [expr {double([$layer getSpacing]) / $dbu}]]
      }
      dict set widths $layer_name [$layer_rule getWidth]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { lappend faults "$net_name is not routed"; continue }
    set narrow 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set tapered [expr {[$path cget -rule] eq "NULL"}]
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} continue
        set layer_name [[$shape getTechLayer] getName]
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        dict incr length $layer_name [expr {max($dx, $dy)}]
        if {[dict exists $widths $layer_name] && min($dx, $dy) < [dict get $widths $layer_name]} {
          if {$tapered} {
            incr tapers
            set longest_taper [expr {max($longest_taper, double(max($dx, $dy)) / $dbu)}]
          } else {
            incr narrow
          }
        }
      }
    }
    if {$narrow} { lappend faults "$net_name has $narrow wires under the rule's width" }
  }

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------

  set total [tcl::mathop::+ 0 {*}[dict values $length]]
  set shares {}
  dict for {layer_name amount} $length {
    lappend shares [format "%s %.0f um" $layer_name [expr {double($amount) / $dbu}]]
  }
  puts "trunk nets: [llength $trunk], mixed nets: [llength $mixed], leaf nets: [llength $leaf], sinks: $sinks"
  puts "trunk wire by layer: [join $shares {, }]"
  foreach fault $faults { puts "fault: $fault" }
  set summary [format "%d trunk nets of %s (%d also feed sinks), rule %s, wires %s, %d pin tapers up to %.2f um" \
    [expr {[llength $trunk] + [llength $mixed]}] [join $clock_ports { and }] [llength $mixed] \
    [join [dict keys $rules] ,] [join $shares {, }] $tapers $longest_taper]
  if {[llength $faults]} {
    puts "FAIL $name: [llength $faults] faults, such as [join [lrange $faults 0 3] {; }] ($summary)"
    exit 1
  }
  puts "PASS $name: $summary"
  exit 0

} error]} {
  cannot_run "crashed: $error"
}
