# A batch run can end with status 0 after a script error, so each stage is
# sourced here and any error ends the run with status 1.
set stage $::env(FLOW_STAGE)
if {[catch {source [file join [file dirname [info script]] $stage.tcl]} message]} {
  puts "FLOW-FAIL: $stage: $message"
  puts $::errorInfo
  exit 1
}
exit 0
