# Liberty view of one corner, and the abstract, from a level's final database
# Each corner runs in a session of its own, because with several corners loaded the fast view takes
# the slow corner's clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# the model holds the insertion delay from the clock pin, with no source latency
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the constraints' derating factors aside while it measures (OpenSTA,
# MakeTimingModel::saveSdc), so the setup and hold margins that the view gives an input carry no
# on-chip variation, while the level above and flat timing derate the clock tree and the input paths
# behind the pin: 7.6 ps of hold at FF on the partition's lane inputs. It also gives each margin as
# one figure, at the transition of the input as this level's constraints drive it, while the level
# above brings 10 to 540 ps to the partition's inputs over its long spine nets: the views read setup
# into the partition up to 20 ps better than flat timing at SS. Each margin is measured here as
# write_timing_model measures it (input delay 0 on the clock's edge, no uncertainty, the worst
# register or macro check from the input, one transition at a time), first without the derates,
# where the figure must equal the view's own or the session fails, and then with them at each input
# transition of a table, which the view takes in place of its figure.
proc input_margins {clock ports {to {}}} {
  set period [get_property $clock period]
  set margins {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {check delay} {hold min setup max} {
        set paths [find_timing_paths -${rf}_from $port {*}$to -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
        set found 0
        foreach path $paths {
          if {[get_property [get_property $path endpoint] is_port]} continue
          if {[get_full_name [get_property $path endpoint_clock]] ne [get_full_name $clock]} continue
          set slack [get_property $path slack]
          dict set margins $name,$rf,$check [expr {$check eq "hold" ? -$slack : $period - $slack}]
          set found 1
          break
        }
        if {!$found && [llength $paths] == 100} {
          utl::error FLW 970 "$name $rf: no register among the 100 worst $check paths"
        }
      }
    }
  }
  return $margins
}

# write_timing_model also gives each output a single clock-to-output arc, from the latest arrival
# without derates, and the level above reads hold from it too: 6.6 to 7.1 ps better than flat timing
# at FF on the partition's outputs. Each output's arrival is measured here as write_timing_model
# measures it (output delay 0 on the clock's edge, no load, the latest arrival from a register, one
# transition at a time), and the figure without derates must equal the view's own table at the
# output's capacitance, or the session fails. The arc then takes the latest arrival with the derates,
# and a copy of it takes the earliest arrival with the derates, which OpenSTA uses for hold since it
# takes the smaller of two arcs in min analysis and the larger in max. The level above derates both
# arcs once more as one cell, so each table is divided by the cell derate of its own side. The copy
# carries an sdf_cond, because OpenSTA maps two arcs of the same pins and role onto the first unless
# a condition tells them apart.
proc output_arrivals {clock arcs delays} {
  set arrivals {}
  foreach port [all_outputs] {
    set ports([get_full_name $port]) $port
  }
  foreach arc $arcs {
    lassign [split $arc ,] name edge
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    foreach rf {rise fall} {
      foreach delay $delays {
        set paths [find_timing_paths -${edge}_from $clock -${rf}_to $ports($name) -path_delay $delay -group_path_count 100 -endpoint_path_count 100]
        set found 0
        foreach path $paths {
          if {[get_property [get_property $path startpoint] is_port]} continue
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          dict set arrivals $name,$edge,$rf,$delay [expr {$arrival - $edge_time}]
          set found 1
          break
        }
        if {!$found} {
          utl::error FLW 976 "$name $rf: no $delay path from a register on the $edge edge of [get_full_name $clock]"
        }
      }
    }
  }
  return $arrivals
}

# constraints as the timer holds them, one command a line
proc sdc_lines {} {
  set channel [file tempfile path .sdc]
  close $channel
  write_sdc -no_timestamp $path
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  file delete $path
  return $lines
}

