set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# One corner is loaded in each timing session, since with several the
# generated clocks and the fast view would take the slow latencies.
set corner [lindex $corners 0]
set views $::env(VIEWS)

# the lines of one Liberty table over the input slew and, for an output, the load
proc table_values {rows} {
  set lines [lmap row $rows {string cat {"} [join [lmap value $row {format %.2f $value}] ,] {"}}]
  return "values([join $lines ",\\\n "]);"
}

proc timing_group {lines} {
  return [list "      timing() \{" {*}[lmap line $lines {string cat "        " $line}] "      \}"]
}

switch $::env(VIEW) {
  timing {
    set liberty $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $liberty

    # The model writer leaves out the arc to the forwarded clock, and its
    # clock tree groups take the divided clock's registers without the
    # divider ahead of them. Both are measured here on the same timer,
    # without derates, as the model's other delays are, and written into
    # the model.
    unset_timing_derate
    set clock_port [get_ports core_clk]
    set forwarded_port [get_ports s_axil_aclk]
    set core_period [get_property [get_clocks core_clk] period]
    set slews {0 10 20 40 80 160 320}
    set loads {1 2 5 10 20 50 100}

    # insertion of the clock pin and arrival of the forwarded clock
    set insertion [dict create]
    set forwarded [dict create]
    foreach slew $slews {
      set_input_transition $slew $clock_port
      with_output_to_variable report {report_clock_latency -clock core_clk}
      foreach edge {rise fall} {
        if {![regexp "$edge -> $edge\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $report match early late]} {
          error "views: no $edge latency of core_clk at a slew of $slew"
        }
        dict lappend insertion min_$edge $early
        dict lappend insertion max_$edge $late
      }
      foreach load $loads {
        set_load $load $forwarded_port
        with_output_to_variable report [list report_arrival $forwarded_port]
        # The falling edge of the divided clock follows the second rising edge of core_clk.
        foreach {mark edge offset} [list {\^} rise 0 v fall $core_period] {
          if {![regexp "\\(s_axil_aclk $mark\\)\[^\\n\]* [string index $edge 0] (\[-0-9.\]+):(\[-0-9.\]+)" $report \
              match early late]} {
            error "views: no $edge arrival of s_axil_aclk at a slew of $slew and a load of $load"
          }
          dict lappend forwarded early_$edge/$slew [expr {$early - $offset}]
          dict lappend forwarded late_$edge/$slew [expr {$late - $offset}]
          dict lappend forwarded early_slew_$edge/$slew [get_property $forwarded_port slew_min_$edge]
          dict lappend forwarded late_slew_$edge/$slew [get_property $forwarded_port slew_max_$edge]
        }
      }
    }

    # The model counts the wire of each output into the pin's own capacitance,
    # so the load axis of the forwarded clock's arc starts from that wire.
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("s_axil_aclk"\) \{[^\}]*?\n\s*capacitance : ([0-9.]+);} $text match pin_load]} {
      error "views: no capacitance on s_axil_aclk in $liberty"
    }
    set net_loads [lmap load $loads {format %.4f [expr {$load + $pin_load}]}]

    set templates [list \
      "  lu_table_template(views_slew) \{" \
      "    variable_1 : input_net_transition;" \
      "    index_1(\"[join $slews ,]\");" \
      "  \}" \
      "  lu_table_template(views_slew_load) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $slews ,]\");" \
      "    index_2(\"[join $net_loads ,]\");" \
      "  \}"]
    set clock_groups {}
    foreach extreme {min max} {
      set lines [list "timing_sense : positive_unate;" "timing_type : ${extreme}_clock_tree_path;"]
      foreach edge {rise fall} {
        lappend lines "cell_$edge\(views_slew\) \{" \
          "  [table_values [list [dict get $insertion ${extreme}_$edge]]]" "\}"
      }
      lappend clock_groups {*}[timing_group $lines]
    }
    # The model keeps its early arrivals apart, in groups marked by an sdf_cond.
    set forwarded_groups {}
    foreach {side condition} {late {} early {{sdf_cond : "1'b1";}}} {
      set lines [list {related_pin : "core_clk";} "timing_type : rising_edge;" {*}$condition]
      foreach edge {rise fall} {
        lappend lines "cell_$edge\(views_slew_load\) \{" \
          "  [table_values [lmap slew $slews {dict get $forwarded ${side}_$edge/$slew}]]" "\}" \
          "${edge}_transition\(views_slew_load\) \{" \
          "  [table_values [lmap slew $slews {dict get $forwarded ${side}_slew_$edge/$slew}]]" "\}"
      }
      lappend forwarded_groups {*}[timing_group $lines]
    }

    # model with the measured groups
    set lines [split [string trimright $text \n] \n]
    set result {}
    set pin ""
    set group {}
    foreach line $lines {
      if {[regexp {^  cell \(} $line]} {
        lappend result {*}$templates
      }
      regexp {^    pin\("([^"]+)"\) \{} $line match pin
      if {$line eq "      timing() \{" || [llength $group]} {
        lappend group $line
        if {$line eq "      \}"} {
          if {$pin eq "s_axil_aclk"} {
            error "views: the model has its own arc to s_axil_aclk, review the measured one"
          }
          if {![regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]} {
            lappend result {*}$group
          }
          set group {}
        }
        continue
      }
      if {$line eq "    \}" && $pin eq "core_clk"} {
        lappend result {*}$clock_groups
        set clock_done 1
      }
      if {$line eq "    \}" && $pin eq "s_axil_aclk"} {
        lappend result {*}$forwarded_groups
        set forwarded_done 1
      }
      if {$line eq "    \}"} {
        set pin ""
      }
      lappend result $line
    }
    if {![info exists clock_done] || ![info exists forwarded_done] || [llength $result] < [llength $lines]} {
      error "views: the model has no pin group of core_clk or s_axil_aclk in the expected layout"
    }
    set handle [open $liberty w]
    puts $handle [join $result \n]
    close $handle
  }

  abstract {
    # M9 holds nothing but the supply straps, which are pins of their own, so
    # the blockage that the abstract writer puts over the whole layer is taken
    # out and leaves them reachable from above.
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set open_layer $supply_pin_layer
    set pattern "\n    LAYER $open_layer ;\n     RECT  \[0-9. \]+ ;"
    if {[regsub -all $pattern $text "" text] != 1} {
      error "views: no single blockage on $open_layer in $lef"
    }

    # Every pin lies on the top's tracks when mirrored about either axis
    # (scripts/check_pin_tracks.py), so the abstract allows MX, MY and R180.
    if {[regsub -all {\n(  SIZE [^\n]*;)\n} $text "\n\\1\n  SYMMETRY X Y ;\n" text] != 1} {
      error "views: no single SIZE line in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
  }

  sdc {
    write_sdc $views/$design.$::env(MODE).sdc
  }

  default {
    error "views: VIEW is $::env(VIEW), not timing, abstract or sdc"
  }
}
