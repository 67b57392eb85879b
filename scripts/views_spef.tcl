set outputs [lmap path $::env(VIEWS_OUTPUTS) { file normalize $path }]
set spef [lindex $outputs 0]
read_db $::env(VIEWS_DB)

# The extractor leaves a total-capacitance report in the working directory.
cd [file dirname $spef]

file delete $spef

# The kit's rules hold one process corner, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  puts "error: no parasitics extracted from $::env(VIEWS_DB), which must be routed"
  exit 1
}
foreach copy [lrange $outputs 1 end] {
  file copy -force $spef $copy
}
