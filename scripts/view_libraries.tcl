source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable file"
  }
  return $::env($name)
}

# standard cells and SRAMs at one corner, as the layout flow reads them
proc read_corner_libraries {corner} {
  set tag [string toupper $corner]
  foreach vt $::vt_flavors {
    foreach {group date} $::cell_groups {
      set lib [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
      if {[llength $lib] != 1} {
        fail "no single $group $vt library at $tag"
      }
      read_liberty [lindex $lib 0]
    }
  }
  foreach macro $::macro_masters {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
}

# a command with what it reports kept, and its warnings and error returned
proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set found [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$status} {
    lappend found $message
  }
  return $found
}
