# Buchu-LDM timing views
# Times in ps, loads in fF.

# Read the functional constraints without their input drivers
# Every set_driving_cell command is left out, because a timing model can count a port's driving
# cell into every arc that starts there, and the top drives these ports with its own cells.
set functional_sdc [file join [file dirname [file normalize [info script]]] ldm_func.sdc]
set functional_file [open $functional_sdc]
set functional_command ""
foreach functional_line [split [read $functional_file] \n] {
  append functional_command $functional_line \n
  if {[string index $functional_line end] eq "\\" || ![info complete $functional_command]} continue
  if {![regexp {^\s*set_driving_cell\s} $functional_command]} {
    uplevel #0 $functional_command
  }
  set functional_command ""
}
close $functional_file
