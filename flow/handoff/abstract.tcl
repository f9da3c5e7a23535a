set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)
file mkdir $handoff

read_db $::env(INPUT)
write_verilog $handoff/$design.v

# the abstract closes every layer that the block uses, unless the tools' hook asks for more detail
if {$::env(ABSTRACT) ne ""} {
  set abstract_options -bloat_occupied_layers
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
  write_abstract_lef {*}$abstract_options $::env(ABSTRACT)
}