# cell derates of the global kind, read back from the constraints
proc cell_derates {} {
  set derates {early 1.0 late 1.0}
  foreach line [sdc_lines] {
    if {![string match set_timing_derate* $line] || [string match {*\[get_*} $line]} continue
    set words [lrange $line 1 end]
    if {[lsearch -regexp $words {^-(rise|fall|clock|data)$}] >= 0} {
      utl::error FLW 975 "derate of a kind the views do not follow: $line"
    }
    if {"-net_delay" in $words || "-cell_check" in $words} continue
    set side [expr {"-early" in $words ? "early" : "late"}]
    dict set derates $side [lindex $words end]
  }
  return $derates
}

# value of a one-axis table at a load, extrapolated beyond the axis as OpenSTA does
proc table_value {axis values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  set index 0
  while {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# A clock divided from core_clk by a clock gate (axi_clk at the top) is defined on the gate's output,
# which is no port, so write_timing_model leaves the inputs and outputs of its registers without checks
# and arcs. Each divided clock is deleted before the model is written. core_clk then reaches those
# registers through the gate with the same insertion delay, and the view times them against clk as if
# they took every clk edge, which they do in shift mode. The level above gives the ports that the
# constraints budget against a divided clock as many clk periods as the divider's ratio, because
# the other side launches and samples them only at the edges at which the divided clock rises. An
# input of that kind that also reaches core_clk registers (axi_rst_n, into the divider) must keep
# one period there, so its setup margins into them are measured first, with the derates, at each
# input transition, and the view takes them moved later by the periods added. An output of that kind
# must not be launched by core_clk registers as well, or the session fails. One that only core_clk
# registers launch (axi_phase) keeps its one-period arc.
set clock [get_clocks core_clk]
set transitions {10 30 60 120 240 480}
set moved {}
set divided {}
foreach other [all_clocks] {
  if {[get_full_name $other] ne [get_full_name $clock]} {
    lappend divided $other
  }
}
if {[llength $divided] > 0} {
  # The outputs' loads go to 0 ahead of the first delay calculation, because OpenSTA keeps the delays
  # it has calculated with the constraints' 5 fF when write_timing_model sets the loads aside, and
  # every clock-to-output arc of the view would take them on top of its own load.
  set_load 0 [all_outputs]
  set budgets {}
  foreach line [sdc_lines] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> name ports]} {
      foreach port $ports {
        dict set budgets $port $name
      }
    }
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach other $divided {
    set name [get_full_name $other]
    if {![get_property $other is_generated]} {
      utl::error FLW 980 "$name is not a generated clock"
    }
    set inputs {}
    set outputs {}
    set kept {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      if {[dict exists $budgets [get_full_name $port]] && [dict get $budgets [get_full_name $port]] eq $name} {
        lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
      }
    }
    if {[llength $inputs] == 0} {
      utl::error FLW 984 "no input is budgeted against $name"
    }

    # setup into core_clk registers, from the inputs budgeted against the divided clock
    set_input_delay 0 -clock $clock $inputs
    foreach transition $transitions {
      set_input_transition $transition $inputs
      set one_period($transition) [input_margins $clock $inputs [list -to $clock]]
    }
    set_input_transition 0 $inputs

    # the divider's ratio, and an edge of clk at every rise of the divided clock
    set ratio [expr {[get_property $other period] / [get_property $clock period]}]
    if {$ratio < 2 || $ratio != round($ratio) || [$other time rise] != [$clock time rise]} {
      utl::error FLW 981 [format "%s does not rise at every %.2fth rising edge of %s" $name $ratio [get_full_name $clock]]
    }
    set shift [expr {[get_property $other period] - [get_property $clock period]}]
    foreach port $inputs {
      foreach rf {rise fall} {
        set key [get_full_name $port],$rf,setup
        if {[dict exists $one_period(10) $key]} {
          dict set moved $key [lmap transition $transitions {expr {[dict get $one_period($transition) $key] + $shift}}]
        }
      }
    }

    # outputs by the registers that launch them
    foreach port $outputs {
      set launches {}
      foreach launch [list $clock $other] {
        foreach path [find_timing_paths -from $launch -to $port -path_delay max -group_path_count 10 -endpoint_path_count 10] {
          if {![get_property [get_property $path startpoint] is_port]} {
            lappend launches [get_full_name $launch]
            break
          }
        }
      }
      if {[llength $launches] == 2} {
        utl::error FLW 982 "[get_full_name $port] is budgeted against $name and launched by registers of both clocks"
      } elseif {$launches eq [get_full_name $clock]} {
        lappend kept [get_full_name $port]
      }
    }
    delete_generated_clock $other
    utl::info FLW 983 [format "%d inputs and %d outputs budgeted against %s take %d periods of %s at the level above" \
      [llength $inputs] [expr {[llength $outputs] - [llength $kept]}] $name [expr {round($ratio)}] [get_full_name $clock]]
    if {[llength $kept] > 0} {
      utl::info FLW 985 "one period at the level above for [join $kept], which only [get_full_name $clock] registers launch"
    }
  }
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) -cell_name $design $::env(VIEWS_LIB)

set file [open $::env(VIEWS_LIB)]
set lines [split [read $file] \n]
close $file

# clocked output arcs of the view
set arcs {}
set pin {}
set direction {}
foreach line $lines {
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    set direction {}
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {timing_type : (\w+);} $line -> type]} {
    if {$type ni {rising_edge falling_edge}} {
      utl::error FLW 977 "$pin has a $type arc, whose hold the view does not correct"
    }
    lappend arcs $pin,[expr {$type eq "rising_edge" ? "rise" : "fall"}]
  }
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]
set_load 0 [all_outputs]
set derates [cell_derates]
set derated_outputs [output_arrivals $clock $arcs {max min}]
foreach transition $transitions {
  set_input_transition $transition [all_inputs -no_clocks]
  set derated($transition) [input_margins $clock [all_inputs -no_clocks]]
}
dict for {key values} $moved {
  foreach transition $transitions value $values {
    if {![dict exists $derated($transition) $key] || $value > [dict get $derated($transition) $key]} {
      dict set derated($transition) $key $value
    }
  }
}
set_input_transition 0 [all_inputs -no_clocks]
unset_timing_derate
set plain [input_margins $clock [all_inputs -no_clocks]]
set plain_outputs [output_arrivals $clock $arcs max]

