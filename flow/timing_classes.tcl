proc need {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "timing classes: missing file $path"
  }
  return $path
}

# simple reStructuredText table
proc write_table {output header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $output $rule
  puts $output [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
  puts $output $rule
  foreach row $rows {
    puts $output [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  puts $output $rule
  puts $output ""
}

proc write_title {output title {mark =}} {
  puts $output $title
  puts $output [string repeat $mark [string length $title]]
  puts $output ""
}

set class_paths {
  "camera inputs" "from cam_data, cam_valid, cam_line, cam_frame and cam_parity"
  "stamp stream" "from stamp_ready, and to stamp_data, stamp_valid and stamp_last"
  "guide stream" "from guide_ready, and to guide_data, guide_valid and guide_last"
  "register port" "from reg_req, reg_write, reg_addr and reg_wdata, and to reg_ack and reg_rdata"
  "scan ports" "from scan_in, and to scan_out"
  "reset inputs" "from core_rst_n, host_rst_n and cam_rst_n, under their max delay bound"
  "memory read" "from the read data of any memory (dout0, dout1) to a register"
  "memory address and data" "from a register to the addr, din, wmask, csb or web pins of any memory"
  "accumulator capture" "into the capture registers (CAPTURE_REGISTERS) from a memory or register"
  "accumulator result" "into the result registers (RESULT_REGISTERS) from a register outside them"
  "accumulator loop" "from the result registers to the result registers"
  "accumulator write-back" "from the result registers to port 0 of the sum and min/max memories"
  "bounded crossings" "from a register of one clock to a register of another, under their max delay bound"
  "internal" "every other path from a register to a register or clock gate of the same clock"
}

# summary of the sessions, in plain Tcl
if {[info exists ::env(TIMING_SUMMARY)]} {
  set sessions {}
  set classes {}
  set worst [dict create]
  set memories [dict create]
  set memory_names {}
  set memory_columns {}
  set untimed [dict create]
  set failing [dict create]
  set unit_rows [dict create]
  foreach table $::env(TIMING_SESSIONS) {
    set input [open [need $table]]
    set rows [split [string trimright [read $input] \n] \n]
    close $input
    if {[lindex $rows end] ne "end"} {
      error "timing classes: $table is incomplete"
    }
    foreach row [lrange $rows 0 end-1] {
      set fields [split $row \t]
      switch -- [lindex $fields 0] {
        session {
          lassign $fields - mode corner check
          set session "$mode $check at $corner"
          lappend sessions $session
        }
        path {
          lassign $fields - class rank slack endpoint startpoint role cause
          if {$class ni $classes} {
            lappend classes $class
          }
          if {$rank == 1} {
            dict set worst $class $session [list $slack $endpoint $startpoint $role $cause]
          }
        }
        unit {
          lassign $fields - class unit unit_worst unit_count unit_failed
          if {![string is double -strict $unit_worst] || ![string is integer -strict $unit_failed]} {
            error "timing classes: unreadable line in $table: $row"
          }
          if {[dict exists $unit_rows $unit $session]} {
            lassign [dict get $unit_rows $unit $session] before_worst before_count before_failed
            set unit_worst [expr {min($unit_worst, $before_worst)}]
            incr unit_count $before_count
            incr unit_failed $before_failed
          }
          dict set unit_rows $unit $session [list [format %.3f $unit_worst] $unit_count $unit_failed]
        }
        failing {
          lassign $fields - class count
          if {![string is integer -strict $count]} {
            error "timing classes: unreadable line in $table: $row"
          }
          dict set failing $class $session $count
        }
        untimed {
          lassign $fields - class reason
          if {$class ni $classes} {
            lappend classes $class
          }
          dict set untimed $class $session $reason
        }
        memory {
          lassign $fields - memory column slack
          if {$memory ni $memory_names} {
            lappend memory_names $memory
          }
          dict set memories $memory $column $slack
          if {$column ni $memory_columns} {
            lappend memory_columns $column
          }
        }
        default {
          error "timing classes: unreadable line in $table: $row"
        }
      }
    }
  }

  set output [open $::env(TIMING_SUMMARY) w]
  write_title $output "Worst paths by class"
  puts $output "Layout: $::env(TIMING_DEF). Slack in ns of the worst endpoint of each class, setup at the slow corner and hold at the fast one."
  puts $output "The session reports beside this file give the worst endpoints of each class with their paths' main contributors."
  puts $output "A dash marks a clock that the mode does not have."
  puts $output ""
  set rows {}
  foreach class $classes {
    set row [list $class]
    foreach session $sessions {
      if {[dict exists $worst $class $session]} {
        lappend row [lindex [dict get $worst $class $session] 0]
      } elseif {[dict exists $untimed $class $session]} {
        lappend row untimed
      } else {
        lappend row -
      }
    }
    lappend rows $row
  }
  write_table $output [concat class $sessions] $rows

  write_title $output "Failing endpoints by class" -
  puts $output "Endpoints of each class with negative slack, each counted once in its class."
  puts $output ""
  set rows {}
  foreach class $classes {
    set row [list $class]
    foreach session $sessions {
      if {[dict exists $failing $class $session]} {
        lappend row [dict get $failing $class $session]
      } elseif {[dict exists $untimed $class $session]} {
        lappend row untimed
      } else {
        lappend row -
      }
    }
    lappend rows $row
  }
  write_table $output [concat class $sessions] $rows

  write_title $output "Internal paths by unit" -
  puts $output "Worst slack in ns of the internal paths that end in each unit, over its clocks and, for a camera's units, over the four cameras, with the count of endpoints of negative slack in brackets."
  puts $output ""
  set rows {}
  foreach unit [lsort [dict keys $unit_rows]] {
    set row [list $unit]
    foreach session $sessions {
      if {[dict exists $unit_rows $unit $session]} {
        lassign [dict get $unit_rows $unit $session] unit_worst unit_count unit_failed
        lappend row "$unit_worst ($unit_failed)"
      } else {
        lappend row -
      }
    }
    lappend rows $row
  }
  write_table $output [concat unit $sessions] $rows

  write_title $output "Memories" -
  puts $output "Worst slack in ns of the paths out of and into each memory in the functional mode."
  puts $output ""
  set rows {}
  foreach memory $memory_names {
    set row [list $memory]
    foreach column $memory_columns {
      if {[dict exists $memories $memory $column]} {
        lappend row [dict get $memories $memory $column]
      } else {
        lappend row -
      }
    }
    lappend rows $row
  }
  write_table $output [concat memory $memory_columns] $rows

  write_title $output "Worst endpoint of each class" -
  set rows {}
  foreach session $sessions {
    foreach class $classes {
      if {[dict exists $worst $class $session]} {
        lassign [dict get $worst $class $session] slack endpoint startpoint role cause
        lappend rows [list $session $class $role $slack $endpoint $startpoint $cause]
      }
    }
  }
  write_table $output [list session class check slack_ns endpoint startpoint contributors] $rows

  write_title $output "Classes" -
  puts $output "Every path of a class starts and ends as listed, and every endpoint of the layout is in some class. The accumulator capture and write-back classes repeat paths of the memory classes."
  puts $output ""
  write_table $output [list class paths] [lmap {class paths} $class_paths {list $class $paths}]

  set untimed_rows {}
  dict for {class reasons} $untimed {
    dict for {session reason} $reasons {
      lappend untimed_rows [list $session $class $reason]
    }
  }
  if {[llength $untimed_rows]} {
    write_title $output "Classes without checks" -
    puts $output "Each of these classes was searched and found empty, as the constraints intend."
    puts $output ""
    write_table $output [list session class reason] $untimed_rows
  }
  close $output
  puts "timing classes: $::env(TIMING_SUMMARY) written"
  exit
}

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set role $::env(TIMING_ROLE)
set path_count $::env(TIMING_PATH_COUNT)
if {$role eq "slow"} {
  set delay max
  set check setup
} elseif {$role eq "fast"} {
  set delay min
  set check hold
} else {
  error "timing classes: TIMING_ROLE must be slow or fast, not $role"
}

# inputs
set_thread_count $::env(FLOW_THREADS)
foreach lib $::env(TIMING_LIBS) {
  read_liberty [need $lib]
}
read_lef [need $::env(TECH_LEF)]
read_lef [need $::env(SC_LEF)]
foreach lef $::env(MACRO_LEFS) {
  read_lef [need $lef]
}
read_def [need $::env(TIMING_DEF)]

# A warning while the parasitics or the constraints are read (a net of
# another layout, an object that matches nothing) stops the session.
proc read_quietly {what command} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $command} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "timing classes: $what did not read: $message"
  }
  # The memories' corner factors can exceed 2, which the timer warns about,
  # because a typical view is scaled to the slow corner. That warning alone
  # is let pass.
  regsub -all -line {^\[WARNING STA-0469\] .*$} $log {} checked
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $checked]} {
    error "timing classes: $what gave warnings, see above"
  }
}

