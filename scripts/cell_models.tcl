yosys -import

set library_dir $::env(CELL_LIBRARY_DIR)
set output $::env(CELL_MODELS)

# TYPICAL LIBRARIES
# The kit's own Verilog covers only the regular threshold, and the netlists use three. Yosys skips the clock
# gates, whose state table it cannot read, so their model is written by hand.
foreach threshold {RVT LVT SLVT} {
  foreach group {AO OA INVBUF SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*]]
    if {![llength $files]} { error "no typical $group library for $threshold in $library_dir" }
    read_liberty -ignore_miss_func [lindex $files 0]
  }
}

write_verilog -noattr $output
