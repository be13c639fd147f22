# Layout session settings

source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layout_commands.tcl]

# Leave crosstalk cures out of repair. Between the lanes the router's own noise
# rules put a buffer on most nets into or over a lane (32,000 at the top), which
# no limit asks for and which overflowed global routing.
set_signoff_parts -noise_cures 0