set spef [need $::env(TIMING_SPEF)]
read_quietly $spef [list read_spef $spef]

# the sign-off settings of this mode and corner
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set sdc [need $::env(TIMING_SDC)]
read_quietly $sdc [list read_sdc $sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals while the constraints are read, and
# the timer then keeps nets reduced without the loads set after that. The
# parasitics are read again so that every load counts, as at sign-off.
read_quietly $spef [list read_spef $spef]

# memories
set memory_names {u_stamp_table u_sum_bank0 u_sum_bank1 u_minmax_bank0 u_minmax_bank1 u_coadd_bank0 u_coadd_bank1 u_guide}
set memory_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  regexp {^(u_[A-Za-z0-9_]+)} [get_full_name $cell] -> owner
  dict set memory_cells $owner [get_full_name $cell]
}
if {[lsort [dict keys $memory_cells]] ne [lsort $memory_names]} {
  error "timing classes: memories [dict keys $memory_cells] are not the expected $memory_names"
}

proc pins_of {patterns} {
  set pins {}
  foreach pattern $patterns {
    set matched [get_pins -quiet $pattern]
    if {![llength $matched]} {
      error "timing classes: no pin matches $pattern"
    }
    lappend pins {*}$matched
  }
  return $pins
}

proc memory_pins {owners kind} {
  set patterns {}
  foreach owner $owners {
    set cell [dict get $::memory_cells $owner]
    switch -- $kind {
      read {
        lappend patterns $cell/dout0* $cell/dout1*
      }
      read_address {
        lappend patterns $cell/addr1* $cell/csb1
      }
      port0 {
        lappend patterns $cell/addr0* $cell/din0* $cell/wmask0* $cell/csb0 $cell/web0
      }
      inputs {
        lappend patterns $cell/addr0* $cell/din0* $cell/wmask0* $cell/csb0 $cell/web0 $cell/addr1* $cell/csb1
      }
      default {
        error "timing classes: unknown memory pin kind $kind"
      }
    }
  }
  pins_of $patterns
}

