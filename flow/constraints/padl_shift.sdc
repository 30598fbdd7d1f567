# shift mode reads the functional constraints with the mode switched
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(PADL_SDC_MODE) shift
}
source [file join [file dirname [info script]] padl.sdc]
