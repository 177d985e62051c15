# Views for chip integration at one corner: Liberty model, and at the slow corner the LEF abstract

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock to output and hide hold misses at the top.
set corner [env_or VIEW_CORNER slow]
set views_dir [env_or VIEWS_DIR $project_dir/build/views]
file mkdir $views_dir

read_db $pnr_dir/final.odb
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}

# The model is written from constraints without set_driving_cell, which
# would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc [env_or VIEW_SDC $views_dir/smse_func_undriven.sdc]
read_spef $pnr_dir/final.spef

write_timing_model -library_name smse_$corner -cell_name smse $views_dir/smse_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/smse.lef
}
