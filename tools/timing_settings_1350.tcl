source [file join [file dirname [info script]] timing_settings.tcl]
set_effort high