# accumulator loop registers
proc registers_of {variable} {
  set cells {}
  foreach pattern $::env($variable) {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "timing classes: $variable pattern $pattern matches no register"
    }
    lappend cells {*}$matched
  }
  return $cells
}
set capture_registers [registers_of CAPTURE_REGISTERS]
set result_registers [registers_of RESULT_REGISTERS]
set loop_cells [dict create]
foreach cell [concat $capture_registers $result_registers] {
  dict set loop_cells [get_full_name $cell] 1
}

# The one-cycle loop is searched on its own. The paths into the result
# registers from elsewhere start from every other register, since a search to
# an endpoint keeps only its worst path, which can be a loop path.
set result_cells [dict create]
foreach cell $result_registers {
  dict set result_cells [get_full_name $cell] 1
}
set result_feeders {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $result_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend result_feeders $pin
  }
}
set accumulator_memories {u_sum_bank0 u_sum_bank1 u_minmax_bank0 u_minmax_bank1}

# ports by interface
set interfaces {
  "camera inputs" {cam_data* cam_valid* cam_line* cam_frame* cam_parity*} {}
  "stamp stream" {stamp_ready} {stamp_data* stamp_valid stamp_last}
  "guide stream" {guide_ready} {guide_data* guide_valid guide_last}
  "register port" {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*}
  "scan ports" {scan_in*} {scan_out*}
  "reset inputs" {core_rst_n host_rst_n cam_rst_n*} {}
}
# scan_mode and scan_en are held by case analysis in both modes
set clock_and_mode_ports {core_clk host_clk cam_clk0 cam_clk1 cam_clk2 cam_clk3 scan_mode scan_en}
set port_names [dict create]
foreach {interface inputs outputs} $interfaces {
  foreach pattern [concat $inputs $outputs] {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "timing classes: port pattern $pattern of $interface matches no port"
    }
    foreach port $ports {
      dict set port_names [get_full_name $port] $interface
    }
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $port_names $name] && $name ni $clock_and_mode_ports} {
    error "timing classes: port $name belongs to no interface"
  }
}

