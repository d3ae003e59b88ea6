# Unit borders are kept for grouping only, so logic is still optimized across them and the cell
# count of every type equals the flat run's. The flat script is read, not copied, to keep one source.
set flat [open [file join [file dirname [info script]] synth.tcl]]
set script [read $flat]
close $flat
set marker "read_rtl -top rrp"
if {[string first $marker $script] < 0} {
  error "unit count run: '$marker' not found in the synthesis script"
}
eval [string map [list $marker "set_keep_hierarchy -all -across\n$marker"] $script]
