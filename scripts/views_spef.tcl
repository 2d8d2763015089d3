# Parasitics of one corner from the final routed database
#   openroad -exit views_spef.tcl   (ODB, RCX_RULES, CAP_SCALE, SPEF in env)

read_db $::env(ODB)

# The kit's extraction rules are nominal only, so each corner scales the
# extracted ground and coupling capacitance once, by the factor that
# sign-off applies to that corner (1.12 slow, 0.88 fast). Resistance is
# left at the nominal value.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale $::env(CAP_SCALE)
if {$scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(SPEF)
puts "views: parasitics written with capacitance scaled by $scale"
