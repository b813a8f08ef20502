# Views, constraints and port timing shared by the hand-off SDC scripts (openroad and sta)

source flow/$::env(LEVEL)/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The hand-off has a bank view at each of these, where the flow times SS and FF alone
set corners {SS TT FF}

# Kit cells first, since the SDC takes its units (ps, fF) from the first library read.
# A kit macro has one typical view, used at every corner. A % in bank_liberty stands for
# the corner.
proc read_liberty_views {bank_liberty} {
  # The kit's timing groups on output pins, and a macro library read again for each corner
  suppress_message_ids 1212 1140
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach vt $::vt_list {
      set name [dict get {L LVT R RVT SL SLVT} $vt]
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_2*1*.lib.gz]
      }
      read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    foreach macro $::macros {
      if {$macro eq "dict_bank"} {
        read_liberty -corner $corner [string map [list % $corner] $bank_liberty]
      } else {
        read_liberty -corner $corner $::platform_dir/lib/NLDM/$macro.lib
      }
    }
  }
}

# openroad and sta name the command differently
proc suppress_message_ids {args} {
  foreach id $args {
    if {[info commands suppress_message] ne ""} {
      suppress_message STA $id
    } else {
      suppress_msg $id
    }
  }
}

# Output of a script, and whether it failed, as {status text}
proc capture {script} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $script} message]
    set text [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
  }
  if {$status} {
    append text "\nError: $message"
  }
  return [list $status $text]
}

proc warning_lines {text} {
  return [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR) STA-\d+\]|Warning:? \d*:?|Error:? \d*:?).*$} $text]
}

# The project's SDC as sign-off reads it on the final layout: the clock tree is built,
# and the flow's own switches (scan_en_free, abstract_view) are not set. A variable of
# another name stops the script until this knows how sign-off sets it.
proc read_signoff_constraints {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {(?:^|[^\w:])::(\w+)} $text] {
    if {$name ni {scan_en_free abstract_view}} {
      error "$sdc reads ::$name, which the hand-off scripts do not resolve"
    }
    unset -nocomplain ::$name
  }
  set ::clock_tree_built 1
  lassign [capture {read_sdc $sdc}] status output
  set warnings [warning_lines $output]
  if {$status || [llength $warnings]} {
    error "$sdc: [lindex $warnings 0]"
  }
}

# Port timing at every corner, in ps, as a dict: the arrival at each input (external
# delay, reference latency and driving cell), and the arrival and required time at each
# output. Of several paths with one key, the worst counts. A port that no path reaches
# (one held by case analysis) has no entry, and an unconstrained figure is "none".
proc port_timing {} {
  sta::find_requireds
  set worse {arrival,max max arrival,min min required,max min required,min max}
  set timing {}
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {min max} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> corner clock clock_edge]} {
              error "unclocked or unparsed path at $name: [$path tag]"
            }
            set figures [list arrival [$path arrival]]
            if {$direction eq "output"} {
              lappend figures required [$path required]
            }
            foreach {what seconds} $figures {
              set key "$what $name $corner $side $edge $clock$clock_edge"
              set value [expr {abs($seconds) < 1e-3 ? 1e12 * $seconds : "none"}]
              if {[dict exists $timing $key]} {
                set old [dict get $timing $key]
                if {$value eq "none"} {
                  set value $old
                } elseif {$old ne "none"} {
                  set value [tcl::mathfunc::[dict get $worse $what,$side] $old $value]
                }
              }
              dict set timing $key $value
            }
          }
          $paths finish
        }
      }
    }
  }
  foreach corner $::corners {
    foreach side {max min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
      dict set timing "worst_slack design $corner $side" [expr {1e12 * $slack}]
    }
  }
  return $timing
}

# Every port delay as the timer holds it, with its clock, side and reference pin, also
# where no path reaches the port (a constant output)
proc port_delays {scratch} {
  write_sdc -no_timestamp $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  set delays {}
  foreach line [split $text \n] {
    if {![regexp {^set_(?:input|output)_delay } $line]} {
      continue
    }
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> command value options port]} {
      error "unparsed port delay: $line"
    }
    dict set delays "$command $port $options" $value
  }
  return $delays
}

proc write_timing {timing path} {
  set channel [open $path.new w]
  foreach key [lsort [dict keys $timing]] {
    set value [dict get $timing $key]
    if {$value ne "none"} {
      set value [format %.4f $value]
    }
    puts $channel "$key\t$value"
  }
  close $channel
  file rename -force $path.new $path
}
