# Scan flops replace every flop before the power grid exists, because
# scan_replace fails on this kit once the grid is built. The chains are
# stitched after global placement.
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan
  } elseif { [string match sg13g2_df* $master] } {
    incr plain
  }
}
utl::info FLW 902 "Scan flops: $scan, flops without scan: $plain"
