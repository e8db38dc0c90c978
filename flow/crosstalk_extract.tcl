# Parasitics for the crosstalk bound: the routed level extracted again with
# every coupling kept, in a session of its own

source flow/common.tcl
set ::clock_tree_built 1
set out $build/crosstalk
file mkdir $out

# The final stage's extraction grounds every coupling under 0.1 fF, so the
# bound's factors would never reach the short parallel runs of M2 and M3.
set threshold 0
open_stage 8_final
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -coupling_threshold $threshold
write_spef $out/bound.spef
puts "crosstalk extraction: $level, coupling threshold $threshold fF, $out/bound.spef"
