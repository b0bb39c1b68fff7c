# Standard-cell power of one activity window at the slow corner

proc stop {message} {
  puts "FAIL idle_power: $message"
  exit 1
}

foreach variable {POWER_DB POWER_VCD POWER_SCOPE POWER_PLATFORM} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
foreach file [list $::env(POWER_DB) $::env(POWER_VCD)] {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
}

source scripts/slow_libraries.tcl
read_db $::env(POWER_DB)
read_sdc constraints/func.sdc

# Parasitics
# A placed database has no extraction yet, so its wires are estimated, and the figures say so.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file isfile $::env(POWER_SPEF)]} {
    stop "missing input $::env(POWER_SPEF)"
  }
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics extracted"
} else {
  source $::env(POWER_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated"
}

# Activity of the window
set signal_pins [llength [[ord::get_db_block] getBTerms]]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr signal_pins
    }
  }
}
utl::teeStringBegin
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set messages [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
  stop "read_vcd reported no annotation"
}
puts "POWER pins $signal_pins annotated $annotated"

# Generated clocks get their period only once timing is updated, which report_power alone does
# not do.
report_checks -path_delay max -format end > /dev/null
# Six digits: the full load is the total less the macros, and at the default three the two
# rounded totals leave it only to 0.1 mW (run R21's busy window read 10.600 mW so, and 10.539
# mW at six digits).
report_power -digits 6
