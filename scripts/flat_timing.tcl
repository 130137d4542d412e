# ============================================================================
# flat_timing.tcl   Flat timing of the top with its eight tiles
# ============================================================================

# Usage: sta -exit scripts/flat_timing.tcl from the project's root, with
# FLAT_MODE (func or shift), FLAT_CORNER (slow or fast) and FLAT_OUT set.
# FLAT_TILE and FLAT_TOP name the levels' sign-off folders, and FLAT_SDC
# replaces the top's SDC of the mode (make check-flat runs all sessions).

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode         [setting FLAT_MODE func]
set corner       [setting FLAT_CORNER slow]
set tile_folder  [setting FLAT_TILE build/signoff/vsw_tile]
set top_folder   [setting FLAT_TOP build/signoff/vsw_top]
set sdc_file     [setting FLAT_SDC constraints/vsw_top_$mode.sdc]
set out_folder   [setting FLAT_OUT build/flat/$mode/$corner]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]

# Nets that may go without parasitics, for drivers whose net has no wire
set unannotated_limit 5

# Sign-off names its corners and parasitics after the kit's Liberty
array set corner_name {slow SS fast FF}

set started [clock seconds]
file mkdir $out_folder
set summary [open $out_folder/summary.txt w]
set misses {}

proc say {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc miss {text} {
  lappend ::misses $text
  say "miss: $text"
}

proc finish {} {
  say "seconds: [expr {[clock seconds] - $::started}]"
  if {[llength $::misses]} {
    set count [llength $::misses]
    say "FLAT FAIL: $::mode $::corner, $count [expr {$count == 1 ? "miss" : "misses"}]"
  } else {
    say "FLAT PASS: $::mode $::corner"
  }
  close $::summary
  exit
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc read_text {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  return $text
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} { set found [get_ports -quiet $name] }
  return $found
}

say "flat timing: mode $mode, corner $corner, constraints $sdc_file"
if {$mode ni {func shift} || $corner ni {slow fast}} {
  miss "FLAT_MODE must be func or shift, FLAT_CORNER slow or fast"
  finish
}

# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------

set tile_netlist $tile_folder/layout/final.v
set top_netlist  $top_folder/layout/final.v
set tile_spef    $tile_folder/parasitics/$corner_name($corner).spef
set top_spef     $top_folder/parasitics/$corner_name($corner).spef

foreach file [list $tile_netlist $top_netlist $sdc_file] {
  if {![file exists $file]} { miss "$file is missing" }
}
if {[llength $misses]} { finish }

set parasitics {}
foreach file [list $tile_spef $top_spef] {
  if {[file exists $file]} {
    lappend parasitics $file
  } else {
    miss "$file is missing, so its nets are timed without wires"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAMs have one typical view, which serves both corners as in the
# levels' own sign-off. The tile's Liberty view is never read.
set libraries {}
foreach threshold {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem asap7sc7p5t_${group}_${threshold}_$corner_name($corner)_nldm_$date
    lappend libraries {*}[glob -nocomplain $platform_dir/lib/NLDM/$stem.lib $platform_dir/lib/NLDM/$stem.lib.gz]
  }
}
lappend libraries {*}[glob -nocomplain $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
                                       $platform_dir/lib/NLDM/fakeram7_128x64.lib]
if {[llength $libraries] != 17} {
  miss "found [llength $libraries] of the 17 Liberty files of the $corner_name($corner) corner in $platform_dir"
  finish
}

# A clock gate that scan_en holds open passes no rising edge in OpenSTA,
# because the condition on its falling arc disables the default arc. A
# run-time copy of each SEQ library drops that condition, so the registers
# behind the gates stay timed in shift mode.
file mkdir $out_folder/liberty
suppress_msg 1212
foreach library $libraries {
  if {[string match *_SEQ_* $library]} {
    set text [read_text $library]
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set library $out_folder/liberty/[file tail $library]
    set stream [open $library w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# A port that the tile module lacks is only a warning to the linker, and
# nothing after a faulty link can be trusted
set missing_before_link [llength $misses]
read_verilog $tile_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [catch { link_design -no_black_boxes vsw_top } message]
set text [sta::redirect_string_end]
if {$linked} {
  miss "link: $message"
  finish
}
foreach line [split $text \n] {
  if {[regexp {Warning|Error} $line]} { miss "link: $line" }
}

set tiles {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "vsw_tile"} { lappend tiles [get_full_name $instance] }
}
set tiles [lsort -dictionary $tiles]

proc partition {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::tiles} { return $head }
  return top
}

if {[llength $tiles] != 8} { miss "the top holds [llength $tiles] tile instances, not 8" }

foreach tile $tiles {
  set open 0
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    if {[$pin net] eq "NULL"} { incr open }
  }
  if {$open} { miss "$tile has $open unconnected pins" }
}

set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { incr unlinked }
}
if {$unlinked} { miss "$unlinked leaf instances have no Liberty cell" }
say "linked: [llength [sta::network_leaf_instances]] leaf instances, tiles [join $tiles {, }]"
if {[llength $misses] > $missing_before_link} { finish }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off writes '|' as the divider when names hold slashes, and the
# reader must then split names at the same character
proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

# The top's file goes first. It replaces the network of each net that
# crosses into a tile, and each tile's file then adds its own part to it.
proc read_all_parasitics {} {
  if {$::top_spef in $::parasitics} { read_parasitics $::top_spef }
  if {$::tile_spef in $::parasitics} {
    foreach tile $::tiles { read_parasitics $::tile_spef -path $tile }
  }
}

read_all_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where the tiles and SRAMs are macros. The SDC
# sources the mean-arrival script, which defines its procedures afresh, so the
# register list is narrowed again after each source.
proc own_register {pin} {
  set instance [$pin instance]
  expr {[$instance parent] eq [sta::top_instance]
        && ![string match fake* [get_property $instance ref_name]]}
}

proc narrow_arrivals {command args} {
  if {![string match *sdc.tcl [lindex $command end]]} return
  catch { rename ::clock_arrival::all_latencies {} }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[::own_register $pin]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave narrow_arrivals

set ::clock_tree_built 1
if {[catch { source $sdc_file } message]} {
  miss "$sdc_file: $message"
  finish
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    say "port budgets of $clock count from $pin"
    if {[partition $pin] ne "top"} { miss "the port budgets of $clock count from $pin, inside a tile" }
  }
}

# A load that the SDC sets after asking for arrivals reaches the timer only
# once the parasitics are read again
read_all_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver whose net reaches no load has no wire to extract
proc drives_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} { set pin [sta::get_port_pin $port] }
  if {$pin eq ""} { return 1 }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