# The memories are left out of the launching registers of a clock, since
# their reads form a class.
proc launching_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact [dict values $::memory_cells] $cell] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_port {name} {
  dict exists $::port_names $name
}

proc on_loop_register {name} {
  dict exists $::loop_cells [file dirname $name]
}

proc on_memory {name} {
  expr {[lsearch -exact [dict values $::memory_cells] [file dirname $name]] >= 0}
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# clock pin that launches a start pin, or nothing for a port
proc clock_pin_of {start_pin} {
  if {[is_port [get_full_name $start_pin]]} {
    return ""
  }
  set cell [get_cells -of_objects $start_pin]
  if {[regexp {/dout([01])\[} [get_full_name $start_pin] -> port]} {
    return [get_pins [get_full_name $cell]/clk$port]
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  error "timing classes: no clock pin on [get_full_name $cell]"
}

# The clock reaches the pin once after each edge, so the first arrival after
# the launching edge is the one of the path. Setup takes the late arrival and
# hold the early one, in ns.
proc clock_arrival {pin edge} {
  set times {}
  foreach transition {rise fall} {
    set time [get_property $pin arrival_${::delay}_$transition]
    if {[string is double -strict $time] && $time >= $edge} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "timing classes: no clock arrival at [get_full_name $pin] after $edge ns"
  }
  tcl::mathfunc::min {*}$times
}

# The main contributors of a path: where its data starts after the launching
# edge, its stages (cell with input wire) and the largest of them, and the
# capturing clock and check. They are read off the path first and the clock
# arrival last, since asking the timer for an arrival can free the paths.
proc path_facts {end} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set start_pin [$first pin]
  set facts [dict create start [get_full_name $start_pin] start_time [expr {[$first arrival] * 1e9}] \
    bounded [$end is_path_delay] role [$end check_role]]
  if {[dict get $facts bounded]} {
    dict set facts required [ns [$end data_required_time]]
  } else {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$first tag] -> clock mark]} {
      error "timing classes: unreadable path tag '[$first tag]' at [dict get $facts start]"
    }
    dict set facts edge_name [expr {$mark eq "v" ? "fall" : "rise"}]
    dict set facts edge [expr {[lindex [[get_clocks $clock] waveform] [expr {$mark eq "v"}]] * 1e9}]
    dict set facts clock_pin [clock_pin_of $start_pin]
    dict set facts margin [ns [$end margin]]
    dict set facts capture [ns [$end target_clk_delay]]
  }
  set stages 0
  set largest 0
  set largest_name ""
  set previous [$first arrival]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    incr stages
    set stage [expr {[$point arrival] - $previous}]
    set previous [$point arrival]
    if {$stage > $largest} {
      set largest $stage
      set cell [get_cells -of_objects $pin]
      set largest_name "[get_full_name $cell] ([string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]])"
    }
  }
  dict set facts stages $stages
  dict set facts largest [ns $largest]
  dict set facts largest_name $largest_name
  dict set facts data [ns [expr {[[lindex $points end] arrival] - [$first arrival]}]]
  return $facts
}

proc contributors {facts} {
  set text {}
  if {[dict get $facts bounded]} {
    lappend text [format "data from %.3f ns, required %s ns" [dict get $facts start_time] [dict get $facts required]]
  } else {
    set edge [dict get $facts edge]
    set edge_name [dict get $facts edge_name]
    set start_time [dict get $facts start_time]
    set clock_pin [dict get $facts clock_pin]
    if {$clock_pin eq ""} {
      lappend text [format "input at %.3f ns after %s" [expr {$start_time - $edge}] $edge_name]
    } else {
      set clock_time [clock_arrival $clock_pin $edge]
      set output_name [expr {[on_memory [dict get $facts start]] ? "memory clock-to-output" : "clock-to-output"}]
      lappend text [format "clock %.3f ns after %s, %s %.3f ns" [expr {$clock_time - $edge}] $edge_name \
        $output_name [expr {$start_time - $clock_time}]]
    }
  }
  set stages [dict get $facts stages]
  set data [dict get $facts data]
  if {$stages == 1} {
    lappend text "1 stage $data ns, [dict get $facts largest_name]"
  } elseif {$stages} {
    lappend text "$stages stages $data ns, largest [dict get $facts largest_name] [dict get $facts largest] ns"
  } else {
    lappend text "wire $data ns"
  }
  if {![dict get $facts bounded]} {
    set role [dict get $facts role]
    if {[string match output* $role]} {
      lappend text "output delay [dict get $facts margin] ns"
    } else {
      lappend text "capture clock [dict get $facts capture] ns, $role [dict get $facts margin] ns"
    }
  }
  join $text "; "
}

