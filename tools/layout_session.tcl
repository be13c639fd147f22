# Layout session settings

source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layout_commands.tcl]

# Leave crosstalk cures out of repair. Between the lanes the router's own noise
# rules put a buffer on most nets into or over a lane (32,000 at the top), which
# no limit asks for and which overflowed global routing.
set_signoff_parts -noise_cures 0

# Give the clock tree builder the level's limits (flow/LEVEL/cts.mk) in its own options
if {[info exists ::env(CTS_MAX_SKEW)]} {
  set tree_args [list -max_skew $::env(CTS_MAX_SKEW)]
  if {[info exists ::env(CTS_MAX_SINK_SLEW)]} {
    lappend tree_args -max_sink_slew $::env(CTS_MAX_SINK_SLEW)
  }
  if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
    lappend tree_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
  }
  set ::env(CTS_ARGS) [join $tree_args]
}