report_parasitic_annotation -report_unannotated > $out_folder/annotation.txt
set unannotated {}
set partial 0
foreach line [split [read_text $out_folder/annotation.txt] \n] {
  if {[regexp {^Found (\d+) partially} $line match partial]} break
  if {[regexp {^ (\S+)$} $line match name] && [drives_load $name]} { lappend unannotated $name }
}
say "drivers of a load without parasitics: [llength $unannotated] (at most $unannotated_limit)"
say "drivers with loads outside their parasitics: $partial (at most $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
  miss "[llength $unannotated] driven nets have no parasitics, [lrange $unannotated 0 2] among them; see annotation.txt"
}
if {$partial > $unannotated_limit} { miss "$partial nets are partly annotated; see annotation.txt" }

# ----------------------------------------------------------------------------
# Scan inputs in functional mode
# ----------------------------------------------------------------------------

# The functional SDC declares every setup path from a scan input false. That
# holds only if each timing endpoint that a scan input reaches, through
# buffers and inverters in the top and in the tiles, is the scan input (SI)
# of a scan flop whose scan enable the mode holds at the constant 0. The
# walk follows the timing graph from each scan_in port to the pins where it
# ends, and the value is the timer's own constant propagation.
proc scan_input_ends {port} {
  set seen [dict create]
  set queue [$port vertices]
  set ends {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set vertex [lindex $queue $index]
    set fanout 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} {
        $edges finish
        return [list error "[get_full_name [$vertex pin]] drives a [$edge role] arc"]
      }
      incr fanout
      set to [$edge to]
      set name [get_full_name [$to pin]]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend queue $to
      }
    }
    $edges finish
    if {!$fanout} { lappend ends [$vertex pin] }
  }
  return [list ends $ends]
}

