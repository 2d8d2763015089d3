# Extraction of a routed database at the sign-off's capacitance spread
#
# Runs in a session of its own and writes nothing back to the database.
# Extraction puts every net's wire into connection order, and the detailed
# router misreads that order where a path turns into a point that carries
# an extension: it joins the two segments into one diagonal wire and stops
# (DRT-1010). The ECO stage therefore reads the SPEF written here into a
# fresh copy of the routed database.
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(WORK)/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(WORK)/fast.spef