proc check_name {end} {
  if {[$end is_path_delay]} {
    return [expr {$::delay eq "max" ? "max delay" : "min delay"}]
  }
  $end check_role
}

# One search of the timer, which keeps the worst path to each endpoint, as
# its count of paths and the rows of its worst endpoints (slack, endpoint,
# startpoint, check, contributors), after a condition on $startpoint and
# $endpoint. The timer frees the paths of a search at the next one, so they
# are read out here. With bounded, every path must have a max delay bound.
proc search {condition bounded args} {
  set found {}
  foreach end [find_timing_paths -path_delay $::delay -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {![expr $condition]} {
      continue
    }
    if {$bounded && ![$end is_path_delay]} {
      error "timing classes: the path from $startpoint to $endpoint has no max delay bound"
    }
    dict set ::classed $endpoint 1
    lappend found [list [get_property $end slack] $endpoint $startpoint $end]
  }
  set worst {}
  set seen [dict create]
  foreach item [lsort -real -index 0 $found] {
    lassign $item slack endpoint startpoint end
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    lappend worst [list [format %.3f $slack] $endpoint $startpoint [check_name $end] [path_facts $end]]
    if {[llength $worst] == $::path_count} {
      break
    }
  }
  set rows [lmap row $worst {lreplace $row end end [contributors [lindex $row end]]}]
  set failing {}
  set units [dict create]
  foreach item $found {
    lassign $item slack endpoint
    if {$slack < 0} {
      lappend failing $endpoint
    }
    set unit [unit_of $endpoint]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0 0]
    }
    lassign [dict get $units $unit] worst count failed
    dict set units $unit [list [expr {min($worst, $slack)}] [incr count] [expr {$failed + ($slack < 0)}]]
  }
  list [llength $found] $rows $failing $units
}

# the unit of an endpoint: its first instance, with the camera's index left
# out, or the top level for a cell outside every unit
proc unit_of {endpoint} {
  set parts [split [regsub -all {\[[0-9]+\]} [file dirname $endpoint] {[*]}] .]
  if {[llength $parts] < 2} {
    return top
  }
  if {[string match g_camera* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  lindex $parts 0
}

# worst endpoints of a class over its searches
set classed [dict create]
set output_rows {}
set table_rows {}
proc record {class searches} {
  set count 0
  set rows {}
  set failing [dict create]
  foreach result $searches {
    incr count [lindex $result 0]
    lappend rows {*}[lindex $result 1]
    foreach endpoint [lindex $result 2] {
      dict set failing $endpoint 1
    }
  }
  lappend ::output_rows [join [list failing $class [dict size $failing]] \t]
  if {!$count} {
    error "timing classes: class $class has no $::check path in mode $::mode"
  }
  set seen [dict create]
  set rank 0
  foreach row [lsort -real -index 0 $rows] {
    if {[dict exists $seen [lindex $row 1]]} {
      continue
    }
    dict set seen [lindex $row 1] 1
    incr rank
    set row [linsert $row 0 $class $rank]
    lappend ::table_rows $row
    lappend ::output_rows [join [concat path $row] \t]
    if {$rank == $::path_count} {
      break
    }
  }
  puts "timing classes: $class, $count endpoints, [dict size $failing] failing, worst [lindex $::table_rows end-[expr {$rank - 1}] 2] ns"
}

set untimed_rows {}
proc untimed {class reason searches} {
  foreach result $searches {
    if {[lindex $result 0]} {
      lassign [lindex $result 1 0] slack endpoint startpoint
      error "timing classes: class $class should have no $::check path ($reason), but $endpoint has one from $startpoint"
    }
  }
  lappend ::untimed_rows [list $class $reason]
  lappend ::output_rows [join [list untimed $class $reason] \t]
}

# ports
foreach {interface inputs outputs} $interfaces {
  set searches {}
  set bounded [expr {$interface eq "reset inputs" && $check eq "setup"}]
  if {[llength $inputs]} {
    lappend searches [search 1 $bounded -from [get_ports $inputs]]
  }
  if {[llength $outputs]} {
    lappend searches [search 1 $bounded -to [get_ports $outputs]]
  }
  if {$interface ne "reset inputs"} {
    record $interface $searches
  } elseif {$mode eq "shift"} {
    untimed $interface "held released by case analysis in shift" $searches
  } elseif {$check eq "hold"} {
    untimed $interface "false for hold in the constraints" $searches
  } else {
    record $interface $searches
  }
}

# memory read, address and data
record "memory read" [list [search {![is_port $endpoint]} 0 -through [memory_pins $memory_names read]]]
record "memory address and data" [list [search {![is_port $startpoint]} 0 -to [memory_pins $memory_names inputs]]]

# accumulator loop
record "accumulator capture" [list [search {![is_port $startpoint]} 0 -to $capture_registers]]
record "accumulator result" [list [search 1 0 -from $result_feeders -to $result_registers]]
record "accumulator loop" [list [search 1 0 -from $result_registers -to $result_registers]]
record "accumulator write-back" [list [search 1 0 -from $result_registers -to [memory_pins $accumulator_memories port0]]]

# crossings between clocks, without the ports' paths
set searches {}
set bounded [expr {$check eq "setup"}]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      lappend searches [search {![is_port $endpoint]} $bounded -from [all_registers -clock $launch -clock_pins] -to $capture]
    }
  }
}
if {[llength [all_clocks]] == 1} {
  untimed "bounded crossings" "one clock in shift" $searches
} elseif {$check eq "hold"} {
  untimed "bounded crossings" "false for hold in the constraints" $searches
} else {
  record "bounded crossings" $searches
}