if {$mode eq "func"} {
  set scan_ports [get_ports -quiet {scan_in[*]}]
  if {![llength $scan_ports]} { miss "the top has no scan_in ports" }
  set scan_ends 0
  foreach port $scan_ports {
    set port_name [get_full_name $port]
    lassign [scan_input_ends [sta::get_port_pin $port]] kind found
    if {$kind eq "error"} {
      miss "scan input $port_name: $found, so its false setup paths are unproven"
      continue
    }
    if {![llength $found]} { miss "scan input $port_name reaches no endpoint" }
    foreach pin $found {
      incr scan_ends
      set pin_name [get_full_name $pin]
      set instance [$pin instance]
      set master [get_property $instance ref_name]
      if {![string match SDFH* $master] || [lindex [split $pin_name /] end] ne "SI"} {
        miss "scan input $port_name reaches $pin_name of $master, not a scan flop's SI pin"
        continue
      }
      set enable [get_pins -quiet [get_full_name $instance]/SE]
      set value [expr {$enable eq "" ? "none" : [sta::pin_sim_logic_value $enable]}]
      if {$value ne "0"} {
        miss "scan input $port_name reaches $pin_name, whose scan enable is $value in functional mode, not 0"
      }
    }
  }
  say "scan inputs: [llength $scan_ports] ports reach $scan_ends endpoints, each checked for an SI pin whose scan enable is 0"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Each level's own sign-off lists what its slow-corner audit found
# unconstrained in this mode. The flat design may leave no more of them in
# the top's own logic or in any tile.
proc own_unconstrained {folder} {
  set file $folder/timing/$::mode/$::corner_name(slow)/audit.tsv
  if {![file exists $file]} {
    miss "$file is missing, so the level's own unconstrained endpoints are unknown"
    return 0
  }
  regexp -all -line "^unconstrained\tendpoints\t" [read_text $file]
}

set own(top)  [own_unconstrained $top_folder]
set own(tile) [own_unconstrained $tile_folder]

check_setup -verbose -unconstrained_endpoints > $out_folder/unconstrained.txt
foreach part [concat top $tiles] { set loose($part) 0 }
foreach line [split [read_text $out_folder/unconstrained.txt] \n] {
  if {[regexp {^  (\S+)$} $line match name]} { incr loose([partition $name]) }
}
foreach part [concat top $tiles] {
  set level [expr {$part eq "top" ? "top" : "tile"}]
  say [format "unconstrained endpoints in %-8s %6d (the level's own %d)" $part $loose($part) $own($level)]
  if {$loose($part) > $own($level)} {
    miss "$part has $loose($part) unconstrained endpoints against its level's $own($level); see unconstrained.txt"
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The worst path to every endpoint, grouped by where it starts and ends
foreach {side check} {max setup min hold} {
  set crossing($check) {}
  set total($check) 0.0
  set failing($check) 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set slack [$end slack]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [$end pin]]
    set from [partition $startpoint]
    set to [partition $endpoint]
    set key [expr {$from eq $to ? $to : "$from -> $to"}]
    if {![info exists worst($check,$key)] || $slack < $worst($check,$key)} { set worst($check,$key) $slack }
    if {$from ne $to} { lappend crossing($check) [list $slack $startpoint $endpoint] }
    if {$slack < 0} {
      set total($check) [expr {$total($check) + $slack}]
      incr failing($check)
    }
  }
  set crossing($check) [lsort -real -index 0 $crossing($check)]
}

say ""
say [format "%-6s %-18s %10s" check paths "worst (ps)"]
foreach check {setup hold} {
  foreach key [lsort -dictionary [array names worst $check,*]] {
    say [format "%-6s %-18s %10s" $check [lindex [split $key ,] 1] [picoseconds $worst($key)]]
  }
}

say ""
foreach check {setup hold} side {max min} {
  set wns [sta::worst_slack_cmd $side]
  say [format "%-6s WNS %9s ps, TNS %12s ps, %d endpoints failing" $check [picoseconds $wns] \
         [picoseconds $total($check)] $failing($check)]
  if {[llength $crossing($check)]} {
    lassign [lindex $crossing($check) 0] slack from to
    say [format "%-6s across a tile boundary %9s ps, from %s to %s" $check [picoseconds $slack] $from $to]
  } else {
    miss "no $check path crosses a tile boundary"
  }
  if {$wns < 0} { miss "$check slack [picoseconds $wns] ps, $failing($check) endpoints failing" }
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_folder/$check.rpt
  set report $out_folder/${check}_crossing.rpt
  close [open $report w]
  foreach path [lrange $crossing($check) 0 9] {
    lassign $path slack from to
    report_checks -path_delay $side -from [pin_or_port $from] -to [pin_or_port $to] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
}

finish
