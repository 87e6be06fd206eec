# Without parts, every file of the overlay is read in the order of the stages that read them, so a later
# stage's value wins as it does in the flow.
proc overlay_parts {} {
  set stage_order {floorplan global_place cts offsets repair eco finish}
  if {![info exists ::env(FLOW_GRADE)] || $::env(FLOW_GRADE) eq ""} {
    return {}
  }
  set grade $::env(FLOW_GRADE)
  if {![file isdirectory $grade]} {
    error "no overlay folder $grade"
  }
  foreach file [glob -nocomplain -directory $grade *.tcl] {
    if {[file rootname [file tail $file]] ni $stage_order} {
      error "$file is read by no stage ($stage_order)"
    }
  }
  return [lmap part $stage_order {
    if {![file exists $grade/$part.tcl]} continue
    set part
  }]
}

# The settings read these at source time only to name folders, so a stand-in is enough outside a stage.
proc read_settings {parts} {
  foreach {variable fallback} {TOP gfe BUILD build/gfe REPORTS build/gfe/reports PLATFORM {}} {
    if {![info exists ::env($variable)]} {
      set ::env($variable) $fallback
    }
  }
  uplevel #0 [list source [file join [file dirname [info script]] .. flow settings.tcl]]
  if {[llength $parts] == 0} {
    set parts [overlay_parts]
  }
  flow_grade {*}$parts
}

proc main {name parts} {
  set before [info globals]
  if {[catch {read_settings $parts} message]} {
    puts stderr "setting: the settings cannot be read outside a stage: $message"
    exit 1
  }
  if {$name in $before || ![info exists ::$name] || [array exists ::$name]} {
    puts stderr "setting: no setting $name"
    exit 1
  }
  puts [set ::$name]
}

if {$argc < 1} {
  puts stderr "usage: tclsh scripts/setting.tcl NAME \[PART ...\]"
  exit 2
}
main [lindex $argv 0] [lrange $argv 1 end]