# every other path inside one clock, also by unit
foreach clock [all_clocks] {
  set condition {![is_port $endpoint] && ![on_loop_register $endpoint] && ![on_memory $endpoint]}
  set result [search $condition 0 -from [launching_registers $clock] -to $clock]
  record "internal [get_name $clock]" [list $result]
  dict for {unit figures} [lindex $result 3] {
    lappend output_rows [join [concat unit [list "internal [get_name $clock]" $unit] $figures] \t]
  }
}

# every endpoint in some class
set unclassed {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
  if {![dict exists $classed [get_full_name [$end pin]]]} {
    lappend unclassed [get_full_name [$end pin]]
  }
}
if {[llength $unclassed]} {
  error "timing classes: [llength $unclassed] endpoints are in no class, such as [lrange $unclassed 0 4]"
}
puts "timing classes: every one of [dict size $classed] endpoints is in a class"

# each memory in the functional mode
set memory_rows {}
if {$mode eq "func"} {
  if {$check eq "setup"} {
    set columns {read read_address port0}
    set titles {"read setup" "read address setup" "port 0 setup"}
  } else {
    set columns {read inputs}
    set titles {"hold out of" "hold into"}
  }
  foreach owner $memory_names {
    set row [list $owner]
    foreach column $columns title $titles {
      if {$column eq "read"} {
        lassign [search 1 0 -through [memory_pins $owner read]] count rows
      } else {
        lassign [search 1 0 -to [memory_pins $owner $column]] count rows
      }
      if {!$count} {
        error "timing classes: $owner has no $title path"
      }
      set slack [lindex $rows 0 0]
      lappend row $slack
      lappend output_rows [join [list memory $owner $title $slack] \t]
    }
    lappend memory_rows $row
  }
}

# report
file mkdir [file dirname $::env(TIMING_REPORT)]
set output [open $::env(TIMING_REPORT) w]
write_title $output "Worst $check paths by class, $mode mode at $corner"
puts $output "Layout: $::env(TIMING_DEF). Parasitics: $spef. Constraints: $sdc."
puts $output "Each class lists its worst $path_count endpoints, with slack in ns. The summary beside this file defines the classes."
puts $output ""
write_table $output [list class rank slack_ns endpoint startpoint check contributors] $table_rows
if {[llength $untimed_rows]} {
  puts $output "Classes searched and found without $check checks:"
  puts $output ""
  write_table $output [list class reason] $untimed_rows
}
if {[llength $memory_rows]} {
  write_title $output "Memories" -
  puts $output "Worst $check slack in ns of the paths of each memory."
  puts $output ""
  write_table $output [concat memory $titles] $memory_rows
}
close $output

set table [open [file rootname $::env(TIMING_REPORT)].tsv w]
puts $table [join [list session $mode $corner $check] \t]
foreach row $output_rows {
  puts $table $row
}
puts $table end
close $table
puts "timing classes: $::env(TIMING_REPORT) written"
