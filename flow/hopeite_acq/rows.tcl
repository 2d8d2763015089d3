# Rows end at the SRAM halos, so no followpin is left in the gaps
# between back-to-back rows and columns.
source [file join [file dirname [info script]] plan.tcl]
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::pin_halo
