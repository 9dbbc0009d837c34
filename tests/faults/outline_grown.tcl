source [file join [file dirname [info script]] .. .. flow settings.tcl]

# One more site column than the frozen outline
set core_size {208.656 291.600}