# The level above times the view's pins as lumps: its clock buffer into the whole capacitance of the
# clock pin, where flat timing sees the partition's wire behind the pin shield part of it, and the
# wire behind each output from the view's drive tables. On the top of release 1.1 the views then read
# setup into the partition up to 2.3 ps, hold from it up to 1.8 ps and setup from it up to 2.6 ps
# better than flat timing, so every margin and arc of the view gives 4 ps away in the direction of
# its check.
set guard 4.0

# the view's own figures replaced
set out {}
set pin {}
set direction {}
set capacitance 0
set check {}
set rf {}
set group {}
set depth 0
set replaced 0
set outputs 0
set worst_mismatch 0.0
foreach line $lines {
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue

    # one clocked output arc, written twice
    set edge [expr {[regexp {timing_type : rising_edge;} [join $group]] ? "rise" : "fall"}]
    set late {}
    set early {}
    set table {}
    set axis {}
    foreach row $group {
      if {[regexp {^\s*cell_(rise|fall)\(} $row -> table]} {
        set axis {}
      } elseif {[regexp {_transition\(} $row]} {
        set table {}
      } elseif {$table ne "" && [regexp {index_1\("([^"]*)"\)} $row -> numbers]} {
        set axis [split [string map {" " ""} $numbers] ,]
      } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)\s*$} $row -> head numbers tail]} {
        set values [split $numbers ,]
        set key $pin,$edge,$table
        set own [table_value $axis $values $capacitance]
        set measured [dict get $plain_outputs $key,max]
        set mismatch [expr {abs($measured - $own)}]
        set worst_mismatch [expr {max($worst_mismatch, $mismatch)}]
        if {$mismatch > 0.01} {
          utl::error FLW 978 [format "%s %s: measured %.5f ps from the %s edge without derates, the view has %.5f" $pin $table $measured $edge $own]
        }
        set late_shift [expr {[dict get $derated_outputs $key,max] / [dict get $derates late] - $measured + $guard}]
        set early_shift [expr {[dict get $derated_outputs $key,min] / [dict get $derates early] - $measured - $guard}]
        lappend late [format "%s%s%s" $head [join [lmap value $values {format %.5f [expr {$value + $late_shift}]}] ,] $tail]
        lappend early [format "%s%s%s" $head [join [lmap value $values {format %.5f [expr {$value + $early_shift}]}] ,] $tail]
        incr outputs
        continue
      }
      lappend late $row
      lappend early $row
      if {[regexp {^(\s*)timing_type : } $row -> indent]} {
        lappend early "${indent}sdf_cond : \"early\";"
      }
    }
    lappend out {*}$late {*}$early
    continue
  }

  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    set check {}
    set direction {}
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance]} {
  } elseif {$direction eq "output" && [regexp {^\s*timing\(\) \{\s*$} $line]} {
    set group [list $line]
    set depth 1
    continue
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check {}
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf]} {
    set line "$indent${rf}_constraint(input_transition) \{"
  } elseif {$check ne "" && [regexp {^(\s*)values\("([-0-9.]+)"\);\s*$} $line -> indent value]} {
    set key $pin,$rf,$check
    if {![dict exists $plain $key]} {
      utl::error FLW 971 "view's $check margin for $pin $rf has no path in the measurement"
    }
    set mismatch [expr {abs([dict get $plain $key] - $value)}]
    set worst_mismatch [expr {max($worst_mismatch, $mismatch)}]
    if {$mismatch > 0.01} {
      utl::error FLW 972 [format "%s %s %s: measured %.5f ps without derates, the view has %s" $pin $rf $check [dict get $plain $key] $value]
    }
    set margins {}
    foreach transition $transitions {
      if {![dict exists $derated($transition) $key]} {
        utl::error FLW 971 "view's $check margin for $pin $rf has no path at an input transition of $transition ps"
      }
      lappend margins [format %.5f [expr {[dict get $derated($transition) $key] + $guard}]]
    }
    lappend out "${indent}index_1(\"[join $transitions ,]\");"
    set line "${indent}values(\"[join $margins ,]\");"
    incr replaced
  } elseif {[regexp {^  cell \(} $line]} {
    lappend out "  lu_table_template(input_transition) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join $transitions ,]\");" "  \}" ""
  }
  lappend out $line
}
if {$replaced == 0} {
  utl::error FLW 973 "no setup or hold margin in the view"
}
if {$outputs != 2 * [llength $arcs]} {
  utl::error FLW 979 "$outputs clock-to-output tables rewritten for [llength $arcs] clocked output arcs"
}
set file [open $::env(VIEWS_LIB) w]
puts -nonewline $file [join $out \n]
close $file
utl::info FLW 974 [format "%d input margins derated over the input transition and %d outputs given an early arc (the view's own figures met within %.3f ps)" $replaced [llength $arcs] $worst_mismatch]

if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
