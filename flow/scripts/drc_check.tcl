# ------------------------------------------------------------------------
# drc_check.tcl
# Router's design-rule check of a routed database
# ------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
lassign $::env(CHECK_BOX) x1 y1 x2 y2
file delete -force $::env(CHECK_REPORT)
drt::check_drc_cmd $::env(CHECK_REPORT) $x1 $y1 $x2 $y2 ""
if {![file exists $::env(CHECK_REPORT)]} {
  error "drc_check: no report written"
}
puts "drc_check: [regexp -all -line {^\s*violation type} [exec cat $::env(CHECK_REPORT)]] markers in {$::env(CHECK_BOX)}"
